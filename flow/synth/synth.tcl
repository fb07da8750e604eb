yosys -import
package require json

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, slow corner
# Flops, tie cells and inserted buffers are LVT, and ABC picks LVT or RVT for
# each gate. SLVT stays out until timing asks for it.
set liberty {}
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macros {fakeram_256x128 fakeram_256x64}

foreach file $liberty {
  read_liberty -lib $file
}
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}

# Every flop must map to DFFHQN, which the scan step swaps for SDFH. DFFHQx4,
# the reset and negative-edge flops and the latches have no scan twin.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# sources
set channel [open $::env(SYNTH_DESIGN)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

set slang_args [list --top $top]
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach dir [dict get $design inc] {
    lappend slang_args -I $dir
  }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
foreach param [split [string trim [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]]] {
  lappend slang_args -G $param
}
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
foreach module [concat $macros $blackboxes] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# The elaborator passes a black box's local parameters to its instances. A
# hardened block has none, and a netlist reader rejects them.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Each pair's reset register stands beside its own banks. Merged as equal
# registers, pair 0's alone was left to reset all eight banks across the spine.
yosys proc
yosys select -set pair_resets w:u_spine_pair*.bank_rst_n {%ci1:+$dff[Q]} {t:$dff} %i
yosys setattr -set keep 1 @pair_resets

# generic synthesis
# ABC runs once, at the end with the Liberty, so nothing is mapped twice.
# Adders take Kogge-Stone carry trees, which ABC's restructuring alone does
# not reach from the default chain. Registers are renamed after the wires they
# drive, which keeps the instance path (u_spine_pair0.g_side[1].request_data)
# in every flop's name.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# flops
dfflibmap -liberty $flop_liberty {*}$dont_use
opt
setundef -zero

# gates
# ABC maps for delay against the clock period, then buffers fanouts above ten.
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel

set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
abc -D $::env(SYNTH_CLOCK_PS) -constr $constraints {*}$liberty_args {*}$dont_use \
  -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c,-N,10;upsize,-c,{D};dnsize,-c,{D}"

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# netlist
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# reports
foreach macro $macros {
  lappend liberty_args -liberty $lib_dir/$macro.lib
}
tee -q -o $out/1_synth.stat.txt stat -top $top {*}$liberty_args
tee -q -o $out/1_synth.stat.json stat -json -top $top {*}$liberty_args

# The Liberty reader's messages land ahead of the JSON in the same file.
set channel [open $out/1_synth.stat.json]
set text [read $channel]
close $channel
set statistics [json::json2dict [string range $text [string first "\n\{" $text] end]]
set module [dict get $statistics modules \\$top]

set flavour_count [dict create LVT 0 RVT 0 SLVT 0 other 0]
set flops 0
dict for {cell count} [dict get $module num_cells_by_type] {
  switch -glob $cell {
    *_ASAP7_75t_L { dict incr flavour_count LVT $count }
    *_ASAP7_75t_R { dict incr flavour_count RVT $count }
    *_ASAP7_75t_SL { dict incr flavour_count SLVT $count }
    default { dict incr flavour_count other $count }
  }
  if {[string match DFF* $cell]} {
    incr flops $count
  }
}

set summary [list \
  "design $top" \
  "cells [dict get $module num_cells]" \
  "area_um2 [format %.1f [dict get $module area]]" \
  "flops $flops"]
dict for {flavour count} $flavour_count {
  lappend summary "cells_$flavour $count"
}
set channel [open $out/1_synth.cells.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
