# Measures each sampled port as the timing model sees it: with a delay of 0 against the
# clock at its port, the setup or hold constraint of an input, and the clock-to-output of an
# output. Lines of the sample file are "port direction clock period".
proc measure_port_arcs {sample_file out_file check} {
  set path_delay [dict get {setup max hold min} $check]
  set fh [open $sample_file]
  set samples [split [string trim [read $fh]] \n]
  close $fh
  set out [open $out_file w]
  foreach sample $samples {
    lassign $sample name direction clock period
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      puts $out "port $name missing"
      continue
    }
    if {$direction eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] $port
      set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $path_delay]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] $port
      set ends [find_timing_paths -to $port -path_delay $path_delay]
    }
    if {![llength $ends]} {
      puts $out "port $name $direction $clock $check none"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    set far [get_full_name [get_property [lindex $points [expr {$direction eq "input" ? "end" : 0}]] pin]]
    # the constraint of an input is what the slack leaves of the cycle, uncertainty included
    if {$direction eq "input"} {
      set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
    } else {
      set value $arrival
    }
    puts $out [format "port %s %s %s %s %.2f slack %.2f at %s" $name $direction $clock $check $value $slack $far]
  }
  close $out
}
