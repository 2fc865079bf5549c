# Timing ECO on the routed layout

# Load both corners and the routed design
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clamp_drivers_kept 1
source $::env(KTSU_ROOT)/flow/clamp_nets.tcl

# Time with sign-off's parasitics
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Record each net's pins and their places
# A net whose pins change or move loses its wires, so that the router lays it again.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}
set before [dict create]
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Repair slew, capacitance, setup and hold
remove_fillers
global_route -start_incremental

# Give every port without a buffer one of its own
# A lone BUFx cell on a port's net is taken as that port's buffer, whatever its
# size. Any other cell there, a delay cell included, gets a buffer between it
# and the port. Clock inputs, unread inputs and outputs tied to a constant need
# none.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  set side [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] $side]} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUFx* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Fold a lone repair buffer behind a port's buffer into it
source $::env(KTSU_ROOT)/flow/port_fold.tcl
fold_port_buffers eco $::env(KTSU_REPEATED_PORTS)

set port_buffers 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[port_buffer $bterm] eq ""} {
    if {[$bterm getIoType] eq "INPUT" || [llength $iterms] == 1} {
      insert_buffer -net $name -buffer_cell $::env(ECO_PORT_BUFFER) -buffer_name eco_port -net_name eco_port
    } else {
      insert_buffer -load_pins [get_ports $name] -buffer_cell $::env(ECO_PORT_BUFFER) -buffer_name eco_port -net_name eco_port
    }
    incr port_buffers
  }

  # Keep repair off the port's net and buffer
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    error "eco: port $name still has no buffer of its own"
  }
  $buffer setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  incr kept
}
puts "eco: $port_buffers ports buffered, $kept port buffers in all"
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Repair the ends under the hold target, then pad what repair left
# With sign-off's parasitics loaded, repair aims at the target itself and pads
# no end that already meets it.
repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET) {*}$::env(HOLD_REPAIR_ARGS)
set padded 0
set hold_paths [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_FLOOR) -group_path_count 5000 -endpoint_path_count 1]

# Pad ends fed from input ports to a wider floor
# Sign-off takes a port's reference arrival from a register of the tree, and
# the flow's constraints take the mean arrival. On the first layout with a
# buffer at every pin, scan_in[30] read 4.7 ps here and 3.3 ps at sign-off.
foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max $::env(ECO_PORT_HOLD_FLOOR) \
                -group_path_count 5000 -endpoint_path_count 1] {
  if {[get_property $path slack] >= $::env(ECO_HOLD_FLOOR)} {
    lappend hold_paths $path
  }
}
foreach path $hold_paths {
  set pin [get_full_name [get_property $path endpoint]]
  set port [$block findBTerm $pin]
  if {$port ne "NULL"} {
    # Pad an output port ahead of its buffer, whose net repair may not touch
    set buffer [port_buffer $port]
    if {$buffer eq ""} {
      error "eco: hold end $pin is a port without a buffer"
    }
    set pin "[$buffer getName]/A"
  } elseif {[get_property [get_pins $pin] direction] ne "input"} {
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
  incr padded
}
puts "eco: hold target $::env(ECO_HOLD_TARGET) ps, ends under $::env(ECO_HOLD_FLOOR) ps padded"
puts "eco: $padded hold ends padded with delay cells"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
report_worst_slack -max
report_worst_slack -min

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_places [$inst getName]]
      && [dict get $before_places [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(KTSU_ROOT)/flow/fence_upkeep.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
source $::env(KTSU_ROOT)/flow/supply_upkeep.tcl

# Drop the wires of every touched net
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"

# Route the changes and fill the rows
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(KTSU_ROOT)/flow/supply_upkeep.tcl
check_placement -verbose

estimate_parasitics -global_routing
puts "eco: after, on global-route estimates"
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_END_ODB)
write_sdc -no_timestamp $::env(ECO_END_SDC)
