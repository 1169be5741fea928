source [file dirname [info script]]/../open.tcl

# spares and tie cells of the level's map, each fixed at its own free site
set db [ord::get_db]
set channel [open $::env(SPARE_MAP)]
set rows [lrange [split [string trim [read $channel]] "\n"] 2 end]
close $channel

set spares {}
set clusters {}
foreach row $rows {
  lassign [split $row ,] name cell kind cluster mix x y orient
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no master $cell for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend spares [list $inst $kind $cluster]
  dict set clusters $cluster 1
}

# tie nets of each cluster
# Every input goes low but the second input of each NAND, which goes high, so that a change can take the NAND as
# an inverter by its first input alone. Outputs stay open.
foreach cluster [dict keys $clusters] {
  foreach level {lo hi} {
    set net [odb::dbNet_create $block spare_${cluster}_$level]
    $net setSigType SIGNAL
    dict set tie_nets $cluster $level $net
  }
}
foreach spare $spares {
  lassign $spare inst kind cluster
  if {$kind eq "tielo"} {
    [$inst findITerm L] connect [dict get $tie_nets $cluster lo]
    continue
  }
  if {$kind eq "tiehi"} {
    [$inst findITerm H] connect [dict get $tie_nets $cluster hi]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set level lo
    if {$kind eq "nand2" && [[$iterm getMTerm] getName] eq "B"} {
      set level hi
    }
    $iterm connect [dict get $tie_nets $cluster $level]
  }
}
global_connect

# kept from later repairs
foreach spare $spares {
  set_dont_touch [[lindex $spare 0] getName]
}
dict for {cluster nets} $tie_nets {
  dict for {level net} $nets {
    set_dont_touch [$net getName]
  }
}
tee -file $report -append -quiet [list puts "spares: [llength $spares] cells in [dict size $clusters] clusters"]

# cells against the start, fill aside
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    incr added
  } elseif {[lindex $start_cell($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange $start_cell($name) 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [llength [lmap name [array names start_cell] {if {[$block findInst $name] ne "NULL"} continue; set name}]]
tee -file $report -append -quiet [list puts "eco round spares: cells added $added, removed $removed, resized $resized, moved $moved"]

# fill back before the tie nets are routed, so that its shapes bind the router
filler_placement $settings(filler_cells)
global_connect
file delete $report_dir/spares_placement.rpt
check_placement -verbose -report_file_name $report_dir/spares_placement.rpt

write_db $build_dir/spares_placed.odb
write_def $build_dir/spares_placed.def
