# Release 1.6's directory: drivers of its output ports taken to the super-low threshold
# The flow sizes the output ports' buffers for the partition budget's load of 4 fF. Where it left a hold buffer (HB*)
# of the regular or low threshold on a port, the top's wire from that port is the buffer's whole load, and on the
# longest of them the slew passed the 320 ps limit at SS (cmd_data[39], [52] and [72] of release 1.6's first layout).
# Each such driver takes the same cell of the super-low threshold, which has the same size and pins, so no cell moves
# and every wire is kept. The round runs on the 1.00 GHz layout, before the 1.04 GHz round and the spares.
source [file dirname [info script]]/open.tcl

set swapped {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(HB[0-9]+xp[0-9]+_ASAP7_75t)_(R|L)$} $master -> cell vt]} {
      replace_cell [$inst getName] ${cell}_SL
      lappend swapped "[$bterm getName] [$inst getName] $master ${cell}_SL"
    }
  }
}
foreach line $swapped {
  tee -file $report -append -quiet [list puts "port driver: $line"]
}
tee -file $report -append -quiet [list puts "port drivers swapped: [llength $swapped]"]
report_corner_timing $report "port drivers"

source [file dirname [info script]]/close.tcl
