source flow/common.tcl
set reports $stage_dir/reports
set top_layer [dict get {dde_bank M6 dde_top M7} $level]

# Repair of the markers that the detailed route leaves. The top's route ends after a
# fixed number of passes, and run T5 left seven markers there: five on M2 between two
# signal nets, one M4 spacing and one M4 short between a supply strap and a clock net.
# Each round takes the wires of the signal nets named by the markers (and, from the
# second round on, of every signal net on a cell beside a marker) off the database, and
# the detailed router routes those nets again along the global route's guides, which the
# database keeps, and reports its markers anew. A marker with no signal net near it cannot
# be mended this way and stays in the report.
#
# Run W1 was the first to bring real markers here (41). Its first round spent about 40
# minutes in an incremental global route of the whole top before the detailed router
# started, and three of its markers named no net that the script found: it read the
# router's sources as a Tcl list, which drops the backslashes of a name such as
# clknet_0_u_dix_link.g_climb\[1\].stage_clk that the database holds with them. Its
# second round would have stopped, since odb::Rect takes its first argument as an object
# name. The sources are now split on blanks and looked up with and without their escapes,
# a marker's box is compared by its coordinates, and the guides are reused.
read_db $stage_dir/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# markers of a router report: a list of {type layer x0 y0 x1 y1 sources}
proc read_markers {file} {
  set fh [open $file]
  set lines [split [read $fh] \n]
  close $fh
  set markers {}
  set current ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {$current ne ""} {
        error "marker without a box in $file: $current"
      }
      set current [dict create type $type sources {}]
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      # split on blanks, not as a Tcl list, which would drop the backslashes
      dict set current sources [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$current eq ""} {
        error "box without a marker in $file: $line"
      }
      lappend markers [list [dict get $current type] $layer $x0 $y0 $x1 $y1 [dict get $current sources]]
      set current ""
    } elseif {[regexp {^(congestion information|comment):} $line]} {
      continue
    } else {
      error "unparsed line in $file: $line"
    }
  }
  if {$current ne ""} {
    error "marker without a box in $file: $current"
  }
  return $markers
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}}]
}

# a net or an instance of the database by the name that the router's report gives,
# with its escapes or without them
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# signal nets named by a marker, and with wide set, those on any cell within a micron of it
proc marker_nets {marker wide} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $marker type layer x0 y0 x1 y1 sources
  set nets {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [find_named net $name]
      if {[signal_net $net]} {
        lappend nets $net
      }
    } elseif {[regexp {^(inst|iterm):(.+)$} $source -> kind name]} {
      # an iterm is INSTANCE/PIN; an instance name may hold escaped slashes of its own
      if {$kind eq "iterm"} {
        regsub {/[^/]+$} $name {} name
      }
      set inst [find_named inst $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[signal_net [$iterm getNet]]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  if {$wide} {
    set margin [expr {round(1.0 * $dbu)}]
    set bx0 [expr {round($x0 * $dbu) - $margin}]
    set by0 [expr {round($y0 * $dbu) - $margin}]
    set bx1 [expr {round($x1 * $dbu) + $margin}]
    set by1 [expr {round($y1 * $dbu) + $margin}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$box xMax] < $bx0 || [$box xMin] > $bx1
          || [$box yMax] < $by0 || [$box yMin] > $by1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[signal_net [$iterm getNet]]} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# The detailed route on the routed top can stop with DRT-1231, a pin left without an
# access point on a net whose wires were not taken off: a trial of this script on W1's
# markers stopped so after 22 minutes, at u_dix_link.dix_data\[3\]_reg/SE. The wires of
# that pin's net then come off as well, and the route starts again, up to four times.
proc route_again {report fh} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 20 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error "detailed route failed: $message"
    }
    regexp {^(.+)/([^/]+)$} $pin -> inst_name mterm_name
    set inst [find_named inst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error "detailed route failed at $pin, and no routed net of that pin was found"
    }
    set net [$iterm getNet]
    puts $fh "attempt $attempt: DRT-1231 at $pin, wires of [$net getName] taken off too"
    flush $fh
    odb::dbWire_destroy [$net getWire]
  }
  error "detailed route failed four times on pins without access"
}

# The layers of a supply shape: a via's two metals, or a wire's own layer.
proc sbox_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$box getTechLayer] getName]]
}

proc boxes_touch {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax]
                && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

# A marker between a signal net and the grid's via stack from a rail up to a strap.
# Run W4 left two such markers after 15 passes, both on M3 where a signal wire ran
# against the M3 enclosure of a VSS stack from an M2 rail to an M5 strap (the via's
# M3 enclosure reaches 1 nm past the fill shape that the grid generator put beside it).
# Routing those nets again means a whole detailed route of the top, since the router's
# first passes cover the whole die: 17 to 28 minutes a pass in W4, and its second pass
# stopped with DRT-1231 on an untouched pin. One stack out of the strap's hundreds
# carries little current, so the stack at the marker is taken off instead: the vias and
# fill shapes of the supply net that touch the marker on its layer, and the vias joined
# to them through layers that hold no rail or strap of that net there. The rail and the
# strap stay. Returns the shapes taken off, or an empty list when the marker is not of
# this kind (then the marker goes to the route below).
proc supply_stack {marker} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $marker type layer x0 y0 x1 y1 sources
  set supply ""
  set signals 0
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      return {}
    }
    set net [find_named net $name]
    if {$net eq "NULL"} {
      return {}
    }
    if {[$net getSigType] in {POWER GROUND}} {
      set supply $net
    } elseif {[signal_net $net]} {
      incr signals
    }
  }
  if {$supply eq "" || $signals != 1 || [llength $sources] != 2} {
    return {}
  }
  set mark [odb::Rect]
  $mark init [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  # the supply's shapes within a micron of the marker
  set near [odb::Rect]
  $near init [expr {[$mark xMin] - $dbu}] [expr {[$mark yMin] - $dbu}] \
    [expr {[$mark xMax] + $dbu}] [expr {[$mark yMax] + $dbu}]
  set shapes {}
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[boxes_touch $box $near]} {
        lappend shapes $box
      }
    }
  }
  # rails and straps there: their layers end the stack
  set stop {}
  set seeds {}
  foreach box $shapes {
    set kind [$box getWireShapeType]
    if {![$box isVia] && $kind in {STRIPE FOLLOWPIN RING COREWIRE}} {
      lappend stop [[$box getTechLayer] getName]
    }
    if {[boxes_touch $box $mark] && $layer in [sbox_layers $box]} {
      if {![$box isVia] && $kind ne "DRCFILL"} {
        # the marker lies against a rail or strap itself
        return {}
      }
      lappend seeds $box
    }
  }
  if {$layer in $stop || ![llength $seeds]} {
    return {}
  }
  set stack $seeds
  set frontier $seeds
  while {[llength $frontier]} {
    set next {}
    foreach member $frontier {
      set joined {}
      foreach l [sbox_layers $member] {
        if {$l ni $stop} {
          lappend joined $l
        }
      }
      foreach box $shapes {
        if {$box in $stack || !([$box isVia] || [$box getWireShapeType] eq "DRCFILL")
            || ![boxes_touch $box $member]} {
          continue
        }
        set shared 0
        foreach l [sbox_layers $box] {
          if {$l in $joined} {
            set shared 1
          }
        }
        if {$shared} {
          lappend stack $box
          lappend next $box
        }
      }
    }
    set frontier $next
  }
  return [list $supply $stack]
}

# router markers in a window of the database as it stands, by the router's own check
proc window_markers {x0 y0 x1 y1 file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  file delete $file
  drt::check_drc_cmd $file [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] ""
  if {![file exists $file]} {
    error "the router's check wrote no report $file"
  }
  return [read_markers $file]
}

set fh [open $reports/5_2_fix.rpt w]
puts $fh "level $level, $::env(THREADS) threads"
set report $reports/5_2_route_drc.rpt
set markers [read_markers $report]
puts $fh "after the detailed route: [llength $markers] markers"
# Markers against a supply via stack: the stack is taken off, and the router's check
# on the window around each such marker must show, against the same check on the
# database before the change, the marker gone and no new marker; otherwise the stage
# stops. The router reads the design once a session, so the check before the change
# runs in a session of its own on the detailed route's database.
set left {}
set stacks {}
foreach marker $markers {
  set found [supply_stack $marker]
  if {[llength $found]} {
    lassign $marker type layer x0 y0 x1 y1 sources
    lappend stacks [list $marker {*}$found \
      [list [expr {$x0 - 2}] [expr {$y0 - 2}] [expr {$x1 + 2}] [expr {$y1 + 2}]]]
  } else {
    lappend left $marker
  }
}
if {[llength $stacks]} {
  set script $reports/5_2_fix_stack_before.tcl
  set child [open $script w]
  puts $child "read_db $stage_dir/5_2_route.odb"
  puts $child "set_routing_layers -signal M2-$top_layer -clock M4-$top_layer"
  set count 0
  foreach entry $stacks {
    incr count
    set window [lindex $entry 3]
    puts $child "drt::check_drc_cmd $reports/5_2_fix_stack_${count}_before.rpt\
      [lmap v $window {expr {round($v * $dbu)}}] {}"
  }
  close $child
  exec openroad -threads $::env(THREADS) -no_init -exit $script > $reports/5_2_fix_stack_before.log 2>@1
  set count 0
  foreach entry $stacks {
    incr count
    lassign $entry marker supply stack window
    set names($count) {}
    foreach box $stack {
      if {[$box isVia]} {
        set via [$box getTechVia]
        lappend names($count) [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
      } else {
        lappend names($count) "[[$box getTechLayer] getName] [$box getWireShapeType]"
      }
      odb::dbSBox_destroy $box
    }
  }
  set count 0
  foreach entry $stacks {
    incr count
    lassign $entry marker supply stack window
    lassign $marker type layer x0 y0 x1 y1 sources
    set file $reports/5_2_fix_stack_${count}_before.rpt
    if {![file exists $file]} {
      error "the router's check wrote no report $file"
    }
    set before [read_markers $file]
    set after [window_markers {*}$window $reports/5_2_fix_stack_${count}_after.rpt]
    set gone 1
    foreach m $after {
      if {[lindex $m 1] eq $layer && [lindex $m 2] == $x0 && [lindex $m 3] == $y0
          && [lindex $m 4] == $x1 && [lindex $m 5] == $y1} {
        set gone 0
      }
    }
    set new {}
    foreach m $after {
      if {$m ni $before} {
        lappend new $m
      }
    }
    puts $fh "supply stack: $type on $layer at ($x0, $y0) - ($x1, $y1), $sources:\
      [llength $stack] shapes of [$supply getName] taken off ([join $names($count) {, }]);\
      the router's check in the window ([join $window {, }]): [llength $before] markers before,\
      [llength $after] after, [llength $new] new"
    flush $fh
    if {!$gone || [llength $new]} {
      close $fh
      error "the marker at ($x0, $y0) on $layer stays, or new markers came, after its supply\
        stack was taken off: $new"
    }
  }
}
set markers $left
set rounds 3
for {set round 1} {$round <= $rounds && [llength $markers]} {incr round} {
  set nets {}
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1 sources
    set found [marker_nets $marker [expr {$round > 1}]]
    puts $fh "round $round: $type on $layer at ($x0, $y0) - ($x1, $y1), $sources: [llength $found] signal nets"
    lappend nets {*}$found
  }
  set nets [lsort -unique $nets]
  if {![llength $nets]} {
    puts $fh "round $round: no signal net at any marker, nothing to route again"
    break
  }
  puts $fh "round $round: wires of [llength $nets] nets taken off: [join [lmap net $nets {$net getName}] { }]"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set report $reports/5_2_fix_drc_$round.rpt
  route_again $report $fh
  set markers [read_markers $report]
  puts $fh "round $round: [llength $markers] markers after the route"
  flush $fh
}
foreach marker $markers {
  puts $fh "left: $marker"
}
puts $fh "router violations [llength $markers] after the repair"
puts $fh "[expr {[clock seconds] - $::env(STAGE_START)}] s"
close $fh
# the markers left, in the router's format: the last route's report, or those that
# no route has seen again
if {$report ne "$reports/5_2_route_drc.rpt"} {
  file copy -force $report $reports/5_2_fix_drc.rpt
} else {
  set drc [open $reports/5_2_fix_drc.rpt w]
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1 sources
    puts $drc "violation type: $type\n\tsrcs: [join $sources { }]\n\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
  }
  close $drc
}

write_db $stage_dir/5_2_fix.odb
