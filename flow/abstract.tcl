source [file dirname [info script]]/common.tcl
start_log 3_4_abstract_$corner

# constraints without the port drivers
# the timing model would count the clock port's driving cell into every arc, so those lines are left out.
# each corner writes its own copy, since both corners may run at once.
set model_sdc $build_dir/3_4_abstract_$corner.sdc
set source [open $build_dir/1_synth.sdc]
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

read_libraries
read_db $build_dir/3_3_dpl.odb
read_constraints $model_sdc
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
