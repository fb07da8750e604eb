source flow/common.tcl

# The tree is built in a session of its own (CTS_STEP=tree), since in the session that
# built it reading the SDC again crashed the timer (in set_load on the supply ports of
# the bank, in all_registers at the top). A second session (CTS_STEP=clock) hangs the
# macros and adds the top's delays and leaf buffers, and flow/cts_repair.tcl repairs
# timing in a third.
set step $::env(CTS_STEP)
if {$step eq "tree"} {
  read_db $stage_dir/4_place.odb
  read_constraints
} else {
  read_db $stage_dir/5_cts_tree.odb
  set ::clock_tree_built 1
  read_constraints
}
dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# top: banks, pairs and the spine between them
if {$level eq "dde_top"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  set west_edge 0
  set east_edge 1e9
  set rows {}
  dict for {index inst} $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    dict set rows [expr {$index / 2}] [$box yMin]
  }
  set spine_x [expr {($west_edge + $east_edge) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set pairs [lsort -integer [dict keys $rows]]

  # taps: the foot band's centre and each pair's clock pins
  set tap_y [dict create foot [expr {([$core yMin] + [dict get $rows 0]) / 2.0 / $dbu}]]
  foreach pair $pairs {
    lassign [[[dict get $banks [expr {2 * $pair}]] findITerm clk] getAvgXY] found pin_x pin_y
    dict set tap_y pair$pair [expr {$pin_y / double($dbu)}]
  }
}

# new buffer at x y (um), from net input to a new net of the given name
proc add_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# A synchronizer's first stage that takes a port straight from outside has the port's
# whole budget counted from the other clock's mean arrival, so it is fed straight from the
# port's input buffer and placed beside it.
proc feed_synchronizers {} {
  set block [ord::get_db_block]
  foreach flop [$block getInsts] {
    if {![string match *_sync.capture_reg* [$flop getName]]} {
      continue
    }
    set net [[$flop findITerm D] getNet]
    set previous $net
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set previous $net
      set driver [[$net getFirstOutput] getInst]
      set net [expr {[string match BUF* [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : "NULL"}]
    }
    if {$net eq "NULL" || $previous eq $net} {
      continue
    }
    set buffer [[$previous getFirstOutput] getInst]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $previous
    $flop setLocation {*}[$buffer getLocation]
    puts "synchronizer [$flop getName] fed from [$buffer getName], the input buffer of [[lindex [$net getBTerms] 0] getName]"
  }
}

if {$step eq "tree"} {
  # before the trunk sorts the registers into bands
  if {$level eq "dde_top"} {
    feed_synchronizers
    detailed_placement
  }

  # clock gates
  # Synthesis maps every gate to ICGx1 RVT, whose slow output made the gated subtrees up
  # to 140 ps late against the free registers. ICGx4 LVT drives the subtree root hard
  # enough for the tree builder to balance gated and free branches within about 40 ps.
  set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
    }
  }

  # Macro clock pins are taken off the clock before the tree is built and hung on it
  # afterwards, each at the point that meets its own target. The tree builder would put
  # SRAMs on a macro tree of their own, clocked well apart from the registers, and knows
  # nothing of a bank's own insertion delay.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      [$inst findITerm clk] disconnect
    }
  }

  set tree_buffer BUFx12f_ASAP7_75t_L
  set trunk_buffer BUFx16f_ASAP7_75t_L

  # Top: a trunk up the centre of the spine, from the foot band to the last pair, with a
  # tap at the foot and at each pair. Each tap drives the registers and clock gates around
  # it through a tree of its own; the pair's banks are hung on the trunk after the tree.
  if {$level eq "dde_top"} {
    # each register and clock gate goes to the tap of the band it stands in
    set clock_net [[$block findBTerm clk] getNet]
    set members {}
    foreach iterm [$clock_net getITerms] {
      set y [lindex [[$iterm getInst] getLocation] 1]
      set tap foot
      foreach pair $pairs {
        if {$y >= [dict get $rows $pair]} {
          set tap pair$pair
        }
      }
      dict lappend members $tap $iterm
    }

    set input $clock_net
    dict for {tap y} $tap_y {
      set input [add_buffer $trunk_buffer clkbuf_trunk_$tap $input clknet_trunk_$tap $spine_x $y]
      set regs [add_buffer $tree_buffer clkbuf_tap_$tap $input clknet_tap_$tap $spine_x [expr {$y + 2.0}]]
      foreach iterm [dict get $members $tap] {
        $iterm disconnect
        $iterm connect $regs
      }
      puts "clock tap $tap at [format %.1f $y] um: [llength [dict get $members $tap]] registers and gates"
    }
  }

  # register trees, each clock gate's output its own subtree
  clock_tree_synthesis -root_buf $trunk_buffer \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -balance_levels -repair_clock_nets

  # The builder gives each trunk net a tree of its own, two buffers deep, which put 85 ps
  # on every hop of the trunk (run R1). Those buffers go, and each trunk buffer drives its
  # tap and the next hop straight.
  if {$level eq "dde_top"} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^clkbuf_\d+_.*clknet_trunk_} [$inst getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    puts "clock trunk: $removed buffers of the builder removed"
  }
  write_db $stage_dir/5_cts_tree.odb
  exit
}

# The top balances its tree on arrivals without the SDC's derates: the budgets count from
# the mean of the early and late arrivals, which is the arrival without them. In run T8
# the branches were set on late arrivals against the bank's underived insertion delay.
if {$level eq "dde_top"} {
  unset_timing_derate
}
estimate_parasitics -placement

# Timing-driven global placement keeps the buffers it inserts, and the placement step maps
# only the fence's own cells into the fence, so those buffers stay where the unfenced
# placement left them. In run T2 the link's write data went 220 um south and back through
# them, about 400 ps. A repeater tree with a buffer more than 50 um outside the box of its
# driver and loads is taken out and built again.
proc repeater_tree {net} {
  set buffers {}
  set loads {}
  if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend loads $iterm
      continue
    }
    set below [repeater_tree [[$inst findITerm Y] getNet]]
    if {$below eq ""} {
      return ""
    }
    lassign $below below_buffers below_loads
    lappend buffers $inst {*}$below_buffers
    lappend loads {*}$below_loads
  }
  return [list $buffers $loads]
}

# The bank has no fences, so only the top is searched.
if {$level eq "dde_top"} {
  set reach [expr {50 * $dbu}]
  set strays {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set tree [repeater_tree [$output getNet]]
      if {$tree eq ""} {
        continue
      }
      lassign $tree buffers loads
      set xs {}
      set ys {}
      foreach pin [list $output {*}$loads] {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      foreach buffer $buffers {
        lassign [$buffer getLocation] x y
        if {$x < [tcl::mathfunc::min {*}$xs] - $reach || $x > [tcl::mathfunc::max {*}$xs] + $reach
            || $y < [tcl::mathfunc::min {*}$ys] - $reach || $y > [tcl::mathfunc::max {*}$ys] + $reach} {
          lappend strays {*}$buffers
          break
        }
      }
    }
  }
  set strays [lsort -unique [lmap buffer $strays {$buffer getName}]]
  # remove_buffers given no cells takes every buffer of the design, the clock tree's too
  set cells [get_cells -quiet $strays]
  if {[llength $cells] != [llength $strays]} {
    error "stray repeaters: [llength $cells] cells found for [llength $strays] names"
  }
  puts "stray repeaters: [llength $strays] buffers taken out"
  if {[llength $cells]} {
    remove_buffers {*}$cells
    repair_design
  }
}

# late clock arrival at a pin at a corner (the slow one unless named), in ps
proc clock_arrival {pin {corner slow}} {
  sta::worst_slack_scene slow max
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* $corner *(clock prop)*" [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : $latest * 1e12}]
}

# the trunk tap above a register, through the clock buffers and gates
proc clock_tap {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 40 && $net ne "NULL"} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^clkbuf_tap_(.+)$} [$source getName] -> tap]} {
      return $tap
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc mean_register_arrival {{corner slow}} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [clock_arrival $pin $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# outputs of the clock buffers and delay cells below a net, through those alone, so that
# no clock gate lies between
proc tree_outputs {net} {
  set found {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      continue
    }
    set out [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    # the tree builder's dummy loads drive nothing
    set next [$out net]
    if {$next ne "NULL"} {
      lappend found $out
      lappend found {*}[tree_outputs $next]
    }
  }
  return $found
}

# Hangs clock pins on a buffer of their own at x y (um), fed from the point of the tree
# whose arrival, plus the new buffer and its wire, best meets the target (ps). A target
# is a dict of corner and arrival; with more than one corner, the point whose worst miss
# over the corners is least is chosen. The estimate of the extra delay is corrected from
# the measured arrival at each corner and the choice made again. Gives the slow corner's
# arrival reached.
set branch_offset {slow 25.0 fast 15.0}
set branch_per_um 0.3
proc hang_branch {name pins x y targets} {
  global branch_offset branch_per_um
  if {[llength $targets] == 1} {
    set targets [list slow $targets]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # only points near by, since a long unbuffered wire has no simple delay
  set candidates {}
  foreach out [tree_outputs [get_nets clk]] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $out]] getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x / double($dbu) - $x) + abs($buffer_y / double($dbu) - $y)}]
    if {$distance < 80.0} {
      set arrivals {}
      dict for {corner target} $targets {
        dict set arrivals $corner [clock_arrival $out $corner]
      }
      lappend candidates [list [sta::sta_to_db_net [$out net]] $arrivals $distance]
    }
  }

  set branch [add_buffer BUFx8_ASAP7_75t_L clkbuf_$name [$block findNet clk] clknet_$name $x $y]
  foreach pin $pins {
    $pin connect $branch
  }
  set buffer [$block findInst clkbuf_$name]
  set sink [lindex [get_pins -of_objects [get_nets clknet_$name] -filter "direction == input"] 0]

  set tried {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set chosen ""
    foreach candidate $candidates {
      lassign $candidate source arrivals distance
      set predicted {}
      set miss 0.0
      dict for {corner target} $targets {
        dict set predicted $corner [expr {[dict get $arrivals $corner] + [dict get $branch_offset $corner] \
          + $branch_per_um * $distance}]
        set miss [expr {max($miss, abs([dict get $predicted $corner] - $target))}]
      }
      if {$chosen eq "" || $miss < $chosen_miss} {
        set chosen $source
        set chosen_predicted $predicted
        set chosen_miss $miss
      }
    }
    if {$chosen in $tried} {
      break
    }
    lappend tried $chosen
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
    estimate_parasitics -placement
    set actual {}
    set miss 0.0
    dict for {corner target} $targets {
      dict set actual $corner [clock_arrival $sink $corner]
      dict set branch_offset $corner [expr {[dict get $branch_offset $corner] + [dict get $actual $corner] \
        - [dict get $chosen_predicted $corner]}]
      set miss [expr {max($miss, abs([dict get $actual $corner] - $target))}]
    }
    if {$miss < 5.0} {
      break
    }
  }
  set text {}
  dict for {corner target} $targets {
    lappend text [format "%s arrival %.1f ps, target %.1f ps" $corner [dict get $actual $corner] $target]
  }
  puts "clock branch $name from [[[$buffer findITerm A] getNet] getName]: [join $text {; }]"
  return [dict get $actual slow]
}

# macro clock pins left open by the tree step
set open_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
    lappend open_macros $inst
  }
}

set register_mean [mean_register_arrival]
puts [format "register mean arrival %.1f ps" $register_mean]

# each SRAM on the registers' mean
set index 0
foreach ram $open_macros {
  if {![string match fakeram* [[$ram getMaster] getName]]} {
    continue
  }
  set pin [$ram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$ram getBBox]
  set x [expr {2 * $pin_x < [$box xMin] + [$box xMax] ? [$box xMin] - 3 * $dbu : [$box xMax] + 3 * $dbu}]
  hang_branch ram_$index [list $pin] [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}] $register_mean
  incr index
}

# Each bank pair on the trunk, early by the bank's own insertion delay: the mean clock
# arrival at the bank's registers, which its view of each corner records (the routed
# bank's here, see flow/mk/route.mk). The view's clock tree path arcs give the earliest
# and the latest register only; in run T8 their middle was 16 ps short of the mean at SS.
# If the trunk reaches a pair too late for that, every tap's register tree is delayed by
# the difference first.
if {$level eq "dde_top"} {
  set bank_mean {}
  foreach corner {slow fast} {
    set file $bank_dir/abstract/dde_bank_$corner.lib
    set view [open $file]
    set text [read $view 4096]
    close $view
    if {![regexp {register mean clock arrival: clk ([0-9.]+) ps} $text -> value]} {
      error "no register mean clock arrival in $file"
    }
    dict set bank_mean $corner $value
  }
  set insertion [dict get $bank_mean slow]
  puts [format "bank insertion delay %.1f ps at SS, %.1f ps at FF" $insertion [dict get $bank_mean fast]]

  # The taps start at their own points of the trunk and carry trees of different depth,
  # so each tap is delayed until the mean of its registers meets the latest tap's. The
  # pairs' banks take the same target less their insertion delay, and if the trunk reaches
  # a pair too late for that, every tap is delayed further.
  set tap_sums {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set tap [clock_tap $inst]
    if {$tap ne ""} {
      dict lappend tap_sums $tap [clock_arrival $pin]
    }
  }
  set tap_mean {}
  dict for {tap arrivals} $tap_sums {
    dict set tap_mean $tap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock tap %s: %d registers, mean arrival %.1f ps" $tap [llength $arrivals] [dict get $tap_mean $tap]]
  }
  set target [tcl::mathfunc::max {*}[dict values $tap_mean]]
  foreach pair $pairs {
    set trunk [get_pins clkbuf_trunk_pair$pair/Y]
    set target [expr {max($target, [clock_arrival $trunk] + [dict get $branch_offset slow] + $insertion)}]
  }
  puts [format "clock target for every tap %.1f ps" $target]

  set delay_master BUFx4_ASAP7_75t_L
  set step 0.0
  dict for {tap y} $tap_y {
    if {![dict exists $tap_mean $tap]} {
      continue
    }
    set wanted [expr {$target - [dict get $tap_mean $tap]}]
    set count 0
    set root [$block findInst clkbuf_tap_$tap]
    set input [[$root findITerm A] getNet]
    # every tap takes at least one cell, so that the first one measures the step
    while {$count == 0 || $count < 1 + round($wanted / $step)} {
      set input [add_buffer $delay_master clkbuf_delay_${tap}_$count $input clknet_delay_${tap}_$count \
        [expr {$spine_x + 1.0 + $count}] [expr {$y + 2.0}]]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $input
      incr count
      if {$step == 0.0} {
        estimate_parasitics -placement
        set step [expr {[clock_arrival [get_pins clkbuf_delay_${tap}_0/Y]] \
          - [clock_arrival [get_pins clkbuf_delay_${tap}_0/A]]}]
      }
    }
    puts [format "clock tap %s delayed by %d cells of %.1f ps, %.1f ps wanted" $tap $count $step $wanted]
  }
  estimate_parasitics -placement
  # The budgets count from the mean that the SDC's at_mean_arrival takes, over all of the
  # clock's registers with the clock gates; in run T9 it stood 9 ps before the flip-flops'
  # mean at SS. The banks and the reset registers are set against it.
  set register_mean [mean_clock_arrival clk slow]
  set register_mean_fast [mean_clock_arrival clk fast]
  puts [format "register mean arrival %.1f ps at SS, %.1f ps at FF after the taps' delays (flip-flops %.1f ps at SS)" \
    $register_mean $register_mean_fast [mean_register_arrival]]

  foreach pair $pairs {
    set pins {}
    set ys {}
    foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set pin [[dict get $banks $index] findITerm clk]
      lappend pins $pin
      lappend ys [lindex [$pin getAvgXY] 2]
    }
    hang_branch bank_pair$pair $pins $spine_x [expr {[tcl::mathop::+ {*}$ys] / 2.0 / $dbu - 2.0}] \
      [dict create slow [expr {$register_mean - $insertion}] \
        fast [expr {$register_mean_fast - [dict get $bank_mean fast]}]]
  }

  # Each pair's bank reset register drives both banks' rst_n, whose budget counts from
  # the banks' mean. In run T7 pair 3's stood 110 ps after the mean at SS on a leaf of
  # its own, and rst_n missed its budget in banks 6 and 7, so each is hung on the tree
  # at the registers' mean.
  foreach pair $pairs {
    set inst [$block findInst u_spine_pair$pair.bank_rst_n_reg]
    if {$inst eq "NULL"} {
      error "no register u_spine_pair$pair.bank_rst_n_reg"
    }
    set pin [$inst findITerm CLK]
    set leaf [$pin getNet]
    $pin disconnect
    # a leaf buffer left with no load goes
    if {![llength [lsearch -all -inline [lmap iterm [$leaf getITerms] {$iterm getIoType}] INPUT]]} {
      set driver [$leaf getFirstOutput]
      if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $leaf
      }
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    hang_branch reset_pair$pair [list $pin] [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.0}] \
      [dict create slow $register_mean fast $register_mean_fast]
  }
}

# the top's registers far from their leaf driver get a leaf buffer of their own
if {$level eq "dde_top"} {
  source flow/clock_leaves.tcl
}

# The bank moves its synchronizer after the tree, as in its routed run R5, whose clock
# checks pass. At the top, moved there after the tree, the ring_clk synchronizer stood
# 170 um from its leaf buffer, with 166 ps of clock slew against 60 (run T3), so the top
# moves it before the tree is built.
if {$level eq "dde_bank"} {
  feed_synchronizers
}
detailed_placement
write_db $stage_dir/5_cts_clock.odb
