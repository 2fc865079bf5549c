# Hand-off views for one corner

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Load one corner only
# With both corners loaded, the fast model would take the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1

# Write a mode's constraints flat and stop
# The corner's parasitics are read first, so that the port budgets refer to the
# same register as in sign-off.
if {[info exists ::env(VIEW_MODE)]} {
  read_spef $view_dir/kamakura_tsu_$corner.spef
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/kamakura_tsu_$::env(VIEW_MODE).sdc
  puts "views: $::env(VIEW_MODE) constraints written"
  exit
}

# Read the constraints without driving cells
# The chip times its own drivers into the model's pins, so the model is written
# with none. A writer that counts the clock ports' driver into every arc would
# otherwise add it twice at the chip.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell
set_propagated_clock [all_clocks]

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/kamakura_tsu_$corner.spef
read_spef $view_dir/kamakura_tsu_$corner.spef

# Write the timing model
# The timer is first set to time gates as sign-off does (VIEW_TIMING_SETUP).
source $::env(VIEW_TIMING_SETUP)
write_timing_model -library_name kamakura_tsu_$corner $view_dir/kamakura_tsu_$corner.lib
puts "views: $corner Liberty and SPEF written"
if {$corner ne "slow"} {
  exit
}

# Read the bump sites
# The grid step prints each site as 'bump: NET M9 X Y' and the pad radius once.
set sites {}
set radius ""
set log [open $::env(VIEW_BUMP_LOG)]
while {[gets $log line] >= 0} {
  if {[regexp {^bump: (\S+) M9 (-?[0-9.]+) (-?[0-9.]+)\s*$} $line -> net x y]} {
    lappend sites $net $x $y
  } elseif {[regexp {^pdn: bump pads of radius ([0-9.]+) um} $line -> value]} {
    set radius $value
  }
}
close $log
if {![llength $sites] || $radius eq ""} {
  error "views: no bump sites or pad radius in $::env(VIEW_BUMP_LOG)"
}

# Cut the supply pins down to the bump sites
# The grid's M9 straps are the supply pins of the layout. In the abstract each
# net keeps, for every bump, the piece of its strap under the pad, so that the
# chip places its bumps there. The database is not written back.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set dbu [$tech getDbUnitsPerMicron]
set pad [expr {round($radius * $dbu)}]
foreach net {VDD VDD_TEL VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "views: the layout has no $net pin"
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set placed 0
  foreach {site_net x y} $sites {
    if {$site_net ne $net} {
      continue
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap ""
    foreach box $straps {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y - $pad >= $y0 && $y + $pad <= $y1} {
        set strap $box
        break
      }
    }
    if {$strap eq ""} {
      error "views: no $net strap on M9 under the whole pad at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 [lindex $strap 0] [expr {$y - $pad}] [lindex $strap 2] [expr {$y + $pad}]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  puts "views: $net pins at $placed bump sites"
}

# Write the abstract and both netlists
write_abstract_lef -bloat_occupied_layers $view_dir/kamakura_tsu.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/kamakura_tsu.v
write_verilog -include_pwr_gnd $view_dir/kamakura_tsu_supplies.v
puts "views: abstract and netlists written"
