source [file dirname [info script]]/../../flow/corners.tcl
start_log spares_finish
set report_dir $build_dir/reports
set report $report_dir/spares.rpt
file delete $report

# the placed spares, and the tie nets' routes from the session that held every other wire
read_corner_libraries
read_db $build_dir/spares_placed.odb
source $::env(SPARE_TIE_WIRES)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set tie_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    incr tie_nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
}
tee -file $report -append -quiet [list puts "eco round spares: tie nets routed $tie_nets, left unrouted $unrouted"]
if {$unrouted > 0} {
  error "spares: $unrouted tie nets have no wires"
}
proc count_violations {file} {
  set violations 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $channel
  }
  return $violations
}

file delete $report_dir/spares_check_drc.rpt
detailed_route -check_only -output_drc $report_dir/spares_check_drc.rpt -verbose 0
set violations [count_violations $report_dir/spares_check_drc.rpt]
tee -file $report -append -quiet [list puts "router violations with every other wire held: $violations"]

# The held copy does not see every rule against special wiring (cut spacing to a held via, a line end beside a
# held wire), so a fault can remain. The router then mends it in the layout itself and moves the wires beside it,
# which the run record counts.
if {$violations > 0} {
  set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) -clock $settings(clock_layers)
  file delete $report_dir/spares_drc.rpt
  detailed_route \
    -output_drc $report_dir/spares_drc.rpt \
    -bottom_routing_layer $settings(min_routing_layer) \
    -top_routing_layer $settings(max_routing_layer) \
    -droute_end_iter $settings(route_end_iteration) \
    -verbose 1
  set violations [count_violations $report_dir/spares_drc.rpt]
}
tee -file $report -append -quiet [list puts "router violations: $violations"]

# database, DEF and netlists, ahead of extraction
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
report_corner_timing $report "eco round spares, extracted"
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
report_paths $report
