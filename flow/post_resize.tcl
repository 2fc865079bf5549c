# After the placement repair

# Fold the repair's buffers behind port buffers
source $::env(KTSU_ROOT)/flow/port_fold.tcl
fold_port_buffers "port fold" $::env(KTSU_REPEATED_PORTS)
