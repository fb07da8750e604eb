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

# scan_en stays free in the flow's own runs, so that shift paths get hold repair
proc read_constraints {} {
  set ::scan_en_free 1
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  if {$::level eq "dde_top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  }
  # clock nets run on M5 and above, not at the platform's average
  set_wire_rc -clock -layer M5
}

proc dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* *_SL}
}
