source flow/common.tcl
set reports $stage_dir/reports
set top_layer [dict get {dde_bank M6 dde_top M7} $level]

# Repair of the markers that the detailed route leaves. The top's route ends after a
# fixed number of passes, and run T5 left seven markers there: five on M2 between two
# signal nets, one M4 spacing and one M4 short between a supply strap and a clock net.
# Each round takes the wires of the signal nets named by the markers (and, from the
# second round on, of every signal net on a cell beside a marker) off the database, routes
# those nets again from an incremental global route, and reads the router's markers anew.
# A marker with no signal net near it cannot be mended this way and stays in the report.
read_db $stage_dir/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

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
      dict set current sources [string trim $sources]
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

# signal nets named by a marker, and with wide set, those on any cell within a micron of it
proc marker_nets {marker wide} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $marker type layer x0 y0 x1 y1 sources
  set nets {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {[signal_net $net]} {
        lappend nets $net
      }
    } elseif {[regexp {^(inst|iterm):([^/]+)} $source -> kind name]} {
      set inst [$block findInst $name]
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
    set box [odb::Rect [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![[$inst getBBox] getBox] intersects $box]} {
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

set fh [open $reports/5_2_fix.rpt w]
puts $fh "level $level, $::env(THREADS) threads"
set report $reports/5_2_route_drc.rpt
set markers [read_markers $report]
puts $fh "after the detailed route: [llength $markers] markers"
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
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_2_fix_congestion_$round.rpt
  set report $reports/5_2_fix_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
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
file copy -force $report $reports/5_2_fix_drc.rpt

write_db $stage_dir/5_2_fix.odb
