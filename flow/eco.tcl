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
set ::clock_tree_built 1
read_constraints
dont_use_cells
set block [ord::get_db_block]
set reports $stage_dir/reports
# The top's scan inputs cross the die to the banks, so the top repairs their setup in
# functional mode, where sign-off times them too.
set_false_path -setup -from [get_ports [dict get {dde_bank {scan_en scan_in*} dde_top scan_en} $level]]

# extracted parasitics, as the final stage reads them
foreach corner $corners {
  read_spef -corner $corner $stage_dir/5_3_eco_before.spef
}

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
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
          continue
        }
        set faster [[ord::get_db] findMaster $stem[dict get {R L L SL} $flavour]]
        if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
          continue
        }
        $inst swapMaster $faster
        dict set swapped [$inst getName] 1
        puts $fh "slew round $round: [$inst getName] $master to [$faster getName], for $name"
      }
    }
    if {![dict size $swapped]} {
      break
    }
  }
  set left [slew_violators]
  puts $fh "slew: [llength $left] pins over the limit after the swaps[expr {[llength $left] ? ": $left" : ""}]"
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
