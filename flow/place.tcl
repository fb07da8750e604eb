source flow/common.tcl
source flow/scan.tcl

read_db $stage_dir/3_pdn.odb
read_constraints
dont_use_cells

# scan_en is held in every sign-off mode, and left free in the flow only for shift
# hold repair. Its setup paths would otherwise take the whole setup repair.
set_false_path -setup -from [get_ports scan_en]

# scan_en reaches every flop; with a fanout limit repair_design gives it a tree rather
# than a chain of buffers along the placed net
set_max_fanout 24 [current_design]

set top_layer [dict get {dde_bank M6 dde_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set density 0.70

# The fences hold most of the spine, and the global placer diverges over such groups
# while the detailed placer takes hours over them. So the groups are lifted, and after
# global placement the fenced cells are mapped into their box in their placed order.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
    odb::dbGroup_destroy $group
  }
  dict set fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
  odb::dbRegion_destroy $region
}

# Synthesis is flat, so a fence names registers and clock gates alone. Gates whose loads
# all lie in the fence join it, since otherwise the logic between the registers stays where
# the unfenced global placement left it: the link's control logic sat 220 um south of its
# registers at the clock tree stage (run R1).
proc fence_cone {members} {
  set inside {}
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set frontier $members
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          set master [$source getMaster]
          if {![$driver isOutputSignal] || [dict exists $inside [$source getName]] || [$master isBlock]
              || [$source isFixed] || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} {
            continue
          }
          set enclosed 1
          foreach output [$source getITerms] {
            set load_net [$output getNet]
            if {![$output isOutputSignal] || $load_net eq "NULL"} {
              continue
            }
            if {[llength [$load_net getBTerms]]} {
              set enclosed 0
            }
            foreach load [$load_net getITerms] {
              if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
                set enclosed 0
              }
            }
          }
          if {$enclosed} {
            dict set inside [$source getName] 1
            lappend members $source
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}
dict for {name fence} $fences {
  lassign $fence x0 y0 x1 y1 members
  set cone [fence_cone $members]
  puts "fence $name: [llength $members] named cells and [expr {[llength $cone] - [llength $members]}] gates of their logic"
  dict set fences $name [list $x0 $y0 $x1 $y1 [lmap inst $cone {$inst getName}]]
}

global_placement -density $density -timing_driven

# Timing-driven global placement can remove and replace gates, so members are found
# again by name. Each member then takes the place in its fence that its rank among the
# members has, along x and along y alike, so that the fence fills evenly in the order of
# global placement. Run W1 mapped the members' bounding box linearly instead: a few
# members far from the rest stretched that box, and the link FIFO's 1,274 cells filled
# the southern half of their fence at 67 to 77% while the northern half stayed empty.
# The band where the link fence meets the pair fence below it held cells on 70% of its
# area at placement, and the detailed router left 37 of its 41 markers there.
proc rank_places {coordinates low high sizes} {
  set count [llength $coordinates]
  set places [lrepeat $count 0]
  set rank 0
  foreach index [lsort -integer -indices $coordinates] {
    set size [lindex $sizes $index]
    set place [expr {$low + round(($rank + 0.5) / $count * ($high - $low) - $size / 2.0)}]
    lset places $index [expr {max($low, min($high - $size, $place))}]
    incr rank
  }
  return $places
}
dict for {name fence} $fences {
  lassign $fence x0 y0 x1 y1 names
  set members {}
  foreach member $names {
    set inst [$block findInst $member]
    if {$inst ne "NULL" && ![$inst isFixed]} {
      lappend members $inst
    }
  }
  set xs [rank_places [lmap inst $members {lindex [$inst getLocation] 0}] $x0 $x1 \
    [lmap inst $members {[$inst getMaster] getWidth}]]
  set ys [rank_places [lmap inst $members {lindex [$inst getLocation] 1}] $y0 $y1 \
    [lmap inst $members {[$inst getMaster] getHeight}]]
  foreach inst $members x $xs y $ys {
    $inst setLocation $x $y
  }
  puts "fence $name: [llength $members] cells mapped in"
}

# Timing-driven global placement buffers nets where their cells lie at that time, and
# the fenced cells have moved since; so have the buffers of synthesis, placed with them.
# In run W2's first placement a placer buffer of the link's credit logic stood at
# y = 214 um, 220 um south of its driver and its 16 loads in the link fence, and repair
# then strung five more buffers down to it and back, 400 ps of the -63.2 ps path to an
# entry's clock gate; 1,183 of the placer's 5,616 buffers stood more than 50 um from the
# middle of the cells that they join. Where a fence has moved cells, every buffer that
# the resizer can remove goes (18,329 in W2), and design repair below buffers the nets
# as they now lie. The resizer's command is called with an empty list, which means every
# buffer: remove_buffers without an argument passes it every instance instead.
if {[dict size $fences]} {
  rsz::remove_buffers_cmd {}
}

# chains follow the placed flops
scan_stitch $stage_dir/scan_chains.txt
buffer_ports

# Repair puts buffers on the straight route of a long net, which can cross a bank, farther
# from a free row than the legalizer searches. Such cells move across to the macro's side
# that faces the middle of the die, which is the spine at the top.
proc clear_macros {} {
  set block [ord::get_db_block]
  set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set start $x
    # abutting macros can take a cell across more than one
    for {set hop 0} {$hop < 4} {incr hop} {
      set inside {}
      foreach box $macros {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside $box
          break
        }
      }
      if {$inside eq {}} {
        break
      }
      if {[$inside xMax] <= $middle} {
        set x [expr {[$inside xMax] + $halo}]
      } else {
        set x [expr {[$inside xMin] - $halo - [[$inst getMaster] getWidth]}]
      }
    }
    if {$x != $start} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "clear_macros: $moved cells moved off macros"
}

# Fenced cells and repair buffers may travel up to 50 um across and 20 um up to a free site.
set displacement {50 20}
estimate_parasitics -placement
repair_design
clear_macros
detailed_placement -max_displacement $displacement

repair_timing -setup -repair_tns 100 -setup_margin 20
clear_macros
detailed_placement -max_displacement $displacement
check_placement -verbose -report_file_name $stage_dir/reports/4_place_check.rpt
estimate_parasitics -placement

write_db $stage_dir/4_place.odb
write_def $stage_dir/4_place.def

# reports
set reports $stage_dir/reports
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set fh [open $reports/4_place.rpt w]
puts $fh "level $level, [expr {[clock seconds] - $::env(STAGE_START)}] s, $::env(THREADS) threads"
puts $fh [format "cells %d, cell area %.1f um2, macro area %.1f um2, core area %.1f um2" \
  $cells $cell_area $macro_area $core_area]
puts $fh [format "utilization, cells over core less macros: %.1f%%" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $fh [format "utilization, cells and macros over core: %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_count {
  puts $fh [format "cells %-2s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
foreach scene $corners {
  puts $fh [format "scene %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $scene \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $fh
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
  > $reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt

# global route estimate, kept out of the saved database
tee -file $reports/4_place_route.rpt {global_route -verbose -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt}
write_guides $reports/4_place.guide

# layout picture
exec $::env(KLAYOUT) -zz -r flow/util/layout_image.py >@ stdout 2>@ stderr
