source [file dirname [info script]]/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_3_dpl.odb"}]
set stage [file rootname [file tail $database]]

# one mode a session, since constraints once read stay
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/${design}_$mode.sdc"}]
start_log ${stage}_checks_$mode

read_libraries
read_db $database
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set failures 0
set passes 0

proc verdict {name problems} {
  global failures passes
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name: [llength $problems]"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
  } else {
    incr passes
    puts "PASS $name"
  }
}

# constraints that match nothing
tee -variable sdc_messages [list read_sdc $sdc]
set unmatched {}
foreach line [split $sdc_messages "\n"] {
  if {[string match "*not found*" $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict "constraints matching nothing" $unmatched

# unconstrained endpoints and unclocked registers
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}
# only the check's own findings count, each a heading and the pins listed under it.
set unconstrained {}
foreach line [split $setup_messages "\n"] {
  if {[string match "Warning: There *" $line] || [string match "  *" $line]} {
    lappend unconstrained [string trim $line]
  }
}
verdict "unconstrained endpoints" $unconstrained

# macros inside the core, on the grid, fixed, apart and turned as the LEF allows
set die [$block getDieArea]
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  set orientation [$inst getOrient]
  set symmetry [list R0 [expr {[[$inst getMaster] getSymmetryX] ? "MX" : ""}] \
    [expr {[[$inst getMaster] getSymmetryY] ? "MY" : ""}] \
    [expr {[[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY] ? "R180" : ""}]]
  if {$orientation ni $symmetry} {
    lappend illegal "$name is turned $orientation, which its LEF does not allow"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$other getName] $name] > 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
  }
}
verdict "illegal macros" $illegal

# standard cells legal once detailed placement has run
if {[string match 3_3* $stage]} {
  set report $build_dir/${stage}_placement.rpt
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    verdict "legal placement" [list $message]
  } else {
    verdict "legal placement" {}
  }
}

# every supply pin on its net, and each net one connected grid
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    } elseif {[$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
# cells off their rows before legalization touch no rail, so the grid alone is checked then.
set grid_options [expr {[string match 3_3* $stage] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend unconnected "no $net net"
  } elseif {[catch {check_power_grid -net $net {*}$grid_options -error_file $build_dir/${stage}_$net.grid.rpt} message]} {
    lappend unconnected "$net grid: $message"
  }
}
verdict "unconnected supplies" $unconnected

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
