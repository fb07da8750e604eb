# sta -no_init -no_splash -exit scripts/port_budgets.tcl, one mode and one corner a session,
# driven by scripts/port_budgets.sh

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set top_netlist $::env(BUDGET_TOP_NETLIST)
set bank_netlist $::env(BUDGET_BANK_NETLIST)
set spef_pattern $::env(BUDGET_SPEF)
set report_file $::env(BUDGET_REPORT)
set slow_port [expr {[info exists ::env(BUDGET_SLOW_PORT)] ? $::env(BUDGET_SLOW_PORT) : ""}]
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

proc stop {message} {
  puts "FAIL port budgets: $message"
  exit 1
}

foreach file [list $top_netlist $bank_netlist constraints/dde_top.$mode.sdc] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
if {![dict exists {slow setup fast hold} $corner] || $mode ni {func shift}} {
  stop "unknown mode $mode or corner $corner"
}
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]

# port groups: clock, then budget in ps for func and shift
set budgets {
  rst_n    {clk      470  470}
  req_*    {clk      470  470}
  dsc_*    {clk      470  470}
  req_free {clk      470  470}
  rsp_*    {clk      470  470}
  ring_*   {ring_clk 6000 6000}
  scan_*   {clk      470  5000}
}
# The scan inputs take 550 ps in func, since the top's route to them runs from the north
# edge to pair 0; the scan outputs keep 470.
set scan_input_func_budget 550
set group_order [dict keys $budgets]

# The SDC's uncertainty on both clocks. The bank's own output checks count it
# on top of the budget, so it is taken out of an output's required time here.
set uncertainty [dict get {setup 30.0 hold 8.0} $check]

# the bank's ring node shifts on chain 14
set ring_chain 14

proc port_group {port} {
  switch -regexp -- $port {
    {^rst_n$} { return rst_n }
    {^req_free$} { return req_free }
    {^req_} { return req_* }
    {^dsc_} { return dsc_* }
    {^rsp_} { return rsp_* }
    {^ring_} { return ring_* }
    {^scan_} { return scan_* }
  }
  return ""
}

proc port_clock {port} {
  set clock [lindex [dict get $::budgets [port_group $port]] 0]
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain] && $chain == $::ring_chain} {
    set clock ring_clk
  }
  return $clock
}

# libraries, SS for setup and FF for hold
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  dict for {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set suffix [expr {$family eq "SEQ" ? "lib" : "lib.gz"}]
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.$suffix
  }
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  lappend libraries $platform/lib/NLDM/$ram.lib
}
foreach file $libraries {
  read_liberty $file
}

# both levels, linked flat
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design dde_top]} {
  stop "dde_top does not link"
}
foreach bank $banks {
  if {[get_cells -quiet $bank] eq ""} {
    stop "no instance $bank"
  }
}

# parasitics, the bank's once for each instance, all in one named set
if {$spef_pattern eq ""} {
  puts "parasitics none: wires are not counted"
  define_scene $corner -liberty $libraries
} else {
  set top_spef [string map [list "{level}" dde_top "{corner}" $corner "{tag}" $tag] $spef_pattern]
  set bank_spef [string map [list "{level}" dde_bank "{corner}" $corner "{tag}" $tag] $spef_pattern]
  foreach file [list $top_spef $bank_spef] {
    if {![file readable $file]} {
      stop "missing parasitics $file"
    }
  }
  read_spef -name $corner $top_spef
  foreach bank $banks {
    read_spef -name $corner -path $bank $bank_spef
  }
  define_scene $corner -liberty $libraries -spef $corner
  puts "parasitics $corner: $top_spef, $bank_spef for each bank"

  # a driver without parasitics counts only where its net has a load
  report_parasitic_annotation -name $corner -report_unannotated > $report_file.annotation
  set fh [open $report_file.annotation]
  set lines [split [read $fh] \n]
  close $fh
  if {[lsearch -regexp $lines {^Found \d+ unannotated drivers}] < 0} {
    stop "no annotation count in $report_file.annotation"
  }
  set unannotated {}
  foreach line $lines {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  puts "unannotated drivers [llength $unannotated] [lrange $unannotated 0 4]"
}

# Budgets count from the mean clock arrival, so the clocks are propagated even
# without parasitics. OpenSTA passes no clock edge through a clock gate whose SE
# is held at 1, so shift mode leaves scan_en free, as flat timing does.
set ::clock_tree_built 1
set ::scan_en_free [expr {$mode eq "shift"}]
read_sdc constraints/dde_top.$mode.sdc
puts "mode $mode, corner $corner, scan_en [expr {$::scan_en_free ? "free" : "held"}]"

# The 941 ps bounds between clk and ring_clk ignore clock latency. A port that
# fans out into both domains would take its required time from them, so the
# crossings are cut here. Every budget is counted within one clock.
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]

# selftest: one port's wire into its bank made slow
if {$slow_port ne ""} {
  set port_pin [get_pins -quiet $slow_port]
  if {$port_pin eq ""} {
    stop "no pin $slow_port to slow down"
  }
  set inside {}
  set outside {}
  set iterator [$port_pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf]} {
      if {[string match [file dirname $slow_port]/* [get_full_name $pin]]} {
        lappend inside $pin
      } elseif {[$pin is_driver]} {
        lappend outside $pin
      }
    }
  }
  $iterator finish
  foreach load $inside {
    set_assigned_delay -net -from $outside -to $load 600
  }
  puts "selftest: wire into $slow_port annotated at 600 ps"
}

sta::find_requireds

# Paths of one launching clock at a pin: per transition, the arrival and the
# required time that bound the check (latest and earliest for setup, earliest
# and latest for hold), in ps. Clock network paths are left out.
proc clock_times {pin clock side} {
  set times {}
  set vertex [lindex [$pin vertices] end]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } $tag -> launch] || $launch ne $clock
          || [string match {*(clock *} $tag]} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      set required [expr {[$path required] * 1e12}]
      if {[dict exists $times $edge]} {
        lassign [dict get $times $edge] known_arrival known_required
        if {$side eq "max"} {
          set arrival [expr {max($arrival, $known_arrival)}]
          set required [expr {min($required, $known_required)}]
        } else {
          set arrival [expr {min($arrival, $known_arrival)}]
          set required [expr {max($required, $known_required)}]
        }
      }
      dict set times $edge [list $arrival $required]
    }
    $paths finish
  }
  return $times
}

# an unconstrained required time is a huge value of either sign
proc constrained {time} {
  return [expr {abs($time) < 1e9}]
}

# reference: mean clock arrival at each bank's flip-flops, midway between early and late
set reference {}
set count {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_bank\d+)/} $name -> bank]
      || ![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  foreach clock {clk ring_clk} {
    set early {}
    set late {}
    foreach {clock_side bound} {min early max late} {
      set paths [$vertex path_iterator rise $clock_side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\^$clock_side $clock \\^ \\(clock prop\\)" [$path tag]]} {
          lappend $bound [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    if {[llength $early] && [llength $late]} {
      set midway [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
      dict incr count $bank,$clock
      dict set reference $bank,$clock [expr {([dict exists $reference $bank,$clock] \
        ? [dict get $reference $bank,$clock] : 0) + $midway}]
    }
  }
}
foreach bank $banks {
  foreach clock {clk ring_clk} {
    if {![dict exists $reference $bank,$clock]} {
      puts "reference check $check corner $corner bank $bank clock $clock none"
      continue
    }
    dict set reference $bank,$clock [expr {[dict get $reference $bank,$clock] / [dict get $count $bank,$clock]}]
    puts [format "reference check %s corner %s bank %s clock %s registers %d mean %.2f ps" $check $corner \
      $bank $clock [dict get $count $bank,$clock] [dict get $reference $bank,$clock]]
  }
}

# Time outside the bank, port by port. An input takes the arrival at its first
# leaf loads inside the bank, and an output the required time at its driver
# inside the bank, through the loads outside only. Both points lie just inside
# the partition edge, so the bank's own stub of the port net is counted outside.
set fh [open $report_file.ports w]
puts $fh [format "%-8s %-18s %-4s %-9s %10s %7s %9s" bank port dir clock "outside ps" budget "margin ps"]
set results {}
set measured 0
foreach bank $banks {
  foreach port_pin [get_pins $bank/*] {
    set port [string range [get_full_name $port_pin] [string length $bank/] end]
    if {$port in {clk ring_clk}} {
      continue
    }
    set group [port_group $port]
    if {$group eq ""} {
      stop "$bank/$port is in no port group"
    }
    set clock [port_clock $port]
    set direction [get_property $port_pin direction]
    set budget [expr {$check eq "hold" ? 0 : [lindex [dict get $budgets $group] [expr {$mode eq "func" ? 1 : 2}]]}]
    if {$check eq "setup" && $mode eq "func" && $group eq "scan_*" && $direction eq "input"} {
      set budget $scan_input_func_budget
    }
    dict lappend results $bank,$group,ports $port

    # leaf pins of the flat net, inside the bank and outside it
    set inside_loads {}
    set outside_loads {}
    set drivers {}
    set iterator [$port_pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf] && ![$pin is_top_level_port]} {
        continue
      }
      set is_inside [string match $bank/* [get_full_name $pin]]
      if {[$pin is_driver]} {
        if {$is_inside == ($direction eq "output")} {
          lappend drivers $pin
        }
      } elseif {[$pin is_load]} {
        lappend [expr {$is_inside ? "inside_loads" : "outside_loads"}] $pin
      }
    }
    $iterator finish

    set figure ""
    if {![dict exists $reference $bank,$clock]} {
      set reason "no reference"
    } elseif {$direction eq "input"} {
      set reason "no $clock arrival inside"
      foreach load $inside_loads {
        dict for {edge times} [clock_times $load $clock $side] {
          set arrival [expr {[lindex $times 0] - [dict get $reference $bank,$clock]}]
          if {$figure eq "" || ($side eq "max" ? $arrival > $figure : $arrival < $figure)} {
            set figure $arrival
          }
        }
      }
    } elseif {$direction eq "output" && [llength $drivers] == 1} {
      # required time moved back over the wire to each outside load
      set reason "no $clock required time outside"
      set driver_times [clock_times [lindex $drivers 0] $clock $side]
      set boundary ""
      foreach load $outside_loads {
        dict for {edge times} [clock_times $load $clock $side] {
          lassign $times arrival required
          if {![dict exists $driver_times $edge] || ![constrained $required]} {
            continue
          }
          set wire [expr {$arrival - [lindex [dict get $driver_times $edge] 0]}]
          set time [expr {$required - $wire}]
          if {$boundary eq "" || ($side eq "max" ? $time < $boundary : $time > $boundary)} {
            set boundary $time
          }
        }
      }
      if {$boundary ne ""} {
        set mean [dict get $reference $bank,$clock]
        if {$side eq "max"} {
          set figure [expr {[get_property [get_clocks $clock] period] + $mean - $uncertainty - $boundary}]
        } else {
          set figure [expr {$mean + $uncertainty - $boundary}]
        }
      }
    } else {
      set reason "[llength $drivers] drivers inside"
    }

    if {$figure eq ""} {
      puts $fh [format "%-8s %-18s %-4s %-9s %s" $bank $port $direction $clock "not measured, $reason"]
      dict lappend results $bank,$group,unmeasured $port
      continue
    }
    incr measured
    set margin [expr {$check eq "setup" ? $budget - $figure : $figure - $budget}]
    puts $fh [format "%-8s %-18s %-4s %-9s %10.2f %7d %9.2f" $bank $port $direction $clock $figure $budget $margin]
    if {![dict exists $results $bank,$group,worst] || $margin < [lindex [dict get $results $bank,$group,worst] 2]} {
      dict set results $bank,$group,worst [list $figure $budget $margin $port]
    }
  }
}
close $fh

# one line a bank and group
set worst_ports {}
foreach bank $banks {
  foreach group $group_order {
    if {![dict exists $results $bank,$group,ports]} {
      puts "budget check $check mode $mode corner $corner bank $bank group $group ports 0"
      continue
    }
    set ports [llength [dict get $results $bank,$group,ports]]
    set unmeasured [expr {[dict exists $results $bank,$group,unmeasured] \
      ? [llength [dict get $results $bank,$group,unmeasured]] : 0}]
    if {![dict exists $results $bank,$group,worst]} {
      puts "budget check $check mode $mode corner $corner bank $bank group $group ports $ports measured 0"
      continue
    }
    lassign [dict get $results $bank,$group,worst] figure budget margin port
    puts [format "budget check %s mode %s corner %s bank %s group %s ports %d measured %d worst %.2f ps budget %d margin %.2f at %s" \
      $check $mode $corner $bank $group $ports [expr {$ports - $unmeasured}] $figure $budget $margin $port]
    if {![dict exists $worst_ports $group] || $margin < [lindex [dict get $worst_ports $group] 0]} {
      dict set worst_ports $group [list $margin $bank/$port]
    }
  }
}

# the worst path of each group, through its port
set fh [open $report_file.paths w]
close $fh
dict for {group worst} $worst_ports {
  report_checks -path_delay $side -through [get_pins [lindex $worst 1]] -fields {slew capacitance fanout} \
    -digits 2 >> $report_file.paths
}
puts "port budgets done, $measured ports measured"
