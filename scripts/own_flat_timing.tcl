set build [expr {[info exists ::env(OWN_BUILD)] ? $::env(OWN_BUILD) : "build"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]
set label "own_flat_timing $mode $corner"

proc fail {message} {
  global label
  puts "$label: FAIL ($message)"
  exit 1
}

if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner"
}
set corner_code [dict get {slow SS fast FF} $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set srams {fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set levels {ciu_lane ciu_directory jawfish_ciu}

# inputs
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
set sdc_files [list constraints/jawfish_ciu_$mode$sdc_suffix.sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(EXTRA_SDC)
}
# The latest stage takes each level's final netlist where it exists and its placed one elsewhere, to try the
# script while levels are still being routed. Its verdict is always a failure.
set missing {}
foreach level $levels {
  set level_stage($level) $stage
  if {$stage eq "latest"} {
    set level_stage($level) [expr {[file exists $build/$level/6_final.v] ? "final" : "placed"}]
  }
  set netlist($level) $build/$level/[dict get {final 6_final placed 3_3_dpl} $level_stage($level)].v
  if {![file exists $netlist($level)]} {
    lappend missing $netlist($level)
  }
}
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    lappend missing $sdc
  }
}

# parasitics from the final stage, else from the sign-off run's extraction
foreach level $levels {
  set spef($level) ""
  if {$level_stage($level) ne "final"} {
    continue
  }
  set extracted {}
  foreach folder [list $build/signoff/$level $build/signoff_$level] {
    lappend extracted {*}[glob -nocomplain $folder/*.spef $folder/*/*.spef $folder/*/*/*.spef $folder/*/*/*/*.spef]
  }
  set candidates [list $build/$level/6_final.spef]
  lappend candidates {*}[lsearch -all -inline $extracted */$corner_code/*] {*}[lsort $extracted]
  foreach candidate $candidates {
    if {[file exists $candidate]} {
      set spef($level) $candidate
      break
    }
  }
  if {$spef($level) eq ""} {
    lappend missing "$build/$level/6_final.spef"
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# cells, SRAMs and their corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  read_lef $platform_dir/lef/$sram.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner_code}_nldm_211120.lib.gz INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz \
                      OA_${vt}_${corner_code}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner_code}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}

# The SRAMs have a typical view only, so their arcs are the same at both corners and their figures are estimates.
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

# whole hierarchy, flattened
foreach level $levels {
  read_verilog $netlist($level)
}
link_design -hier jawfish_ciu

if {$spef(jawfish_ciu) ne ""} {
  read_spef $spef(jawfish_ciu)
}
if {$spef(ciu_lane) ne ""} {
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $instance $spef(ciu_lane)
  }
}
if {$spef(ciu_directory) ne ""} {
  read_spef -path u_directory $spef(ciu_directory)
}

if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
foreach level $levels {
  puts "$label: $level from $netlist($level), parasitics [expr {$spef($level) eq {} ? {none} : $spef($level)}]"
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# core clock latency at every register of the hierarchy
# SRAM clock pins are left out, because they are tapped early on the tree on purpose to meet the SRAMs' hold.
# The spread is taken between late arrivals alone, so that the 5% derates do not count as skew.
set latest ""
set earliest ""
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![get_property $lib_cell is_sequential] || [string match ICG* [get_name $lib_cell]]} {
    continue
  }
  # spare flops have their clock pins tied and no clock
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || [lsearch -exact [get_name $clocks] clk] < 0} {
    continue
  }
  incr register_count
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
if {$register_count == 0} {
  fail "no register on clk"
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "%s: clk at %d registers, earliest %.1f ps at %s, latest %.1f ps at %s" $label $register_count \
  [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]

# figures and verdict
set figure_suffix ${mode}_$corner
puts [format "FIGURE setup_wns_ps_%s %.1f" $figure_suffix $setup_wns]
puts [format "FIGURE setup_tns_ps_%s %.1f" $figure_suffix $setup_tns]
puts [format "FIGURE hold_wns_ps_%s %.1f" $figure_suffix $hold_wns]
puts [format "FIGURE hold_tns_ps_%s %.1f" $figure_suffix $hold_tns]
puts [format "FIGURE clk_skew_ps_%s %.1f" $figure_suffix $skew]

set problems {}
if {$setup_wns < 0} {
  lappend problems [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend problems [format "hold WNS %.1f ps" $hold_wns]
}
if {$skew > $skew_limit} {
  lappend problems [format "skew %.1f ps over %.0f" $skew $skew_limit]
}
if {$stage ne "final"} {
  lappend problems "not every level is routed ($stage netlists)"
}
set summary [format "setup %.1f / %.1f ps, hold %.1f / %.1f ps, skew %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns $skew]
if {[llength $problems]} {
  puts "$label: FAIL ($summary; [join $problems {, }])"
  exit 1
}
puts "$label: PASS ($summary)"
exit 0
