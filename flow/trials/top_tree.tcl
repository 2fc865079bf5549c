# Top of the clock tree of clk, placed by hand ahead of the tree builder
# A root buffer at the middle of the sinks drives one branch buffer in each
# quarter of the die, and each branch buffer drives one tap in each quarter of
# its own quarter (KTSU_TOP_LEVELS 2), or the sinks of its quarter itself
# (KTSU_TOP_LEVELS 1). Buffers stand at the middle of the sinks that they
# serve. The nets above the taps are kept; the builder builds below the taps.
# A trial only (make tree-trial): the flow's own tree does not use it.
# Settings: KTSU_TOP_ROOT, KTSU_TOP_BRANCH and KTSU_TOP_TAP (masters) and
# KTSU_TOP_LEVELS (1 or 2 levels of hand-placed buffers below the root).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
}

proc top_middle {points} {
  set sx 0.0
  set sy 0.0
  foreach p $points {
    set sx [expr {$sx + [lindex $p 1]}]
    set sy [expr {$sy + [lindex $p 2]}]
  }
  return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

proc top_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "top tree: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Split points into four by the medians of x and y
proc top_quarters {points} {
  set xs [lsort -real [lmap p $points {lindex $p 1}]]
  set mx [lindex $xs [expr {[llength $xs] / 2}]]
  set quarters [list {} {} {} {}]
  set halves [list {} {}]
  foreach p $points {
    set h [expr {[lindex $p 1] >= $mx}]
    lset halves $h [concat [lindex $halves $h] [list $p]]
  }
  for {set h 0} {$h < 2} {incr h} {
    set half [lindex $halves $h]
    set ys [lsort -real [lmap p $half {lindex $p 2}]]
    set my [lindex $ys [expr {[llength $ys] / 2}]]
    foreach p $half {
      set q [expr {2 * $h + ([lindex $p 2] >= $my)}]
      lset quarters $q [concat [lindex $quarters $q] [list $p]]
    }
  }
  return $quarters
}

lassign [top_middle $sinks] rx ry
set root [top_buffer ctree_top_root $::env(KTSU_TOP_ROOT) $rx $ry $clk_net]
set root_net [[$root findITerm Y] getNet]
set kept [list $root $root_net]
set taps {}
set q 0
foreach quarter [top_quarters $sinks] {
  lassign [top_middle $quarter] bx by
  set branch [top_buffer ctree_top_b$q $::env(KTSU_TOP_BRANCH) $bx $by $root_net]
  set branch_net [[$branch findITerm Y] getNet]
  lappend kept $branch
  if {$::env(KTSU_TOP_LEVELS) == 1} {
    foreach p $quarter {
      [lindex $p 0] disconnect
      [lindex $p 0] connect $branch_net
    }
    lappend taps [list $branch [llength $quarter]]
  } else {
    lappend kept $branch_net
    set t 0
    foreach part [top_quarters $quarter] {
      lassign [top_middle $part] tx ty
      set tap [top_buffer ctree_top_t${q}_$t $::env(KTSU_TOP_TAP) $tx $ty $branch_net]
      set tap_net [[$tap findITerm Y] getNet]
      foreach p $part {
        [lindex $p 0] disconnect
        [lindex $p 0] connect $tap_net
      }
      lappend kept $tap
      lappend taps [list $tap [llength $part]]
      incr t
    }
  }
  incr q
}
foreach item $kept {
  $item setDoNotTouch 1
}
foreach tap $taps {
  lassign $tap inst count
  lassign [$inst getLocation] x y
  puts "top tree: [$inst getName] at ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]]) um drives $count sinks"
}
