# Grid joins and checks after pdngen

source [file join [file dirname [file normalize [info script]]] domain.tcl]
set block [ord::get_db_block]
set box [tel_box]

proc strap_boxes {block net_name layer_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Join VSS of the two grids on M8 and M9
# pdngen builds the domain's grid apart from the main one, so each VSS strap that stops at the fence is
# continued into its twin on the other side, unless another net's strap is in the way.
set tel_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set bridges 0
foreach {layer_name vertical} {M8 0 M9 1} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set others [concat [strap_boxes $block VDD $layer_name] [strap_boxes $block VDD_TEL $layer_name]]
  set tracks {}
  foreach strap [strap_boxes $block VSS $layer_name] {
    lassign $strap x0 y0 x1 y1
    set key [expr {$vertical ? "$x0 $x1" : "$y0 $y1"}]
    dict lappend tracks $key [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}]
  }
  set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  dict for {key spans} $tracks {
    lassign $key across0 across1
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set end [lindex $spans [expr {$index - 1}] 1]
      set start [lindex $spans $index 0]
      if {$start <= $end} {
        continue
      }
      if {$vertical} {
        set bridge [list $across0 $end $across1 $start]
        set before [list $across0 [expr {$end - 1}] $across1 $end]
        set after [list $across0 $start $across1 [expr {$start + 1}]]
      } else {
        set bridge [list $end $across0 $start $across1]
        set before [list [expr {$end - 1}] $across0 $end $across1]
        set after [list $start $across0 [expr {$start + 1}] $across1]
      }
      if {[overlaps $before $tel_rect] == [overlaps $after $tel_rect]} {
        continue
      }
      set blocked 0
      foreach other $others {
        if {[overlaps $bridge $other]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      odb::dbSBox_create $swire $layer {*}$bridge STRIPE
      incr bridges
    }
  }
}
puts "pdn: $bridges VSS bridges between the grids"
if {$bridges == 0} {
  error "pdn: VSS of the telemetry grid is not joined to the main grid"
}

# Check that every bump site sits on its own net's M9 strap
set pad_radius $::bump_pad_radius
set dbu [$block getDbUnitsPerMicron]
set misplaced 0
foreach {net x y} $::bump_sites {
  set center [expr {round($x * $dbu)}]
  set reach [expr {round(($y - $pad_radius) * $dbu)}]
  set pad_top [expr {round(($y + $pad_radius) * $dbu)}]
  set spans {}
  foreach strap [strap_boxes $block $net M9] {
    lassign $strap x0 y0 x1 y1
    if {$x0 <= $center && $x1 >= $center} {
      lappend spans [list $y0 $y1]
    }
  }
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 <= $reach && $y1 > $reach} {
      set reach $y1
    }
  }
  if {$reach < $pad_top} {
    puts "pdn: bump site $net $x $y is not on a $net strap"
    incr misplaced
  }
}
set site_count [expr {[llength $::bump_sites] / 3}]
puts "pdn: [expr {$site_count - $misplaced}] of $site_count bump sites on their straps"
if {$misplaced > 0} {
  error "pdn: $misplaced bump sites off their straps"
}

# Check each supply net
foreach net {VDD VDD_TEL VSS} {
  check_power_grid -net $net
  puts "pdn: $net passes check_power_grid"
}
