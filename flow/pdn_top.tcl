source flow/common.tcl

read_db $stage_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The drop analysis joins a bank's whole current to the centre point of each of its M6
# supply pins (run I1), so a VSS and a VDD M7 strap straddle each bank's centre line, at
# the pitch nearest below 10.8 um that puts a pair on the centre lines of both columns:
# the points then sit 0.4 um from a V6 array. pdngen puts the VSS strap's centre at the
# core's edge plus the offset plus a pitch multiple, and the VDD strap's 0.8 um further.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centres {}
foreach index {0 1} {
  set box [[$block findInst u_bank$index] getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
lassign $centres west_centre east_centre
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_pairs [expr {int(ceil(($east_centre - $west_centre) / 10.8))}]
set m7_pitch [expr {($east_centre - $west_centre) / $m7_pairs}]
set m7_offset [expr {fmod($west_centre - 0.4 - $core_x, $m7_pitch)}]
puts [format "M7 straps: pitch %.4f um, offset %.4f um, bank centre lines at %.3f and %.3f um" \
  $m7_pitch $m7_offset $west_centre $east_centre]

# M8 straps every 5.4 um, one pair for each pair of bank supply pins, so that the current
# of every pin leaves its M7 strap for M8 close by. The bank pairs stand 99.936 um apart,
# no multiple of 5.4 um, so the offset is the one that brings the farthest pin of any bank
# nearest to an M8 strap of its net. pdngen puts the VSS strap's centre at the core's edge
# plus the offset plus a pitch multiple, and the VDD strap's 2.4 um further.
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pin_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dde_bank"} {
    continue
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] is [$inst getOrient], but the M8 offset takes the banks' pin rows unmirrored in y"
  }
  set bank_y [[$inst getBBox] yMin]
  foreach net {VSS VDD} shift {0.0 2.4} {
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_rows [expr {($bank_y + ([$box yMin] + [$box yMax]) / 2.0) / $dbu - $shift - $core_y}]
      }
    }
  }
}
set m8_pitch 5.4
set m8_reach $m8_pitch
for {set step 0} {$step < 540} {incr step} {
  set offset [expr {$step * 0.01}]
  set reach 0.0
  foreach row $pin_rows {
    set distance [expr {fmod(fmod($row - $offset, $m8_pitch) + $m8_pitch, $m8_pitch)}]
    set reach [expr {max($reach, min($distance, $m8_pitch - $distance))}]
  }
  if {$reach < $m8_reach - 1e-6} {
    set m8_reach $reach
    set m8_offset $offset
  }
}
puts [format "M8 straps: pitch %.1f um, offset %.2f um, bank supply pins at most %.3f um from an M8 strap of their net" \
  $m8_pitch $m8_offset $m8_reach]

# rails and M5/M6 straps as in a bank, M7 straps over the whole die that also land on the
# banks' M6 supply pins, and an M8/M9 mesh whose M9 straps are the supply pins. M9 stays
# at 10.8 um, the pitch that the bump feed points of signoff/dde_top.power.toml are on.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name bank -voltage_domains CORE -macro -cells dde_bank -halo {2.0 1.08 2.0 1.08}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# each bank's centre line lies between a VSS and a VDD M7 strap, 0.4 um from each
foreach centre $centres {
  foreach net {VSS VDD} side {-1 1} {
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
            && abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre - 0.4 * $side) < 0.01} {
          set found 1
        }
      }
    }
    if {!$found} {
      error [format "no %s M7 strap 0.4 um %s of the bank centre line at %.3f um" $net \
        [expr {$side < 0 ? "west" : "east"}] $centre]
    }
  }
}

write_db $stage_dir/3_pdn.odb
