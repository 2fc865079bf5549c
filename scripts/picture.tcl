# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Units by module path, each with a highlight group and its colour
# The colours are those of the viewer's highlight groups 0 to 7.
set units {
  ingress       {^u_ingress[./]}                                                 0 #00FF00     "ingress"
  beat_buffer   {^u_beat_buffer[./]}                                             1 #FFFF00     "beat buffer"
  parser        {^u_(parser|csum)[./]}                                           2 #00FFFF     "parser and checksum"
  egress        {^u_(realign|egress)[./]}                                        3 #FF00FF     "realigner and egress"
  record        {^u_(rec_port|clamp_\w+)[./]}                                    4 #FF0000     "record port and clamps"
  registers     {^u_(apb_bridge|regs|power_ctrl|core_reset|core_reset_pclk|apb_reset)[./]} 5 #008000 "APB and registers"
  statistics    {^u_stat_pipe[./]}                                               6 #800080     "statistics pipe"
  telemetry     {^u_tel[./]}                                                     7 #0000FF     "telemetry (PD_TEL)"
}

# Assign cells by name, and the cells of the telemetry fence to the domain
# Placement inserts buffers inside the fence under other names.
set unnamed {}
set cell_count 0
set clock_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  set name [$inst getName]
  if {[regexp {^clkbuf_} $name]} {
    incr clock_count
    continue
  }
  foreach {unit pattern group color caption} $units {
    if {[regexp $pattern $name]} {
      set unit_of($inst) $unit
      break
    }
  }
  set fence [$inst getGroup]
  if {![info exists unit_of($inst)] && $fence ne "NULL" && [$fence getName] eq "PD_TEL"} {
    set unit_of($inst) telemetry
  }
  if {![info exists unit_of($inst)]} {
    lappend unnamed $inst
  }
}
if {$cell_count == 0} {
  puts "picture: no standard cells in $::env(PICTURE_DEF)"
  exit 1
}
set named [array size unit_of]
puts "picture: $cell_count cells, $named named after a unit, $clock_count clock tree buffers"

# List each unnamed cell with its drivers and loads on signal nets
set table {}
foreach inst $unnamed {
  set drivers {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach peer [$net getITerms] {
      set other [$peer getInst]
      if {$other eq $inst} {
        continue
      }
      if {$output && [$peer isInputSignal]} {
        lappend loads $other
      } elseif {!$output && [$peer isOutputSignal]} {
        lappend drivers $other
      }
    }
  }
  lappend table [list $inst [lsort -unique $drivers] [lsort -unique $loads]]
}

# Give a cell the unit of its drivers, or of its loads, where all of them share one
set grown 1
while {$grown} {
  set grown 0
  set remaining {}
  foreach entry $table {
    lassign $entry inst drivers loads
    set found ""
    foreach side [list $drivers $loads] {
      set shared ""
      foreach peer $side {
        if {![info exists unit_of($peer)] || ($shared ne "" && $unit_of($peer) ne $shared)} {
          set shared ""
          break
        }
        set shared $unit_of($peer)
      }
      if {$shared ne ""} {
        set found $shared
        break
      }
    }
    if {$found ne ""} {
      set unit_of($inst) $found
      set grown 1
    } else {
      lappend remaining $entry
    }
  }
  set table $remaining
}
set grown_count [expr {[array size unit_of] - $named}]

# Give the rest the unit that most of their assigned neighbours have
set voted_count 0
foreach entry $table {
  lassign $entry inst drivers loads
  set votes [dict create]
  foreach peer [concat $drivers $loads] {
    if {[info exists unit_of($peer)]} {
      dict incr votes $unit_of($peer)
    }
  }
  if {[dict size $votes]} {
    set unit_of($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
    incr voted_count
  }
}
set grey [expr {$cell_count - [array size unit_of]}]

# Find the middle of each spare group
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> spare_group]} {
    set box [$inst getBBox]
    lappend spare_places($spare_group) [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
puts "picture: [array size spare_places] spare groups marked"

puts [format "picture: %d cells joined by connection, %d by majority, %d left grey (%.1f%%)" \
  $grown_count $voted_count $grey [expr {100.0 * $grey / $cell_count}]]
foreach {unit pattern group color caption} $units {
  set members($unit) 0
}
foreach inst [array names unit_of] {
  incr members($unit_of($inst))
}
foreach {unit pattern group color caption} $units {
  puts [format "picture: %-22s %-12s %6d cells" $caption $color $members($unit)]
}

# Leave room under the die for the legend
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set width [expr {$die_x1 - $die_x0}]
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set resolution [expr {$width / double($pixels)}]
set font_size [expr {max(10, $pixels / 64)}]
set line_height [expr {1.6 * $font_size * $resolution}]
set legend_height [expr {5 * $line_height}]
set fence [$block findRegion PD_TEL]
if {$fence eq "NULL"} {
  puts "picture: no PD_TEL region in $::env(PICTURE_DEF)"
  exit 1
}
set fence_box [lindex [$fence getBoundaries] 0]

# Draw the cells by unit, with the fences and memories outlined, and no nets or grid
proc draw_picture {} {
  global units unit_of die_x0 die_y0 die_x1 die_y1 width resolution font_size line_height legend_height \
    fence_box dbu spare_places
  foreach {unit pattern group color caption} $units {
    set group_of($unit) $group
  }
  foreach inst [array names unit_of] {
    gui::highlight_inst [$inst getName] $group_of($unit_of($inst))
  }
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Misc/Scale bar} visible true

  # Name the fence in its upper left corner
  set margin [expr {0.5 * $line_height}]
  add_label -position [list [expr {[$fence_box xMin] / double($dbu) + $margin}] \
    [expr {[$fence_box yMax] / double($dbu) - $margin}]] -anchor {top left} -color #FFFFFF -size $font_size PD_TEL

  # Mark each spare group with a white cross
  foreach spare_group [array names spare_places] {
    set sum_x 0
    set sum_y 0
    foreach {x y} $spare_places($spare_group) {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $spare_places($spare_group)] / 2}]
    add_label -position [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
      -anchor center -color #FFFFFF -size $font_size +
  }

  # Write the legend in three columns, grey and the spares last
  set captions {}
  foreach {unit pattern group color caption} $units {
    lappend captions $color $caption
  }
  lappend captions #A0A0A0 "clock tree, unassigned"
  if {[array size spare_places]} {
    lappend captions #FFFFFF "+ spare cell group"
  }
  set index 0
  foreach {color caption} $captions {
    set x [expr {$die_x0 + (0.02 + ($index % 3) / 3.0) * $width}]
    set y [expr {$die_y0 - (1 + $index / 3) * $line_height}]
    add_label -position [list $x $y] -anchor {left center} -color $color -size $font_size $caption
    incr index
  }
  save_image -resolution $resolution \
    -area [list $die_x0 [expr {$die_y0 - $legend_height}] $die_x1 $die_y1] $::env(PICTURE)
}

gui::show draw_picture false
if {![file exists $::env(PICTURE)]} {
  puts "picture: no image written"
  exit 1
}
puts "picture: $::env(PICTURE)"
