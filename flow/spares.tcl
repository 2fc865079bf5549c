# Spare cells

source $::env(KTSU_ROOT)/flow/domain.tcl

# Kinds of a group and its input tie, packed four rows high
# The kit has no 2:1 multiplexer, so AO22x1 stands in, with the select and
# its complement on the two AND pairs.
set ::spare_rows {
  {flop1 SDFHx1_ASAP7_75t_R flop2 SDFHx1_ASAP7_75t_R}
  {icg ICGx1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R xnor2 XNOR2x1_ASAP7_75t_R mux2 AO22x1_ASAP7_75t_R}
  {nand3 NAND3x1_ASAP7_75t_R nor3 NOR3x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R
   nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R}
  {and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R inv INVx1_ASAP7_75t_R
   tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R input_tie TIELOx1_ASAP7_75t_R}
}
set ::spare_footprint_um {2.808 1.08}

# Grid of each domain: columns and rows over the core or the fence
set ::spare_grids {main 9 5 tel 6 2}

proc is_spare {inst} {
  expr {[regexp {^spare_g[0-9]+_} [$inst getName]] && ![string match *_input_tie [$inst getName]]}
}

# Collect the row pieces, and the fixed cells such as taps, by the height of their row
proc spare_rows_by_y {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

proc fixed_cells_by_y {block} {
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $fixed
}

# Check that a footprint lies on rows of its domain and clear of everything else
proc spare_spot_free {rows fixed row_height x y width height domain tel obstacles} {
  for {set row_y $y} {$row_y < $y + $height} {incr row_y $row_height} {
    if {![dict exists $rows $row_y]} {
      return 0
    }
    set covered 0
    foreach segment [dict get $rows $row_y] {
      if {[lindex $segment 0] <= $x && $x + $width <= [lindex $segment 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
    if {[dict exists $fixed $row_y]} {
      foreach cell [dict get $fixed $row_y] {
        if {$x < [lindex $cell 1] && [lindex $cell 0] < $x + $width} {
          return 0
        }
      }
    }
  }
  lassign $tel tx0 ty0 tx1 ty1
  if {$domain eq "tel"} {
    if {$x < $tx0 || $y < $ty0 || $x + $width > $tx1 || $y + $height > $ty1} {
      return 0
    }
  } elseif {[overlaps_any $x $y [expr {$x + $width}] [expr {$y + $height}] [list $tel]]} {
    return 0
  }
  expr {![overlaps_any $x $y [expr {$x + $width}] [expr {$y + $height}] $obstacles]}
}

# Find the nearest free footprint to a grid point, searching in rings of growing Manhattan distance
proc spare_spot {rows fixed core site row_height cx cy width height domain tel obstacles} {
  lassign $core core_x0 core_y0
  set x0 [expr {$cx - $width / 2}]
  set y0 [expr {$cy - $height / 2}]
  for {set ring 0} {$ring < 400} {incr ring} {
    set best {}
    for {set step [expr {-$ring}]} {$step <= $ring} {incr step} {
      set dx [expr {$step * $row_height}]
      set dy [expr {($ring - abs($step)) * $row_height}]
      set signs [expr {$dy ? "1 -1" : "1"}]
      foreach sign $signs {
        set x [expr {$core_x0 + $site * round(($x0 + $dx - $core_x0) / double($site))}]
        set y [expr {$core_y0 + $row_height * round(($y0 + $sign * $dy - $core_y0) / double($row_height))}]
        if {![spare_spot_free $rows $fixed $row_height $x $y $width $height $domain $tel $obstacles]} {
          continue
        }
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return {}
}

# Plan the groups and place their cells fixed on free sites, inputs tied low and outputs open
proc create_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set tel_region [tel_box]
  set tel [list [$tel_region xMin] [$tel_region yMin] [$tel_region xMax] [$tel_region yMax]]
  set tel_group [$block findGroup PD_TEL]
  set rows [spare_rows_by_y $block]
  set fixed [fixed_cells_by_y $block]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  lassign $::spare_footprint_um width_um height_um
  set width [expr {round($width_um * $dbu)}]
  set height [expr {round($height_um * $dbu)}]
  set gap [expr {2 * $site}]

  # Keep groups off the memories and their halos, the other fences, the hard blockages and one another
  set halo [expr {round(2.16 * $dbu)}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach region [$block getRegions] {
    if {[$region getName] ne "PD_TEL"} {
      set box [lindex [$region getBoundaries] 0]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Check the kit cells
  foreach row $::spare_rows {
    foreach {kind cell} $row {
      if {[$db findMaster $cell] eq "NULL"} {
        error "spares: no master $cell for $kind"
      }
    }
  }

  set created {}
  set tie_nets {}
  set index 0
  set cells 0
  set area 0
  set moved 0
  foreach {domain columns grid_rows} $::spare_grids {
    lassign [expr {$domain eq "tel" ? $tel : $core_box}] gx0 gy0 gx1 gy1
    set pitch_x [expr {($gx1 - $gx0) / double($columns)}]
    set pitch_y [expr {($gy1 - $gy0) / double($grid_rows)}]
    puts [format "spares: %s grid of %d x %d points, pitch %.3f x %.3f um" $domain $columns $grid_rows \
      [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
      for {set column 0} {$column < $columns} {incr column} {
        set cx [expr {$gx0 + ($column + 0.5) * $pitch_x}]
        set cy [expr {$gy0 + ($grid_row + 0.5) * $pitch_y}]
        set spot [spare_spot $rows $fixed $core_box $site $row_height $cx $cy $width $height $domain $tel $obstacles]
        if {$spot eq ""} {
          error [format "spares: no free spot of %s near %.3f %.3f" $domain [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
        }
        lassign $spot x y
        lappend obstacles [list [expr {$x - $gap}] [expr {$y - $row_height}] \
          [expr {$x + $width + $gap}] [expr {$y + $height + $row_height}]]
        set shift [expr {(abs($x + $width / 2.0 - $cx) + abs($y + $height / 2.0 - $cy)) / $dbu}]
        if {$shift > 1.0} {
          incr moved
          puts [format "spares: group %d moved %.1f um from its grid point %.3f %.3f to %.3f %.3f" $index $shift \
            [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {($x + $width / 2.0) / $dbu}] [expr {($y + $height / 2.0) / $dbu}]]
        }

        # Create the group's tie net and cells
        set net [odb::dbNet_create $block "spare_g${index}_low"]
        set row_y $y
        foreach row $::spare_rows {
          set cell_x $x
          foreach {kind cell} $row {
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master "spare_g${index}_$kind"]
            $inst setOrient [lindex [dict get $rows $row_y] 0 2]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend created $inst
            if {$domain eq "tel"} {
              $tel_group addInst $inst
            }
            if {$kind eq "input_tie"} {
              [$inst findITerm L] connect $net
            } else {
              foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                  $iterm connect $net
                }
              }
              incr cells
              incr area [expr {[$master getWidth] * [$master getHeight]}]
            }
            incr cell_x [$master getWidth]
          }
          incr row_y $row_height
        }
        lappend tie_nets $net
        incr index
      }
    }
  }

  # Connect the supplies, then keep repair and the tree builder off the spares and their tie nets
  global_connect
  connect_tel_supply
  foreach inst $created {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts [format "spares: %d groups, %d cells, %.2f um2, %d groups moved off their grid point" \
    $index $cells [expr {$area / double($dbu * $dbu)}] $moved]
}

# Check that the spares stand fixed
proc check_spares_fixed {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        error "spares: [$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      incr count
    }
  }
  puts "spares: $count spare and tie cells stand fixed"
}

# Write the spare list: name, kind, cell, domain and place of every spare
proc write_spare_list {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tel_group [$block findGroup PD_TEL]
  set lines {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    regexp {^spare_g([0-9]+)_(.*)$} [$inst getName] -> group kind
    set domain [expr {[$inst getGroup] eq $tel_group ? "PD_TEL" : "PD_MAIN"}]
    lassign [$inst getLocation] x y
    lappend lines [list $group [$inst getName] $kind [[$inst getMaster] getName] $domain \
      [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
      [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]]]
  }
  set handle [open $path w]
  puts $handle "group\tinstance\tkind\tcell\tdomain\tx_um\ty_um\torient"
  foreach line [lsort -integer -index 0 [lsort -index 1 $lines]] {
    puts $handle [join $line \t]
  }
  close $handle
  puts "spares: [llength $lines] spares listed in $path"
}
