set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

proc stop {message} {
  puts "FAIL fast view: $message"
  exit 1
}

foreach file [list $::env(BANK_DB) $::env(BANK_SPEF) $::env(SDC) $::env(MODEL_IN)] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# cells at FF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {family date} $library_dates {
    set suffix [expr {$family eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_$date.$suffix
  }
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

read_db $::env(BANK_DB)
read_spef $::env(BANK_SPEF)

# the SDC as the flow's views read it
set ::writing_timing_model 1
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC)

source [file join [file dirname [info script]] .. early_outputs.tcl]
if {[catch {early_output_arcs $::env(MODEL_IN) $::env(MODEL_OUT)} message]} {
  file delete $::env(MODEL_OUT)
  stop $message
}
puts "fast view of dde_bank written from $::env(MODEL_IN) and $::env(BANK_SPEF)"
