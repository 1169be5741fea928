source [file dirname [info script]]/common.tcl
start_log 2_3_scan_swap
read_stage 2_2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to their scan twins
# swapMaster refuses masters with more pins, so each flop is rebuilt in place under its own name.
# SDFH has only QN, as DFFHQN does, so the data pins keep their nets and each chain inverts.
proc swap_flop {inst scan_master scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable

  # scan input on the flop's own output until stitching
  # this gives each output the one scan load that the chain will add, and leaves no input open.
  set output [[$twin findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_QN"]
    [$twin findITerm QN] connect $output
  }
  [$twin findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $twin rename $name
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    swap_flop $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $scan_enable
    incr swapped
  }
}
puts "scan: $swapped flops swapped"

# flops that no scan twin can replace
# these are the reset synchronizers' flops, whose asynchronous reset no scan flop has.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan: no scan twin for [$inst getName] ([$master getName])"
  }
}

write_stage 2_3_scan_swap
