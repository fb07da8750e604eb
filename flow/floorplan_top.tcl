source flow/common.tcl
source flow/scan.tcl

read_verilog $stage_dir/1_synth.v
link_design dde_top

# planned cell area of the foot band, the spine pairs and the link FIFO
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set area {foot 0.0 spine 0.0 link 0.0}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  # SDFHx1 is 0.3645 um2 against 0.2916 for DFFHQNx1
  if {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + 0.0729}]
    incr flops
  }
  switch -regexp [$inst getName] {
    {^u_spine_pair\d[./]} { dict set area spine [expr {[dict get $area spine] + $cell_area}] }
    {^u_dix_link[./]} { dict set area link [expr {[dict get $area link] + $cell_area}] }
    default { dict set area foot [expr {[dict get $area foot] + $cell_area}] }
  }
}
# the allowance of the outline for RTL freeze (specification, section RTL freeze), the
# growth that the routed bank showed over its scan netlist
set growth 0.25
set utilization 0.56
dict for {part value} $area {
  dict set area $part [expr {$value * (1.0 + $growth)}]
  puts [format "outline: %s cells %.1f um2 planned" $part [dict get $area $part]]
}

# outline
set bank [$db findMaster dde_bank]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set row 0.27
set site 0.054
set margin 1.08
set channel 5.4
set aspect 1.5
# about 1,200 signals pass pair 0 on M3, M5 and M7, at 37 usable tracks a micron
set spine_min 32.4
set spine $spine_min
for {set pass 0} {$pass < 20} {incr pass} {
  set width [expr {2 * $bank_width + $spine + 2 * $margin}]
  set foot [expr {ceil([dict get $area foot] / $utilization / ($width - 2 * $margin) / $row) * $row}]
  set height [expr {$foot + 4 * $bank_height + 4 * $channel + 2 * $margin}]
  set spine [expr {max($spine_min, floor(($height / $aspect - 2 * $bank_width - 2 * $margin) / $site / 2) * 2 * $site)}]
}
set width [expr {2 * $bank_width + $spine + 2 * $margin}]
puts [format "outline: die %.3f x %.3f um (%.2f), foot band %.2f um, spine %.3f um, banks %.3f x %.3f um" \
  $width $height [expr {$height / $width}] $foot $spine $bank_width $bank_height]

initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $platform/openRoad/make_tracks.tcl

# swapped ahead of the fences, since a swapped flop is a new instance
scan_swap_flops

# banks in pairs up the spine, even on the west in R0, odd on the east mirrored
set west $margin
set east [expr {$width - $margin - $bank_width}]
set spine_x0 [expr {$west + $bank_width}]
set spine_x1 $east
set pair_y {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pair_y [expr {$margin + $foot + $channel + $pair * ($bank_height + $channel)}]
}
foreach inst [$block getInsts] {
  if {![regexp {^u_bank(\d)$} [$inst getName] -> index]} {
    continue
  }
  set y [lindex $pair_y [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location "$west $y" -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location "$east $y" -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# The vertical halo is the channel, so the plain channels above the foot band and between
# pairs get no rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y $channel

# tapcell leaves placement blockages over the halos, which the global placer counts
# against every fence, so they go once the rows are cut
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# One tie cell for each load of a TIEHI, placed by the global placer beside its load.
# Synthesis leaves one TIEHI for the constant 1 that the top drives into dsc_data[63] of
# every bank and behind match_data[47]; its net crossed the die to the eight bank pins,
# at up to 2.2 ns of slew against the 100 ps that the bank's views allow at their inputs
# (run W1, and sign-off's electrical check on the top of run T7 with W1's bank views).
# The TIELO cells drive only the scan_out placeholders, which the scan step removes.
set tiehi_cell [get_lib_cells */TIEHIx1_ASAP7_75t_L]
set tiehi_lib [get_name [get_property [lindex $tiehi_cell 0] library]]
repair_tie_fanout -separation 0.5 $tiehi_lib/TIEHIx1_ASAP7_75t_L/H
# The copies take their loads' names (u_bank0_2 and so on), which the top's scripts would
# read as banks, and stand where no row lies beside a bank pin; they are renamed and left
# to the global placer.
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_L"} {
    $inst rename tiehi_$ties
    $inst setPlacementStatus NONE
    set net [[$inst findITerm H] getNet]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads != 1} {
      error "tie cell tiehi_$ties drives $loads loads"
    }
    incr ties
  }
}
puts "tie cells: $ties TIEHIx1_ASAP7_75t_L, each with one load"

# spine pair registers beside their pair, the DRAM link FIFO at the north end of the spine
proc fence {name x0 y0 x1 y1 pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "fence %s: %d cells in %.1f %.1f %.1f %.1f" $name $members $x0 $y0 $x1 $y1]
}
# the link fence is sized at half the usual density, since the spine's repeaters also pass there
set link_height [expr {ceil(2.0 * [dict get $area link] / $utilization / $spine / $row) * $row}]
set link_y [expr {$height - $margin - $link_height}]
fence dix_link $spine_x0 $link_y $spine_x1 [expr {$height - $margin}] {^u_dix_link[./]}
for {set pair 0} {$pair < 4} {incr pair} {
  set y [lindex $pair_y $pair]
  fence spine_pair$pair $spine_x0 $y $spine_x1 [expr {min($y + $bank_height, $link_y)}] "^u_spine_pair$pair\[./\]"
}

# pins: streams at the foot of the spine, the link and scan at its north end, the ring at the south-west corner
set centre [expr {$width / 2.0}]
set pin_groups [list \
  [list bottom [expr {$centre - 3}] [expr {$centre + 3}] {clk rst_n scan_en}] \
  [list bottom [expr {$centre - 75}] [expr {$centre - 4}] {s_axis_*}] \
  [list bottom [expr {$centre + 4}] [expr {$centre + 60}] {match_*}] \
  [list bottom $margin [expr {$margin + 20}] {ring_*}] \
  [list top [expr {$centre - 10}] [expr {$centre + 10}] {dix_*}] \
  [list top $spine_x0 [expr {$centre - 11}] {scan_in*}] \
  [list top [expr {$centre + 11}] $spine_x1 {scan_out*}]]
foreach group $pin_groups {
  lassign $group edge low high patterns
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:$low-$high
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:*

write_db $stage_dir/2_floorplan.odb
