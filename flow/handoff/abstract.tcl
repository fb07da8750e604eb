set platform $::env(FLOW_HOME)/platforms/asap7
set bank_views $::env(BANK_VIEWS)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

foreach file [list $::env(TOP_DB) $bank_views/dde_bank.lef] {
  if {![file readable $file]} {
    puts "FAIL abstract: missing $file"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
read_lef $bank_views/dde_bank.lef
read_db $::env(TOP_DB)

write_abstract_lef -bloat_occupied_layers $out_dir/dde_top.lef

# The writer gives the supply nets pins on M9 alone and blocks M8 and M9 over the whole
# die, so the straps of both layers are listed for the pins of the final abstract.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set fh [open $out_dir/dde_top.straps w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL abstract: no net $name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $fh [format "%s %s %.3f %.3f %.3f %.3f" $name $layer [expr {[$box xMin] / $dbu}] \
          [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
}
close $fh
puts "abstract dde_top written from $::env(TOP_DB)"
