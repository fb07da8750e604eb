set scan_max_length 350

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

# SDFH has only QN, like DFFHQN, so the swap keeps every inversion as it is
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      if {[regexp {^(DFF|SDFL)} $master]} {
        lappend plain "[$inst getName] ($master)"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin, first [lrange $plain 0 9]"
  }
  puts "scan: $swapped flops swapped to SDFH"
}

proc clock_domains {} {
  set domains {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach reg [all_registers -clock $clock -edge_triggered] {
      dict lappend domains $name [[sta::sta_to_db_inst $reg] getName]
    }
  }
  return $domains
}

# a flop whose data comes, through buffers and inverters only, from another clock domain
# or straight from a port may be a synchronizer's first stage
proc synchronizer_first_stage {inst domain_of} {
  set name [$inst getName]
  if {[regexp {sync[^./]*[./].*capture} $name]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    set source_name [$source getName]
    if {![dict exists $domain_of $source_name]} {
      return 0
    }
    return [expr {[dict get $domain_of $source_name] ne [dict get $domain_of $name]}]
  }
  return 0
}

# split flops into count groups of near-equal size by recursive bisection of their bounding box
proc bisect {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap f $flops {lindex $f 1}]
  set ys [lmap f $flops {lindex $f 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $flops]
  set low_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_count / $count)}]
  return [concat [bisect [lrange $sorted 0 $cut-1] $low_count] \
    [bisect [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# serpentine through rows of about five cell heights
proc serpentine {flops} {
  set band 1.35
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

proc connect_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL" && $old ne $net} {
    $bterm disconnect
    remove_dead_ties $old
  }
  $bterm connect $net
}

# Removes a net that no port and no cell reads any more, with the ties, buffers and
# inverters that drove only it, back to the first cell that still has a load. Synthesis
# leaves a buffer between the RTL's tie and each scan_out port.
proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_ties $input
    }
  }
  odb::dbNet_destroy $net
}

proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in\[*}]]
  set lines {}

  # partitions keep their own chains and pass them straight through to top ports
  set used {}
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
      dict set partitions $index $inst
    }
  }
  set bank_chains 0
  if {[dict size $partitions]} {
    set bank_master [[dict get $partitions 0] getMaster]
    set bank_chains [llength [lsearch -all -glob [lmap m [$bank_master getMTerms] {$m getName}] {scan_in\[*}]]
  }
  set own_chains [expr {$ports - $bank_chains * [dict size $partitions]}]
  foreach index [lsort -integer [dict keys $partitions]] {
    set inst [dict get $partitions $index]
    for {set k 0} {$k < $bank_chains} {incr k} {
      set port [expr {$own_chains + $index * $bank_chains + $k}]
      set in_iterm [$inst findITerm "scan_in\[$k\]"]
      set old [$in_iterm getNet]
      if {$old ne "NULL" && [llength [$old getBTerms]] == 1} {
        # kept as the RTL connects it
        regexp {\[(\d+)\]} [[lindex [$old getBTerms] 0] getName] -> port
      } else {
        if {$old ne "NULL"} {
          $in_iterm disconnect
          remove_dead_ties $old
        }
        $in_iterm connect [port_net $block "scan_in\[$port\]"]
      }
      set out_net [output_net $inst "scan_out\[$k\]"]
      if {[$block findBTerm "scan_out\[$port\]"] ni [$out_net getBTerms]} {
        connect_port $block "scan_out\[$port\]" $out_net
      }
      lappend used $port
      lappend lines "chain $port partition [$inst getName] in scan_in\[$port\] out scan_out\[$port\] through scan_in\[$k\] scan_out\[$k\]"
    }
  }

  # own flops by clock domain
  set domains [clock_domains]
  set domain_of {}
  dict for {clock names} $domains {
    foreach name $names {
      dict set domain_of $name $clock
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
      error "scan: flop $name has no clock"
    }
    lassign [$inst getLocation] x y
    dict lappend flops [dict get $domain_of $name] [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # chains per domain: enough for the length limit, the rest to the longest
  set counts {}
  dict for {clock members} $flops {
    dict set counts $clock [expr {max(1, int(ceil([llength $members] / double($::scan_max_length))))}]
  }
  set needed [tcl::mathop::+ {*}[dict values $counts]]
  if {$needed > $own_chains} {
    # stitched anyway, so that placement goes on; the floorplan check fails on the length
    puts "scan: error, the flops need $needed chains of at most $::scan_max_length and the RTL has $own_chains"
    dict for {clock count} $counts {
      dict set counts $clock 1
    }
  }
  set spare [expr {$own_chains - [tcl::mathop::+ {*}[dict values $counts]]}]
  for {} {$spare > 0} {incr spare -1} {
    set longest {}
    set length 0
    dict for {clock count} $counts {
      set average [expr {[llength [dict get $flops $clock]] / double($count)}]
      if {$average > $length} {
        set longest $clock
        set length $average
      }
    }
    dict incr counts $longest
  }

  # chains in location order, ports taken in order of the chain's height
  set chains {}
  dict for {clock members} $flops {
    foreach group [bisect $members [dict get $counts $clock]] {
      set y [expr {[tcl::mathop::+ {*}[lmap f $group {lindex $f 2}]] / [llength $group]}]
      lappend chains [list $y $clock [serpentine $group]]
    }
  }
  set free {}
  for {set port 0} {$port < $ports} {incr port} {
    if {$port ni $used} {
      lappend free $port
    }
  }
  # ring_clk chains take the last own ports, so that the constraints can name them
  set core_chains [lsort -real -index 0 [lsearch -all -inline -index 1 -not -exact $chains ring_clk]]
  set ring_chains [lsort -real -index 0 [lsearch -all -inline -index 1 -exact $chains ring_clk]]
  set unused [expr {[llength $free] - [llength $chains]}]
  set ordered [concat $core_chains [lrepeat $unused {}] $ring_chains]
  foreach chain $ordered port $free {
    if {$chain eq {}} {
      # the last own ports go unused when a domain needs fewer chains
      set net [port_net $block "scan_in\[$port\]"]
      connect_port $block "scan_out\[$port\]" $net
      lappend lines "chain $port empty in scan_in\[$port\] out scan_out\[$port\]"
      continue
    }
    lassign $chain y clock order
    set order [lmap f $order {lindex $f 0}]

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0 && [synchronizer_first_stage [lindex $order $i] $domain_of]} {incr i -1} {}
    if {$i < 0} {
      error "scan: chain $port holds synchronizer first stages only"
    }
    if {$i != $last} {
      set keep [lindex $order $i]
      set order [lreplace $order $i $i]
      lappend order $keep
    }

    set net [port_net $block "scan_in\[$port\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    connect_port $block "scan_out\[$port\]" $net
    lappend lines "chain $port clock $clock length [llength $order] in scan_in\[$port\] out scan_out\[$port\]"
    foreach inst $order {
      lappend lines "  [$inst getName]"
    }
  }
  set fh [open $chain_file w]
  puts $fh [join $lines \n]
  close $fh
  puts "scan: [llength $chains] chains of own flops, [llength $used] partition chains, list in $chain_file"
}
