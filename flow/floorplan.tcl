source [file dirname [info script]]/common.tcl
start_log 2_1_floorplan
read_netlist

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# cell area as placed after scan and hold repair
# every DFFHQN is counted at the size of its SDFH twin, and every signal input of an SRAM
# gets the hold buffers that its 50 ps hold check will need.
set cell_area 0.0
set flop_count 0
set macro_area 0.0
set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[lsearch $settings(sram_masters) $name] >= 0} {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match -nocase *clk* [$mterm getName]]} {
          incr sram_inputs
        }
      }
    }
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + [master_area $scan_master]}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set hold_area 0.0
if {$sram_inputs} {
  set hold_area [expr {$sram_inputs * $settings(hold_buffers_per_sram_input) \
    * [master_area [$db findMaster $settings(hold_buffer_master)]]}]
}
puts [format "outline: %d flops counted as scan flops, %d SRAM inputs" $flop_count $sram_inputs]
puts [format "outline: cells %.1f um2, hold buffers %.1f um2, macros %.1f um2" $cell_area $hold_area $macro_area]

# outline
set halo_x [lindex $settings(macro_halo) 0]
set halo_y [lindex $settings(macro_halo) 1]
set macros {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  lappend macros [$block findInst $name]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

if {[llength $settings(partitions)] == 0} {
  set core_area [expr {($cell_area + $hold_area + $macro_area) / $settings(utilization)}]
  puts [format "outline: core %.1f um2 at %.0f%%" $core_area [expr {100 * $settings(utilization)}]]
  set core_width [snap_up [expr {sqrt($core_area / $settings(aspect_ratio))}] 0.432]
  set core_height [snap_up [expr {$core_area / $core_width}] $row_height]

  # room for taps in the rows over the tallest macro
  if {[info exists settings(rows_above_macros)]} {
    set tallest 0.0
    foreach inst $macros {
      set tallest [expr {max($tallest, [lindex [macro_size $inst] 1])}]
    }
    set least_height [snap_up [expr {$tallest + $halo_y + $settings(rows_above_macros)}] $row_height]
    if {$core_height < $least_height} {
      set core_height $least_height
      set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
    }
  }
} else {
  # lanes west to east by the header port each one takes
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ciu_directory"} {
      set directory $inst
      continue
    }
    set lane [llength $lanes]
    set net [[$inst findITerm hdr_valid] getNet]
    if {$net ne "NULL"} {
      foreach port [$net getBTerms] {
        regexp {^hdr(\d)_valid$} [$port getName] -> lane
      }
    }
    lappend lanes [list $lane $inst]
  }
  set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
  set lane_count [llength $lanes]

  lassign [macro_size [lindex $lanes 0]] lane_width lane_height
  lassign [macro_size $directory] directory_width directory_height

  set core_height [snap_up [expr {$settings(south_band) + $lane_height + $settings(channel_above_lanes) \
    + $directory_height + $settings(north_strip)}] $row_height]
  set core_width [snap_up [expr {$core_height / $settings(aspect_ratio)}] 0.432]

  # lane channels at most the limit, the rest shared by the two edges
  set free_width [expr {$core_width - $lane_count * $lane_width}]
  set lane_channel [expr {min($settings(lane_channel), ($free_width - 2 * $settings(least_edge_margin)) / ($lane_count - 1))}]
  set lane_channel [expr {floor($lane_channel / $site_width + 1e-6) * $site_width}]
  set edge_margin [expr {floor(($free_width - ($lane_count - 1) * $lane_channel) / 2.0 / $site_width) * $site_width}]
  if {$lane_channel < 2 * $halo_x || $edge_margin < $settings(least_edge_margin) - 1e-6} {
    error "outline: $core_width um leaves no legal channels between the lanes"
  }
  puts [format "outline: lanes %.3f x %.3f um, directory %.3f x %.3f um, lane channels %.3f um, edges %.3f um" \
    $lane_width $lane_height $directory_width $directory_height $lane_channel $edge_margin]
}

set margin $settings(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
proc snap_to_row {value} {
  global margin row_height
  return [expr {$margin + round(($value - $margin) / $row_height) * $row_height}]
}

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

switch $design {
  ciu_lane {
    # tag map flush with the east edge, pins facing west into the logic
    # it sits low in the lane because the header decode, which reads it, is near the south pins.
    foreach inst $macros {
      lassign [macro_size $inst] width height
      set y [snap_to_row [expr {$core_bottom + $settings(sram_height_fraction) * $core_height - $height / 2.0}]]
      fix_macro $inst [expr {$core_right - $width}] $y R0
    }
  }
  ciu_directory {
    # each bank's two register files back to back on the south edge, pins facing out
    set bank_files [dict create]
    foreach inst $macros {
      dict lappend bank_files [[$inst getMaster] getName] $inst
    }
    set banks [llength [dict get $bank_files fakeregfile_64x64]]
    set bank_width [expr {$core_width / $banks}]
    for {set bank 0} {$bank < $banks} {incr bank} {
      set center [expr {round(($core_left + ($bank + 0.5) * $bank_width) / $site_width) * $site_width}]
      set west_file [lindex [dict get $bank_files fakeregfile_64x64] $bank]
      set east_file [lindex [dict get $bank_files fakeregfile_128x64] $bank]
      lassign [macro_size $west_file] width height
      fix_macro $west_file [expr {$center - $width}] $core_bottom R0
      fix_macro $east_file $center $core_bottom MY
    }
  }
  jawfish_ciu {
    # lanes above the header buffer band, the directory over them on the east edge
    set lane_bottom [snap_to_row [expr {$core_bottom + $settings(south_band)}]]
    foreach inst $lanes {
      set lane [lsearch $lanes $inst]
      set x [expr {$core_left + $edge_margin + $lane * ($lane_width + $lane_channel)}]
      fix_macro $inst $x $lane_bottom R0
      set lane_span($lane) [list $x [expr {$x + $lane_width}]]
    }
    set directory_bottom [snap_to_row [expr {$lane_bottom + $lane_height + $settings(channel_above_lanes)}]]
    set lanes_east [lindex $lane_span([expr {$lane_count - 1}]) 1]
    set directory_left [expr {round(($lanes_east - $directory_width) / $site_width) * $site_width}]
    fix_macro $directory $directory_left $directory_bottom R0
  }
}

# taps, with the macro halo cut out of the rows
tapcell -distance $settings(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# scan ports that synthesis dropped
proc ensure_port {name direction} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  puts "scan: added port $name"
}

ensure_port scan_en INPUT
foreach {clock chains} $settings(scan_chains) {
  foreach chain $chains {
    ensure_port "scan_in\[$chain\]" INPUT
    ensure_port "scan_out\[$chain\]" OUTPUT
  }
}

# pins by interface
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

foreach {side patterns} $settings(pin_sides) {
  set names [ports_matching $patterns]
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region $side:*
  }
}

if {$design eq "jawfish_ciu"} {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    lassign $lane_span($lane) x_low x_high
    set_io_pin_constraint -pin_names [ports_matching [list hdr${lane}_*]] -region bottom:$x_low-$x_high
  }
}

lassign $settings(pin_layers) horizontal_layer vertical_layer
if {$settings(clock_pin) ne ""} {
  place_pin -pin_name $settings(clock_pin) -layer $vertical_layer \
    -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary
}
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -corner_avoidance 2.0

# tie cells
insert_tiecells TIELOx1_ASAP7_75t_R/L
insert_tiecells TIEHIx1_ASAP7_75t_R/H

write_stage 2_1_floorplan
