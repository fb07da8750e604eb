source flow/common.tcl

read_db $stage_dir/$::env(SOURCE_STAGE).odb
set ::writing_timing_model 1
read_constraints
estimate_parasitics -placement

set corner [lindex $corners 0]
file mkdir $stage_dir/abstract
set view $stage_dir/abstract/dde_bank_$corner.lib
if {$corner ne "fast"} {
  write_timing_model -library_name dde_bank_$corner -cell_name dde_bank $view
} else {
  write_timing_model -library_name dde_bank_$corner -cell_name dde_bank $view.late
  source flow/early_outputs.tcl
  early_output_arcs $view.late $view
  file delete $view.late
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/abstract/dde_bank.lef
}
