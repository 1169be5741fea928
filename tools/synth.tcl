set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# libraries at the slow corner
# RVT is read first and carries the units. LVT and SLVT follow, so the mapper reaches for a faster threshold only
# on late paths; the SLVT share is counted below against the 35% ceiling.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# memories last
lappend libraries $nldm/fakeram7_256x32.lib $nldm/fakeregfile_64x64.lib $nldm/fakeregfile_128x64.lib
read_liberty $libraries
set record [open $build/reports/1_synth_libs.txt w]
puts $record [join $libraries \n]
close $record

# cell choice
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# wire estimate
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef [list $lef/asap7_tech_1x_201209.lef \
  $lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# registers as written
# Constant and equal registers stay, so that the sign-off check of the netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $design {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# margin for layout
# Synthesis takes a late derate 5% above the constraints' own, which leaves room for placement and the clock tree.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort high -stages $build/synth_stages

# reports
report_results > $build/reports/1_synth_results.txt
report_cell_usage > $build/reports/1_synth_cells.txt
report_estimate > $build/reports/1_synth_estimate.txt
report_checks -path_count 5 > $build/reports/1_synth_paths.txt

write_netlist $build/1_synth.v

# threshold shares of the standard cells
set netlist [open $build/1_synth.v]
set text [read $netlist]
close $netlist
set counts [dict create R 0 L 0 SL 0]
foreach {match vt} [regexp -all -inline -line {^\s+\w+_ASAP7_75t_(R|L|SL)\s} $text] {
  dict incr counts $vt
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $build/reports/1_synth_vt.txt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report

set slvt_share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
if {$slvt_share > 35.0} {
  error [format "SLVT cells are %.1f%% of the netlist, above the ceiling of 35%%" $slvt_share]
}
