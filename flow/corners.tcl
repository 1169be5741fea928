source [file dirname [info script]]/common.tcl
source $flow_dir/settings/${design}_back.tcl

# Stages from the clock tree on time setup at SS and hold at both corners in one session.
set corner_codes {slow SS fast FF}

proc read_corner_libraries {} {
  global platform_dir settings build_dir corner_codes

  define_corners {*}[dict keys $corner_codes]
  set lib_dir $platform_dir/lib/NLDM
  dict for {name code} $corner_codes {
    foreach vt {RVT LVT SLVT} {
      foreach group [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                          OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                          SEQ_${vt}_${code}_nldm_220123.lib] {
        read_liberty -corner $name $lib_dir/asap7sc7p5t_$group
      }
    }
    foreach macro $settings(sram_masters) {
      read_liberty -corner $name $lib_dir/$macro.lib
    }

    # partitions by the timing views of their routed layouts
    foreach partition $settings(partitions) {
      read_liberty -corner $name [file dirname $build_dir]/$partition/views/${partition}_$code.lib
    }
  }
}

proc read_layout {stage} {
  global build_dir
  read_corner_libraries
  read_db $build_dir/$stage.odb
  set_dont_use $::settings(repair_dont_use)
  unset_dont_use $::settings(repair_allow)
  if {$stage ne "3_3_dpl"} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$stage ne "3_3_dpl"} {
    set_propagated_clock [all_clocks]
  }
}

# worst and total slack by corner
proc report_corner_timing {report label} {
  global corner_codes
  set channel [open $report a]
  dict for {name code} $corner_codes {
    set line [format "%-30s %s setup worst %8.1f TNS %10.1f  hold worst %8.1f TNS %9.1f ps" $label $code \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
    puts $line
    puts $channel $line
  }
  close $channel
}

proc report_paths {report} {
  global corner_codes
  dict for {name code} $corner_codes {
    tee -file $report -append -quiet [list report_checks -path_delay max -scenes $name -group_path_count 3 -format full_clock_expanded -digits 1]
    tee -file $report -append -quiet [list report_checks -path_delay min -scenes $name -group_path_count 3 -format full_clock_expanded -digits 1]
  }
}

# clock latency at the registers by corner
# A partition's own insertion delay comes from its timing view, so the top's figures reach its registers.
proc report_insertion_delay {report label} {
  global corner_codes
  foreach clock [all_clocks] {
    dict for {name code} $corner_codes {
      tee -file $report -append -quiet \
        [list report_clock_latency -clock $clock -scenes $name -include_internal_latency -digits 1]
      set line [format "%-28s %s %-8s mean register latency %6.1f ps" $label $code [get_name $clock] \
        [mean_clock_arrival [get_name $clock] $name]]
      puts $line
      tee -file $report -append -quiet [list puts $line]
    }
  }
}
