set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Creating a clock again drops its propagation, so restore it once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The flow reads the clocks alone before it estimates the wires, and the whole file once
# they exist, so that at_mean_arrival chooses its register on estimated wires.
if {![info exists ::clocks_only] || !$::clocks_only} {
  source [file join [file dirname [info script]] dde_top.ports.sdc]
}
