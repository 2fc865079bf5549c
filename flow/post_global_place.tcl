# After global placement

# Stitch the chains, copy the clock gates, then add the spares
# The stitch removes every tie and buffer without loads, which every spare tie
# and buffer is, so the spares are created after it. The gate copies are
# connected to the supplies before the spares take their sites.
source $::env(KTSU_ROOT)/flow/scan_stitch.tcl
source $::env(KTSU_ROOT)/flow/gate_clones.tcl
global_connect
source $::env(KTSU_ROOT)/flow/supply_upkeep.tcl
source $::env(KTSU_ROOT)/flow/spares.tcl
create_spares
