source [file dirname [info script]]/common.tcl
start_log 3_1_gpl
read_stage 2_3_scan_swap

set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer)
set_dont_use $dont_use
set block [ord::get_db_block]

# fence of a cell by its name, or "" for none
proc fence_of {name} {
  foreach {fence spec} $::settings(fences) {
    foreach pattern [lindex $spec 1] {
      if {[string match $pattern $name]} {
        return $fence
      }
    }
  }
  return ""
}

# fence of a cell, "other" for one that stays outside, "free" for an undecided gate
# Synthesis flattens the top and names its registers alone, so an unnamed gate goes with the registers and
# macros that its output reaches, by majority, or else with the cells that drive it.
proc cell_side {inst} {
  global side
  set name [$inst getName]
  if {[info exists side($name)]} {
    return $side($name)
  }
  set side($name) free
  set fence [fence_of $name]
  if {$fence ne ""} {
    return [set side($name) $fence]
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![regexp {^_\d+_$} $name]} {
    return [set side($name) other]
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict incr votes [cell_side [$load getInst]]
      }
    }
  }
  dict unset votes free

  # a gate that drives only ports or undecided gates follows the cells that drive it
  if {![dict size $votes]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict incr votes [cell_side [$driver getInst]]
        }
      }
    }
    dict unset votes free
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
  if {[llength $ranked] == 2 || ([llength $ranked] > 2 && [lindex $ranked 1] > [lindex $ranked 3])} {
    set side($name) [lindex $ranked 0]
  }
  return $side($name)
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# standard cells whose centre lies in a box, and how many of them belong to a fence
proc cells_within {box fence} {
  lassign $box x_low y_low x_high y_high
  set count 0
  set members 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      incr count
      if {[cell_side $inst] eq $fence} {
        incr members
      }
    }
  }
  return [list $count $members]
}

# fences beside the directory
# The crossbar, the arbiter and the command registers go to the strip north of the directory, the register port,
# class registers and reset synchronizers to the region west of it, each with the gates in front of them. Without
# fences they spread into the channel above the lanes. The fences hold global placement only and are then taken
# away, so that later repair buffers can stand beside the cells they drive.
set groups {}
if {[info exists settings(fences)]} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ciu_directory"} {
      set directory [$inst getBBox]
    } elseif {$master eq "ciu_lane"} {
      set lanes_top [[$inst getBBox] yMax]
    }
  }
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu [lindex $settings(macro_halo) 1]]
  set fence_box(north) [list [$core xMin] [expr {[$directory yMax] + $halo}] [$core xMax] [$core yMax]]
  set fence_box(west) [list [$core xMin] [$directory yMin] [expr {[$directory xMin] - $halo}] [$directory yMax]]
  set channel_box [list [$core xMin] $lanes_top [$core xMax] [$directory yMin]]

  foreach {fence spec} $settings(fences) {
    set box $fence_box([lindex $spec 0])
    set region [odb::dbRegion_create $block $fence]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $fence]
    set fence_group($fence) $group
    lappend groups $fence $group $region $box
  }
  foreach {fence group region box} $groups {
    set count($fence) 0
    set area($fence) 0.0
  }
  foreach inst [$block getInsts] {
    set fence [cell_side $inst]
    if {[info exists fence_group($fence)]} {
      $fence_group($fence) addInst $inst
      incr count($fence)
      set area($fence) [expr {$area($fence) + [cell_area $inst]}]
    }
  }
  foreach {fence group region box} $groups {
    lassign $box x_low y_low x_high y_high
    set box_area [expr {[ord::dbu_to_microns [expr {$x_high - $x_low}]] * [ord::dbu_to_microns [expr {$y_high - $y_low}]]}]
    puts [format "placement: %d cells of %.0f um2 fenced into %s of %.0f um2" $count($fence) $area($fence) $fence $box_area]
  }
}

global_placement -timing_driven -density $settings(place_density) -random_seed $settings(place_seed)

# pins again beside the fenced cells
# The floorplan placed the pins by a trial placement without fences, so they stood where the unfenced cells would
# have been. The floorplan's pin constraints stay in the database.
if {[llength $groups]} {
  lassign $settings(pin_layers) horizontal_layer vertical_layer
  place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -corner_avoidance 2.0
}

foreach {fence group region box} $groups {
  lassign [cells_within $box $fence] cells members
  puts "placement: $cells cells in $fence, $members of them its own"
  lassign [cells_within $channel_box $fence] cells members
  puts "placement: $members cells of $fence in the channel above the lanes"
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
if {[llength $groups]} {
  lassign [cells_within $channel_box ""] cells members
  puts "placement: $cells cells in the channel above the lanes"
}

# port buffers after placement
# timing-driven placement removes buffers that it finds inside the netlist, so ports are buffered after it.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# ports that buffer_ports passes by
# It left reg_rst_n, whose only loads are the reset pins of its synchronizer, without a buffer. The buffer put in
# here is kept out of the later repairs, which remove buffers.
if {[info exists settings(port_buffer_nets)]} {
  foreach name $settings(port_buffer_nets) {
    set inst [insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_port -net_name ${name}_port]
    set_dont_touch [get_full_name $inst]
  }
}

# slew, capacitance and fanout, scan_en included
estimate_parasitics -placement
repair_design

write_stage 3_1_gpl 1
