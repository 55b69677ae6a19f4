# Carrier partition: port groups, drivers, loads and design rules of both modes

# ports by interface
set carrier_inputs   [get_ports {rx_data[*] rx_frame}]
set word_outputs     [get_ports {out_valid out_sof out_data[*]}]
set credit_inputs    [get_ports out_credit]
set release_inputs   [get_ports {tb_time[*] dly_target[*] dly_target_valid}]
set release_outputs  [get_ports {dly_max[*] dly_valid}]
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs      [get_ports {scan_in[*]}]
set scan_outputs     [get_ports {scan_out[*]}]

# Every port is driven and loaded as at the top. The partition's timing views
# are written with carrier_views set, because write_timing_model would count
# the clock port's driver into every arc.
if {![info exists ::carrier_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# on-chip variation, on cells and nets of clock and data paths
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's fanout limit holds on clock nets too. Slews past 1 ns at the slow
# corner cost more delay than the buffer that would repair them.
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Carrier reset is asynchronous and enters the FIFO's reset synchronizer and
# the carrier-reset synchronizer, both on core_clk. The bound keeps its
# release within two core cycles of the port, which sets the first cycle in
# which a strobe is accepted. An arrival at the edge of the clock on the
# core_clk port (core_clk, or scan_clk in shift) gives the bound a start to
# time from.
set reset_clock core_clk
foreach clock [all_clocks] {
    if {[get_name $clock] eq "scan_clk"} {
        set reset_clock scan_clk
    }
}
set_input_delay -clock $reset_clock 0.0 [get_ports rx_rst_n]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rx_rst_n]
# Its release is resynchronized, so hold at the first stages is meaningless.
set_false_path -hold -from [get_ports rx_rst_n]

# Crossing pins: registers of one clock reached from registers of another, or
# from ports timed against it. kind is data (D and scan data pins) or async
# (clear pins).
proc carrier_crossing_pins {from to kind {ports {}}} {
    set reached {}
    foreach pin [get_fanout -from [concat [all_registers -clock $from -output_pins] $ports] -endpoints_only -flat -trace_arcs enabled] {
        dict set reached [get_full_name $pin] 1
    }
    set async {}
    foreach pin [all_registers -clock $to -async_pins] {
        dict set async [get_full_name $pin] 1
    }
    set found {}
    foreach pin [concat [all_registers -clock $to -data_pins] [all_registers -clock $to -async_pins]] {
        set name [get_full_name $pin]
        if {[dict exists $reached $name] && [dict exists $async $name] == ($kind eq "async")} {
            dict set found $name $pin
        }
    }
    return [dict values $found]
}

# split a pin list into the synchronizer first stages, scan data pins and the rest
proc carrier_split_crossing {pins} {
    set groups [dict create gray {} scan {} other {}]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string match */SCD $name]} {
            dict lappend groups scan $pin
        } elseif {[string match */stage1* $name]} {
            dict lappend groups gray $pin
        } else {
            dict lappend groups other $pin
        }
    }
    return $groups
}
