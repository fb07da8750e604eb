set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set bank_dir $::env(BANK_DIR)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set_thread_count $::env(THREADS)
file mkdir $stage_dir/reports

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
if {$level eq "dde_top"} {
  read_lef $bank_dir/abstract/dde_bank.lef
}

# timing views, one scene a corner
define_corners {*}$corners
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    dict for {family date} $library_dates {
      set suffix [expr {$family eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.$suffix
    }
  }
  # The fakeram views have one corner only. A second scene finds the library loaded
  # already and times the SRAMs from the same view.
  foreach ram {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
  }
  if {$level eq "dde_top"} {
    read_liberty -corner $corner $bank_dir/abstract/dde_bank_$corner.lib
  }
}

# wire resistance and capacitance, the platform's but for the clock nets and the top's
# upper metals
proc wire_rc {} {
  source $::platform/setRC.tcl
  if {$::level eq "dde_top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  }
  # clock nets run on M5 and above, not at the platform's average
  set_wire_rc -clock -layer M5
}

# scan_en stays free in the flow's own runs, so that shift paths get hold repair
proc read_constraints {} {
  set ::scan_en_free 1
  set ::clocks_only 0
  read_sdc $::env(SDC)
  wire_rc
}

# The port budgets count from the register nearest the mean clock arrival, chosen as the
# SDC is read. Once the tree exists, the clocks are read first and the wires estimated,
# so that the choice is made on wires as sign-off makes it on extracted ones.
proc read_clocks {} {
  set ::scan_en_free 1
  set ::clocks_only 1
  read_sdc $::env(SDC)
  wire_rc
}

# Repair cells on a bank's port nets see the top's wire, not the driver that the bank's
# SDC assumes, so the port's own input buffer must come first.
proc keep_port_nets {} {
  if {$::level ne "dde_bank"} {
    return
  }
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] eq "INPUT" && [$port getSigType] eq "SIGNAL" && [$port getName] ni {clk ring_clk}} {
      [$port getNet] setDoNotTouch 1
    }
  }
}

proc dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* *_SL}
}

# The register that each clock's port budgets count from, its offset from the mean clock
# arrival at each corner, and the worst slack of the port paths, appended to a report.
proc port_reference_report {file stage} {
  sta::worst_slack_cmd max
  set fh [open $file a]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set offsets {}
    foreach corner $::corners {
      if {![dict exists $rising $clock $corner]} {
        error "no $corner arrival of $clock at [get_full_name $pin]"
      }
      set time [sta::time_sta_ui [dict get $rising $clock $corner]]
      lappend offsets [format "%s %+.1f" $corner [expr {$time - [mean_clock_arrival $clock $corner]}]]
    }
    puts $fh [format "%s: %s reference %s, from the mean %s ps" $stage $clock [get_full_name $pin] [join $offsets ", "]]
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend inputs $port
    }
  }
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach direction {-from -to} {
      set ports [expr {$direction eq "-from" ? $inputs : [all_outputs]}]
      foreach path [find_timing_paths $direction $ports -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst eq ""} {
      error "no port path for $check"
    }
    puts $fh [format "%s: port %s worst %.1f ps at %s" $stage $check {*}$worst]
  }
  close $fh
}

# repair_timing -hold left endpoints at the top's bank inputs unrepaired (run T8: -12.7 ps
# at u_bank6/scan_in[8], fed from a top scan input through the port's buffer). A delay
# cell there would drive the bank's pin and its wire against the view's slew limit, so
# one goes ahead of the buffer that drives the endpoint, sized to the shortfall, where
# the endpoint's setup slack allows it. Gives the number of cells added.
proc mend_hold {margin} {
  set delays {HB1xp67_ASAP7_75t_R 10 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 37}
  set added 0
  set skipped {}
  for {set round 0} {$round < 3} {incr round} {
    set done {}
    # the paths go stale once the netlist changes, so they are read first
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      lappend ends [get_full_name [get_property $path endpoint]] [expr {$margin - [get_property $path slack]}]
    }
    foreach {name shortfall} $ends {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {![string match BUF* [get_property $cell ref_name]] || $name in $done} {
        continue
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set setup [get_property $pin slack_max]
      set master ""
      dict for {candidate delay} $delays {
        if {$delay >= $shortfall} {
          set master $candidate
          break
        }
      }
      if {$master eq ""} {
        set master $candidate
      }
      if {$setup < 2 * [dict get $delays $master] + 30} {
        lappend skipped [get_full_name $pin]
        continue
      }
      # Made in the database, beside the buffer: insert_buffer crashed in the detailed
      # placer's legality check once the global route existed (signal 8, a scratch
      # session on trial T9's database).
      set block [ord::get_db_block]
      set buffer [sta::sta_to_db_inst $cell]
      set buffer_input [$buffer findITerm [get_property $input lib_pin_name]]
      set source [$buffer_input getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] mend_hold_$added]
      set net [odb::dbNet_create $block mend_hold_net_$added]
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $net
      $buffer_input disconnect
      $buffer_input connect $net
      lassign [$buffer getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      lappend done $name
      incr added
    }
    if {![llength $done]} {
      break
    }
    estimate_parasitics -placement
  }
  puts "hold mended with $added delay cells; left for want of setup slack: [lsort -unique $skipped]"
  return $added
}

# Hold targets of the top that its SDC leaves out, for the flow's own repair after the
# SDC is read with the tree built (sign-off and the port budget check read no part of it):
#
# The bank's outputs at their hold budget. The port budget document counts a bank
# output's time outside the bank from the mean clock arrival at the bank's registers,
# taken midway between early and late, with 0 ps as its minimum: the top must hold a
# result or credit that changes as the bank's registers are clocked. The bank's views
# give each output the clock-to-output of its own registers, 120 to 170 ps more at FF,
# so the top's repair passed 12 port budget figures that the check put at -4.5 to
# -24.8 ps (run W2). Each output's earliest arc is therefore set to the bank's mean
# register arrival recorded in its view, plus the spread from the early arrival at the
# bank's clock pin to the midway one; the banks' cell derate is lifted so that the arc
# stands as set. The repair then also keeps the SDC's 8 ps hold uncertainty, which the
# budget figure leaves out. On W2's routed top this read -21.8 to -43.0 ps at those 12
# outputs with the derate still on.
#
# scan_en on ring_clk. In shift mode each chain takes scan_en on its own clock, so the
# flat check times it against ring_clk as well as clk, while the SDC times it on clk
# alone. Its reference counts the banks' registers too, and stood 17.7 ps before the
# top's own at FF in run W2, where the flat check read -2.8 ps at
# u_ring_reset_sync.capture_reg/SE and the top alone +14.9 ps. The flow gives scan_en
# a ring_clk minimum of -25 ps, the 17.7 ps and a margin.
set scan_en_ring_hold_margin 25.0
proc top_hold_targets {} {
  if {$::level ne "dde_top"} {
    return
  }
  if {"fast" ni $::corners} {
    error "the bank outputs' hold budget is set at the fast corner, which is not loaded"
  }
  sta::worst_slack_cmd min
  set banks [get_cells u_bank*]
  set arcs {}
  foreach corner {fast} {
    set fh [open $::bank_dir/abstract/dde_bank_$corner.lib]
    set head [read $fh 400]
    close $fh
    if {![regexp {register mean clock arrival: clk ([-0-9.]+) ps, ring_clk ([-0-9.]+) ps} $head -> mean(clk) \
          mean(ring_clk)]} {
      error "no register mean clock arrival in the bank's $corner view"
    }
    foreach bank $banks {
      set name [get_full_name $bank]
      foreach clock {clk ring_clk} {
        set clock_pin [get_pins $name/$clock]
        set vertex [lindex [$clock_pin vertices] 0]
        set times {}
        foreach side {min max} {
          set paths [$vertex path_iterator rise $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "* $corner *(clock prop)*" [$path tag]]} {
              lappend times [expr {[$path arrival] * 1e12}]
            }
          }
          $paths finish
        }
        if {![llength $times]} {
          error "no $corner clock arrival at $name/$clock"
        }
        set early [tcl::mathfunc::min {*}$times]
        set spread [expr {([tcl::mathfunc::max {*}$times] - $early) / 2}]
        set launch($clock) [expr {$mean($clock) + $spread}]
      }
      foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set port [get_property $pin lib_pin_name]
        set clock [expr {[regexp {^(ring_|scan_out\[14\])} $port] ? "ring_clk" : "clk"}]
        lappend arcs $corner [get_pins $name/$clock] $pin $launch($clock)
      }
    }
  }
  # set once every arrival is read, since a change leaves the timing stale
  set_timing_derate -early 1.0 -cell_delay $banks
  foreach {corner clock_pin pin delay} $arcs {
    set_assigned_delay -cell -min -scene $corner -from $clock_pin -to $pin $delay
  }
  set assigned [expr {[llength $arcs] / 4}]
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$::ring_clock -max $::scan_budget -add_delay $scan_enable
  set_input_delay {*}$::ring_clock -min [expr {-$::scan_en_ring_hold_margin}] -add_delay $scan_enable
  set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
  puts "top hold targets: $assigned bank output arcs at the budget, scan_en on ring_clk at\
    -$::scan_en_ring_hold_margin ps"
}
