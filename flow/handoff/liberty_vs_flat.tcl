set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spef $::env(FLAT_BANK_SPEF)
set sdc $::env(SDC_DIR)/dde_top.$mode.sdc
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

proc stop {message} {
  puts "FAIL liberty against flat: $message"
  exit 1
}

foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc $::env(SAMPLES)] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
set check [dict get {slow setup fast hold} $corner]

# libraries as in scripts/flat_timing.tcl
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

# both levels linked flat, the bank's parasitics once for each instance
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
read_spef -name $corner $top_spef
foreach bank $banks {
  read_spef -name $corner -path $bank $bank_spef
}
define_scene $corner -liberty $libraries -spef $corner

# The model was written without port drivers and with scan_en free, so the flat run reads
# the SDC the same way. Shift mode leaves scan_en free as the flat timing check does.
set ::writing_timing_model 1
set ::clock_tree_built 1
set ::scan_en_free [expr {$mode eq "shift"}]
read_sdc $sdc
puts "mode $mode, corner $corner, $check, parasitics $top_spef and $bank_spef"

source [file join [file dirname [info script]] port_arcs.tcl]
measure_port_arcs $::env(SAMPLES) $::env(OUT_PREFIX).sdc.txt $check

# again without the derates and uncertainties, which the model does not carry
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
measure_port_arcs $::env(SAMPLES) $::env(OUT_PREFIX).nominal.txt $check
puts "liberty against flat: $mode $corner measured"
