# clock-to-output tables at the early arrival
# write_timing_model takes each output's clock-to-output from its late arrival, also at FF.
# A hold analysis with the fast model would then see the output change after it does in
# the layout, so each table is moved, at 0 fF, to the early arrival of its transition in
# this session, with the design, the corner's parasitics and the SDC loaded.
proc early_arrival {pin clock transition} {
  set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $pin] -path_delay min]
  if {![llength $ends]} {
    return ""
  }
  set points [get_property [lindex $ends 0] points]
  return [get_property [lindex $points end] arrival]
}

proc early_output_arcs {model_in model_out} {
  set fh [open $model_in]
  set lines [split [read $fh] \n]
  close $fh
  if {[lsearch -regexp [lrange $lines 0 30] {^\s*time_unit\s*:\s*"1ps";}] < 0} {
    error "$model_in: time unit is not 1ps"
  }

  # clock-to-output tables
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      set table ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "(\S+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      if {$type eq "falling_edge"} {
        error "$model_in: $pin has a falling-edge arc"
      }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*\w+\(} $line] && ![regexp {^\s*(index_1|values)\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {$table ne "" && $type eq "rising_edge" && [regexp {^\s*values\("([^"]*)"\)} $line -> text]} {
      set values [split [string map {" " ""} $text] ,]
      if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        error "$model_in: $pin cell_$table has no load index to match its values"
      }
      lappend tables [list $number $pin $related $table $index $values]
      set table ""
    }
  }
  if {![llength $tables]} {
    error "$model_in: no clock-to-output tables"
  }

  # each table moved by its transition's early arrival less its value at 0 fF
  set moved 0
  set least ""
  set most ""
  foreach entry $tables {
    lassign $entry number pin related transition index values
    set arrival [early_arrival $pin $related $transition]
    if {$arrival eq ""} {
      error "$model_in: no early path from $related to a $transition at $pin"
    }
    lassign $index load0 load1
    lassign $values value0 value1
    set at_zero [expr {$value0 - ($value1 - $value0) / ($load1 - $load0) * $load0}]
    set shift [expr {min(0.0, $arrival - $at_zero)}]
    set shifted {}
    foreach value $values {
      lappend shifted [format %.5f [expr {$value + $shift}]]
    }
    set line [lindex $lines $number]
    regsub {values\("[^"]*"\)} $line "values(\"[join $shifted ,]\")" line
    lset lines $number $line
    if {$shift < 0} {
      incr moved
    }
    if {$least eq "" || $shift > [lindex $least 0]} {
      set least [list $shift $pin $transition]
    }
    if {$most eq "" || $shift < [lindex $most 0]} {
      set most [list $shift $pin $transition]
    }
  }

  set lines [linsert $lines 1 "/* clock-to-output arcs at the early arrival of each output transition */"]
  set fh [open $model_out w]
  puts -nonewline $fh [join $lines \n]
  close $fh
  puts [format "early outputs: %d of %d clock-to-output tables moved, by %.1f ps (%s %s) to %.1f ps (%s %s)" \
    $moved [llength $tables] [lindex $least 0] [lindex $least 1] [lindex $least 2] \
    [lindex $most 0] [lindex $most 1] [lindex $most 2]]
}
