[tasks]
cfg cfg_top rtl
carrier carrier_top rtl
cfg_wrap cfg_top wrap
carrier_wrap carrier_top wrap

[options]
mode prove
depth 4
timeout 60

[engines]
smtbmc z3

[script]
read_verilog brx_cfg_counter.v brx_carrier_counter.v
read_verilog -formal brx_counter_properties.sv
cfg_top: read_verilog -formal brx_cfg_counter_formal.sv
carrier_top: read_verilog -formal brx_carrier_counter_formal.sv
cfg_top: prep -top brx_cfg_counter_formal
carrier_top: prep -top brx_carrier_counter_formal

[files]
tests/formal/brx_counter_properties.sv
tests/formal/brx_cfg_counter_formal.sv
tests/formal/brx_carrier_counter_formal.sv
rtl: rtl/top/brx_cfg_counter.v
rtl: rtl/carrier/brx_carrier_counter.v
wrap: ${COUNTER_WRAP}/brx_cfg_counter.v
wrap: ${COUNTER_WRAP}/brx_carrier_counter.v
