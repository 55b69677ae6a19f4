# Time base against its reference revision, matched by register and net name
read_verilog reference.v
read_verilog brx_time_base.v brx_carry_select_adder.v
hierarchy -check
proc
flatten
opt_clean

# equiv_induct takes no asynchronous reset
async2sync

equiv_make brx_time_base_reference brx_time_base equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
