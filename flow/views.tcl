set platform $::env(FLOW_HOME)/platforms/asap7
set stage_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view gets the slow clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
set tag [dict get {slow SS fast FF typical TT} $corner]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {family date} $library_dates {
    set suffix [expr {$family eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.$suffix
  }
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

read_db $stage_dir/6_final.odb
read_spef $stage_dir/6_final.spef

# Without drivers on the ports, since write_timing_model would count the clock port's
# driver into every arc. scan_en stays free, so that the shift paths have arcs too.
set ::writing_timing_model 1
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC)

file mkdir $stage_dir/views
write_timing_model -library_name dde_bank_$corner -cell_name dde_bank $stage_dir/views/dde_bank_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/views/dde_bank.lef
}
