source flow/common.tcl
set reports $stage_dir/reports
set top_layer [dict get {dde_bank M6 dde_top M7} $level]

read_db $stage_dir/5_cts.odb
set ::clock_tree_built 1
read_clocks
dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# global route
pin_access
global_route -congestion_report_file $reports/5_grt_congestion.rpt -verbose

# The SDC is read once the routes' wires are estimated, so that its port budgets count
# from the register that sign-off would choose.
estimate_parasitics -global_routing
read_constraints
keep_port_nets

# flow-only constraints, as in the clock tree stage
# The top's scan inputs cross the die to the banks, so the top repairs their setup in
# functional mode, where sign-off times them too.
set_false_path -setup -from [get_ports [dict get {dde_bank {scan_en scan_in*} dde_top scan_en} $level]]
set ram_clock_pins [get_pins -quiet -of_objects [get_nets -quiet clknet_ram_*] -filter "direction == input"]
if {[llength $ram_clock_pins]} {
  set_clock_uncertainty -hold [expr {8 + 12}] $ram_clock_pins
}
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
top_hold_targets

estimate_parasitics -global_routing
set port_report $reports/5_1_grt_ports.rpt
file delete $port_report
port_reference_report $port_report "before repair"
report_wns > $reports/5_grt_before_repair.rpt
report_tns >> $reports/5_grt_before_repair.rpt

# repair on global route parasitics
# The margins cover the extracted wires, on which setup came out 30 to 40 ps worse than
# on this estimate, and a few long nets went over the slew limit. With 20% at the top,
# three pins of the routed top still stood over the limit (run T3, up to 374 ps against
# 320, behind an inverter that an SLVT swap brings only to 331), so the top keeps 40%.
repair_design -slew_margin [dict get {dde_bank 20 dde_top 40} $level] -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_design.rpt
estimate_parasitics -global_routing

# The extracted wires read up to 8 ps worse for hold at FF than this estimate (run R2).
# At the top they read 27 ps worse for setup (run T6: +2.2 ps here, -24.5 ps extracted),
# and 43.6 and 42.3 ps worse in runs W2 and W3, which left this stage at +30.5 and
# +33.2 ps after its hold repair and the ECO's swaps at +5.3 and +2.0 ps. So the top
# repairs to 60 ps here, with a floor of 55 ps after hold repair, to reach the
# extracted wires near +10 ps and leave the ECO a small fix.
set setup_margin [dict get {dde_bank 25 dde_top 60} $level]
# In the bank, hold repair took setup from +25.2 to +3.6 ps in the first attempt at the
# whole run W1, which stopped there; R9 had lost 12.7 ps from this stage to sign-off. The
# bank's floor is therefore 15 ps.
set setup_floor [dict get {dde_bank 15.0 dde_top 55.0} $level]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 12
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_timing.rpt
estimate_parasitics -global_routing

# Hold repair took the top's setup from -17.9 to -59.1 ps (run T1), and a second setup
# pass on that database brought it back to -15.3 ps, so setup is repaired again where it
# falls below its floor (15 ps in the bank, 55 ps at the top).
if {[sta::worst_slack_scene slow max] * 1e12 < $setup_floor} {
  repair_timing -setup -setup_margin [expr {$setup_floor + 10}] -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_setup.rpt
  estimate_parasitics -global_routing
}

# The technology LEF has no antenna rules, so this reports nothing to repair.
check_antennas -report_file $reports/5_grt_antennas.rpt

write_guides $reports/5_1_grt.guide
port_reference_report $port_report "after repair"

set block [ord::get_db_block]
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
set fh [open $reports/5_1_grt.rpt w]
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
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_drv.rpt

# Detailed routing takes most of the run, so it starts only close to timing: below the
# floor the database is kept under another name, and the stage fails.
set worst [expr {[sta::worst_slack_scene slow max] * 1e12}]
set floor [expr {-0.03 * [get_property [get_clocks clk] period]}]
if {$worst < $floor} {
  write_db $stage_dir/5_1_grt_below_floor.odb
  error [format "setup slack %.1f ps at global route is below %.1f ps, detailed routing not started" $worst $floor]
}
write_db $stage_dir/5_1_grt.odb
