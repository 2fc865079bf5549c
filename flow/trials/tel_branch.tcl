# Telemetry domain's entry branch, built ahead of the clock tree
# The domain's entry gate feeds the domain's own registers and the gates inside
# the domain. Left to the tree builder, the inner gates hang on leaf buffers two
# levels below the entry gate, because a gate of unit drive can drive only one
# buffer. Here a stronger entry gate drives a few buffers directly: one for
# each group of inner gates that stand close together, and one from which the
# builder builds the tree of the entry gate's own registers. The nets between
# the entry gate and the inner gates are kept out of the build.
# A trial only (make tree-trial): the flow's own tree does not use it.
# Settings: KTSU_TEL_ENTRY_GATE (master of the entry gate), KTSU_TEL_GATE_BUF
# (master of the group buffers), KTSU_TEL_GROUPS (their number) and
# KTSU_TEL_LOCK (1: each inner gate is first moved to the middle of its
# registers and locked there, 0: gates stay where placement left them).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tel_group [$block findGroup PD_TEL]
set entry [$block findInst u_tel.u_clock_gate.u_icg]
if {$entry eq "NULL" || $tel_group eq "NULL"} {
  error "tel branch: no entry gate or no PD_TEL group"
}
set entry_net [[$entry findITerm GCLK] getNet]
set gate_pins {}
set flop_pins {}
foreach iterm [$entry_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gate_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}

proc tel_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc tel_centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [tel_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $insts]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc tel_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "tel branch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$block findGroup PD_TEL] addInst $inst
  return $inst
}

# Each inner gate goes to the middle of its registers and stays there
# The builder would move it there anyway, after the groups are made.
set core [$block getCoreArea]
set row_height [expr {round(1.08 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set loads {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads [$load getInst]
    }
  }
  if {[llength $loads] == 0 || $::env(KTSU_TEL_LOCK) == 0} {
    continue
  }
  lassign [tel_centroid $loads] x y
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $gate setLocation $x $y
  lappend ::tel_locked $gate
}
if {[info exists ::tel_locked]} {
  detailed_placement
  foreach gate $::tel_locked {
    $gate setPlacementStatus LOCKED
  }
}

# Groups of inner gates by k-means on their places, seeded along x
set group_count $::env(KTSU_TEL_GROUPS)
set points {}
foreach iterm $gate_pins {
  lappend points [list $iterm {*}[tel_center [$iterm getInst]]]
}
set points [lsort -real -index 1 $points]
set centers {}
for {set k 0} {$k < $group_count} {incr k} {
  set p [lindex $points [expr {int(($k + 0.5) * [llength $points] / $group_count)}]]
  lappend centers [lrange $p 1 2]
}
for {set round 0} {$round < 20} {incr round} {
  set members [lrepeat $group_count {}]
  foreach p $points {
    lassign $p iterm x y
    set best 0
    set best_d 1e18
    for {set k 0} {$k < $group_count} {incr k} {
      lassign [lindex $centers $k] cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $best_d} {
        set best $k
        set best_d $d
      }
    }
    lset members $best [concat [lindex $members $best] [list $p]]
  }
  for {set k 0} {$k < $group_count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group] == 0} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach p $group {
      set sx [expr {$sx + [lindex $p 1]}]
      set sy [expr {$sy + [lindex $p 2]}]
    }
    lset centers $k [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }
}

set kept [list $entry_net]
set buffers {}
for {set k 0} {$k < $group_count} {incr k} {
  set group [lindex $members $k]
  if {[llength $group] == 0} {
    continue
  }
  lassign [lindex $centers $k] cx cy
  set buffer [tel_buffer ctree_tel_gates_$k $::env(KTSU_TEL_GATE_BUF) $cx $cy $entry_net]
  set net [[$buffer findITerm Y] getNet]
  foreach p $group {
    set iterm [lindex $p 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend kept $buffer $net
  lappend buffers $buffer
  puts "tel branch: [llength $group] inner gates on [$buffer getName] at\
    ([format %.1f [expr {$cx / $dbu}]], [format %.1f [expr {$cy / $dbu}]]) um"
}
lassign [tel_centroid $buffers] bx by
set flop_buffer [tel_buffer ctree_tel_flops BUFx16f_ASAP7_75t_L $bx [expr {$by + round(1.08 * $dbu)}] $entry_net]
set flop_net [[$flop_buffer findITerm Y] getNet]
foreach iterm $flop_pins {
  $iterm disconnect
  $iterm connect $flop_net
}
lappend kept $flop_buffer

# The entry gate, made stronger, stands amid its buffers
set strong [[ord::get_db] findMaster $::env(KTSU_TEL_ENTRY_GATE)]
if {$strong eq "NULL"} {
  error "tel branch: no master $::env(KTSU_TEL_ENTRY_GATE)"
}
set entry_kept [$entry isDoNotTouch]
$entry setDoNotTouch 0
$entry swapMaster $strong
$entry setDoNotTouch $entry_kept
$entry setLocation $bx [expr {$by - round(1.08 * $dbu)}]
foreach item $kept {
  $item setDoNotTouch 1
}
puts "tel branch: [llength $flop_pins] register pins on [$flop_buffer getName], entry gate [$strong getName]"
