source flow/common.tcl
set reports $stage_dir/reports
set top_layer [dict get {dde_bank M6 dde_top M7} $level]

read_db $stage_dir/5_1_grt.odb
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The top's markers stood at 61 from the 12th pass on (run T2), at ten minutes a
# pass, so its route ends after 15 passes, and the markers left stay in the
# stage's report.
set passes [dict get {dde_bank 64 dde_top 15} $level]
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter $passes -verbose 1
check_antennas -report_file $reports/5_2_route_antennas.rpt

write_db $stage_dir/5_2_route.odb

set drc [open $reports/5_2_route_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
set fh [open $reports/5_2_route.rpt w]
puts $fh "level $level, [expr {[clock seconds] - $::env(STAGE_START)}] s, $::env(THREADS) threads"
puts $fh "router violations $markers after at most $passes passes"
close $fh
