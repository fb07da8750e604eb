source flow/common.tcl

read_db $stage_dir/5_3_eco.odb
set block [ord::get_db_block]
set reports $stage_dir/reports

# fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
# Each threshold implant needs fillers of its own.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose -report_file_name $reports/6_final_check.rpt
global_connect

write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $stage_dir/6_final.v

# parasitics, one extraction for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}
# The SDC comes after the wires: its port budgets count from the mean clock arrival at
# the registers, taken when it is read (before run T7 the SDC came first, and the top's
# port paths were timed from a register 41 ps later than sign-off's at SS).
set ::clock_tree_built 1
read_constraints
write_sdc $stage_dir/6_final.sdc
# The top's scan inputs cross the die to the banks, so the top repairs their setup in
# functional mode, where sign-off times them too.
set_false_path -setup -from [get_ports [dict get {dde_bank {scan_en scan_in*} dde_top scan_en} $level]]
file delete $stage_dir/reports/6_final_ports.rpt
port_reference_report $stage_dir/reports/6_final_ports.rpt "final, extracted"

# area and timing
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set fh [open $reports/6_final.rpt w]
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
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt

# clock insertion and skew at the port registers
source flow/port_clock.tcl
set port_regs [port_register_set $block]
set fh [open $reports/6_clock.rpt w]
puts $fh [format "%-9s %-6s %9s %10s %10s %10s %9s %12s %12s" clock corner registers "mean ps" "min ps" "max ps" ports \
  "port low ps" "port high ps"]
foreach clock [all_clocks] {
  foreach corner $corners {
    set arrivals [register_arrivals $clock $corner]
    set all [dict values $arrivals]
    set ports {}
    dict for {name arrival} $arrivals {
      if {[dict exists $port_regs $name]} {
        lappend ports $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    if {![llength $ports]} {
      lappend ports $mean
    }
    puts $fh [format "%-9s %-6s %9d %10.1f %10.1f %10.1f %9d %12.1f %12.1f" [get_name $clock] $corner [llength $all] \
      $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $ports] \
      [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
  }
}
close $fh
