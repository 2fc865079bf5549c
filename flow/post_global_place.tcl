# After global placement

source $::env(KTSU_ROOT)/flow/scan_stitch.tcl
source $::env(KTSU_ROOT)/flow/gate_clones.tcl

# Connect the gate copies to the supplies
global_connect
source $::env(KTSU_ROOT)/flow/supply_upkeep.tcl
