# Port registers and their clock arrival, for the clock report of the final stage and the
# port-register repair of the ECO stage. Sourced after flow/common.tcl, with the
# SPEF and the SDC read.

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

# {register name 1}: the registers on a path from or to a data port; the scan ports are
# left out, since shift mode times them against a 10 ns period
proc port_register_set {block} {
  sta::worst_slack_scene [lindex $::corners 0] max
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
  return $port_regs
}

# {register name {arrival ps}} for every register of a clock at a corner, and the mean
proc register_arrivals {clock corner} {
  # brings the arrivals up to date after a swap of masters
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [clock_arrival $pin $corner]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$arrival eq "" || ![is_register $inst]} {
      continue
    }
    dict set found [$inst getName] $arrival
  }
  return $found
}
