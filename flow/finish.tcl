source [file dirname [info script]]/corners.tcl
start_log 6_final
read_layout 5_2_route

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/6_final.rpt
file delete $report $report_dir/6_final_insertion_delay.rpt

# hold repair on extracted parasitics
# Hold at global route goes by estimates, which missed the top's scan hops between crossbar buffers on
# differently gated branches by up to 10 ps. While extraction finds hold under the margin, the fillers make way
# for the repair's cells and go back before the router, and the nets of every cell that was added, changed or
# moved are routed again. Timing is read from the written parasitics, as below, and a round follows while the
# margin is not met.
if {[info exists settings(routed_hold_margin)]} {
  for {set round 1} {$round <= $settings(routed_hold_rounds)} {incr round} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
    write_spef $build_dir/6_final.spef
    read_spef $build_dir/6_final.spef
    report_corner_timing $report "routed, extracted, hold round $round"
    if {[worst_slack -min] >= $settings(routed_hold_margin)} {
      break
    }
    array unset placed
    foreach inst [$block getInsts] {
      set placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $settings(routed_hold_margin) -setup_margin $settings(routed_setup_margin)
    repair_timing -setup -setup_margin $settings(routed_setup_margin)
    detailed_placement
    filler_placement $settings(filler_cells)
    global_connect

    set touched {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[info exists placed($name)] && $placed($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
    }
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    tee -file $report -append -quiet [list puts "hold round $round: nets routed again [dict size $touched]"]
    detailed_route \
      -output_drc $report_dir/6_final_drc.rpt \
      -bottom_routing_layer $settings(min_routing_layer) \
      -top_routing_layer $settings(max_routing_layer) \
      -droute_end_iter $settings(route_end_iteration) \
      -verbose 1
  }
}

# rows filled
# Fillers went in ahead of the router, so any placed here sit in gaps that routing repairs opened.
set before [llength [$block getInsts]]
filler_placement $settings(filler_cells)
set added [expr {[llength [$block getInsts]] - $before}]
tee -file $report -append -quiet [list puts "fillers added after routing: $added"]
global_connect
check_placement -verbose -report_file_name $report_dir/6_final_placement.rpt

# database, DEF and netlists
# They are written ahead of extract_parasitics, which drops the router's patches from the database.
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

# timing on routed estimates and on extraction
estimate_parasitics -global_routing
report_corner_timing $report "routed, global route estimate"

# Shorts that the router left would stop the extraction. They are counted in the route report, so the timing is
# still read here with them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_corner_timing $report "routed, extracted"
report_insertion_delay $report_dir/6_final_insertion_delay.rpt "routed, extracted"

# a partition's register latency, by which the top clocks its pin early
if {![llength $settings(partitions)]} {
  file mkdir $build_dir/views
  set channel [open $build_dir/views/${design}_insertion.txt w]
  foreach clock [all_clocks] {
    dict for {name code} $corner_codes {
      puts $channel [format "%s %s %.1f" [get_name $clock] $code [mean_clock_arrival [get_name $clock] $name]]
    }
  }
  close $channel
}
tee -file $report -append -quiet {report_clock_skew -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
report_paths $report
