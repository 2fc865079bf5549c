# After global placement

# Stitch the chains, then add the spares
# The stitch removes every tie and buffer without loads, which every spare tie
# and buffer is, so the spares are created after it.
source $::env(KTSU_ROOT)/flow/scan_stitch.tcl
source $::env(KTSU_ROOT)/flow/spares.tcl
create_spares
