# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they take 10%. They are present
# only in a flat run, since at the top alone a bank is a black box or a timing model.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
  }
}

# The flow sets ::scan_en_free in its own runs, so that shift paths get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # scan_en is low in functional mode and high in shift mode
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# drivers and loads
# A timing model written with drivers counts the clock port's driver into every
# arc, so the engine's views are written with ::writing_timing_model set.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {clk rst_n s_axis_* match_* ring_clk ring_rst_n scan_*}]
set_load 10 [get_ports {dix_* ring_in_* ring_out_*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ingress and match streams
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid match_ready}]
set stream_outputs [get_ports {s_axis_tready match_data* match_valid}]
set_input_delay {*}$core_clock -max 380 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 380 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# DRAM-index link
set link_outputs [get_ports {dix_data* dix_valid dix_ready}]
set_input_delay {*}$core_clock -max 470 [get_ports dix_credit]
set_input_delay {*}$core_clock -min 0 [get_ports dix_credit]
set_output_delay {*}$core_clock -max 470 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# register ring
set_input_delay {*}$ring_clock -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# scan: the scan step gives the top's ring-clock flops its last own chain (37), and
# each bank's chain 14 holds that bank's ring node, on top ports 38 + 15 * bank + 14;
# those chains shift on ring_clk, the others on clk
set ring_chains {37 52 67 82 97 112 127 142 157}
set core_scan_in [get_ports scan_en]
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 158} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max $scan_budget $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max $scan_budget $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# rst_n is asynchronous and enters a two-flop synchronizer
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters a two-flop synchronizer
set_max_delay 941 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# core to ring, through the ring node's synchronizers or its held access data
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core, through the ring node's synchronizers or its held frame fields
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# clk and ring_clk are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk and clk are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
