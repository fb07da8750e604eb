set platform $::env(FLOW_HOME)/platforms/asap7
set stage_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view gets the slow clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$ram.lef
}
set tag [dict get {slow SS fast FF typical TT} $corner]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {family date} $library_dates {
    set suffix [expr {$family eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.$suffix
  }
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

read_db $stage_dir/6_final.odb
read_spef $stage_dir/6_final.spef

# Without drivers on the ports, since write_timing_model would count the clock port's
# driver into every arc. scan_en stays free, so that the shift paths have arcs too.
set ::writing_timing_model 1
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC)

file mkdir $stage_dir/views
set view $stage_dir/views/dde_bank_$corner.lib
write_timing_model -library_name dde_bank_$corner -cell_name dde_bank $view.model

# The model's checks are scalars, taken with ideal edges at the pins, and they give the top
# whatever the bank leaves unused. Each input's setup and hold check is therefore raised
# to the port budget of the budgets document where the budget binds harder, counted from
# this corner's mean register arrival, so that the top meets the budget in each context.
# One view serves both modes, so a check takes the budget that holds in both: the
# functional budget on the clk ports, since shift mode has a longer period, and the
# shift budget on the ring chain's scan input, whose clock keeps its period. A slew limit
# at every data input keeps the top's edges near the ones that the scalars were taken with.
set input_slew_limit 100
set period {}
set uncertainty {setup 30 hold 8}
set mean {}
foreach clock {clk ring_clk} {
  dict set period $clock [get_property [get_clocks $clock] period]
  dict set mean $clock [mean_clock_arrival $clock]
}
# Checks against the other clock belong to the crossings inside the bank, which have
# bounds of their own, and stay as the model has them.
proc port_clock {pin} {
  return [expr {[regexp {^(ring_|scan_in\[14\])} $pin] ? "ring_clk" : "clk"}]
}
proc input_budget {pin clock} {
  switch -regexp -- $pin {
    {^(rst_n|req_|dsc_)} { return 470 }
    {^ring_} { return 6000 }
    {^scan_} { return [expr {$clock eq "clk" ? 550 : 5000}] }
  }
  error "no budget for input $pin"
}

set fh [open $view.model]
set lines [split [read $fh] \n]
close $fh
set out {}
set pin ""
set check ""
set related ""
set raised 0
foreach line $lines {
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set check ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  } elseif {[regexp {^\s*related_pin : "(\S+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {clk ring_clk}} {
    lappend out $line "${indent}max_transition : $input_slew_limit;"
    continue
  } elseif {$check ne "" && $related eq [port_clock $pin]
            && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> before value after]} {
    set limit ""
    if {$check eq "hold"} {
      set limit [expr {[dict get $mean $related] - [dict get $uncertainty hold]}]
    } else {
      set limit [expr {[dict get $period $related] - [dict get $uncertainty setup] \
        - [dict get $mean $related] - [input_budget $pin $related]}]
    }
    if {$limit ne "" && $limit > $value} {
      set line [format "%s%.5f%s" $before $limit $after]
      incr raised
    }
  }
  lappend out $line
}
# The top balances its tree on the bank's mean register arrival at each corner, which
# the model's clock tree path arcs (earliest and latest register) do not give.
set out [linsert $out 1 [format "/* register mean clock arrival: clk %.3f ps, ring_clk %.3f ps */" \
  [dict get $mean clk] [dict get $mean ring_clk]]]
set fh [open $view w]
puts -nonewline $fh [join $out \n]
close $fh
file delete $view.model
puts [format "view %s: mean clk %.1f ps, mean ring_clk %.1f ps, %d check values raised to the budgets" \
  $corner [dict get $mean clk] [dict get $mean ring_clk] $raised]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/views/dde_bank.lef
}
