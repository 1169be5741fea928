set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set image $::env(IMAGE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file dirname [file normalize [info script]]]/settings/$design.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $settings(sram_masters) {
  read_lef $platform_dir/lef/$macro.lef
}
foreach partition $settings(partitions) {
  read_lef [file dirname $build_dir]/$partition/views/$partition.lef
}
read_def $build_dir/6_final.def

# about 640 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longer / 640.0}] $image
