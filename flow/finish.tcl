source flow/common.tcl

read_db $stage_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
dont_use_cells
set block [ord::get_db_block]
set reports $stage_dir/reports

# flow-only constraints, as in the clock tree stage
set_false_path -setup -from [get_ports scan_en]
set ram_clock_pins [get_pins -quiet -of_objects [get_nets -quiet clknet_ram_*] -filter "direction == input"]
if {[llength $ram_clock_pins]} {
  set_clock_uncertainty -hold [expr {8 + 12}] $ram_clock_pins
}
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

set top_layer [dict get {dde_bank M6 dde_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# post-route repair
# Extracted wires came out up to 30 ps slower than the global route's estimate, and a few
# long nets over the slew limit, so the last misses are repaired here on extracted
# parasitics. The cells that change or move
# lose their nets' wires, and those nets are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_repair.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/6_repair.spef
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3
set_dont_use $delay_cells
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "post-route repair: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/6_repair_congestion.rpt
detailed_route -output_drc $reports/6_repair_drc.rpt -droute_end_iter 64 -verbose 1
set drc [open $reports/6_repair_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
file delete $stage_dir/6_repair.spef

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
write_sdc $stage_dir/6_final.sdc

# parasitics, one extraction for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}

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
puts $fh "router violations after the post-route repair $markers"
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

# clock arrival at a pin, midway between early and late, at one corner, in ps
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* $corner *(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# registers reached from a net through logic alone, forward to loads or back to drivers
proc port_registers {net direction} {
  set found {}
  set visited {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set type [$iterm getIoType]
        if {($direction eq "forward") != ($type eq "INPUT") || [dict exists $visited [$inst getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other getIoType] eq ($direction eq "forward" ? "OUTPUT" : "INPUT") && [$other getNet] ne "NULL"
                && ![[$other getNet] isSpecial]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# clock insertion and skew at the port registers
sta::worst_slack_scene [lindex $corners 0] max
set port_regs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match scan_* [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
  foreach inst [port_registers $net $direction] {
    dict set port_regs [$inst getName] 1
  }
}
set fh [open $reports/6_clock.rpt w]
puts $fh [format "%-9s %-6s %9s %10s %10s %10s %9s %12s %12s" clock corner registers "mean ps" "min ps" "max ps" ports \
  "port low ps" "port high ps"]
foreach clock [all_clocks] {
  foreach corner $corners {
    set all {}
    set ports {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq "" || ![is_register [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
        continue
      }
      lappend all $arrival
      if {[dict exists $port_regs [get_full_name [get_cells -of_objects $pin]]]} {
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
