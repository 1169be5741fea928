source [file dirname [info script]]/common.tcl
start_log 2_2_pdn
read_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $settings(pdn_pin_layer)
foreach layer {M1 M2} {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach {layer strap} $settings(pdn_straps) {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {layers cut_pitch} $settings(pdn_connects) {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers $layers
  } else {
    add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
  }
}

# macro grids over the SRAM rails and the partitions' supply pins
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [lsearch $macro_masters $master] < 0} {
    lappend macro_masters $master
  }
}
if {[llength $macro_masters]} {
  lassign $settings(macro_halo) halo_x halo_y
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  foreach {layers cut_pitch} $settings(pdn_macro_connects) {
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid macros -layers $layers
    } else {
      add_pdn_connect -grid macros -layers $layers -cut_pitch $cut_pitch
    }
  }
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/2_2_pdn_$net.err
}

write_stage 2_2_pdn
