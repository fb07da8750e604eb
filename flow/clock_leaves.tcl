# Sourced by flow/cts.tcl at the top, after the macro clock pins are hung on the tree.

# A register whose clock pin stands far from its leaf driver, or whose clock slew already
# reads high on the placement estimate, gets a leaf buffer of its own beside it, so that
# the long wire ends on the buffer's input and the register sees the buffer's sharp edge.
# In run T5 the ring_clk synchronizer read 89.7 ps of clock slew at TT against 60 on the
# extracted wires, and four clk registers more than 60. Only register clock pins are held
# to the limit; a buffer's input is not.
proc leaf_buffers {reach slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_scene slow max
  set added 0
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
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found sink_x sink_y
    set distance [expr {(abs($driver_x - $sink_x) + abs($driver_y - $sink_y)) / double($dbu)}]
    # in the SDC's unit, ps
    set slew [get_property $pin slew_max]
    if {$distance <= $reach && $slew <= $slew_limit} {
      continue
    }
    set name leaf_$added
    add_buffer BUFx4_ASAP7_75t_L clkbuf_$name $net clknet_$name \
      [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}]
    $iterm disconnect
    $iterm connect [$block findNet clknet_$name]
    puts [format "clock leaf buffer %s for %s: %.1f um from %s, %.1f ps estimated slew at SS" \
      clkbuf_$name [get_full_name $pin] $distance [[$driver getInst] getName] $slew]
    incr added
  }
  puts "clock leaf buffers: $added added"
}
estimate_parasitics -placement
# With 40 um of reach, a scratch trial of this floorplan gave 33 registers, most of them
# port registers whose estimated slew was about 12 ps; a leaf buffer would only have made
# their clock later. So the reach is 120 um, and the slew above 40 ps at SS on the
# placement estimate selects the rest (12 registers in that trial, the ring_clk
# synchronizer at 164 um and 188 ps among them).
leaf_buffers 120.0 40.0
estimate_parasitics -placement
