source flow/common.tcl

read_db $stage_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps as in a bank, M7 straps over the whole die that also land on the
# banks' M6 supply pins, and an M8/M9 mesh whose M9 straps are the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 6.0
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

write_db $stage_dir/3_pdn.odb
