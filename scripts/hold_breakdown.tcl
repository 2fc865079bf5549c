# Hold slack and clock skew at the ends of the hold buffer strings

# Read both corners with sign-off's parasitics
define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(HOLD_SLOW_SPEF)
read_spef -corner fast $::env(HOLD_FAST_SPEF)

# Read the strings
set strings {}
set handle [open $::env(HOLD_STRINGS)]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line \t] head buffers depth kind ends
  lappend strings [list $head $buffers $kind [split $ends ,]]
}
close $handle
puts "hold breakdown: [llength $strings] strings"

# Take each end's worst hold path at each corner
# The string's own delay is the arrival at its end less the arrival at its
# head, so the slack before repair is the slack less that delay.
set out [open $::env(HOLD_OUT) w]
puts $out "head\tbuffers\tend_kind\tend\tslack_slow_ps\tslack_fast_ps\tdelay_slow_ps\tdelay_fast_ps\tskew_ps"
set done 0
foreach entry $strings {
  lassign $entry head buffers kind ends
  set end [lindex $ends 0]
  if {$end eq "" || [string first / $end] < 0} {
    continue
  }
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    error "hold breakdown: no pin $end"
  }
  set head_pin "$head/A"
  set row [list $head $buffers $kind $end]
  set delays {}
  set to [expr {$kind eq "logic" ? "-through" : "-to"}]
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min $to $pin -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      lappend row NA
      lappend delays NA
      continue
    }
    lappend row [format %.2f [get_property $path slack]]
    set head_arrival ""
    set end_arrival ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq $head_pin} {
        set head_arrival [get_property $point arrival]
      }
      if {$name eq $end} {
        set end_arrival [get_property $point arrival]
      }
    }
    if {$head_arrival eq "" || $end_arrival eq ""} {
      lappend delays NA
    } else {
      lappend delays [format %.2f [expr {$end_arrival - $head_arrival}]]
    }
  }
  lappend row {*}$delays

  # Skew between the launching and the capturing flop of a shift path
  # A chain's first flop is launched from its scan port, which has no skew.
  set skew NA
  if {$kind eq "scan input"} {
    set capture [string range $end 0 [expr {[string last / $end] - 1}]]
    set path [lindex [find_timing_paths -path_delay min -to $pin -corner fast -group_path_count 1] 0]
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] >= 0} {
      set launch [string range $start 0 [expr {[string last / $start] - 1}]]
      set launch_clock [get_property [get_pins $launch/CLK] arrival_min_rise]
      set capture_clock [get_property [get_pins $capture/CLK] arrival_min_rise]
      set skew [format %.2f [expr {$capture_clock - $launch_clock}]]
    }
  }
  lappend row $skew
  puts $out [join $row \t]
  incr done
  if {$done % 2000 == 0} {
    puts "hold breakdown: $done strings timed"
  }
}
close $out
puts "hold breakdown: $done strings timed, written to $::env(HOLD_OUT)"
