# One path of a sign-off run, timed again with that run's layout and parasitics
# Reads a whole or timing run's layout (REPORT_DEF), slow-corner parasitics
# (REPORT_SPEF) and a mode's constraints (REPORT_SDC), and reports the worst
# setup path at the slow corner from each pin of REPORT_FROM to the pin of
# REPORT_TO in the same place, with the clock paths expanded, so that two
# layouts can be compared path by path. A pin that is not found stops it.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
foreach from $::env(REPORT_FROM) to $::env(REPORT_TO) {
  set from_pins [get_pins -quiet $from]
  set to_pins [get_pins -quiet $to]
  if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
    error "report path: no pin $from or $to"
  }
  report_checks -path_delay max -from $from_pins -to $to_pins -format full_clock_expanded -digits 4
}
