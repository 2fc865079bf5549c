# Clock gate copies by placement cluster

# A gate whose registers spread over much of the die gets a copy for each
# cluster of them, placed at the cluster's centre. The tree above the gates is
# then shared by all registers, and the part below a gate stays short. A copy
# takes the gate's clock, enable and test enable, so it switches exactly with
# the gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clone_min_sinks 8

proc sink_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc cluster_span {cluster} {
  set xs {}
  set ys {}
  foreach sink $cluster {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

# Halve a cluster across its longer side until each part is small and short
proc split_sinks {cluster max_sinks max_span} {
  lassign [cluster_span $cluster] span_x span_y
  if {[llength $cluster] <= $max_sinks && $span_x + $span_y <= $max_span} {
    return [list $cluster]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $cluster]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_sinks [lrange $sorted $half end] $max_sinks $max_span]
}

proc cluster_centre {cluster} {
  set sum_x 0
  set sum_y 0
  foreach sink $cluster {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set count [llength $cluster]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Order the gates so that a gate behind another is split first
proc gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && $depth < 8} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    incr depth
    set net [[$driver findITerm CLK] getNet]
  }
  return $depth
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}

set split_gates 0
set copies 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set gate [lindex $entry 1]
  set out_net [[$gate findITerm GCLK] getNet]
  if {$out_net eq "NULL"} {
    continue
  }

  # Collect the clock pins behind the gate
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [sink_place $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] <= $clone_min_sinks || [llength [$out_net getBTerms]] > 0} {
    continue
  }
  set gate_sinks {}
  set flop_sinks {}
  set memory_sinks {}
  foreach sink $sinks {
    set sink_master [[[lindex $sink 0] getInst] getMaster]
    if {[$sink_master isBlock]} {
      lappend memory_sinks $sink
    } elseif {[string match ICG* [$sink_master getName]]} {
      lappend gate_sinks $sink
    } else {
      lappend flop_sinks $sink
    }
  }

  # Split registers into clusters of up to 256 within 60 um, and gates behind
  # the gate into clusters of up to 4 within 20 um
  # A copy that drives a few gates nearby needs no buffer level of its own,
  # which shortens the nested branches of the telemetry clock.
  set clusters {}
  if {[llength $flop_sinks] > 0} {
    set clusters [split_sinks $flop_sinks 256 [expr {60 * $dbu}]]
  }

  # Put each memory clock pin with the nearest cluster of registers
  # The pins are hung on a register leaf after the tree, so they need
  # registers beside them on the same gate.
  foreach sink $memory_sinks {
    set nearest 0
    set best ""
    set index 0
    foreach cluster $clusters {
      lassign [cluster_centre $cluster] x y
      set distance [expr {abs($x - [lindex $sink 1]) + abs($y - [lindex $sink 2])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    if {$best eq ""} {
      error "gate clones: [$gate getName] clocks a memory but no registers"
    }
    lset clusters $nearest [concat [lindex $clusters $nearest] [list $sink]]
  }
  if {[llength $gate_sinks] > 0} {
    set clusters [concat $clusters [split_sinks $gate_sinks 4 [expr {20 * $dbu}]]]
  }
  if {[llength $clusters] < 2} {
    continue
  }

  # Keep the first cluster on the gate and give each other one a copy
  set master [$gate getMaster]
  set group [$gate getGroup]
  set gate_name [$gate getName]
  lassign [cluster_centre [lindex $clusters 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master ${gate_name}_copy$index]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block [$out_net getName]_copy$index]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [cluster_centre $cluster] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $copy
    }
    incr copies
  }
  incr split_gates
}
puts "gate clones: $split_gates gates split into [expr {$split_gates + $copies}] clusters, $copies copies added"
