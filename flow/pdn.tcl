# Kamakura-TSU power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

set region [$block findRegion PD_TEL]
if {$region eq "NULL"} {
  error "pdn: no PD_TEL region"
}
set tel_box [lindex [$region getBoundaries] 0]
set tel_x0 [expr {[$tel_box xMin] / double($dbu)}]
set tel_y0 [expr {[$tel_box yMin] / double($dbu)}]
set tel_x1 [expr {[$tel_box xMax] / double($dbu)}]
set tel_y1 [expr {[$tel_box yMax] / double($dbu)}]

# Connect supply pins
# A -region rule of add_global_connection leaves the region's cells on VDD, so the telemetry cells are
# moved to VDD_TEL by script. global_connect keeps a pin that is already connected.
source [file join [file dirname [file normalize [info script]]] domain.tcl]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
connect_tel_supply

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name TEL -region PD_TEL -power VDD_TEL -ground VSS

# Lay out the bump lattice
# The lattice is anchored to the die's east edge and centred on its height (flow/bumps.tcl). Ground sites
# lie 20 um west of and 20 um north of the power sites, and every site whose pad lies on the die is used.
source [file join [file dirname [file normalize [info script]]] bumps.tcl]
set bump_pitch $::bump_pitch
set bump_step $::bump_step
set pad_radius $::bump_pad_radius
lassign [bump_power_origin $die_width $die_height] power_x0 power_y0
set center_x [expr {$power_x0 - $bump_step}]
set center_y [expr {$power_y0 + $bump_step}]
set column_first [expr {-int(floor(($center_x - $pad_radius) / $bump_step + 1e-6))}]
set column_last [expr {int(floor(($die_width - $pad_radius - $center_x) / $bump_step + 1e-6))}]
set row_first [expr {-int(floor(($center_y - $pad_radius) / $bump_step + 1e-6))}]
set row_last [expr {int(floor(($die_height - $pad_radius - $center_y) / $bump_step + 1e-6))}]

# Place M8 and M9 straps of each net on its bump lattice
# Each net gets its own stripe set, so a grid starts with whichever net comes first inside its area.
proc lattice_offset {lattice origin pitch half_width} {
  set offset [expr {fmod($lattice - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  if {$offset < $half_width} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

# Choose where the M5 straps stand
# An M5 strap takes the M1 and M2 rails down through a via stack only where a row lies under all of its width.
# With the straps at 0.3 um from the core's edge, the first strap pair east of the beat buffer memories stood
# 0.04 to 0.29 um short of where those 340 rows begin, so the rows' first 5.3 um hung on their rails from one
# side. That strip held the worst drop of VDD and VSS on layouts R24 and R25. Among the offsets on the site
# step, this takes the one that brings the ends of all rows of at least one strap pitch closest to a via
# stack of either net, and prints the farthest end. Inside the rows no point lies farther than half the pitch
# (2.7 um) from a stack.
proc m5_strap_offset {block x0 pitch width spacing site} {
  set dbu [$block getDbUnitsPerMicron]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set start [expr {[$box xMin] / double($dbu)}]
    set end [expr {[$box xMax] / double($dbu)}]
    if {$end - $start >= $pitch} {
      lappend segments [list $start $end]
    }
  }
  set segments [lsort -unique $segments]
  if {[llength $segments] == 0} {
    error "pdn: no rows for the M5 straps"
  }
  set half [expr {$width / 2.0}]
  set best {}
  for {set step 0} {$step * $site < $pitch - 1e-9} {incr step} {
    set offset [expr {$step * $site}]
    set worst 0.0
    foreach center [list [expr {$x0 + $offset + $half}] [expr {$x0 + $offset + $half + $width + $spacing}]] {
      foreach segment $segments {
        lassign $segment start end
        set first [expr {$center + ceil(($start + $half - $center) / $pitch - 1e-9) * $pitch}]
        set last [expr {$center + floor(($end - $half - $center) / $pitch + 1e-9) * $pitch}]
        set worst [expr {max($worst, $first - $start, $end - $last)}]
      }
    }
    if {$best eq "" || $worst < [lindex $best 1] - 1e-9} {
      set best [list $offset $worst]
    }
  }
  lassign $best offset worst
  puts [format "pdn: M5 straps at an offset of %.3f um; the farthest end of %d row spans lies %.2f um from a via stack" \
    $offset [llength $segments] $worst]
  return $offset
}

proc add_grid_layers {grid power x0 y0 center_x center_y bump_pitch m5_offset {m9_options {}}} {
  set strap_width 1.6
  set half [expr {$strap_width / 2}]
  set step [expr {$bump_pitch / 2}]
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
  # Lay M8 straps of each net every 10 um
  # M8 carries no signal, and straps at half the bump pitch left the rows just
  # north of the telemetry region 20 um from the nearest VDD strap. At 5 um the
  # grid builder left the power straps almost without vias (layout R16).
  set m8_pitch [expr {$step / 2}]
  foreach net [list VSS $power] shift [list 0 $step] {
    add_pdn_stripe -grid $grid -layer M8 -nets $net -width $strap_width -pitch $m8_pitch \
      -offset [lattice_offset [expr {$center_y + $shift / 4}] $y0 $m8_pitch $half]
    add_pdn_stripe -grid $grid -layer M9 -nets $net -width $strap_width -pitch $bump_pitch \
      -offset [lattice_offset [expr {$center_x + $shift}] $x0 $bump_pitch $half] {*}$m9_options
  }
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Build the main grid
# Its M9 straps run on to the die edge, because the pads of the lowest and highest bump rows reach into the
# core margin, and each pad must lie on its strap.
set m5_offset [m5_strap_offset $block $core_x0 5.4 0.12 0.072 0.054]
if {abs(fmod($tel_x0 - $core_x0 + 1e-6, 5.4)) > 1e-5} {
  error "pdn: the telemetry region's edge is off the M5 strap pitch from the core's edge"
}
define_pdn_grid -name main -voltage_domains CORE -pins M9
add_grid_layers main VDD $core_x0 $core_y0 $center_x $center_y $bump_pitch $m5_offset -extend_to_boundary

# Build the telemetry grid
define_pdn_grid -name tel -voltage_domains TEL -pins M9
add_grid_layers tel VDD_TEL $tel_x0 $tel_y0 $center_x $center_y $bump_pitch $m5_offset

# Join the memories' M4 stripes from M5
define_pdn_grid -name beat_rams -macro -cells tsu_ram2p_256x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid beat_rams -layers {M4 M5}
define_pdn_grid -name record_rams -macro -cells tsu_ram2p_256x128 -voltage_domains TEL -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid record_rams -layers {M4 M5}

# Report the bump sites
set ::bump_sites {}
for {set column $column_first} {$column <= $column_last} {incr column} {
  for {set row $row_first} {$row <= $row_last} {incr row} {
    if {$column % 2 != $row % 2} {
      continue
    }
    set x [expr {$center_x + $column * $bump_step}]
    set y [expr {$center_y + $row * $bump_step}]
    set clear [expr {$x > $tel_x0 + $pad_radius && $x < $tel_x1 - $pad_radius \
      && $y > $tel_y0 + $pad_radius && $y < $tel_y1 - $pad_radius}]
    set away [expr {$x < $tel_x0 - $pad_radius || $x > $tel_x1 + $pad_radius \
      || $y < $tel_y0 - $pad_radius || $y > $tel_y1 + $pad_radius}]
    if {$column % 2 == 0} {
      set net VSS
    } elseif {$clear} {
      set net VDD_TEL
    } elseif {$away} {
      set net VDD
    } else {
      continue
    }
    lappend ::bump_sites $net [format %.3f $x] [format %.3f $y]
    puts [format "bump: %s M9 %.3f %.3f" $net $x $y]
  }
}
puts "pdn: [expr {[llength $::bump_sites] / 3}] bump sites"
puts "pdn: bump pads of radius $pad_radius um"
