# Repair after global routing

source $::env(KTSU_ROOT)/flow/clamp_nets.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
global_route -start_incremental
repair_design_helper
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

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
