# Slow model written before the parasitics are read
# It takes the timing settings of the models of make views (VIEW_TIMING_SETUP).

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(VIEW_TIMING_SETUP)
write_timing_model -library_name kamakura_tsu_slow $::env(VIEW_MODEL)
puts "views model case: model without parasitics written to $::env(VIEW_MODEL)"
