# Repair and detailed placement of the top
source [file dirname [info script]]/setup.tcl
load_stage scan

set_dont_use $dont_use_cells

# Spare cells, about 1% of the top's, most of them by the register blocks
# and the merge
source $flow_dir/../common/spare_cells.tcl
set spares [place_spare_cells {u_core_regs.* 5 u_cfg_port.* 2 u_merge.* 5 u_staging0.* 2 u_staging1.* 2
    u_staging2.* 2 u_staging3.* 2 u_egress.* 2 u_frame_store.* 2 u_time_base.* 2}]
puts "spare cells: $spares"

# The partial blockages of the spine, the port rows and the SRAM channels
# guide only the global placer. The legalizer takes minutes with them instead of seconds.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement

# Slew, capacitance and fanout, with the buffers for the long spine wires
repair_design_all

# Buffers on nets that pass a partition can land on it, far from any row.
detailed_placement -max_displacement {1000 300}
optimize_mirroring

# Setup at placement, judged with the placement parasitics
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100
remove_rebuffer_chains

detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage place
