# Release 1.6's directory: drivers of its output ports taken to the super-low threshold, and buffers on its scan inputs
# The flow sizes the output ports' buffers for the partition budget's load of 4 fF. Where it left a hold buffer (HB*)
# of the regular or low threshold on a port, the top's wire from that port is the buffer's whole load, and on the
# longest of them the slew passed the 320 ps limit at SS (cmd_data[39], [52] and [72] of release 1.6's first layout).
# Each such driver takes the same cell of the super-low threshold, which has the same size and pins, so no cell moves
# and every wire is kept. The round runs on the 1.00 GHz layout, before the 1.04 GHz round and the spares, and the
# router joins the scan inputs' new buffers alone.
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

# port buffers on the scan inputs
# The scan stitcher joins each scan input straight to the head of its chain, so these four inputs are the only ones
# that the flow left without a port buffer. The timing view gives the top such a pin with the capacitance of the
# whole wire inside, and the top's driver is then timed into that lumped load, later than into the wire itself: on
# scan_in[2], 13.9 fF and some 110 um to its first cell, the view asked for hold 3.75 ps earlier at SS than the
# layout's own timing. A buffer at each pin, in the decap fill along the north edge, leaves the top one input pin.
set buffered {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.5}]
  set inst [insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name scan_in_${chain}_buffer -net_name scan_in_${chain}_buffered]
  lappend buffered "[$bterm getName] [get_full_name $inst]"
}
foreach line $buffered {
  tee -file $report -append -quiet [list puts "scan input buffer: $line"]
}
tee -file $report -append -quiet [list puts "scan input buffers: [llength $buffered]"]

source [file dirname [info script]]/close.tcl
