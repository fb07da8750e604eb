# Sourced by flow/cts.tcl at the top, after the macro clock pins are hung on the tree.

# A register whose clock pin stands far from its leaf driver, or whose clock slew already
# reads high on the placement estimate, gets a leaf buffer of its own beside it, so that
# the long wire ends on the buffer's input and the register sees the buffer's sharp edge.
# In run T5 the ring_clk synchronizer read 89.7 ps of clock slew at TT against 60 on the
# extracted wires, and four clk registers more than 60. Only register clock pins are held
# to the limit; a buffer's input is not.
#
# Every register is judged before any buffer is added. Up to run W2 each buffer was added
# as soon as its register was judged, which takes the estimated wires off the register's
# net, so the other registers of that net then read the slew of a net without wires and
# passed: in W2, clkbuf_leaf_11 took u_top_ring_node.ring_out_data[0]_reg off a net whose
# seven other ring_out registers stood beside it and read 73 to 75 ps on the same estimate,
# and sign-off read 81.5 to 83.6 ps of clock slew at TT on them against 60 (15 pins on five
# such nets). The registers of one net that stand within group_reach of the first one of
# a group share its leaf buffer.
proc leaf_buffers {reach slew_limit group_reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_scene slow max
  # net name -> list of groups, each {x y iterms} with x and y of its first register
  set groups {}
  set judged 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    incr judged
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found sink_x sink_y
    set distance [expr {(abs($driver_x - $sink_x) + abs($driver_y - $sink_y)) / double($dbu)}]
    # in the SDC's unit, ps
    set slew [get_property $pin slew_max]
    if {$distance <= $reach && $slew <= $slew_limit} {
      continue
    }
    puts [format "clock leaf: %s %.1f um from %s, %.1f ps estimated slew at SS" \
      [get_full_name $pin] $distance [[$driver getInst] getName] $slew]
    set net_name [$net getName]
    set net_groups [expr {[dict exists $groups $net_name] ? [dict get $groups $net_name] : {}}]
    set joined 0
    for {set index 0} {$index < [llength $net_groups]} {incr index} {
      lassign [lindex $net_groups $index] group_x group_y members
      if {(abs($group_x - $sink_x) + abs($group_y - $sink_y)) / double($dbu) <= $group_reach} {
        lset net_groups $index [list $group_x $group_y [concat $members [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend net_groups [list $sink_x $sink_y [list $iterm]]
    }
    dict set groups $net_name $net_groups
  }
  set added 0
  set moved 0
  dict for {net_name net_groups} $groups {
    set net [$block findNet $net_name]
    foreach group $net_groups {
      lassign $group group_x group_y members
      set name leaf_$added
      add_buffer BUFx4_ASAP7_75t_L clkbuf_$name $net clknet_$name \
        [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect [$block findNet clknet_$name]
        incr moved
      }
      puts "clock leaf buffer clkbuf_$name on $net_name for [llength $members] registers"
      incr added
    }
  }
  puts "clock leaf buffers: $added added for $moved of $judged registers"
}
estimate_parasitics -placement
# With 40 um of reach, a scratch trial of this floorplan gave 33 registers, most of them
# port registers whose estimated slew was about 12 ps; a leaf buffer would only have made
# their clock later. So the reach is 120 um, and the slew above 40 ps at SS on the
# placement estimate selects the rest (12 registers in that trial, the ring_clk
# synchronizer at 164 um and 188 ps among them).
leaf_buffers 120.0 40.0 15.0
estimate_parasitics -placement
