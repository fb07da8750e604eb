# sta -no_init -no_splash -exit scripts/flat_timing.tcl, one mode and one corner a session,
# driven by scripts/flat_timing.sh

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set spef_pattern $::env(FLAT_SPEF)
set report_file $::env(FLAT_REPORT)
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

proc stop {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

foreach file [list $top_netlist $bank_netlist constraints/dde_top.$mode.sdc] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
if {![dict exists {slow setup fast hold} $corner]} {
  stop "unknown corner $corner"
}
set check [dict get {slow setup fast hold} $corner]

# libraries, SS for setup and FF for hold
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  dict for {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set suffix [expr {$family eq "SEQ" ? "lib" : "lib.gz"}]
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.$suffix
  }
}
# the SRAMs have one view, which the SDC derates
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

# Parasitics, the bank's once for each instance. Every file goes into one
# named set, since a read without a name replaces the one before it.
if {$spef_pattern eq ""} {
  puts "parasitics none: wires are not counted and clocks are ideal"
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
  set ::clock_tree_built 1
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. So shift mode leaves
# scan_en free and times the functional paths at the shift clock as well.
set ::scan_en_free [expr {$mode eq "shift"}]
read_sdc constraints/dde_top.$mode.sdc
puts "mode $mode, corner $corner, scan_en [expr {$::scan_en_free ? "free" : "held low"}]"

# With scan_en free, its shift budget is counted from clk alone, and its paths to the
# ring_clk flops then meet the 941 ps bound between the clocks. In shift mode each chain
# takes scan_en on its own clock, so the ring_clk flops time it against ring_clk.
if {$::scan_en_free} {
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$ring_clock -max $scan_budget -add_delay $scan_enable
  set_input_delay {*}$ring_clock -min 0 -add_delay $scan_enable
  set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
}

check_setup -verbose -unconstrained_endpoints > $report_file.unconstrained
set fh [open $report_file.unconstrained]
set unconstrained [llength [lsearch -all -regexp [split [read $fh] \n] {^\s+\S}]]
close $fh
puts "unconstrained endpoints $unconstrained"

# worst slack of the endpoints in each bank and in the top
set property [dict get {setup slack_max hold slack_min} $check]
set worst {}
set endpoints [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
foreach endpoint $endpoints {
  set slack [get_property $endpoint $property]
  if {![string is double -strict $slack]} {
    continue
  }
  set name [get_full_name $endpoint]
  set context [expr {[regexp {^(u_bank\d+)/} $name -> bank] ? $bank : "top"}]
  if {![dict exists $worst $context] || $slack < [lindex [dict get $worst $context] 0]} {
    dict set worst $context [list $slack $name]
  }
}
set all {}
foreach context [concat top $banks] {
  if {![dict exists $worst $context]} {
    puts "check $check corner $corner context $context worst none"
    continue
  }
  lassign [dict get $worst $context] slack name
  puts [format "check %s corner %s context %s worst %.2f ps at %s" $check $corner $context $slack $name]
  if {$all eq {} || $slack < [lindex $all 0]} {
    set all [list $slack $name]
  }
}
if {$all ne {}} {
  puts [format "check %s corner %s context all worst %.2f ps at %s" $check $corner {*}$all]
}
report_checks -path_delay [dict get {setup max hold min} $check] -group_path_count 3 \
  -fields {slew capacitance fanout} > $report_file.paths
puts "flat timing done, [llength $endpoints] endpoints"
