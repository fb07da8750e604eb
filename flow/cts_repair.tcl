source flow/common.tcl

# The SDC is read once the finished tree's wires are estimated, so that its port budgets
# count from the register that sign-off would choose.
read_db $stage_dir/5_cts_clock.odb
set ::clock_tree_built 1
read_clocks
estimate_parasitics -placement
read_constraints
dont_use_cells
set block [ord::get_db_block]

# timing repair
# scan_en is held constant in every sign-off mode, and left free here only so that shift
# paths get hold repair. Sign-off times the scan inputs in functional mode too, and the
# top's cross the die to the banks, so only the bank leaves their setup unrepaired.
set_false_path -setup -from [get_ports [dict get {dde_bank {scan_en scan_in*} dde_top scan_en} $level]]
# SRAM inputs get extra hold margin in the flow, since the macro view is typical only
set ram_clock_pins [get_pins -quiet -of_objects [get_nets -quiet clknet_ram_*] -filter "direction == input"]
if {[llength $ram_clock_pins]} {
  set_clock_uncertainty -hold [expr {8 + 12}] $ram_clock_pins
}
estimate_parasitics -placement
top_hold_targets
set port_report $stage_dir/reports/5_cts_ports.rpt
file delete $port_report
port_reference_report $port_report "before repair"
repair_timing -setup -setup_margin 10 -repair_tns 100
# Scan shift paths run straight from QN to SI, so skew between gated subtrees makes most of
# the hold misses. With buffers alone the repair stopped at the buffer limit (RSZ-0060),
# so the HB delay cells, which the platform's *xp* pattern bars, are freed for it.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
keep_port_nets
repair_timing -hold -hold_margin 5
if {$level eq "dde_top"} {
  mend_hold 5
}
set_dont_use $delay_cells
detailed_placement
check_placement -verbose -report_file_name $stage_dir/reports/5_cts_check.rpt
estimate_parasitics -placement

write_db $stage_dir/5_cts.odb
port_reference_report $port_report "after repair"

# reports
set reports $stage_dir/reports
report_clock_skew > $reports/5_cts_skew.rpt
report_clock_latency >> $reports/5_cts_skew.rpt
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set fh [open $reports/5_cts.rpt w]
puts $fh "level $level, [expr {[clock seconds] - $::env(STAGE_START)}] s, $::env(THREADS) threads"
puts $fh [format "cells %d, cell area %.1f um2, utilization %.1f%% of the core less macros" \
  $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
foreach scene $corners {
  puts $fh [format "scene %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $scene \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $fh
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/5_cts_hold.rpt
