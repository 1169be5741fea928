source [file dirname [info script]]/common.tcl
set view_corner $::env(VIEW_CORNER)
start_log 7_views_$view_corner

set view_dir $build_dir/views
file mkdir $view_dir

# constraints without the port drivers
# The timing model would count the clock port's driving cell into every arc, so those lines are left out.
set view_sdc $view_dir/${design}_views.sdc
set source [open $build_dir/1_synth.sdc]
set target [open $view_sdc.$view_corner w]
foreach line [split [read $source] "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
file rename -force $view_sdc.$view_corner $view_sdc

# one corner's libraries alone
# With several corners loaded, the fast view would take the slow clock-to-output.
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${view_corner}_nldm_211120.lib.gz INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz \
                      OA_${vt}_${view_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${view_corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${view_corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro $settings(sram_masters) {
  read_liberty $lib_dir/$macro.lib
}

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# abstract with the partition's own shapes
# Blocking whole layers closed the pins' surroundings too, and the top's router then shorted into the partition
# at every pin. Shapes grown by the default factor leave room to reach the pins.
if {$view_corner eq "SS"} {
  write_abstract_lef $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib
