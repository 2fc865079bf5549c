# Domain output nets

# Keep repair off the nets from the domain to its clamps
# A buffer on such a net would stand on the main rail ahead of the clamp and
# carry an unclamped value when the domain is off. The clamps are placed at the
# fence edge, so the nets stay short without buffers.
set block [ord::get_db_block]
set tel_group [$block findGroup PD_TEL]

# The same cell with at least twice the unit drive, or the cell itself
# Repair leaves these nets alone, so a weak driver in the domain would reach
# a clamp in the north strip with a slow edge.
proc strong_master {master} {
  if {![regexp {^(.*?)x(p[0-9]+|1|1p5)(_ASAP7_.*)$} [$master getName] -> base drive suffix]} {
    return $master
  }
  foreach drive {2 3 4} {
    set stronger [[ord::get_db] findMaster "${base}x${drive}${suffix}"]
    if {$stronger ne "NULL"} {
      return $stronger
    }
  }
  return $master
}
set resized 0
set clamp_nets 0
set main_buffers 0
foreach inst [$block getInsts] {
  if {![string match u_clamp_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }

    # Walk back through buffers to the driver
    set net [$iterm getNet]
    set path {}
    set outside {}
    set from_domain 0
    for {set depth 0} {$depth < 16} {incr depth} {
      lappend path $net
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match u_tel.* [$driver getName]]} {
        set from_domain 1
        if {![info exists ::clamp_drivers_kept]} {
          set stronger [strong_master [$driver getMaster]]
          if {$stronger ne [$driver getMaster]} {
            $driver swapMaster $stronger
            incr resized
          }
        }
        break
      }
      if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        break
      }
      if {[$driver getGroup] ne $tel_group} {
        lappend outside [$driver getName]
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
    if {!$from_domain} {
      continue
    }
    foreach name $outside {
      puts "clamp nets: main-rail $name stands between the domain and [$inst getName]"
      incr main_buffers
    }
    foreach path_net $path {
      set_dont_touch [$path_net getName]
      incr clamp_nets
    }
  }
}
puts "clamp nets: $clamp_nets nets from the domain to its clamps kept as they are, $resized weak drivers in the domain made stronger"
if {$main_buffers} {
  error "clamp nets: $main_buffers main-rail buffers between the domain and its clamps"
}
