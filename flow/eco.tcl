source flow/common.tcl

# Extraction drops the router's patches from the database, so the wires are extracted in
# a session of their own (ECO_STEP=extract), and the repair session reads that SPEF.
# Written from the session that had extracted, the bank's GDS lost the patches: 8,991
# V1 enclosure markers and two wires missing from the GDS (run R2).
read_db $stage_dir/5_2_fix.odb
if {$::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/5_3_eco_before.spef
  exit
}
# Extracted parasitics first, then the SDC: its port budgets count from the mean clock
# arrival at the registers, taken when it is read. With the SDC first (up to run T6) the
# top's port paths counted from a register 41 ps later than sign-off's at SS, and the
# stage read +31.9 ps at the output dix_data[62] where sign-off read -8.8 ps.
foreach corner $corners {
  read_spef -corner $corner $stage_dir/5_3_eco_before.spef
}
set ::clock_tree_built 1
read_constraints
dont_use_cells
set block [ord::get_db_block]
set reports $stage_dir/reports
# The top's scan inputs cross the die to the banks, so the top repairs their setup in
# functional mode, where sign-off times them too.
set_false_path -setup -from [get_ports [dict get {dde_bank {scan_en scan_in*} dde_top scan_en} $level]]
top_hold_targets
set port_report $reports/5_3_eco_ports.rpt
file delete $port_report
port_reference_report $port_report "extracted, before the ECO"

proc slack_summary {} {
  set lines {}
  foreach scene $::corners {
    lappend lines [format "scene %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $lines
}

proc worst {side} {
  set values {}
  foreach scene $::corners {
    lappend values [sta::worst_slack_scene $scene $side]
  }
  return [expr {[tcl::mathfunc::min {*}$values] * 1e12}]
}

set before [slack_summary]
set fh [open $reports/5_3_eco.rpt w]
puts $fh "level $level, $::env(THREADS) threads"
puts $fh "before"
puts $fh [join $before \n]

# Slew at the top, by threshold-voltage swaps of the drivers alone, since the R, L and SL
# cells share their layout and the wires stand. In run T3 three data pins stood over the
# 320 ps limit at SS on the extracted wires, behind an RVT inverter that drives a long
# net. Each round swaps every driver of a net over the limit one flavour faster (R to L,
# L to SL). The swaps are made before the router is opened, which would drop the wires of
# every net it is told of. The bank's routed run R5 has no slew miss.
proc slew_violators {} {
  set file $::reports/5_3_eco_slew.rpt
  report_check_types -max_slew -violators > $file
  set fh [open $file]
  set pins {}
  foreach line [split [read $fh] \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed slew report line: $line"
    }
  }
  close $fh
  return [lsort -unique $pins]
}

# Swaps a cell one flavour faster (R to L, L to SL) or slower, where the other flavour has
# the same footprint; returns the new master's name, or "" where there is none.
proc swap_flavour {inst direction} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[lindex $order $index]]
  if {$other eq "NULL" || [$other getWidth] != [[$inst getMaster] getWidth]} {
    return ""
  }
  $inst swapMaster $other
  return [$other getName]
}

if {$level eq "dde_top"} {
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    if {![llength $pins]} {
      break
    }
    set swapped {}
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[dict exists $swapped [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set faster [swap_flavour $inst faster]
        if {$faster eq ""} {
          continue
        }
        dict set swapped [$inst getName] 1
        puts $fh "slew round $round: [$inst getName] $master to $faster, for $name"
      }
    }
    if {![dict size $swapped]} {
      break
    }
  }
  set left [slew_violators]
  puts $fh "slew: [llength $left] pins over the limit after the swaps[expr {[llength $left] ? ": $left" : ""}]"
}

# The top's port registers by threshold-voltage swaps of the clock buffer that drives
# each outlier's clock pin. The specification's clock limits hold every register on a
# port path to a clock arrival within 5% of the period of the mean arrival at all the
# registers of its clock, at every corner. In run T6 one port register came 50.5 ps
# late at SS, against 47.05, behind a leaf buffer of the clock tree stage (BUFx4, 42.7
# ps). The stage aims at 85% of the limit, so that a few picoseconds between its
# extraction and sign-off's stay inside it.
set port_clock_target 0.85
if {$level eq "dde_top"} {
  source flow/port_clock.tcl
  set port_regs [port_register_set $block]
  puts $fh "port registers: [dict size $port_regs]"
  # {register clock corner offset limit}, in ps, for each port register beyond the aim
  proc port_clock_outliers {} {
    set found {}
    foreach clock [all_clocks] {
      set limit [expr {0.05 * [$clock period] * 1e12}]
      foreach corner $::corners {
        set arrivals [register_arrivals $clock $corner]
        set all [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        dict for {name arrival} $arrivals {
          set offset [expr {$arrival - $mean}]
          if {[dict exists $::port_regs $name] && abs($offset) > $::port_clock_target * $limit} {
            lappend found [list $name [get_name $clock] $corner $offset $limit]
          }
        }
      }
    }
    return $found
  }
  for {set round 1} {$round <= 3} {incr round} {
    set outliers [port_clock_outliers]
    if {![llength $outliers]} {
      break
    }
    set swapped {}
    foreach outlier $outliers {
      lassign $outlier name clock corner offset limit
      # the buffer that drives the clock pin, or the next one up the tree where that
      # one has no flavour left in the direction (run T7: the leaf buffer in SLVT
      # still left +45.2 ps)
      set pin [[$block findInst $name] findITerm CLK]
      set direction [expr {$offset > 0 ? "faster" : "slower"}]
      for {set level_up 0} {$level_up < 3} {incr level_up} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        set master [[$buffer getMaster] getName]
        if {[dict exists $swapped [$buffer getName]] || ![regexp {^(BUF|INV|HB)} $master]} {
          break
        }
        set new [swap_flavour $buffer $direction]
        if {$new ne ""} {
          dict set swapped [$buffer getName] 1
          puts $fh [format "port clock round %d: %s %s to %s, %d up from %s at %+.1f ps from the mean of %s at %s (limit %.2f)" \
            $round [$buffer getName] $master $new $level_up $name $offset $clock $corner $limit]
          break
        }
        set pin [$buffer findITerm A]
        if {$pin eq "NULL"} {
          break
        }
      }
    }
    if {![dict size $swapped]} {
      break
    }
  }
  set left [port_clock_outliers]
  puts $fh "port clock: [llength $left] port registers beyond [expr {round(100 * $port_clock_target)}]% of the limit after the swaps"
  foreach outlier $left {
    puts $fh [format "  %s %s %s %+.1f ps (limit %.2f)" {*}$outlier]
  }
}

# Hold at the top by swaps of data-path cells one flavour slower (SL to L, L to R), which
# keeps the wires. In run T6 the input dix_credit missed hold by 1.0 ps at FF in sign-off
# through two LVT hold buffers; the flow's buffer repair of hold ends at global route.
# A cell is swapped only where its setup slack is at least hold_setup_floor, since a
# slower flavour of a gate adds some picoseconds at SS; each round swaps one cell on each
# endpoint's worst path, the one with the most setup slack.
set hold_margin 5.0
set hold_setup_floor 40.0
if {$level eq "dde_top"} {
  proc hold_ends {} {
    find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 1000 -endpoint_path_count 1 \
      -sort_by_slack
  }
  for {set round 1} {$round <= 6} {incr round} {
    set ends [hold_ends]
    if {![llength $ends]} {
      break
    }
    # A path goes stale once a master is swapped or a slack is asked of a pin (which
    # crashed the session), so the paths are read first, then the cells chosen.
    set paths {}
    foreach end $ends {
      lappend paths [list [get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}] [[$end path] pins]]
    }
    set chosen {}
    foreach path $paths {
      lassign $path endpoint slack pins
      set best ""
      set best_slack $hold_setup_floor
      # Only the data part of the path: the pins after the last register or bank pin
      # ahead of the endpoint, which are the launching register's (or bank's) output
      # and the logic after it; on a path from an input port, every pin after the
      # port. A clock buffer ahead of the launching register is left alone, since it
      # clocks every register below it: in run W4 the swaps chose such buffers up to
      # the tree's root, 596 in six rounds, and moved the mean arrival of clk by 106 ps
      # at SS, which left hold at -41.7 ps.
      # the path's pins come from the endpoint back to the clock source
      if {[get_full_name [lindex $pins 0]] eq $endpoint} {
        set pins [lreverse $pins]
      }
      if {[get_full_name [lindex $pins end]] ne $endpoint} {
        error "the hold path to $endpoint does not end there"
      }
      set start 0
      for {set i 0} {$i < [llength $pins] - 1} {incr i} {
        set pin [lindex $pins $i]
        if {[string first / [get_full_name $pin]] < 0} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} {
          set start [expr {$i + 1}]
        }
      }
      if {$start == 0} {
        set start 1
      }
      foreach pin [lrange $pins $start end] {
        # ports have no "/" in their names (is_top_level_port crashed on one here)
        if {[string first / [get_full_name $pin]] < 0} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        if {[$master isBlock] || [is_register $inst] || [string match ICG* [$master getName]]
            || [dict exists $chosen [$inst getName]] || ![regexp {_(L|SL)$} [$master getName]]} {
          continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack >= $best_slack} {
          set best $inst
          set best_slack $setup_slack
        }
      }
      if {$best ne ""} {
        dict set chosen [$best getName] [list $best $endpoint $slack $best_slack]
      }
    }
    if {![dict size $chosen]} {
      break
    }
    # a round that leaves the worst hold or setup slack lower than before is taken back
    set hold_before [worst min]
    set setup_before [worst max]
    set swapped {}
    dict for {name entry} $chosen {
      lassign $entry inst endpoint slack setup_slack
      set master [$inst getMaster]
      set new [swap_flavour $inst slower]
      if {$new ne ""} {
        lappend swapped $inst $master
      }
      puts $fh [format "hold round %d: %s %s to %s, for %s at %+.1f ps (setup slack %.1f ps)" $round $name \
        [$master getName] $new $endpoint $slack $setup_slack]
    }
    set hold_after [worst min]
    set setup_after [worst max]
    if {$hold_after < $hold_before || ($setup_after < $setup_before && $setup_after < 0)} {
      foreach {inst master} $swapped {
        $inst swapMaster $master
      }
      puts $fh [format "hold round %d taken back: worst hold %+.1f to %+.1f ps, worst setup %+.1f to %+.1f ps" \
        $round $hold_before $hold_after $setup_before $setup_after]
      break
    }
  }
  set left [hold_ends]
  puts $fh "hold: [llength $left] endpoints under $hold_margin ps after the swaps"
  foreach end $left {
    puts $fh [format "  %s %+.1f ps" [get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}]]
  }
}

# Nothing to mend: the routed database goes on as it is.
if {[worst max] >= 0.0 && [worst min] >= 0.0} {
  puts $fh "no setup or hold miss on the extracted wires, no change"
  close $fh
  write_db $stage_dir/5_3_eco.odb
  exit
}

# The resizer reports every change to the global router, even a swap of masters, and
# the router drops the wires of each net that it is told of (two nets of a swapped buffer
# were left open in run R3). So the router is opened, every signal wire is detached from
# its net while the resizer works, and the wires are attached again afterwards.
set top_layer [dict get {dde_bank M6 dde_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
proc detach_wires {} {
  set detached {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      $wire detach
      lappend detached $net $wire
    }
  }
  return $detached
}

# Setup first by threshold-voltage swaps alone: the R, L and SL cells share their layout
# apart from the implant, so the wires stand and the stage ends here if that suffices.
if {[worst max] < 0.0} {
  set detached [detach_wires]
  set start {}
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
  }
  # At the top a new route takes hours, and the worst paths are long wires already in LVT,
  # so the swaps may go to SLVT there. The few cells stay far under the 35% share.
  set slvt_cells [get_lib_cells */*_SL]
  if {$level eq "dde_top"} {
    unset_dont_use $slvt_cells
  }
  repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -match_cell_footprint
  set_dont_use $slvt_cells
  foreach {net wire} $detached {
    $wire attach $net
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]
        || [dict get $start $name] ne [list [[$inst getMaster] getWidth] [$inst getLocation]]} {
      incr moved
    }
  }
  puts $fh "threshold-voltage swaps for setup, $moved cells changed in footprint or place"
  if {$moved == 0 && [worst max] >= 0.0 && [worst min] >= 0.0} {
    puts $fh "after, no new wires"
    puts $fh [join [slack_summary] \n]
    close $fh
    write_db $stage_dir/5_3_eco.odb
    exit
  }
}

# New cells at the top would need the whole top routed again, four hours in run T2, so
# its stage ends with the swaps and leaves what they miss in the report.
if {$level eq "dde_top"} {
  if {[info exists moved] && $moved > 0} {
    error "threshold-voltage swaps moved $moved cells of the routed top"
  }
  puts $fh "after, no new wires, misses left without buffer repair"
  puts $fh [join [slack_summary] \n]
  close $fh
  write_db $stage_dir/5_3_eco.odb
  exit
}

# otherwise a repair with buffers, hold first with the delay cells freed
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
if {[worst min] < 0.0} {
  unset_dont_use $delay_cells
  keep_port_nets
  repair_timing -hold -hold_margin 2
  set_dont_use $delay_cells
}
if {[worst max] < 0.0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
detailed_placement
check_placement -verbose -report_file_name $reports/5_3_eco_check.rpt
global_route -end_incremental

# A route of only the changed nets, in a new session, routed every net again over the
# old wires and left 589,000 markers (run R2). So every wire goes, and the block is
# routed again from new guides.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
pin_access
global_route -congestion_report_file $reports/5_3_eco_congestion.rpt
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $stage_dir/5_3_eco.odb

# the result on new extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/5_3_eco_after.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/5_3_eco_after.spef
}
set drc [open $reports/5_3_eco_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
puts $fh "after, routed again, router violations $markers"
puts $fh [join [slack_summary] \n]
close $fh
