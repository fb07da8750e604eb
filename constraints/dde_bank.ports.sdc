# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they take 10%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# The flow sets ::scan_en_free in its own runs, so that shift paths get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # scan_en is low in functional mode and high in shift mode
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# A timing model written with drivers counts the clock port's driver into every
# arc, so the flow sets ::writing_timing_model to leave them out of that view.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {clk rst_n req_* dsc_* rsp_* ring_* scan_*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# requests, descriptors and reset from the spine registers
set spine_inputs [get_ports {rst_n req_valid req_data* dsc_valid dsc_slot* dsc_data*}]
set_input_delay {*}$core_clock -max 470 $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs

# results and credits to the spine return registers
set spine_outputs [get_ports {req_free rsp_valid rsp_data*}]
set_output_delay {*}$core_clock -max 470 $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# register ring, node to node
set_input_delay {*}$ring_clock -max 6000 [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_rst_n ring_in_*}]
set_output_delay {*}$ring_clock -max 6000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# scan: the scan step gives the ring node's flops the last chain, which shifts on
# ring_clk; the other chains shift on clk
set ring_chains {14}
set core_scan_in [get_ports scan_en]
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_clock -max $scan_in_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max $scan_in_budget $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max $scan_budget $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# clock domain crossings
# core to ring, through the ring node's synchronizers or its held access data
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core, through the ring node's synchronizers or its held frame fields
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# clk and ring_clk are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk and clk are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
