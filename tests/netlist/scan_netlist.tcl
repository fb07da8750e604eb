set db_file $::env(SCAN_DB)
set chain_file $::env(SCAN_CHAIN_LIST)
set netlist_file $::env(SCAN_NETLIST)
set table_file $::env(SCAN_TABLE)
set bank_table [expr {[info exists ::env(SCAN_BANK_TABLE)] ? $::env(SCAN_BANK_TABLE) : ""}]

proc stop {message} {
  puts "FAIL scan netlist: $message"
  exit 1
}

read_db $db_file
set block [ord::get_db_block]
write_verilog $netlist_file

# A net that keeps a port's name after the port was moved off it is written
# out as the port itself, so the netlist then drives that port twice.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    puts "warning: net [$net getName] is off its port but written as the port, driven by $drivers"
  }
}

# chain list
set listed {}
set chain {}
set fh [open $chain_file]
while {[gets $fh line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$} $line -> port clock length in out]} {
    set chain $port
    dict set listed $port [dict create kind own length $length members {}]
  } elseif {[regexp {^chain (\d+) partition (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] through scan_in\[(\d+)\] scan_out\[(\d+)\]$} $line -> port inst in out inner inner_out]} {
    set chain {}
    dict set listed $port [dict create kind partition inst $inst inner $inner]
  } elseif {[regexp {^chain (\d+) empty in scan_in\[(\d+)\] out scan_out\[(\d+)\]$} $line -> port in out]} {
    set chain {}
    dict set listed $port [dict create kind empty]
  } elseif {[regexp {^  (\S+)$} $line -> name] && $chain ne ""} {
    dict with listed $chain {
      lappend members $name
    }
  } else {
    stop "unparsed line in $chain_file: $line"
  }
}
close $fh
if {[dict size $listed] == 0} {
  stop "no chains in $chain_file"
}

# bank chains, {inverted length} by chain
set bank_chains {}
if {$bank_table ne ""} {
  set fh [open $bank_table]
  set index 0
  while {[gets $fh line] >= 0} {
    if {![regexp {^([01])([0-9a-f]{4})$} $line -> inverted length]} {
      stop "unparsed line in $bank_table: $line"
    }
    dict set bank_chains $index [list $inverted [scan $length %x]]
    incr index
  }
  close $fh
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# walk back from a scan_out port to a scan_in port
proc trace {block out} {
  set bterm [$block findBTerm "scan_out\[$out\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "scan_out\[$out\] has no net"
  }
  set net [$bterm getNet]
  set inverted 0
  set flops {}
  set partition {}
  for {set hop 0} {$hop < 100000} {incr hop} {
    set source [driver $net]
    if {$source eq {}} {
      stop "net [$net getName] on chain $out has no driver"
    }
    lassign $source kind item
    if {$kind eq "port"} {
      if {![regexp {^scan_in\[(\d+)\]$} $item -> in]} {
        stop "chain $out starts at port $item"
      }
      return [list $in $inverted [lreverse $flops] $partition]
    }
    set inst [$item getInst]
    set master [[$inst getMaster] getName]
    set pin [[$item getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {$partition ne {} || ![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
        stop "chain $out leaves [$inst getName] through $pin"
      }
      set partition [list [$inst getName] $inner]
      set next "scan_in\[$inner\]"
    } elseif {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
      set next A
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next A
    } elseif {[regexp {^SDFH} $master] && $pin eq "QN"} {
      set inverted [expr {!$inverted}]
      lappend flops [$inst getName]
      set next SI
    } else {
      stop "chain $out passes [$inst getName] ($master) at $pin"
    }
    set net [[$inst findITerm $next] getNet]
    if {$net eq "NULL"} {
      stop "[$inst getName]/$next on chain $out is open"
    }
  }
  stop "chain $out does not end"
}

# trace, and one table line {inverted, length} in hex for each chain
set ports [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_out\[*}]]
if {$ports != [dict size $listed]} {
  stop "$ports scan_out ports, [dict size $listed] chains listed"
}
set table [open $table_file w]
for {set port 0} {$port < $ports} {incr port} {
  if {![dict exists $listed $port]} {
    stop "chain $port is not listed"
  }
  set entry [dict get $listed $port]
  lassign [trace $block $port] in inverted flops partition
  if {$in != $port} {
    stop "scan_out\[$port\] is fed from scan_in\[$in\]"
  }
  switch [dict get $entry kind] {
    own {
      set members [dict get $entry members]
      if {[llength $flops] != [llength $members]} {
        stop "chain $port holds [llength $flops] flops in the netlist, [llength $members] listed"
      }
      foreach flop $flops member $members position [lsearch -all $flops *] {
        if {$flop ne $member} {
          stop "chain $port differs from its list at flop $position: $flop in the netlist, $member listed"
        }
      }
      if {[llength $flops] != [dict get $entry length]} {
        stop "chain $port lists length [dict get $entry length] over [llength $flops] flops"
      }
      set length [llength $flops]
    }
    partition {
      set expected [list [dict get $entry inst] [dict get $entry inner]]
      if {$partition ne $expected || [llength $flops]} {
        stop "chain $port runs through {$partition} and [llength $flops] top flops, listed through $expected"
      }
      if {![dict exists $bank_chains [lindex $partition 1]]} {
        stop "chain $port needs bank chain [lindex $partition 1], which SCAN_BANK_TABLE does not give"
      }
      lassign [dict get $bank_chains [lindex $partition 1]] inner_inverted length
      set inverted [expr {$inverted ^ $inner_inverted}]
    }
    empty {
      if {$partition ne {} || [llength $flops]} {
        stop "chain $port is listed empty and holds flops"
      }
      set length 0
    }
  }
  puts $table [format "%d%04x" $inverted $length]
  puts "chain $port: [dict get $entry kind], length $length, [expr {$inverted ? "inverted" : "not inverted"}]"
}
close $table
puts "scan netlist: $ports chains traced, netlist $netlist_file"
