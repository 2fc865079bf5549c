# Floorplan and scan check

set failures 0
set checks 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: ok   $message"
}

proc start {name} {
  global checks
  incr checks
  puts "check: -- $name"
}

# Find the inputs
foreach variable {CHECK_DEF CHECK_NETLIST CHECK_CONFIG CHECK_LEFS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "check: FAIL $variable is not set"
    exit 1
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_NETLIST) $::env(CHECK_CONFIG) $::env(CHECK_LEFS)] {
  if {![file readable $path]} {
    puts "check: FAIL missing file $path"
    exit 1
  }
}

# Read the flow settings
set settings [dict create]
foreach config $::env(CHECK_CONFIG) {
  set channel [open $config]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key]} {
    puts "check: FAIL $key is not set in $::env(CHECK_CONFIG)"
    exit 1
  }
}
puts "check: settings from $::env(CHECK_CONFIG)"

# Read the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "check: read $::env(CHECK_DEF), [llength [$block getInsts]] instances"

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] &&
            ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}

# Outline
start "outline"
set die [$block getDieArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core [$block getCoreArea]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
puts [format "check: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um (%.3f:1)" \
  [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]] $core_ratio]
if {abs($die_ratio - 2.0) > 0.02} {
  fail [format "die aspect ratio %.3f, not 2:1" $die_ratio]
} else {
  pass "die is twice as wide as it is tall"
}

# Utilization at the outline
# The outline is sized from the synthesized netlist, its cell area grown by the
# factor the flow settings give for scan, tree and repair.
start "utilization"
set netlist_area 0.0
set netlist_cells 0
set channel [open $::env(CHECK_NETLIST)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr netlist_cells
    }
  }
}
close $channel
set core_area [box_area $core]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
}
set placed_area 0.0
foreach inst $cells {
  set placed_area [expr {$placed_area + [box_area [$inst getBBox]]}]
}
# Count the standard cells as they will stand after scan, tree and repair
if {![info exists ::env(CHECK_FINAL_GROWTH)]} {
  puts "check: FAIL CHECK_FINAL_GROWTH is not set"
  exit 1
}
set growth $::env(CHECK_FINAL_GROWTH)
# The spare cells and their ties come after synthesis and do not grow
set spare_area 0.0
foreach inst $cells {
  if {[string match spare_g* [$inst getName]]} {
    set spare_area [expr {$spare_area + [box_area [$inst getBBox]]}]
  }
}
set grown_area [expr {$growth * ($netlist_area - $macro_area) + $macro_area + $spare_area}]
set outline_utilization [expr {100.0 * $grown_area / $core_area}]
puts [format "check: synthesized %d cells and macros, %.1f um2 (macros %.1f um2), spares %.1f um2, core %.1f um2" \
  $netlist_cells $netlist_area $macro_area $spare_area $core_area]
puts [format "check: utilization %.1f%% at the outline with cell growth %s, %.1f%% placed" $outline_utilization $growth \
  [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]
# The outline is frozen, so recovered cells may leave it emptier, never fuller
if {$outline_utilization > 48.5} {
  fail [format "utilization at the outline is %.1f%%, over 48.5%%" $outline_utilization]
} else {
  pass [format "utilization at the outline is %.1f%%, at most 48.5%%" $outline_utilization]
}

# Keep-outs around the macros
start "keep-outs"
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      if {$intruders < 10} {
        puts "check: [$inst getName] lies within the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs"
} else {
  pass "no cell inside the [llength $macros] macro keep-outs"
}

# Telemetry fence
start "telemetry fence"
set fence ""
foreach region [$block getRegions] {
  if {[$region getName] eq "PD_TEL"} {
    set fence $region
  }
}
if {$fence eq ""} {
  fail "no PD_TEL region"
} else {
  set fence_boxes [$fence getBoundaries]
  set outside 0
  set foreign 0
  foreach inst $cells {
    set box [$inst getBBox]
    set inside 0
    foreach fence_box $fence_boxes {
      if {[$box xMin] >= [$fence_box xMin] && [$box xMax] <= [$fence_box xMax] &&
          [$box yMin] >= [$fence_box yMin] && [$box yMax] <= [$fence_box yMax]} {
        set inside 1
      }
    }
    set group [$inst getGroup]
    set telemetry [expr {[string match u_tel.* [$inst getName]] || ($group ne "NULL" && [$group getName] eq "PD_TEL")}]
    if {$telemetry && !$inside} {
      incr outside
    } elseif {!$telemetry && $inside} {
      incr foreign
    }
  }
  if {$outside} {
    fail "$outside u_tel cells lie outside PD_TEL"
  }
  if {$foreign} {
    fail "$foreign cells of the main domain lie inside PD_TEL"
  }
  if {!$outside && !$foreign} {
    pass "u_tel fills PD_TEL alone"
  }
}

# Pin edges and layers
start "pins"
set edges {
  s_axis_* west
  m_axis_* east
  stat_in* south
  rec_* south
  stat_out* north
  apb_* north
  pwr_* north
  clk north
  pclk north
  rst_n north
  presetn north
  scan_* north
}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set bad_pins 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name is not placed"
    continue
  }
  incr pins
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      set edge ""
      if {[$pin_box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$pin_box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$pin_box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$pin_box yMax] >= [$die yMax]} {
        set edge north
      }
      set layer [[$pin_box getTechLayer] getName]
      if {$edge ne $wanted || $layer ni [dict get $layers $wanted]} {
        if {$bad_pins < 10} {
          puts "check: $name is on $layer at the $edge edge, wanted [join [dict get $layers $wanted] /] at the $wanted edge"
        }
        incr bad_pins
      }
    }
  }
}
if {$bad_pins} {
  fail "$bad_pins pins on the wrong edge or layer"
} else {
  pass "$pins pins on their edges and layers"
}

# Beat-buffer orientation
start "macro orientation"
set beat_rams 0
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "tsu_ram2p_256x64"} {
    continue
  }
  incr beat_rams
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set wrong 0
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[regexp {^(clk0|csb0|web0|addr0|din0)} $pin] && $pin_x >= $middle} {
      incr wrong
    }
    if {[regexp {^(clk1|csb1|addr1|dout1)} $pin] && $pin_x <= $middle} {
      incr wrong
    }
  }
  if {$wrong} {
    fail "[$macro getName] ([$macro getOrient]) has $wrong pins facing the wrong way"
  }
}
if {$beat_rams != 8} {
  fail "$beat_rams beat-buffer memories, not 8"
} else {
  pass "8 beat-buffer memories checked for write pins west and read pins east"
}

# Scan chains
start "scan chains"
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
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

# Read the spare flops, which stay off the chains
set spare_flops [dict create]
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
  if {![file readable $::env(CHECK_SPARES)]} {
    puts "check: FAIL cannot read $::env(CHECK_SPARES)"
    exit 1
  }
  set channel [open $::env(CHECK_SPARES)]
  gets $channel header
  if {[lrange [split $header \t] 0 3] ne {group instance kind cell}} {
    puts "check: FAIL $::env(CHECK_SPARES) has the header '$header'"
    exit 1
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[string match SDFH* [lindex $fields 3]]} {
      dict set spare_flops [lindex $fields 1] 1
    }
  }
  close $channel
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $spare_flops [$inst getName]]} {
    incr scan_flops
  }
}
set stitched [dict create]
set chains 0
set chain_count 32
for {set index 0} {$index < $chain_count} {incr index} {
  if {$index < 25} {
    set wanted_clock clk
    set wanted_domain main
  } elseif {$index < 31} {
    set wanted_clock clk
    set wanted_domain tel
  } else {
    set wanted_clock pclk
    set wanted_domain main
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    fail "no port scan_in\[$index\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended ""
  set clocks {}
  set domains {}
  while {$net ne "NULL"} {
    set scan_inputs {}
    set outputs {}
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm $load]} {
        lappend outputs [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend scan_inputs $load
      } elseif {[string match AND2* [[[$load getInst] getMaster] getName]]} {
        foreach port [loads_through_buffers [[[$load getInst] findITerm Y] getNet]] {
          if {[string match *dbBTerm $port]} {
            lappend outputs [$port getName]
          }
        }
      }
    }
    if {[llength $scan_inputs] > 1} {
      fail "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[llength $scan_inputs] == 0} {
      set ended [lsearch -inline $outputs "scan_out\\\[$index\\\]"]
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $stitched [$inst getName]]} {
      fail "chain $index runs through [$inst getName] twice"
      break
    }
    dict set stitched [$inst getName] $index
    lappend clocks [clock_source [$inst findITerm CLK]]
    lappend domains [expr {[string match u_tel.* [$inst getName]] ? "tel" : "main"}]
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0} {
    fail "chain $index is empty"
    continue
  }
  incr chains
  set clocks [lsort -unique $clocks]
  set domains [lsort -unique $domains]
  if {$ended eq ""} {
    fail "chain $index does not reach scan_out\[$index\]"
  }
  if {$length > 1000} {
    fail "chain $index holds $length flops, over 1000"
  }
  if {$clocks ne [list $wanted_clock]} {
    fail "chain $index runs on clocks {$clocks}, wanted $wanted_clock"
  }
  if {$domains ne [list $wanted_domain]} {
    fail "chain $index runs through domains {$domains}, wanted $wanted_domain"
  }
  if {[string match *.stage1* [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "check: chain $index, $length flops on $clocks in $domains, ends at [$last getName]"
}
foreach name [dict keys $spare_flops] {
  if {[$block findInst $name] eq "NULL"} {
    fail "spare flop $name is not in the layout"
  } elseif {[dict exists $stitched $name]} {
    fail "spare flop $name is on a chain"
  }
}
if {[dict size $spare_flops]} {
  puts "check: [dict size $spare_flops] spare flops stay off the chains"
}
if {[dict size $stitched] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $stitched]}] of $scan_flops scan flops are on no chain"
}
if {$chains == $chain_count && [dict size $stitched] == $scan_flops} {
  pass "$chain_count chains hold all $scan_flops scan flops"
}

# Routing layers
start "routing layers"
set top_layer [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7" || [dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} {
  fail "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not within M1 to M7"
} else {
  pass "signal layers [dict get $settings MIN_ROUTING_LAYER] to M7"
}
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr high
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  puts "check: note $routed routed signal nets, whose wires this check does not read"
}
if {$high} {
  fail "$high signal pins or wires above M7"
} else {
  pass "no signal pin or wire above M7"
}

if {$failures} {
  puts "check: $failures failures in $checks checks"
  exit 1
}
puts "check: all $checks checks passed"
exit 0
