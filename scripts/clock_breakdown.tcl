# Clock tree cells and sinks with their arrivals

# Read the slow corner with sign-off's parasitics, or a saved stage of the flow
# with placement estimates (CLOCK_ODB), to judge a tree at the tree step
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CLOCK_ODB)]} {
  read_db $::env(CLOCK_ODB)
} else {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# The tree's own delay, as the targets read it, comes without the constraints' derates (CLOCK_DERATE 0)
if {[info exists ::env(CLOCK_DERATE)] && $::env(CLOCK_DERATE) eq "0"} {
  unset_timing_derate
  puts "clock breakdown: timing derates removed"
}
if {[info exists ::env(CLOCK_ODB)]} {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}

set clock_name $::env(CLOCK_NAME)
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc place_of {block dbu name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock breakdown: no placed instance $name"
  }
  set box [$inst getBBox]
  return [list [format %.3f [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]] \
              [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

proc arrival_of {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {$value eq "" || ![string is double -strict $value] || $value > 1e9} {
    error "clock breakdown: no $edge arrival at [get_full_name $pin]"
  }
  return [format %.2f $value]
}

proc slew_of {pin edge} {
  return [format %.2f [get_property $pin slew_max_$edge]]
}

# Find the clock's root net at its port
set port [get_ports -quiet $clock_name]
if {$port eq ""} {
  error "clock breakdown: no port $clock_name"
}
set root_net [get_nets -of_objects $port]
set bterm [$block findBTerm $clock_name]
set port_box [$bterm getBBox]
set port_x [format %.3f [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]]
set port_y [format %.3f [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
puts "clock breakdown: $clock_name enters at ($port_x, $port_y) um on net [get_full_name $root_net]"

# Walk the tree from the port
# Each entry holds a net, the tree cell that drives it, its level, the gates
# above it and the edge that carries the clock's rising edge there.
set cell_handle [open $out_dir/tree_cells.tsv w]
puts $cell_handle [join {cell master kind x_um y_um level parent gates_above in_net out_net in_arrival_ps in_slew_ps \
  out_arrival_ps out_slew_ps fanout load_ff wire_ff} \t]
set sink_handle [open $out_dir/sinks.tsv w]
puts $sink_handle [join {pin master kind x_um y_um level driver gate arrival_ps slew_ps edge} \t]
puts $cell_handle [join [list port port port $port_x $port_y 0 - 0 - [get_full_name $root_net] 0.00 0.00 0.00 \
  [slew_of $port rise] [llength [get_pins -of_objects $root_net -filter "direction == input"]] \
  [format %.3f [get_property $root_net capacitance]] [format %.3f [get_property $root_net wire_capacitance]]] \t]

set frontier [list [list $root_net port 0 - rise]]
set cells 0
set sinks 0
set others 0
set register_pins 0
while {[llength $frontier] > 0} {
  set frontier_next {}
  foreach entry $frontier {
    lassign $entry net driver level gate edge
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      lassign [place_of $block $dbu $name] x y
      set pin_name [get_full_name $pin]
      set tree_kind ""
      if {[get_property $inst is_clock_gate] && [get_property $pin is_clock]} {
        set tree_kind gate
      } elseif {[get_property $inst is_buffer]} {
        set tree_kind buffer
      } elseif {[get_property $inst is_inverter]} {
        set tree_kind inverter
      }
      if {$tree_kind ne ""} {
        set out_pins [get_pins -of_objects $inst -filter "direction == output"]
        if {[llength $out_pins] != 1} {
          error "clock breakdown: $name has [llength $out_pins] outputs"
        }
        set out_pin [lindex $out_pins 0]
        set out_net [get_nets -of_objects $out_pin]
        set out_edge $edge
        if {$tree_kind eq "inverter"} {
          set out_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set loads [get_pins -quiet -of_objects $out_net -filter "direction == input"]
        set row [list $name $master $tree_kind $x $y [expr {$level + 1}] $driver \
          [expr {$gate eq "-" ? 0 : [llength [split $gate ,]]}] [get_full_name $net] [get_full_name $out_net] \
          [arrival_of $pin $edge] [slew_of $pin $edge] [arrival_of $out_pin $out_edge] [slew_of $out_pin $out_edge] \
          [llength $loads] [format %.3f [get_property $out_net capacitance]] \
          [format %.3f [get_property $out_net wire_capacitance]]]
        puts $cell_handle [join $row \t]
        set below_gate $gate
        if {$tree_kind eq "gate"} {
          set below_gate [expr {$gate eq "-" ? $name : "$gate,$name"}]
        }
        lappend frontier_next [list $out_net $name [expr {$level + 1}] $below_gate $out_edge]
        incr cells
        continue
      }

      # A sink is a register or memory clock pin, anything else is listed as other
      set register_pin [get_property $pin is_register_clock]
      if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        set kind memory
      } elseif {$register_pin} {
        set kind register
      } else {
        set kind other
        incr others
      }
      incr register_pins $register_pin
      set nearest [lindex [split $gate ,] end]
      if {$nearest eq ""} {
        set nearest -
      }
      set arrival NA
      set slew NA
      if {$kind ne "other"} {
        set arrival [arrival_of $pin $edge]
        set slew [slew_of $pin $edge]
      }
      puts $sink_handle [join [list $pin_name $master $kind $x $y $level $driver $nearest $arrival $slew $edge] \t]
      incr sinks
      if {$sinks % 5000 == 0} {
        puts "clock breakdown: $sinks sinks read"
      }
    }
  }
  set frontier $frontier_next
}
close $cell_handle
close $sink_handle
puts "clock breakdown: $cells tree cells, $sinks sinks ($others neither register nor memory clock pins)"

# Check the walk against the timer's own register clock pins
set timer_pins [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_register_clock == 1"]
set timer_count [llength $timer_pins]
if {$timer_count != $register_pins} {
  error "clock breakdown: the timer clocks $timer_count register pins by $clock_name, the walk reached $register_pins"
}
puts "clock breakdown: the walk reached all $timer_count register clock pins of $clock_name"
puts "clock breakdown: written to $out_dir"
