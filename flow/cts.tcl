source [file dirname [info script]]/corners.tcl
start_log 4_1_cts
read_layout 3_3_dpl

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/4_1_cts.rpt
file delete $report

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) -clock $settings(clock_layers)
estimate_parasitics -placement
report_corner_timing $report "placed, ideal clocks"

# macro clock pins off the tree
# The tree builder puts SRAMs on a macro tree of their own, clocked far ahead of the registers that feed them,
# and it clocked the partitions' registers up to 180 ps away from the top's. Their pins are hung on the tree
# once it stands.
set macro_masters [concat $settings(sram_masters) $settings(partitions)]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

clock_tree_synthesis \
  -root_buf $settings(cts_root_buffer) \
  -buf_list $settings(cts_buffers) \
  -sink_clustering_size $settings(cts_cluster_size) \
  -sink_clustering_max_diameter $settings(cts_cluster_diameter) \
  -max_skew $settings(cts_max_skew)

# clocks left without a tree
# The tree builder may leave a clock of a few registers on its port net, which sign-off takes for a missing tree.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      if {[get_property [get_lib_cells -of_objects [sta::db_to_sta_inst [$iterm getInst]]] is_buffer]} {
        incr buffers
      }
    }
    if {$sinks && !$buffers} {
      set name [get_name $clock]
      insert_buffer -net [$net getName] -buffer_cell $settings(cts_root_buffer) -buffer_name ${name}_root -net_name ${name}_root
      puts "cts: $name had no tree, root buffer inserted for its $sinks sinks"
    }
  }
}

set ::clock_tree_built 1
estimate_parasitics -placement

# macro clock pins back on the register tree
# Each pin gets its own buffer at the tree net that brings it nearest its fast-corner target: an SRAM
# sram_clock_advance before the registers' mean, for its 50 ps hold, and a partition its own insertion delay
# before it, so that its registers line up with the top's.
proc branch_nets {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [get_lib_cells -of_objects [sta::db_to_sta_inst [$iterm getInst]]]
      if {![get_property $cell is_buffer]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a partition's register latency at the fast corner, from its own routed layout
proc partition_insertion {master} {
  global build_dir
  set path [file dirname $build_dir]/$master/views/${master}_insertion.txt
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    lassign $line clock corner latency
    if {$corner eq "FF"} {
      return $latency
    }
  }
  error "cts: $path has no latency at FF"
}

set register_means {}
foreach clock [all_clocks] {
  dict set register_means [get_name $clock] [mean_clock_arrival [get_name $clock] fast]
}

set tap_report $report_dir/4_1_cts_macro_taps.rpt
set channel [open $tap_report w]
set taps {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  set master [[[$iterm getInst] getMaster] getName]
  set clock [get_name [lindex [all_clocks] 0]]
  foreach load [$root getITerms] {
    if {[$load isInputSignal]} {
      set clock [get_name [lindex [get_property [sta::db_to_sta_pin $load] clocks] 0]]
      break
    }
  }
  if {[lsearch $settings(partitions) $master] >= 0} {
    set offset [partition_insertion $master]
  } else {
    set offset $settings(sram_clock_advance)
  }
  set target [expr {[dict get $register_means $clock] - $offset}]

  # candidates driven by a cell of the tree
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach net [branch_nets $root] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
    lappend candidates [list $net [get_property [sta::db_to_sta_pin $driver] arrival_min_rise] $distance $x $y]
  }
  if {![llength $candidates]} {
    error "cts: no tree net below $root_name to clock [[$iterm getInst] getName]"
  }

  # the latest pin that is still early enough, else the earliest one
  set estimates {}
  foreach candidate $candidates {
    lassign $candidate net latency distance
    lappend estimates [concat $candidate \
      [expr {$latency + $settings(macro_buffer_delay) + $settings(macro_wire_delay) * $distance}]]
  }
  set early_enough {}
  foreach candidate $estimates {
    if {[lindex $candidate 5] <= $target} {
      lappend early_enough $candidate
    }
  }
  if {[llength $early_enough]} {
    set chosen [lindex [lsort -real -decreasing -index 5 $early_enough] 0]
  } else {
    set chosen [lindex [lsort -real -index 5 $estimates] 0]
    puts "cts: no tap below $root_name reaches [[$iterm getInst] getName] early enough, the earliest is taken"
  }
  lassign $chosen net latency distance x y
  $iterm connect $net
  insert_buffer -buffer_cell $settings(macro_clock_buffer) -load_pins [sta::db_to_sta_pin $iterm] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock -net_name macro_clock
  set buffer [[net_driver [$iterm getNet]] getInst]
  lappend taps [list $iterm [$net getName] $latency $target $distance [lindex $chosen 5] $estimates $buffer]
}

# partition taps corrected by their measured latency
# The wire estimate of a long tap was 20 to 60 ps off, and lanes were clocked 70 to 148 ps against a target of
# about 90. Each partition's tap moves once to the tree net that the measured error puts nearest its target,
# and stays there only if its pin comes closer.
proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
}

estimate_parasitics -placement
set corrected {}
foreach tap $taps {
  lassign $tap iterm net_name latency target distance estimate estimates buffer
  if {[lsearch $settings(partitions) [[[$iterm getInst] getMaster] getName]] < 0} {
    lappend corrected $tap
    continue
  }
  set arrival [pin_arrival $iterm]
  set error [expr {$arrival - $estimate}]
  set ranked [lsort -real -index 1 [lmap candidate $estimates {
    list $candidate [expr {abs([lindex $candidate 5] + $error - $target)}]
  }]]
  lassign [lindex $ranked 0 0] net new_latency new_distance x y new_estimate
  if {[$net getName] eq $net_name} {
    lappend corrected $tap
    continue
  }
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  lassign [$buffer getLocation] old_x old_y
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y
  estimate_parasitics -placement
  if {abs([pin_arrival $iterm] - $target) < abs($arrival - $target)} {
    puts [format "cts: %s moved from %s to %s, %.1f ps to %.1f ps against %.1f ps" [[$iterm getInst] getName] \
      $net_name [$net getName] $arrival [pin_arrival $iterm] $target]
    lappend corrected [list $iterm [$net getName] $new_latency $target $new_distance $new_estimate $estimates $buffer]
  } else {
    $input disconnect
    $input connect $old_net
    $buffer setLocation $old_x $old_y
    estimate_parasitics -placement
    lappend corrected $tap
  }
}
set taps $corrected

foreach tap $taps {
  lassign $tap iterm net_name latency target distance
  set line [format "%-40s tap %-28s %6.1f ps, pin %6.1f ps, target %6.1f ps, wire %5.1f um" \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $net_name $latency \
    [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise] $target $distance]
  puts "cts: $line"
  puts $channel $line
}
close $channel

proc macro_hold_slack {} {
  global macro_clocks
  set clock_pins [lmap entry $macro_clocks {lindex $entry 0}]
  set slacks {}
  foreach iterm $clock_pins {
    set inst [$iterm getInst]
    if {[dict exists $slacks [$inst getName]]} {
      continue
    }
    set worst ""
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin isInputSignal] && [lsearch $clock_pins $pin] < 0} {
        set slack [get_property [sta::db_to_sta_pin $pin] slack_min]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    dict set slacks [$inst getName] $worst
  }
  return $slacks
}

# tree report
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "cts: $gates clock gates on the tree"
report_clock_skew -digits 1
tee -file $report -append -quiet {report_clock_skew -include_internal_latency -digits 1}
report_insertion_delay $report "clock tree"

# port budgets against the built tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing $report "clock tree, before repair"
set macro_slack_before [macro_hold_slack]

repair_timing -setup -hold \
  -setup_margin $settings(cts_setup_margin) \
  -hold_margin $settings(cts_hold_margin)
detailed_placement
check_placement -verbose -report_file_name $report_dir/4_1_cts_placement.rpt

estimate_parasitics -placement
report_corner_timing $report "clock tree, repaired"
set channel [open $tap_report a]
foreach {name slack} [macro_hold_slack] {
  puts $channel [format "%-40s hold slack at inputs %6.1f ps before repair, %6.1f ps after" $name \
    [dict get $macro_slack_before $name] $slack]
}
close $channel
report_paths $report
write_stage 4_1_cts
