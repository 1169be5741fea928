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

# The outline is frozen as numbers in the settings, so a later netlist fits it instead of moving it. The
# utilization it gives is printed next to the one that it was derived from.
if {[info exists settings(core_size)]} {
  lassign $settings(core_size) core_width core_height
  puts [format "outline: fixed core %.3f x %.3f um, %.1f%% of it cells, hold buffers and macros" \
    $core_width $core_height [expr {100 * ($cell_area + $hold_area + $macro_area) / ($core_width * $core_height)}]]
}

if {[llength $settings(partitions)] == 0 && [info exists settings(core_size)]} {
} elseif {[llength $settings(partitions)] == 0} {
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

  if {![info exists settings(core_size)]} {
    set core_height [snap_up [expr {$settings(south_band) + $lane_height + $settings(channel_above_lanes) \
      + $directory_height + $settings(north_strip)}] $row_height]
    set core_width [snap_up [expr {$core_height / $settings(aspect_ratio)}] 0.432]
  }

  # lane channels at most the limit, the rest shared by the two edges
  set free_width [expr {$core_width - $lane_count * $lane_width}]
  set lane_channel [expr {min($settings(lane_channel), ($free_width - 2 * $settings(least_edge_margin)) / ($lane_count - 1))}]
  # Channels are whole steps of 0.432 um (8 sites, 9 M5 tracks), so every lane needs the same shift
  # to bring its pins onto the tracks and the channels keep their width.
  set lane_channel [expr {floor($lane_channel / 0.432 + 1e-6) * 0.432}]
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

# first track of a layer's pattern and its step, in dbu
proc track_pattern {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

# track axes of a placed macro's signal pins
# Each pin gives its centre across its own layer's tracks, and across the tracks of the layer above where the
# pin is narrower than their pitch.
proc macro_pins {inst} {
  set tech [[ord::get_db] getTech]
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set box [$iterm getBBox]
    set center(x) [expr {([$box xMin] + [$box xMax]) / 2}]
    set center(y) [expr {([$box yMin] + [$box yMax]) / 2}]
    set extent(x) [$box dx]
    set extent(y) [$box dy]
    set own [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    set other [expr {$own eq "y" ? "x" : "y"}]
    lappend pins [list $layer $own $center($own) own]
    if {$above ne "NULL"} {
      lassign [track_pattern $above $other] origin step
      if {$extent($other) < $step} {
        lappend pins [list $above $other $center($other) above]
      }
    }
  }
  return $pins
}

proc place_at {inst x y orientation} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Pins must lie on their own layer's tracks, or the router finds no access point (an SRAM at y = 13.5 um left 75
# pins without one). Across the layer above, a pin is put halfway between two tracks, because register files with
# an M5 track through their 0.024 um pins got vias against their own rails. The macro moves by the least step that
# does both, in the direction that keeps it at its edge, and keep leaves an axis alone. Macros are placed by odb,
# since place_macro keeps them inside the core.
proc fix_macro {inst x y orientation {move_x nearest} {move_y nearest}} {
  place_at $inst $x $y $orientation
  set direction(x) $move_x
  set direction(y) $move_y
  set shift [dict create x 0 y 0]
  set done {}
  foreach pin [macro_pins $inst] {
    lassign $pin layer axis center kind
    if {[lsearch $done $axis] >= 0 || $direction($axis) eq "keep"} {
      continue
    }
    lappend done $axis
    lassign [track_pattern $layer $axis] origin step
    set target [expr {$kind eq "own" ? $origin : $origin + $step / 2}]
    set move [expr {($target - $center) % $step}]
    if {$move && ($direction($axis) eq "down" || ($direction($axis) eq "nearest" && 2 * $move > $step))} {
      set move [expr {$move - $step}]
    }
    dict set shift $axis $move
  }
  set x [expr {$x + [ord::dbu_to_microns [dict get $shift x]]}]
  set y [expr {$y + [ord::dbu_to_microns [dict get $shift y]]}]
  place_at $inst $x $y $orientation

  set off_track 0
  set crossed 0
  foreach pin [macro_pins $inst] {
    lassign $pin layer axis center kind
    lassign [track_pattern $layer $axis] origin step
    if {$kind eq "own" && ($center - $origin) % $step} {
      incr off_track
    } elseif {$kind eq "above" && 2 * (($center - $origin) % $step) != $step} {
      incr crossed
    }
  }
  if {$off_track} {
    error "floorplan: [$inst getName] keeps $off_track pins off the routing tracks"
  }
  puts [format "floorplan: %s at %.3f %.3f %s, pins on tracks, %d crossed by a track above" \
    [$inst getName] $x $y $orientation $crossed]
  return [list $x $y]
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

switch $design {
  ciu_lane {
    # tag map flush with the east die edge, pins facing west into the logic
    # it sits low in the lane because the header decode, which reads it, is near the south pins.
    foreach inst $macros {
      lassign [macro_size $inst] width height
      set y [snap_to_row [expr {$core_bottom + $settings(sram_height_fraction) * $core_height - $height / 2.0}]]
      fix_macro $inst [expr {$die_width - $width}] $y R0 keep nearest
    }
  }
  ciu_directory {
    # each bank's two register files back to back on the south die edge, pins facing out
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
      lassign [fix_macro $west_file [expr {$center - $width}] 0.0 R0 nearest up] west_x
      # the files stand at least a track apart, since a gap of a few nanometres between them is a spacing fault
      fix_macro $east_file [expr {$west_x + $width + 0.048}] 0.0 MY up up
    }
  }
  jawfish_ciu {
    # lanes above the header buffer band, the directory over them on the east edge
    set lane_bottom [snap_to_row [expr {$core_bottom + $settings(south_band)}]]
    foreach inst $lanes {
      set lane [lsearch $lanes $inst]
      set x [expr {$core_left + $edge_margin + $lane * ($lane_width + $lane_channel)}]
      lassign [fix_macro $inst $x $lane_bottom R0 nearest keep] x
      set lane_span($lane) [list $x [expr {$x + $lane_width}]]
    }
    set directory_bottom [snap_to_row [expr {$lane_bottom + $lane_height + $settings(channel_above_lanes)}]]
    set lanes_east [lindex $lane_span([expr {$lane_count - 1}]) 1]
    fix_macro $directory [expr {$lanes_east - $directory_width}] $directory_bottom R0 nearest keep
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

# A level laid out again under a parent that is not keeps its pins where the parent's wires meet them.
lassign $settings(pin_layers) horizontal_layer vertical_layer
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus [expr {[$bterm getName] eq $settings(clock_pin) ? "FIRM" : "PLACED"}]
    }
  }
} else {
  if {$settings(clock_pin) ne ""} {
    place_pin -pin_name $settings(clock_pin) -layer $vertical_layer \
      -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary
  }
  place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -corner_avoidance 2.0
}

# tie cells
insert_tiecells TIELOx1_ASAP7_75t_R/L
insert_tiecells TIEHIx1_ASAP7_75t_R/H

write_stage 2_1_floorplan
