# Placement checks

# Connect the domain supplies where the cells now stand
source $::env(KTSU_ROOT)/flow/supply_upkeep.tcl

# List the spares
source $::env(KTSU_ROOT)/flow/spares.tcl
check_spares_fixed
write_spare_list $::env(REPORTS_DIR)/spares.tsv

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set ::place_failures 0

proc place_fail {message} {
  puts "place checks: FAIL $message"
  incr ::place_failures
}

# Read the constraints again, logging what they match
# The timer only warns when a query or an exception matches nothing, so the
# warnings of a second reading are counted here.
set sdc_log $::env(REPORTS_DIR)/place_sdc_read.log
log_begin $sdc_log
read_sdc $::env(KTSU_FLOW_SDC)
log_end
set channel [open $sdc_log]
set unmatched 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $line]} {
    puts "place checks: $line"
    incr unmatched
  }
}
close $channel
if {$unmatched} {
  place_fail "$unmatched constraints match nothing"
} else {
  puts "place checks: every constraint matches"
}

# Check for unconstrained endpoints and unclocked registers
# The spare flops' clock pins are tied low, so they are the only unclocked register pins allowed.
set setup_log $::env(REPORTS_DIR)/place_check_setup.log
log_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
log_end
set channel [open $setup_log]
set gaps 0
set spare_clocks 0
set heading ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    if {![string match "*unclocked register*" $heading]} {
      puts "place checks: $heading"
      incr gaps
    }
  } elseif {[string match " *" $line] && [string trim $line] ne ""} {
    if {[string match "*unclocked register*" $heading] && [regexp {^\s*spare_g[0-9]+_flop[0-9]+/CLK$} $line]} {
      incr spare_clocks
    } else {
      puts "place checks: $heading [string trim $line]"
      incr gaps
    }
  }
}
close $channel
set spare_flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^spare_g[0-9]+_flop[0-9]+$}]]
if {$gaps} {
  place_fail "check_setup found $gaps gaps in the constraints"
} elseif {$spare_clocks != $spare_flops} {
  place_fail "check_setup listed $spare_clocks of the $spare_flops spare flop clocks as unclocked"
} else {
  puts "place checks: setup is clean but for $spare_clocks spare flop clocks tied low"
}

# Check the placement
set violations [check_placement -verbose]
if {$violations eq ""} {
  set violations 0
}
if {$violations > 0} {
  place_fail "$violations placement violations"
} else {
  puts "place checks: placement is legal"
}

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    place_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    place_fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    place_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      place_fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "place checks: [llength $macros] macros checked"

# Check that every supply pin is connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {$open_supplies < 20} {
        puts "place checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  place_fail "$open_supplies supply pins are not connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    place_fail "supply [$net getName] is not connected to its grid: $message"
  } else {
    puts "place checks: supply [$net getName] is connected"
  }
}

if {$::place_failures} {
  error "place checks: $::place_failures checks failed"
}
puts "place checks: all passed"
