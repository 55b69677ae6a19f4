#!/usr/bin/env tclsh
# Estimated abstract of brx_carrier (LEF and one Liberty) for the top's flow
# while the partition's own views are not built.
#
# usage: tclsh scripts/top_carrier_estimate.tcl OUT_DIR

set out_dir [lindex $argv 0]
file mkdir $out_dir

# Size of the partition: two 512x64 SRAMs across, with an interface column
# of 180 um on the side toward the merge, at 52% utilization.
set width 999.84
set height 971.46
set column 180.0

# Supply stripes on TopMetal1, symmetric under MY so that mirrored copies
# keep VDD and VSS where the top's grid expects them.
set stripe_width 2.2
set stripe_pitch 75.6
set stripe_offset [expr {($width - $stripe_width - 13 * $stripe_pitch) / 2.0}]

proc bits {name count} {
    set names {}
    for {set i 0} {$i < $count} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Carrier group on the south edge, under the column
set south [concat rx_clk rx_rst_n [bits rx_data 16] rx_frame]

# Everything else on the north edge, at the column's end
set north [concat out_valid out_sof [bits out_data 64] out_credit \
    [bits tb_time 32] [bits dly_target 32] dly_target_valid \
    [bits dly_max 32] dly_valid \
    reg_req reg_we [bits reg_addr 8] [bits reg_wdata 32] reg_ack [bits reg_rdata 32] \
    core_clk core_rst_n scan_mode scan_en [bits scan_in 4] [bits scan_out 4]]

set outputs {out_valid out_sof out_data dly_max dly_valid reg_ack reg_rdata scan_out}

proc base {pin} {
    regsub {\[.*} $pin {} name
    return $name
}

proc direction {pin} {
    global outputs
    if {[base $pin] in $outputs} {
        return OUTPUT
    }
    return INPUT
}

# LEF
set lef [open $out_dir/brx_carrier.lef w]
puts $lef "# estimate of the brx_carrier abstract, written by scripts/top_carrier_estimate.tcl"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO brx_carrier\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN brx_carrier 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

proc pin {lef name dir layer x y w h} {
    set use SIGNAL
    if {$name in {core_clk rx_clk}} {
        set use CLOCK
    }
    puts $lef "  PIN $name\n    DIRECTION $dir ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x $y [expr {$x + $w}] [expr {$y + $h}]]
    puts $lef "    END\n  END $name"
}

set x [expr {$width - $column + 30.0}]
foreach name $south {
    pin $lef $name [direction $name] Metal2 $x 0 0.2 0.8
    set x [expr {$x + 4.8}]
}

set x [expr {$width - 20.0 - [llength $north] * 0.96}]
set layer Metal2
foreach name $north {
    pin $lef $name [direction $name] $layer $x [expr {$height - 0.8}] 0.2 0.8
    set x [expr {$x + 0.96}]
    set layer [expr {$layer eq "Metal2" ? "Metal4" : "Metal2"}]
}

foreach {net use first} {VDD POWER 0 VSS GROUND 1} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
    for {set i $first} {$i < 26} {incr i 2} {
        set left [expr {$stripe_offset + $i * $stripe_pitch / 2.0}]
        puts $lef "    PORT\n      LAYER TopMetal1 ;"
        puts $lef [format "        RECT %.3f 0 %.3f %.3f ;" $left [expr {$left + $stripe_width}] $height]
        puts $lef "    END"
    }
    puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
}
puts $lef "  END\nEND brx_carrier\n\nEND LIBRARY"
close $lef

# Liberty, one view for every corner. Boundary registers are assumed to be
# clocked in balance with the top's registers, so the arcs hold no insertion
# of core_clk. The rx capture flops sit behind about 1.0 ns of rx_clk tree.
set lib [open $out_dir/brx_carrier.lib w]
puts $lib "/* estimate of the brx_carrier timing view, written by scripts/top_carrier_estimate.tcl */"
puts $lib "library (brx_carrier) {
  delay_model : table_lookup ;
  time_unit : \"1ns\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1uA\" ;
  capacitive_load_unit (1, pf) ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  nom_process : 1 ;
  nom_temperature : 125 ;
  nom_voltage : 1.08 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 30 ;
  slew_upper_threshold_pct_rise : 70 ;
  slew_lower_threshold_pct_fall : 30 ;
  slew_upper_threshold_pct_fall : 70 ;
  default_max_transition : 1.0 ;
  lu_table_template (load) {
    variable_1 : total_output_net_capacitance ;
    index_1 (\"0.001, 0.5\") ;
  }
  type (bus4) { base_type : array ; data_type : bit ; bit_width : 4 ; bit_from : 3 ; bit_to : 0 ; }
  type (bus8) { base_type : array ; data_type : bit ; bit_width : 8 ; bit_from : 7 ; bit_to : 0 ; }
  type (bus16) { base_type : array ; data_type : bit ; bit_width : 16 ; bit_from : 15 ; bit_to : 0 ; }
  type (bus32) { base_type : array ; data_type : bit ; bit_width : 32 ; bit_from : 31 ; bit_to : 0 ; }
  type (bus64) { base_type : array ; data_type : bit ; bit_width : 64 ; bit_from : 63 ; bit_to : 0 ; }
  cell (brx_carrier) {
    area : [expr {$width * $height}] ;
    dont_touch : true ;
    dont_use : true ;
    interface_timing : true ;
    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }
    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"

proc check {lib clock setup hold} {
    puts $lib "      timing () { related_pin : \"$clock\" ; timing_type : setup_rising ;
        rise_constraint (scalar) { values (\"$setup\") ; } fall_constraint (scalar) { values (\"$setup\") ; } }
      timing () { related_pin : \"$clock\" ; timing_type : hold_rising ;
        rise_constraint (scalar) { values (\"$hold\") ; } fall_constraint (scalar) { values (\"$hold\") ; } }"
}

proc output_arc {lib clock} {
    puts $lib "      max_capacitance : 0.3 ;
      timing () { related_pin : \"$clock\" ; timing_type : rising_edge ;
        cell_rise (load) { values (\"0.55, 0.75\") ; } cell_fall (load) { values (\"0.55, 0.75\") ; }
        rise_transition (load) { values (\"0.05, 0.45\") ; } fall_transition (load) { values (\"0.05, 0.45\") ; } }"
}

set widths {rx_data 16 out_data 64 tb_time 32 dly_target 32 dly_max 32 reg_addr 8 reg_wdata 32 reg_rdata 32 scan_in 4 scan_out 4}
set done {}
foreach name [concat $south $north] {
    set group [base $name]
    if {$group in $done} {
        continue
    }
    lappend done $group
    set dir [string tolower [direction $name]]
    if {[dict exists $widths $group]} {
        puts $lib "    bus ($group) \{\n      bus_type : bus[dict get $widths $group] ;\n      direction : $dir ;"
    } else {
        puts $lib "    pin ($group) \{\n      direction : $dir ;"
    }
    if {$dir eq "input"} {
        puts $lib "      capacitance : 0.004 ;"
    }
    switch -- $group {
        core_clk - rx_clk {
            puts $lib "      clock : true ;"
        }
        rx_data - rx_frame {
            check $lib rx_clk -0.65 0.85
        }
        core_rst_n {
            puts $lib "      timing () { related_pin : \"core_clk\" ; timing_type : recovery_rising ;
        rise_constraint (scalar) { values (\"0.30\") ; } }
      timing () { related_pin : \"core_clk\" ; timing_type : removal_rising ;
        rise_constraint (scalar) { values (\"0.20\") ; } }"
        }
        rx_rst_n {
            puts $lib "      timing () { related_pin : \"rx_clk\" ; timing_type : recovery_rising ;
        rise_constraint (scalar) { values (\"-0.50\") ; } }
      timing () { related_pin : \"rx_clk\" ; timing_type : removal_rising ;
        rise_constraint (scalar) { values (\"1.00\") ; } }"
        }
        scan_mode - scan_en {
        }
        default {
            if {$dir eq "input"} {
                check $lib core_clk 0.30 0.10
            } else {
                output_arc $lib core_clk
            }
        }
    }
    puts $lib "    \}"
}
puts $lib "  \}\n\}"
close $lib
