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

# a partition's register latency at one corner, from its own routed layout
proc partition_insertion {master {code FF}} {
  global build_dir
  set path [file dirname $build_dir]/$master/views/${master}_insertion.txt
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    lassign $line clock corner latency
    if {$corner eq $code} {
      return $latency
    }
  }
  error "cts: $path has no latency at $code"
}

set register_means {}
foreach clock [all_clocks] {
  dict set register_means [get_name $clock] [mean_clock_arrival [get_name $clock] fast]
}

set tap_report $report_dir/4_1_cts_macro_taps.rpt
set channel [open $tap_report w]
set taps {}
set trunk [info exists settings(trunk_buffer)]
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  set master [[[$iterm getInst] getMaster] getName]
  if {$trunk && [lsearch $settings(partitions) $master] >= 0} {
    continue
  }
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

# partition clock trunk
# The partitions' clock pins sit at the middle of their north edges, up to 360 um from the clk port, and no net of
# the register tree reaches them early enough. A trunk of placed buffers runs from the port down the west edge and
# along the channel above the lanes, where it splits into branches of equal length that end in one buffer next to
# each pin. The register tree is then held back at its root until the partitions' registers line up with the top's.
proc trunk_buffer {cell loads x y name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name $name -net_name $name]
  lappend ::trunk_cells [get_full_name $inst]
  return [get_pins [get_full_name $inst]/A]
}

# latency midway between early and late at one corner
proc pin_latency {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 2 [get_full_name $pin]]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# branches of equal length over the lanes, halved by position
proc trunk_branch {lanes y name} {
  global settings
  if {[llength $lanes] == 1} {
    return [lindex $lanes 0 1]
  }
  set sorted [lsort -real -index 0 $lanes]
  set half [expr {[llength $sorted] / 2}]
  set x [expr {([lindex $sorted 0 0] + [lindex $sorted end 0]) / 2.0}]
  set loads [list [trunk_branch [lrange $sorted 0 [expr {$half - 1}]] $y ${name}_0] \
    [trunk_branch [lrange $sorted $half end] $y ${name}_1]]
  return [trunk_buffer $settings(trunk_buffer) $loads $x $y $name]
}

if {$trunk} {
  set trunk_cells {}
  set halo [lindex $settings(macro_halo) 1]
  set trunk_clock $settings(trunk_clock)
  set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $trunk_clock] sources] 0]]]
  set clock_net [$clock_port getNet]
  set port_box [$clock_port getBBox]
  set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set core [$block getCoreArea]
  set start_x [expr {[ord::dbu_to_microns [$core xMin]] + 1.0}]

  # channel above the lanes
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      ciu_lane {
        set lanes_top [ord::dbu_to_microns [[$inst getBBox] yMax]]
      }
      ciu_directory {
        set directory_bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
      }
    }
  }
  set channel_y [expr {($lanes_top + $directory_bottom) / 2.0}]

  # a buffer beside each partition pin, on the far side of the halo
  set partition_pins {}
  set lane_leaves {}
  foreach entry $macro_clocks {
    lassign $entry iterm
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch $settings(partitions) $master] < 0} {
      continue
    }
    $iterm connect $clock_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    set pin_y [ord::dbu_to_microns $pin_y]
    set pin [sta::db_to_sta_pin $iterm]
    set leaf [trunk_buffer $settings(macro_clock_buffer) [list $pin] $pin_x [expr {$pin_y + $halo + 0.3}] \
      clock_leaf_[$inst getName]]
    lappend partition_pins [list $pin $leaf $master]
    if {$master eq "ciu_lane"} {
      lappend lane_leaves [list $pin_x $leaf]
    } else {
      set directory_x $pin_x
      set directory_leaf $leaf
    }
  }

  # root over both halves of the lanes and the directory's branch, which crosses it on the top layer
  set sorted [lsort -real -index 0 $lane_leaves]
  set half [expr {[llength $sorted] / 2}]
  set loads [list [trunk_branch [lrange $sorted 0 [expr {$half - 1}]] $channel_y clock_trunk_lanes_0] \
    [trunk_branch [lrange $sorted $half end] $channel_y clock_trunk_lanes_1]]
  lappend loads [trunk_buffer $settings(trunk_buffer) [list $directory_leaf] $directory_x $channel_y clock_trunk_directory]
  set root_x [expr {([lindex $sorted 0 0] + [lindex $sorted end 0]) / 2.0}]
  set upstream [trunk_buffer $settings(trunk_buffer) $loads $root_x $channel_y clock_trunk_root]

  # spine from the port, a buffer every trunk_step along the way
  set length [expr {abs($port_y - $channel_y) + abs($root_x - $start_x)}]
  set distance [expr {$length - $settings(trunk_step)}]
  set vertical [expr {abs($port_y - $channel_y)}]
  set index 0
  while {1} {
    set distance [expr {max($distance, 0.0)}]
    if {$distance <= $vertical} {
      set x $start_x
      set y [expr {$port_y + ($channel_y < $port_y ? -$distance : $distance)}]
    } else {
      set x [expr {$start_x + $distance - $vertical}]
      set y $channel_y
    }
    set upstream [trunk_buffer $settings(trunk_buffer) [list $upstream] $x $y clock_trunk_spine_$index]
    incr index
    if {$distance == 0.0} {
      break
    }
    set distance [expr {$distance - $settings(trunk_step)}]
  }
  estimate_parasitics -placement

  # earlier pins held back to the latest one
  # A delay buffer stays only if it brings its pin nearer the latest one, since one buffer can overshoot a small lag.
  proc remove_trunk_buffer {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $name]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $partition_pins {pin_latency [lindex $entry 0] fast}]]
  foreach entry $partition_pins {
    lassign $entry pin leaf master
    set location [lmap value [lrange [[sta::sta_to_db_pin $leaf] getAvgXY] 1 2] {ord::dbu_to_microns $value}]
    set lag [expr {$latest - [pin_latency $pin fast]}]
    set added 0
    while {$lag > $settings(trunk_tolerance) && $added < 4} {
      set delay [trunk_buffer $settings(trunk_delay_buffer) [list $leaf] {*}$location \
        clock_delay_[[[sta::sta_to_db_pin $pin] getInst] getName]]
      estimate_parasitics -placement
      set new_lag [expr {$latest - [pin_latency $pin fast]}]
      if {abs($new_lag) >= abs($lag)} {
        remove_trunk_buffer [get_name [get_cells -of_objects $delay]]
        estimate_parasitics -placement
        break
      }
      set leaf $delay
      set lag $new_lag
      incr added
    }
  }

  # register tree hung on the trunk
  # Its root goes behind delay buffers on the trunk net that, with the right count of buffers, lines the top's
  # registers up best with the partitions' at both corners. One buffer is measured, and each net is tried with it.
  proc line_up_errors {partition_pins clock} {
    set errors {}
    foreach {corner code} {fast FF slow SS} {
      set sum 0.0
      foreach entry $partition_pins {
        lassign $entry pin leaf master
        set sum [expr {$sum + [pin_latency $pin $corner] + [partition_insertion $master $code]}]
      }
      lappend errors [expr {$sum / [llength $partition_pins] - [mean_clock_arrival $clock $corner]}]
    }
    return $errors
  }
  proc worst_error {errors} {
    return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
  }
  set register_loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch $trunk_cells [[$iterm getInst] getName]] < 0} {
      lappend register_loads [sta::db_to_sta_pin $iterm]
    }
  }
  set errors [line_up_errors $partition_pins $trunk_clock]
  lassign [lmap value [lrange [[sta::sta_to_db_pin [lindex $register_loads 0]] getAvgXY] 1 2] {ord::dbu_to_microns $value}] x y
  set delay_input [trunk_buffer $settings(trunk_delay_buffer) $register_loads $x $y clock_register_delay]
  estimate_parasitics -placement
  set steps [lmap before $errors after [line_up_errors $partition_pins $trunk_clock] {expr {$before - $after}}]

  set candidates [list $clock_net]
  foreach name $trunk_cells {
    if {[string match clock_trunk_spine_* $name] || [string match clock_trunk_root* $name]} {
      lappend candidates [[[$block findInst $name] findITerm Y] getNet]
    }
  }
  set delay_iterm [sta::sta_to_db_pin $delay_input]
  set least ""
  foreach net $candidates {
    $delay_iterm disconnect
    $delay_iterm connect $net
    estimate_parasitics -placement
    set errors [line_up_errors $partition_pins $trunk_clock]
    for {set count 1} {$count <= $settings(trunk_most_delays)} {incr count} {
      set predicted [lmap error $errors step $steps {expr {$error - ($count - 1) * $step}}]
      if {$least eq "" || [worst_error $predicted] < $least} {
        set least [worst_error $predicted]
        set best [list $net $count]
      }
    }
    puts [format "cts: register tree behind a delay buffer on %s, partitions' registers %.1f ps (FF) and %.1f ps (SS) after the top's" \
      [$net getName] {*}$errors]
  }
  lassign $best best_net delays
  $delay_iterm disconnect
  $delay_iterm connect $best_net
  set loads [list $delay_input]
  for {set count 1} {$count < $delays} {incr count} {
    set loads [list [trunk_buffer $settings(trunk_delay_buffer) $loads $x $y clock_register_delay]]
  }
  estimate_parasitics -placement
  set errors [line_up_errors $partition_pins $trunk_clock]
  puts [format "cts: register tree on %s behind %d delay buffers, partitions' registers %.1f ps (FF) and %.1f ps (SS) after the top's" \
    [$best_net getName] $delays {*}$errors]
  set_dont_touch $trunk_cells
  foreach name $trunk_cells {
    set_dont_touch [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
  }

  set channel [open $tap_report a]
  foreach entry $partition_pins {
    lassign $entry pin leaf master
    set line [format "%-40s trunk %-32s FF %6.1f ps, target %6.1f ps; SS %6.1f ps, target %6.1f ps" \
      [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] \
      [pin_latency $pin fast] [expr {[mean_clock_arrival $trunk_clock fast] - [partition_insertion $master FF]}] \
      [pin_latency $pin slow] [expr {[mean_clock_arrival $trunk_clock slow] - [partition_insertion $master SS]}]]
    puts "cts: $line"
    puts $channel $line
  }
  close $channel
  puts "cts: [llength $trunk_cells] trunk and delay buffers"
}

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
