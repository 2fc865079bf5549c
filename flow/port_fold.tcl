# Port buffer folding

# Fold a lone buffer behind a port's buffer into it
# Repair can put a buffer on the wire between a port's buffer and its only
# load (or its only driver, at an output), after the scan stitch has taken
# such buffers out, and the port then stands behind two. The port's buffer
# takes the wire over, at the larger of the two drives. Ports whose flops stand
# far from their pins keep their repeaters (the ports listed as repeated by the
# port buffer check). An empty or unmatched name would make remove_buffers
# strip every buffer in the design, so the names are plain and the count is
# checked.
proc fold_port_buffers {stage repeated} {
  set block [ord::get_db_block]
  set folded {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $repeated} {
      continue
    }
    set side [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] $side]} {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![regexp {^BUFx([0-9]+)} [[$buffer getMaster] getName] -> drive]} {
      continue
    }
    set inner [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
    if {$inner eq "NULL" || [llength [$inner getBTerms]] || [llength [$inner getITerms]] != 2} {
      continue
    }
    foreach iterm [$inner getITerms] {
      set other [$iterm getInst]
      if {$other eq $buffer || [$other isDoNotTouch]
          || ![regexp {^BUFx([0-9]+)} [[$other getMaster] getName] -> other_drive]} {
        continue
      }
      if {![regexp {^[A-Za-z0-9_]+$} [$other getName]]} {
        error "$stage: second buffer [$other getName] has a name that remove_buffers may not match"
      }
      if {$other_drive > $drive} {
        $buffer swapMaster [$other getMaster]
      }
      puts "$stage: [$bterm getName] takes over the wire of [$other getName]"
      lappend folded [$other getName]
    }
  }
  if {[llength $folded]} {
    set before_count [llength [$block getInsts]]
    remove_buffers {*}$folded
    if {$before_count - [llength [$block getInsts]] != [llength $folded]} {
      error "$stage: remove_buffers took [expr {$before_count - [llength [$block getInsts]]}] cells, not [llength $folded]"
    }
  }
  puts "$stage: [llength $folded] buffers behind port buffers folded into them"
}
