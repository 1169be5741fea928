set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

source $flow_dir/settings/$design.tcl
set_thread_count $threads

proc start_log {stage} {
  global build_dir
  file mkdir $build_dir
  log_begin $build_dir/$stage.log
}

# libraries of one corner, the slow one unless CORNER says fast
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_code [dict get {slow SS fast FF} $corner]

# cells that placement and repair leave alone
# DFFHQx4 has no scan twin, and the xp drives are left out to ease routing, as the platform does.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}

proc read_libraries {} {
  global platform_dir settings build_dir corner corner_code

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $settings(sram_masters) {
    read_lef $platform_dir/lef/$macro.lef
  }

  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_${corner_code}_nldm_211120.lib.gz INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz
                   OA_${vt}_${corner_code}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz
                   SEQ_${vt}_${corner_code}_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  foreach macro $settings(sram_masters) {
    read_liberty $lib_dir/$macro.lib
  }

  # partitions by the abstracts and timing views of their routed layouts
  foreach partition $settings(partitions) {
    set view_dir [file dirname $build_dir]/$partition/views
    read_lef $view_dir/$partition.lef
    read_liberty $view_dir/${partition}_$corner_code.lib
  }
}

proc read_constraints {{sdc ""}} {
  global build_dir platform_dir
  if {$sdc eq ""} {
    set sdc $build_dir/1_synth.sdc
  }
  read_sdc $sdc
  source $platform_dir/setRC.tcl

  # clock wires take M5's values, since the platform's clock estimate is over twice their resistance
  set_wire_rc -clock -layer M5
}

proc read_netlist {} {
  global build_dir design
  read_libraries
  read_verilog $build_dir/1_synth.v
  link_design $design
  read_constraints
}

proc read_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  read_constraints
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [expr {100.0 * $cell_area / $core_area}]
}

proc write_stage {stage {timing 0}} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb

  set report $build_dir/$stage.rpt
  tee -file $report -quiet {report_design_area}
  tee -file $report -append -quiet {report_cell_usage}
  set line [format "utilization (cells, taps and macros over core) %.1f%%" [core_utilization]]
  tee -file $report -append -quiet [list puts $line]
  if {$timing} {
    estimate_parasitics -placement
    tee -file $report -append -quiet {report_worst_slack -max -digits 1}
    tee -file $report -append -quiet {report_wns -digits 1}
    tee -file $report -append -quiet {report_tns -digits 1}
    tee -file $report -append -quiet {report_worst_slack -min -digits 1}
    tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded}
  }
}
