# A bad input for the marker repair's window check (flow/route_fix.tcl): a copy of a
# routed top in which a second signal net gets an M3 shape on the exact spot of the
# stack's M3 fill at the given marker, so that the marker's box is also a short
# between two signal nets, which taking the supply stack off cannot clear. Run on that
# copy, the repair stage must stop. Environment: IN_DB, OUT_DB, NET (the net to
# give the shape), and BOX, the shape in um as "x0 y0 x1 y1".
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap v $::env(BOX) {expr {round($v * $dbu)}}] x0 y0 x1 y1
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
  error "no net $::env(NET)"
}
set cx [expr {($x0 + $x1) / 2}]
set cy [expr {($y0 + $y1) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $cx $cy
$encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
$encoder end
write_db $::env(OUT_DB)
puts "planted an M3 shape of $::env(NET) at $::env(BOX)"
