set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set bank_views $::env(BANK_VIEWS)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

proc stop {message} {
  puts "FAIL timing model: $message"
  exit 1
}

set tag [dict get {slow SS fast FF typical TT} $corner]
set spef $::env(TOP_SPEF)
foreach file [list $::env(TOP_DB) $spef $::env(SDC) $bank_views/dde_bank.lef $bank_views/dde_bank_$corner.lib] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# cells and the bank, one corner a session
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
read_lef $bank_views/dde_bank.lef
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
read_liberty $bank_views/dde_bank_$corner.lib

read_db $::env(TOP_DB)
if {[llength [get_cells -quiet u_bank*]] != 8} {
  stop "expected eight banks, found [llength [get_cells -quiet u_bank*]]"
}
if {[get_lib_cells -quiet dde_bank_$corner/dde_bank] eq ""} {
  stop "no timing view of dde_bank for $corner"
}

# Sign-off's extraction, read before the SDC: the port budgets count from the mean
# clock arrival at the registers, taken when the SDC is read.
read_spef $spef

# a driver without parasitics counts only where its net has a load
report_parasitic_annotation -report_unannotated > $out_dir/timing_model_$corner.annotation
set fh [open $out_dir/timing_model_$corner.annotation]
set lines [split [read $fh] \n]
close $fh
if {[lsearch -regexp $lines {^Found \d+ unannotated drivers}] < 0} {
  stop "no annotation count in $out_dir/timing_model_$corner.annotation"
}
set block [ord::get_db_block]
set unannotated {}
foreach line $lines {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    stop "unannotated driver $name not found in the database"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
}

# No drivers on the ports, since the model would count the clock port's driver into
# every arc. scan_en stays free, so that the shift paths have arcs too.
set ::writing_timing_model 1
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC)

# The fast model's clock-to-output arcs are moved to the flat early arrival in a session
# of their own (fast_outputs.tcl), so this one writes the late arrival at FF.
if {$corner ne "fast"} {
  write_timing_model -library_name dde_top_$corner -cell_name dde_top $out_dir/dde_top_$corner.lib
} else {
  write_timing_model -library_name dde_top_$corner -cell_name dde_top $out_dir/dde_top_$corner.late
}
puts "timing model dde_top $corner written from $::env(TOP_DB) and $spef"
