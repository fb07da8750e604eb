# The top's fast model with its clock-to-output arcs at the flat early arrival at FF.
# The model session times a bank through its timing view, which puts the outputs that a
# bank drives up to about 11 ps after flat timing does, so the arrivals are taken here
# from both signed-off netlists, linked flat, with sign-off's FF extraction of each level
# and the SDC read as for the model: no port drivers, scan_en free.
set platform $::env(FLOW_HOME)/platforms/asap7
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spef $::env(FLAT_BANK_SPEF)
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

proc stop {message} {
  puts "FAIL fast model outputs: $message"
  exit 1
}

foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $::env(SDC) $::env(MODEL_IN)] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# libraries as in scripts/flat_timing.tcl, at FF
set libraries {}
foreach vt {RVT LVT SLVT} {
  dict for {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set suffix [expr {$family eq "SEQ" ? "lib" : "lib.gz"}]
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_$date.$suffix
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
read_spef -name fast $top_spef
foreach bank $banks {
  read_spef -name fast -path $bank $bank_spef
}
define_scene fast -liberty $libraries -spef fast

set ::writing_timing_model 1
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC)

source [file join [file dirname [info script]] .. early_outputs.tcl]
if {[catch {early_output_arcs $::env(MODEL_IN) $::env(MODEL_OUT)} message]} {
  file delete $::env(MODEL_OUT)
  stop $message
}
puts "fast model of dde_top: outputs at the flat early arrival, from $top_spef and $bank_spef"
