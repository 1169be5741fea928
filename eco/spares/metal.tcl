source [file dirname [info script]]/../../flow/corners.tcl
source [file dirname [info script]]/../settings/$design.tcl
set change $::env(METAL_CHANGE)
set change_name [file rootname [file tail $change]]
start_log metal_$change_name

set start_dir $::env(METAL_START)
set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/metal.rpt
file delete $report

# start database and its parasitics
read_corner_libraries
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach name [dict keys $corner_codes] {
  read_spef -corner $name $start_dir/6_final.spef
}
report_corner_timing $report "start, extracted"
set block [ord::get_db_block]

# routing resources as global routing set them
set_routing_layers -signal $settings(min_routing_layer)-$settings(max_routing_layer) -clock $settings(clock_layers)
foreach {layer adjustment} $settings(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# start state of every cell and net
array set start_cell {}
array set start_pins {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
foreach net [$block getNets] {
  set start_pins([$net getName]) [net_pins $net]
}

# A pin is moved only from the net named for it, so a change stops on a layout whose nets were renamed. The
# dont-touch marks of spares and tie nets are lifted for each edit alone and put back.
proc rewire {inst_name term net_name from} {
  global block change_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "$change_name: $inst_name or net $net_name not found"
  }
  set iterm [$inst findITerm $term]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$old_name ne $from} {
    error "$change_name: $inst_name/$term is on '$old_name', not on '$from'"
  }
  set marked {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# A spare is taken only at its mapped site, so a change stops on a layout whose spares have moved.
proc take_spares {sites} {
  global block change_name
  foreach {name x y} $sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]} {
      error "$change_name: $name is not at ($x, $y) um"
    }
  }
}

proc new_nets {names} {
  global block change_name
  foreach name $names {
    if {[$block findNet $name] ne "NULL"} {
      error "$change_name: net $name exists already"
    }
    [odb::dbNet_create $block $name] setSigType SIGNAL
  }
}

# scan cells that the change puts into a chain, each after a named cell of the start's chain file
set chain_inserts {}
proc chain_insert {after name} {
  global chain_inserts
  lappend chain_inserts $after $name
}

global_route -start_incremental
source $change

# A metal change keeps every cell, its master, place, orientation and status.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![info exists start_cell($name)] || $start_cell($name) ne $now} {
    lappend changed $name
  }
}
foreach name [array names start_cell] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed $name
  }
}
tee -file $report -append -quiet [list puts "metal change $change_name: cells added, removed, resized or moved [llength $changed]"]
if {[llength $changed] > 0} {
  error "$change_name: cells changed: [lrange $changed 0 9]"
}

# nets whose pins changed
# Signal nets lose their wires and are routed again. A clock net keeps its wires, and the router adds the branch to
# its new pin.
set touched {}
set touched_clock {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists start_pins($name)] && $start_pins($name) eq [net_pins $net]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend touched_clock $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend touched $name
  } else {
    lappend touched $name
  }
}
tee -file $report -append -quiet [list puts "metal change $change_name: signal nets routed again [llength $touched]: [lsort $touched]"]
tee -file $report -append -quiet [list puts "metal change $change_name: clock nets joined [llength $touched_clock]: [lsort $touched_clock]"]

global_route -end_incremental
proc route_in_detail {} {
  global report_dir settings
  detailed_route \
    -output_drc $report_dir/metal_drc.rpt \
    -bottom_routing_layer $settings(min_routing_layer) \
    -top_routing_layer $settings(max_routing_layer) \
    -droute_end_iter $settings(route_end_iteration) \
    -verbose 1
}

proc router_violations {} {
  global report_dir
  set violations 0
  if {[file exists $report_dir/metal_drc.rpt]} {
    set channel [open $report_dir/metal_drc.rpt]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $channel
  }
  return $violations
}

file delete $report_dir/metal_drc.rpt
route_in_detail
for {set pass 1} {$pass < $settings(eco_route_passes) && [router_violations] > 0} {incr pass} {
  puts "metal change: route pass [expr {$pass + 1}] from [router_violations] violations"
  route_in_detail
}
tee -file $report -append -quiet [list puts "router violations: [router_violations]"]
file delete $report_dir/metal_placement.rpt
check_placement -verbose -report_file_name $report_dir/metal_placement.rpt

# scan chains
set channel [open $start_dir/scan_chains.txt]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
foreach {after name} $chain_inserts {
  set index [lsearch -exact $lines "  $after"]
  if {$index < 0} {
    error "$change_name: $after is in no scan chain"
  }
  set lines [linsert $lines [expr {$index + 1}] "  $name"]
  for {set head $index} {![string match "chain *" [lindex $lines $head]]} {incr head -1} {}
  set words [lindex $lines $head]
  lset lines $head [lreplace $words end end [expr {[lindex $words end] + 1}]]
  tee -file $report -append -quiet [list puts "metal change $change_name: $name joins [lrange $words 0 1] after $after"]
}
set channel [open $build_dir/scan_chains.txt w]
puts $channel [join $lines "\n"]
close $channel

# database, DEF and netlists, ahead of extraction, which drops the router's patches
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

# timing on extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/6_final.spef
foreach name [dict keys $corner_codes] {
  read_spef -corner $name $build_dir/6_final.spef
}
report_corner_timing $report "metal change $change_name, extracted"
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
report_paths $report
