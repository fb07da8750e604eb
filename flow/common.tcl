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
