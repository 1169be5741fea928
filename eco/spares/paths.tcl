source [file dirname [info script]]/../../flow/common.tcl
set mode $::env(MODE)
set out $::env(PATHS_OUT)

# one corner's libraries alone, as sign-off times it
read_libraries
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold slack through each net that the change touched
proc slack_through {net kind} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  set path [lindex $paths 0]
  return [format "%.1f %s %s" [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

set channel [open $out w]
foreach net $::env(PATHS_NETS) {
  if {[get_nets -quiet $net] eq ""} {
    error "paths: net $net not found"
  }
  foreach kind {max min} {
    puts $channel [format "%s\t%s\t%s\t%s\t%s" $design $corner_code $net $kind [slack_through $net $kind]]
  }
}
close $channel

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
