source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/settings/$design.tcl
start_log partition_wires

set start_dir $::env(WIRES_START)
set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/wires.rpt
file delete $report

# the start layout from its DEF, so that it takes the partitions' new abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition $settings(partitions) {
  read_lef [file dirname $build_dir]/$partition/views/$partition.lef
}
read_corner_libraries
read_def $start_dir/6_final.def
# A DEF carries no rules for the supply pins, which later rounds need to join new fill.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach name [dict keys $corner_codes] {
  read_spef -corner $name $start_dir/6_final.spef
}
report_corner_timing $report "start, extracted"
set block [ord::get_db_block]

# routing resources as global routing set them
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) -clock $settings(clock_layers)
foreach {layer adjustment} $settings(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch $settings(partitions) $master] < 0} {
    continue
  }
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu $settings(partition_pin_reach)]
  set inside [lmap value [list [expr {[$box xMin] + $reach}] [expr {[$box yMin] + $reach}] \
    [expr {[$box xMax] - $reach}] [expr {[$box yMax] - $reach}]] {ord::dbu_to_microns $value}]
  foreach layer $settings(closed_over_partitions) {
    set_global_routing_region_adjustment $inside -layer $layer -adjustment 1.0
  }
  if {[info exists settings(lane_pin_keepout)] && $master eq "ciu_lane"} {
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    set_global_routing_region_adjustment $edges -layer [lindex $settings(lane_pin_keepout) 0] -adjustment 1.0
  }
}

# The nets whose wires meet the new partition inside its outline lose their wires and are routed again. No cell
# changes, so placement and fill stay as they are.
set channel [open $::env(WIRES_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "partition_wires: net $name not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
tee -file $report -append -quiet [list puts "partition wires: signal nets routed again $rerouted"]
global_route -end_incremental

proc route_in_detail {} {
  global report_dir settings
  detailed_route \
    -output_drc $report_dir/wires_drc.rpt \
    -bottom_routing_layer $settings(min_routing_layer) \
    -top_routing_layer $settings(max_routing_layer) \
    -droute_end_iter $settings(route_end_iteration) \
    -verbose 1
}

proc router_violations {} {
  global report_dir
  set violations 0
  if {[file exists $report_dir/wires_drc.rpt]} {
    set channel [open $report_dir/wires_drc.rpt]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $channel
  }
  return $violations
}

file delete $report_dir/wires_drc.rpt
route_in_detail
for {set pass 1} {$pass < $settings(eco_route_passes) && [router_violations] > 0} {incr pass} {
  puts "partition wires: route pass [expr {$pass + 1}] from [router_violations] violations"
  route_in_detail
}
tee -file $report -append -quiet [list puts "router violations: [router_violations]"]
file delete $report_dir/wires_placement.rpt
check_placement -verbose -report_file_name $report_dir/wires_placement.rpt

# database, DEF and netlists, ahead of extraction, which drops the router's patches
write_stage 6_final
write_def $build_dir/6_final.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# timing on extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/6_final.spef
foreach name [dict keys $corner_codes] {
  read_spef -corner $name $build_dir/6_final.spef
}
report_corner_timing $report "partition wires, extracted"
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
report_paths $report
