# Repair after global routing

source $::env(KTSU_ROOT)/flow/clamp_nets.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
global_route -start_incremental
repair_design_helper
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

# Give spare setup slack back as power, then restore the setup margin
# Recovery makes cells smaller or slower in threshold voltage, and removes
# buffers, wherever there is slack, down to a few ps on many paths. Setup
# repair then buys back KTSU_RECOVER_SETUP_MARGIN where it is needed, since
# global-route estimates read about 12 ps worse than sign-off. The port
# buffers are kept out of it, because every switching port needs one.
set port_buffers [get_cells -quiet {input* output* scan_in_buffer_* scan_out_buffer_*}]
set_dont_touch $port_buffers
repair_timing -recover_power 100
unset_dont_touch $port_buffers
report_worst_slack -max
repair_timing -setup -setup_margin $::env(KTSU_RECOVER_SETUP_MARGIN)
report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

# Legalize the repaired cells and route them
source $::env(KTSU_ROOT)/flow/fence_upkeep.tcl
detailed_placement
source $::env(KTSU_ROOT)/flow/supply_upkeep.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  error "global route: $violations placement violations after repair"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
