# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_length 1000

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driven_by_tie {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master_name]} {
      return 1
    }
    if {![string match BUF* $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Trace a clock pin back through buffers and gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $output connect $net
  }
  return $net
}

# Place a new port buffer on the core edge next to its pin
# Its port net stays dont_touch from here on, so repair could never shorten it.
proc beside_pin {bterm master} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x $y]
}

proc port_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Count a net's loads through buffers and inverters
proc tree_fanout {net depth} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$depth < 8 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [tree_fanout [$output getNet] [expr {$depth + 1}]]
    } else {
      incr count
    }
  }
  return $count
}

# Find the reset nets
# They run from the reset synchronizers' last stages and the domain's own
# reset registers through buffers, inverters and the gates that fan a reset
# out widely.
proc reset_net_set {block} {
  set nets [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match *reset*.stage2* [$inst getName]] || [string match {*rst_n*$_DFF*} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] || [string match DFF* $master_name] || [[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set out_net [$output getNet]
      if {[regexp {^(BUF|HB|INV)} $master_name] || [tree_fanout $out_net 0] > 32} {
        lappend queue $out_net
      }
    }
  }
  return $nets
}

# Mark the flops whose data input sees a reset net within two gates
proc reset_flop_set {block reset_nets} {
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} {
          continue
        }
        if {[dict exists $reset_nets $net]} {
          dict set flops $inst 1
          set next {}
          break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
          continue
        }
        set driver_inst [$driver getInst]
        if {[string match SDFH* [[$driver_inst getMaster] getName]] || [[$driver_inst getMaster] isBlock]} {
          continue
        }
        foreach input [$driver_inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
      set frontier $next
    }
  }
  return $flops
}

set ::reset_flops [reset_flop_set $block [reset_net_set $block]]
puts "scan stitch: [dict size $::reset_flops] scan flops with a reset"

proc ends_on_reset {member} {
  set inst [lindex $member 0]
  expr {[dict exists $::reset_flops $inst] && ![string match *.stage1* [$inst getName]]}
}

proc reset_members {part} {
  set found {}
  foreach member $part {
    if {[ends_on_reset $member]} {
      lappend found $member
    }
  }
  return $found
}

proc lend_reset_flops {parts} {
  for {set strip 0} {$strip < [llength $parts]} {incr strip} {
    set part [lindex $parts $strip]
    if {[llength $part] == 0 || [llength [reset_members $part]]} {
      continue
    }
    lassign [lindex $part end] last_inst x y
    set best ""
    foreach donor_strip [lsearch -all [lmap p $parts {expr {[llength [reset_members $p]] > 1}}] 1] {
      foreach member [reset_members [lindex $parts $donor_strip]] {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $donor_strip $member]
        }
      }
    }
    if {$best eq ""} {
      error "scan stitch: no flop with a reset left to end strip $strip on"
    }
    lassign $best distance donor_strip member
    set donor [lindex $parts $donor_strip]
    lset parts $donor_strip [lreplace $donor [lsearch -exact $donor $member] [lsearch -exact $donor $member]]
    lset parts $strip [concat $part [list $member]]
    puts "scan stitch: strip $strip borrows [[lindex $member 0] getName] from strip $donor_strip"
  }
  return $parts
}

# Group the scan flops by clock and power domain
set groups [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  set domain [expr {[string match u_tel.* [$inst getName]] ? "tel" : "main"}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend groups "$clock $domain" [list $inst $x $y]
  incr flops
}
puts "scan stitch: $flops scan flops"

# Give each group its scan ports
set plan {
  {clk main 0 24}
  {clk tel 25 30}
  {pclk main 31 31}
}
foreach key [dict keys $groups] {
  set known 0
  foreach entry $plan {
    if {$key eq [lrange $entry 0 1]} {
      set known 1
    }
  }
  if {!$known} {
    error "scan stitch: [llength [dict get $groups $key]] flops on clock and domain '$key' have no chains"
  }
}

# Buffer scan ports with the cell that placement put at the other ports
set port_buffer [$db findMaster [lindex $::env(BUFFER_PORTS_ARGS) end]]
if {$port_buffer eq "NULL"} {
  error "scan stitch: no port buffer cell in BUFFER_PORTS_ARGS ($::env(BUFFER_PORTS_ARGS))"
}

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file "chain\tposition\tinstance\tclock\tdomain"
set tie_fixes 0
foreach entry $plan {
  lassign $entry clock domain first last
  set key "$clock $domain"
  if {![dict exists $groups $key]} {
    puts "scan stitch: no flops on $clock in $domain, chains $first to $last stay empty"
    continue
  }
  set members [lsort -integer -index 1 [dict get $groups $key]]
  set count [expr {$last - $first + 1}]
  set total [llength $members]
  if {$total > $count * $max_length} {
    error "scan stitch: $total flops on $key do not fit $count chains of $max_length"
  }

  # Order the ports from west to east
  set ports {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend ports [list $index [port_x $block "scan_in\[$index\]"]]
  }
  set ports [lsort -integer -index 1 $ports]

  # Cut the group into strips from west to east
  set parts {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set start [expr {$strip * $total / $count}]
    set stop [expr {($strip + 1) * $total / $count - 1}]
    lappend parts [lrange $members $start $stop]
  }

  # Lend a reset flop to each strip that has none
  # The nearest one is taken from a strip that keeps at least one.
  set parts [lend_reset_flops $parts]

  for {set strip 0} {$strip < $count} {incr strip} {
    set index [lindex $ports $strip 0]
    set part [lindex $parts $strip]
    if {[llength $part] == 0} {
      continue
    }

    # Run down the west half and back up the east half
    # Both ports are on the north edge, so the chain starts and ends there.
    set half [expr {([llength $part] + 1) / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $part $half end]]
    set order [concat $down $up]

    # End the chain on a flop with a reset
    # Its known value after reset keeps scan_out from staying unknown in a
    # four-state run. A synchronizer's first stage never ends a chain.
    set end [expr {[llength $order] - 1}]
    set candidate $end
    while {$candidate >= 0} {
      set inst [lindex $order $candidate 0]
      if {[dict exists $::reset_flops $inst] && ![string match *.stage1* [$inst getName]]} {
        break
      }
      incr candidate -1
    }
    if {$candidate < 0} {
      error "scan stitch: chain $index holds no flop with a reset to end on"
    }
    if {$candidate != $end} {
      set moved [lindex $order $candidate]
      set order [concat [lreplace $order $candidate $candidate] [list $moved]]
    }

    # Connect scan_in, each QN to the next SI
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    # Buffer the port at its pin
    # Every switching port meets a buffer, and the wire on to the first flop pads its hold.
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    $buffer setLocation {*}[beside_pin $scan_in $port_buffer]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $previous
    set position 0
    foreach member $order {
      set inst [lindex $member 0]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $block $inst]
      puts $chain_file "$index\t$position\t[$inst getName]\t$clock\t$domain"
      incr position
    }
    set last_inst [lindex $order end 0]

    # Connect the chain's end to scan_out
    # The RTL ties these outputs low: main and pclk chains replace the tie at the
    # port, telemetry chains feed the input of their scan_out clamp.
    set port [$block findBTerm "scan_out\[$index\]"]
    set sink $port
    set net [$port getNet]
    if {$net eq "NULL"} {
      error "scan stitch: scan_out\[$index\] has no net"
    }
    while {1} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        error "scan stitch: scan_out\[$index\] has no driver"
      }
      set driver_inst [$driver getInst]
      if {![string match BUF* [[$driver_inst getMaster] getName]]} {
        break
      }
      set sink [$driver_inst findITerm A]
      set net [$sink getNet]
    }
    set driver_master [[$driver_inst getMaster] getName]
    if {$domain eq "tel"} {
      if {![string match AND2* $driver_master]} {
        error "scan stitch: scan_out\[$index\] comes from $driver_master, not its clamp"
      }
      set sink ""
      foreach clamp_input [$driver_inst getITerms] {
        if {[$clamp_input isInputSignal] && [driven_by_tie [$clamp_input getNet]]} {
          set sink $clamp_input
        }
      }
      if {$sink eq ""} {
        error "scan stitch: the clamp [$driver_inst getName] has no constant input"
      }
      # Buffer the port after the clamp, on the main rail, where nothing else does
      set clamp_output [$driver_inst findITerm Y]
      set port_net [$clamp_output getNet]
      if {[llength [$port_net getBTerms]] > 0} {
        $clamp_output disconnect
        set clamped [odb::dbNet_create $block "scan_out_clamped_$index"]
        $clamp_output connect $clamped
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
        $buffer setLocation {*}[beside_pin $port $port_buffer]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $clamped
        [$buffer findITerm Y] connect $port_net
      }
      [$sink getNet] setDoNotTouch 0
      $sink disconnect
      $sink connect $previous
    } elseif {[string match TIE* $driver_master]} {
      if {$sink eq $port} {
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
        $buffer setLocation {*}[beside_pin $port $port_buffer]
        $buffer setPlacementStatus PLACED
        $driver disconnect
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $previous
      } else {
        $sink disconnect
        $sink connect $previous
      }
    } else {
      error "scan stitch: scan_out\[$index\] comes from $driver_master, not a tie"
    }
    incr tie_fixes
    puts "scan stitch: chain $index on $clock in $domain, [llength $order] flops, ends at [$last_inst getName]"
  }
}
close $chain_file
puts "scan stitch: $tie_fixes chains stitched"

# Remove ties and buffers left without loads
set removed 1
set dead 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {(![string match TIE* $master_name] && ![string match BUF* $master_name]) || [string match spare_g* [$inst getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
    incr dead
  }
}
puts "scan stitch: $dead unloaded ties and buffers removed"

# Connect the new buffers' supplies
global_connect

# Keep each port's buffer as it stands
# Repair would otherwise resize a port buffer into a delay cell, remove it or
# rebuild it as two inverters, and hold repair and repair_design would put a
# second cell on the port net. Both the port net and its buffer stay
# dont_touch through the ECO, so hold padding lands behind the buffer.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept 0
set restored 0
set doubled {}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set master_name [[[[lindex $iterms 0] getInst] getMaster] getName]
  if {[llength $iterms] == 1 && [string match TIE* $master_name]} {
    continue
  }
  set side [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]

  # Restore a port buffer that timing-driven placement made a delay cell
  if {[llength $iterms] == 1 && [string match HB* $master_name] && [[lindex $iterms 0] $side]} {
    [[lindex $iterms 0] getInst] swapMaster $port_buffer
    set master_name [$port_buffer getName]
    incr restored
  }
  if {[llength $iterms] != 1 || ![string match BUFx* $master_name] || ![[lindex $iterms 0] $side]} {
    lappend unbuffered [$bterm getName]
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr kept

  # Find a buffer that timing-driven placement put behind the port buffer alone
  set inner [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
  if {$inner eq "NULL" || [llength [$inner getBTerms]] || [llength [$inner getITerms]] != 2} {
    continue
  }
  foreach iterm [$inner getITerms] {
    set other [$iterm getInst]
    if {$other ne $buffer && [regexp {^(BUF|HB)} [[$other getMaster] getName]] && ![$other isDoNotTouch]} {
      lappend doubled [$other getName]
    }
  }
}
puts "scan stitch: $kept port buffers kept as they are, $restored of them restored from delay cells"

# Take those second buffers out
# An empty or unmatched name would make remove_buffers strip every buffer in
# the design, so the names are plain and the count is checked.
if {[llength $doubled]} {
  foreach name $doubled {
    if {![regexp {^[A-Za-z0-9_]+$} $name]} {
      error "scan stitch: second buffer $name has a name that remove_buffers may not match"
    }
  }
  set before_count [llength [$block getInsts]]
  remove_buffers {*}$doubled
  if {$before_count - [llength [$block getInsts]] != [llength $doubled]} {
    error "scan stitch: remove_buffers took [expr {$before_count - [llength [$block getInsts]]}] cells, not [llength $doubled]"
  }
}
puts "scan stitch: [llength $doubled] second buffers behind port buffers removed"
if {[llength $unbuffered]} {
  puts "scan stitch: [llength $unbuffered] ports without a buffer of their own, such as [lrange $unbuffered 0 4]"
}
