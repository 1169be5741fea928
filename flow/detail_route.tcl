source [file dirname [info script]]/corners.tcl
start_log 5_2_route
read_layout 5_1_grt

set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/5_2_route.rpt
file delete $report

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) -clock $settings(clock_layers)

# filler and decap cells
# They go in before the router, so their M1 shapes are obstructions to it. Decaps placed after routing can break
# spacing to wires that the router has already laid.
filler_placement $settings(filler_cells)
global_connect
check_placement -verbose -report_file_name $report_dir/5_2_route_placement.rpt

proc route_in_detail {} {
  global report_dir settings
  detailed_route \
    -output_drc $report_dir/5_2_route_drc.rpt \
    -bottom_routing_layer $settings(min_routing_layer) \
    -top_routing_layer $settings(max_routing_layer) \
    -droute_end_iter $settings(route_end_iteration) \
    -verbose 1
}

proc router_violations {} {
  global report_dir
  set violations 0
  if {[file exists $report_dir/5_2_route_drc.rpt]} {
    set channel [open $report_dir/5_2_route_drc.rpt]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $channel
  }
  return $violations
}

route_in_detail

# further passes from the wires that stand
# At the top the router gave up after its first pass with about 500 violations, most of them open ends at the
# partitions' north pins, and a second call went on from there to a handful.
if {[info exists settings(route_passes)]} {
  for {set pass 1} {$pass < $settings(route_passes) && [router_violations] > 0} {incr pass} {
    puts "route: pass [expr {$pass + 1}] from [router_violations] violations"
    route_in_detail
  }
}

# router violations and antennas
set violations [router_violations]
set antenna_count [check_antennas -report_file $report_dir/5_2_route_antenna.rpt]
tee -file $report -append -quiet [list puts "router violations: $violations"]
tee -file $report -append -quiet [list puts "antenna violations: $antenna_count"]

# pin keep-outs are for the router only
if {[info exists settings(macro_pin_keepout)]} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
}

write_stage 5_2_route
