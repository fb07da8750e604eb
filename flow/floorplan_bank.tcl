source flow/common.tcl
source flow/scan.tcl

read_verilog $stage_dir/1_synth.v
link_design dde_bank

# planned cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
# SDFHx1 is 0.3645 um2 against 0.2916 for DFFHQNx1
set scan_area [expr {$flops * 0.0729}]
# Taps, clock tree, repair and hold buffers over the scan netlist. With 12% planned, the
# routed bank of run R5 grew 24.7% (mostly hold buffers on scan shift paths) and stood at
# 62.3%; with 25%, run R7 routed at 55.1%. This is the outline of RTL freeze.
set growth 0.25
set planned_area [expr {($synth_area + $scan_area) * (1.0 + $growth)}]

# outline
set utilization 0.56
set macro_area 4213.0
set row 0.27
set site 0.054
set rows 342
set height [expr {$rows * $row}]
set core_area [expr {$planned_area / $utilization + $macro_area}]
set width [expr {ceil($core_area / $height / $site / 2.0) * 2.0 * $site}]
puts [format "outline: synthesized %.1f um2 (%d flops), planned %.1f um2 (scan %.1f, growth %.0f%%)" \
  $synth_area $flops $planned_area $scan_area [expr {$growth * 100}]]
puts [format "outline: %.1f / %.2f + %.0f = %.1f um2, core %.3f x %.3f um" \
  $planned_area $utilization $macro_area $core_area $width $height]

# a margin of four rows keeps the outer rails and their vias inside the die
set margin 1.08
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"
source $platform/openRoad/make_tracks.tcl

# macros
set buckets {}
set descriptors {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend buckets $inst }
    fakeram_256x64 { lappend descriptors $inst }
  }
}
if {[llength $buckets] != 2 || [llength $descriptors] != 2} {
  error "expected two fakeram_256x128 and two fakeram_256x64, found [llength $buckets] and [llength $descriptors]"
}
set ram_width 16.72
set bucket_height 84.0
set descriptor_height 42.0
set channel 20.0
set bottom [expr {$margin + round(($height - $bucket_height) / 2.0 / $row) * $row}]

# bucket pair faces across the channel: the outer one mirrored so its pins look east
set outer [lindex $buckets 0]
set inner [lindex $buckets 1]
set inner_x [expr {$margin + $ram_width + $channel}]
place_macro -macro_name [$outer getName] -location "$margin $bottom" -orientation MY
place_macro -macro_name [$inner getName] -location "$inner_x $bottom" -orientation R0

# descriptor pair back to back with the inner bucket, pins toward the spine; the two
# stand eight rows apart, since abutting models left an M4 spacing marker between
# their edge shapes at detailed route (run R1)
set descriptor_x [expr {$inner_x + $ram_width}]
set descriptor_gap [expr {8 * $row}]
set y $bottom
foreach inst $descriptors {
  place_macro -macro_name [$inst getName] -location "$descriptor_x $y" -orientation MY
  set y [expr {$y + $descriptor_height + $descriptor_gap}]
}
foreach inst [concat $buckets $descriptors] {
  $inst setPlacementStatus FIRM
}

# rows, halos and taps
set halo_x 2.0
set halo_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# The channel mouths carry the address and control wires into the channel on M2 to M4,
# so the global placer is kept out of the rows there.
set channel_x0 [expr {$margin + $ram_width}]
set top [expr {$bottom + $bucket_height}]
create_blockage -soft -region [list $channel_x0 $margin $inner_x $bottom]
create_blockage -soft -region [list $channel_x0 $top $inner_x [expr {$margin + $height}]]

# pins on the spine-facing edge, ordered along it by the data flow
set pin_groups {
  {0.10 0.30 {rsp_valid rsp_data* req_free}}
  {0.30 0.40 {clk rst_n}}
  {0.40 0.65 {req_valid req_data*}}
  {0.65 0.88 {dsc_valid dsc_slot* dsc_data*}}
  {0.88 0.98 {ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_in* scan_out*}}
}
foreach group $pin_groups {
  lassign $group low high patterns
  set_io_pin_constraint -pin_names [get_ports $patterns] \
    -region right:[expr {$margin + $low * $height}]-[expr {$margin + $high * $height}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude left:*

scan_swap_flops

write_db $stage_dir/2_floorplan.odb
