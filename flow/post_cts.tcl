# Repair after the clock tree

# Hang each memory clock pin beside its nearest flop
# The pin joins that flop's leaf net, so the memory is clocked with the
# registers that feed and read it. The flop and the leaf buffer must share the
# memory's power domain, or a domain clock net would leave the domain unclamped.
set block [ord::get_db_block]
set tel_group [$block findGroup PD_TEL]

proc in_tel {inst group} {
  expr {[$inst getGroup] eq $group || [string match u_tel.* [$inst getName]]}
}

set memory_leaves [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry iterm net_name flops
  set memory [$iterm getInst]
  set memory_tel [in_tel $memory $tel_group]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    set driver ""
    foreach leaf_iterm [$leaf getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set driver [$leaf_iterm getInst]
      }
    }
    if {$driver eq "" || [in_tel $flop $tel_group] != $memory_tel || [in_tel $driver $tel_group] != $memory_tel} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      puts "post cts: [$flop getName] of [$memory getName] is on a leaf of [[$driver getMaster] getName]"
      incr distance 1000000000
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    error "post cts: no flop of [$memory getName]/[[$iterm getMTerm] getName] on a tree buffer's leaf"
  } else {
    set net [lindex $best 1]
  }
  $iterm connect $net
  dict set memory_leaves [$net getName] $net
  puts "post cts: [$memory getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

# Drive each leaf that took memory clock pins with the strongest tree buffer
# A memory clock pin loads several times a flop's. On layout R18 both record
# memories' four clock pins hung on one BUFx4 leaf that reached 55 um, and
# three sinks saw 86 ps of clock slew at the typical corner, where 60 is the
# limit. The buffer keeps its flavour, and detailed placement below makes room.
set strong_leaf BUFx16f_ASAP7_75t
foreach net_name [dict keys $memory_leaves] {
  set net [dict get $memory_leaves $net_name]
  foreach leaf_iterm [$net getITerms] {
    if {![$leaf_iterm isOutputSignal]} {
      continue
    }
    set driver [$leaf_iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_([RLS]+L?)$} $master_name -> flavour]} {
      error "post cts: $net_name is driven by [$driver getName] ($master_name), not a tree buffer"
    }
    set strong [[ord::get_db] findMaster ${strong_leaf}_$flavour]
    if {$strong eq "NULL"} {
      error "post cts: no master ${strong_leaf}_$flavour"
    }
    if {$master_name ne [$strong getName]} {
      $driver swapMaster $strong
      puts "post cts: [$driver getName] on $net_name from $master_name to [$strong getName]"
    }
  }
}

# Thread the scan chains along the tree's leaves
source $::env(KTSU_ROOT)/flow/scan_order.tcl

# Read the constraints again with the tree built
# Port delays count from the mean clock arrival, which the constraints take
# from the built tree only once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(KTSU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(KTSU_ROOT)/flow/clamp_nets.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

# Legalize the repaired cells
source $::env(KTSU_ROOT)/flow/fence_upkeep.tcl
detailed_placement
source $::env(KTSU_ROOT)/flow/supply_upkeep.tcl
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  error "post cts: $violations placement violations after repair"
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
