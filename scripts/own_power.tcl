set build [expr {[info exists ::env(OWN_BUILD)] ? $::env(OWN_BUILD) : "build"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set activity $::env(ACTIVITY_FILE)
set window $::env(POWER_WINDOW)
set label "own_power $window"

proc fail {message} {
  global label
  puts "$label: FAIL ($message)"
  exit 1
}

set stage_file [dict get {final 6_final placed 3_3_dpl} $stage]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set srams {fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set levels {ciu_lane ciu_directory jawfish_ciu}

foreach level $levels {
  set netlist($level) $build/$level/$stage_file.v
  if {![file exists $netlist($level)]} {
    fail "$netlist($level) does not exist"
  }
}
if {![file exists $activity]} {
  fail "activity file $activity does not exist"
}

# typical corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  read_lef $platform_dir/lef/$sram.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

foreach level $levels {
  read_verilog $netlist($level)
}
link_design -hier jawfish_ciu

if {$stage eq "final"} {
  foreach level $levels {
    if {![file exists $build/$level/6_final.spef]} {
      fail "$build/$level/6_final.spef does not exist"
    }
  }
  read_spef $build/jawfish_ciu/6_final.spef
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $instance $build/ciu_lane/6_final.spef
  }
  read_spef -path u_directory $build/ciu_directory/6_final.spef
  set ::clock_tree_built 1
}
read_sdc constraints/jawfish_ciu_func.sdc
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

# activity of the window
read_saif -scope jawfish_ciu_tb/dut $activity

with_output_to_variable report {report_power -digits 6}
puts $report

# Standard-cell power is the sum of the sequential, combinational and clock groups, so the SRAMs' macro row is
# left out.
set cell_power 0.0
set groups 0
foreach line [split $report "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] >= 5 && [lsearch -exact {Sequential Combinational Clock} [lindex $words 0]] >= 0} {
    set cell_power [expr {$cell_power + [lindex $words 4]}]
    incr groups
    puts [format "FIGURE power_%s_%s_mw %.4f" [string tolower [lindex $words 0]] $window [expr {1000.0 * [lindex $words 4]}]]
  }
}
if {$groups != 3} {
  fail "report_power did not give the sequential, combinational and clock groups"
}
puts [format "FIGURE std_cell_power_%s_mw %.4f" $window [expr {1000.0 * $cell_power}]]

# breakdown by level instance and cell kind
# Clock tree cells are the buffers and inverters whose output carries a clock. SRAMs are left out, as above.
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_directory}
set leaves {}
foreach cell [get_cells -hier -filter "is_hierarchical == false" *] {
  set lib [get_lib_cells -of_objects $cell]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  if {[get_property $lib is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $lib is_sequential]} {
    set kind register
  } else {
    set kind logic
    if {[get_property $lib is_buffer] || [get_property $lib is_inverter]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
          set kind clock_tree
        }
      }
    }
  }
  set name [get_full_name $cell]
  set level top
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set level $partition
    }
  }
  set cell_kind($name) $kind
  set cell_level($name) $level
  lappend leaves $cell
}

foreach level [concat top $partitions] {
  foreach kind {clock_tree clock_gate register logic} {
    set part($level,$kind) {0.0 0.0 0.0}
  }
}
with_output_to_variable report {report_power -instances $leaves -digits 9}
foreach line [split $report "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 5 || ![string is double -strict [lindex $words 0]]} {
    continue
  }
  set name [string map {\\ {}} [lindex $words 4]]
  if {![info exists cell_kind($name)]} {
    fail "report_power named a cell that is not in the breakdown: $name"
  }
  set key $cell_level($name),$cell_kind($name)
  lassign $part($key) internal switching leakage
  set part($key) [list [expr {$internal + [lindex $words 0]}] [expr {$switching + [lindex $words 1]}] \
                       [expr {$leakage + [lindex $words 2]}]]
}
foreach level [concat top $partitions] {
  foreach kind {clock_tree clock_gate register logic} {
    lassign $part($level,$kind) internal switching leakage
    puts [format "BREAKDOWN %s %s %s %.4f %.4f %.4f" $window $level $kind \
            [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}]]
  }
}
puts "$label: done"
exit 0
