# Fence and domain upkeep

proc tel_box {} {
  set region [[ord::get_db_block] findRegion PD_TEL]
  if {$region eq "NULL"} {
    error "domain: no PD_TEL region"
  }
  return [lindex [$region getBoundaries] 0]
}

proc inside_box {inst box} {
  if {![$inst isPlaced]} {
    return 0
  }
  set bbox [$inst getBBox]
  expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]
        && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}
}

# Put every cell of the domain and every cell standing in it on VDD_TEL, and the rest on VDD
proc connect_tel_supply {} {
  set block [ord::get_db_block]
  set box [tel_box]
  set group [$block findGroup PD_TEL]
  set vdd [$block findNet VDD]
  set vdd_tel [$block findNet VDD_TEL]
  if {$vdd_tel eq "NULL"} {
    set vdd_tel [odb::dbNet_create $block VDD_TEL]
    $vdd_tel setSpecial
    $vdd_tel setSigType POWER
  }
  set count(member) 0
  set count(physical) 0
  set count(other) 0
  set moved 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL"} {
      continue
    }
    set member [expr {[$inst getGroup] eq $group}]
    if {$member || [inside_box $inst $box]} {
      set net $vdd_tel
      if {$member} {
        incr count(member)
      } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        incr count(physical)
      } else {
        incr count(other)
        if {$count(other) <= 5} {
          puts "domain: [$inst getName] stands in PD_TEL without being a member"
        }
      }
    } else {
      set net $vdd
    }
    # Lift dont_touch for the supply pin alone
    # The port buffers are dont_touch, which would also refuse their new rail.
    if {[$iterm getNet] ne $net} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $kept
      incr moved
    }
  }
  puts "domain: VDD_TEL on $count(member) domain cells, $count(physical) taps and fill,\
    $count(other) other cells ($moved pins moved)"
  return [expr {$count(member) + $count(physical) + $count(other)}]
}

proc overlaps_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Give new cells their fence before detailed placement
# A cell that repair or the clock tree added joins a fence when every cell it connects to is in that
# fence, ports aside. Any other cell that stands in a fence, a memory's halo or a pin channel is moved to
# the nearest free spot in a straight line, because the legaliser gives up beyond about 27 um (DPL-0036).
proc fence_upkeep {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(2.16 * $dbu)}]
  set gap [expr {round(1.08 * $dbu)}]
  set core [$block getCoreArea]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend obstacles [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
      [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
  }
  set step [expr {round(0.54 * $dbu)}]
  set joined 0
  set moved 0

  # Let a buffer standing in a main-rail fence join it when that fence holds all of its loads
  # The tree's buffers in the record strip drive only strip flops, but their own drivers stand outside, so the rule
  # below would push every one of them to the strip's ends.
  set tel_group [$block findGroup PD_TEL]
  set load_joined 1
  for {set pass 0} {$load_joined && $pass < 20} {incr pass} {
    set load_joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]
          || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set groups {}
      foreach other [[$output getNet] getITerms] {
        if {[$other getInst] ne $inst} {
          lappend groups [[$other getInst] getGroup]
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] != 1 || [lindex $groups 0] in [list NULL $tel_group]} {
        continue
      }
      set group [lindex $groups 0]
      if {[inside_box $inst [lindex [[$group getRegion] getBoundaries] 0]]} {
        $group addInst $inst
        incr load_joined
        incr joined
      }
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend groups [[$other getInst] getGroup]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $inst
      incr joined
      continue
    }
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    lassign [$inst getLocation] x y
    if {![overlaps_any $x $y [expr {$x + $width}] [expr {$y + $height}] $obstacles]} {
      continue
    }
    set best {}
    for {set distance $step} {$distance < 100 * $step && $best eq ""} {incr distance $step} {
      foreach {dx dy} [list [expr {-$distance}] 0 $distance 0 0 [expr {-$distance}] 0 $distance] {
        set nx [expr {$x + $dx}]
        set ny [expr {$y + $dy}]
        if {$nx < [$core xMin] || $ny < [$core yMin] || $nx + $width > [$core xMax] || $ny + $height > [$core yMax]} {
          continue
        }
        if {![overlaps_any $nx $ny [expr {$nx + $width}] [expr {$ny + $height}] $obstacles]} {
          set best [list $nx $ny]
          break
        }
      }
    }
    if {$best ne ""} {
      $inst setLocation {*}$best
      incr moved
    }
  }
  puts "fence: $joined new cells joined their fence, $moved cells moved to free rows"
}
