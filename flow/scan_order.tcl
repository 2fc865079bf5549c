# Scan chain order along the clock tree

# Each chain keeps its flops, its first and its last flop, and is threaded
# again so that consecutive flops share a leaf of the clock tree wherever they
# can. A shift path between two leaves sees the skew between them and the
# derate on both unshared clock paths, and hold repair then pads it.
set block [ord::get_db_block]
set chain_list $::env(REPORTS_DIR)/scan_chains.txt
set leaf_jump_um 40.0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the clock gate or port above a leaf net
proc clock_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [$inst getName]
    }
  }
  error "scan order: clock tree deeper than 64 levels"
}

proc flop_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read the chains in their stitched order
set chains [dict create]
set handle [open $chain_list]
gets $handle header
if {[lrange $header 0 2] ne {chain position instance}} {
  error "scan order: $chain_list has the header '$header'"
}
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] index position name clock domain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan order: no instance $name"
  }
  if {[string match spare_g* $name]} {
    error "scan order: spare $name is listed on chain $index"
  }
  dict lappend chains $index [list $inst $clock $domain]
}
close $handle

# Check that each chain is connected as listed
# A scan input sits on its predecessor's QN net, or behind buffers that
# placement repair put on that net.
set scan_buffers [dict create]
proc source_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    dict set ::scan_buffers [[$driver getInst] getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set buffered 0
dict for {index members} $chains {
  for {set position 1} {$position < [llength $members]} {incr position} {
    set inst [lindex $members $position 0]
    set previous [lindex $members [expr {$position - 1}] 0]
    set net [[$inst findITerm SI] getNet]
    set previous_net [[$previous findITerm QN] getNet]
    if {$net eq "NULL" || [source_net $net] ne $previous_net} {
      error "scan order: [$inst getName]/SI is not driven from the QN of [$previous getName]"
    }
    if {$net ne $previous_net} {
      incr buffered
    }
  }
}
puts "scan order: $buffered scan inputs behind buffers"

# Thread each chain again, leaf by leaf
set out [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
puts $out "chain\tposition\tinstance\tclock\tdomain"
set jumps_before 0
set jumps_after 0
dict for {index members} $chains {
  set first [lindex $members 0]
  set last [lindex $members end]
  set leaf_of [dict create]
  set branch_of [dict create]
  set groups [dict create]
  foreach member $members {
    set inst [lindex $member 0]
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_of $inst [$leaf getName]
    if {![dict exists $branch_of [$leaf getName]]} {
      dict set branch_of [$leaf getName] [clock_branch $leaf]
    }
    if {$member ne $first && $member ne $last} {
      dict lappend groups [$leaf getName] $member
    }
  }
  for {set position 1} {$position < [llength $members]} {incr position} {
    if {[dict get $leaf_of [lindex $members $position 0]] ne [dict get $leaf_of [lindex $members [expr {$position - 1}] 0]]} {
      incr jumps_before
    }
  }

  # Walk from the first flop, finishing a leaf before leaving it
  # The next leaf is the nearest one, and one under the same clock gate
  # counts as nearer by leaf_jump_um.
  set order [list $first]
  set current [lindex $first 0]
  lassign [flop_xy $current] x y
  set leaf [dict get $leaf_of $current]
  while {[dict size $groups]} {
    if {![dict exists $groups $leaf]} {
      set best ""
      set branch [dict get $branch_of $leaf]
      dict for {candidate candidates} $groups {
        foreach member $candidates {
          lassign [flop_xy [lindex $member 0]] cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {[dict get $branch_of $candidate] ne $branch} {
            set distance [expr {$distance + $leaf_jump_um * [$block getDbUnitsPerMicron]}]
          }
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
          }
        }
      }
      set leaf [lindex $best 1]
    }
    set candidates [dict get $groups $leaf]
    set best ""
    set best_index 0
    set candidate_index 0
    foreach member $candidates {
      lassign [flop_xy [lindex $member 0]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_index $candidate_index
      }
      incr candidate_index
    }
    set member [lindex $candidates $best_index]
    set candidates [lreplace $candidates $best_index $best_index]
    if {[llength $candidates]} {
      dict set groups $leaf $candidates
    } else {
      dict unset groups $leaf
    }
    lappend order $member
    lassign [flop_xy [lindex $member 0]] x y
  }
  if {[llength $members] > 1} {
    lappend order $last
  }

  # Connect each scan input to its new predecessor
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position 0]
    set previous [lindex $order [expr {$position - 1}] 0]
    set scan_input [$inst findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$scan_input getNet] ne $net} {
      $scan_input disconnect
      $scan_input connect $net
    }
    if {[dict get $leaf_of $inst] ne [dict get $leaf_of $previous]} {
      incr jumps_after
    }
  }
  set position 0
  foreach member $order {
    lassign $member inst clock domain
    puts $out "$index\t$position\t[$inst getName]\t$clock\t$domain"
    incr position
  }
}
close $out

# Remove the buffers that drove only scan inputs
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [dict keys $scan_buffers] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      dict unset scan_buffers $name
      incr removed
      set found 1
    }
  }
}
puts "scan order: $removed buffers left without loads removed"
puts "scan order: [dict size $chains] chains, leaf changes along the chains from $jumps_before to $jumps_after"
