source [file dirname [info script]]/../flow/common.tcl
set mode $::env(MODE)
set out $::env(MEASURE_OUT)

# one corner's libraries alone, as sign-off times it
read_libraries
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# slack, endpoints and electrical misses
set figures [dict create \
  endpoints [llength [sta::endpoints]] \
  setup_wns_ps [worst_slack -max] \
  setup_tns_ps [total_negative_slack -max] \
  setup_failing [sta::endpoint_violation_count max] \
  hold_wns_ps [worst_slack -min] \
  hold_tns_ps [total_negative_slack -min] \
  hold_failing [sta::endpoint_violation_count min] \
  slew_misses [sta::max_slew_violation_count] \
  capacitance_misses [sta::max_capacitance_violation_count] \
  fanout_misses [sta::max_fanout_violation_count]]

# cells as sign-off counts them, in rows and with signal pins, so no tap, filler or decap
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr cells
      break
    }
  }
}
dict set figures cells $cells

file mkdir [file dirname $out]
set channel [open $out.new w]
dict for {name value} $figures {
  set line [format "%s\t%s\t%s\t%s\t%s" $design $mode $corner_code $name \
    [expr {[string match *_ps $name] ? [format %.1f $value] : int($value)}]]
  puts $channel $line
  puts $line
}
close $channel
file rename -force $out.new $out

# endpoint pins, where a change may add or remove some
if {[info exists ::env(MEASURE_ENDPOINTS)]} {
  set channel [open $::env(MEASURE_ENDPOINTS) w]
  puts $channel [join [lsort [lmap vertex [sta::endpoints] {get_full_name [$vertex pin]}]] "\n"]
  close $channel
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
