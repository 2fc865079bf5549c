# Before the clock tree, in a tree trial
# The flow's own steps run first. A trial then builds part of the tree by hand
# when its settings name the cells: the telemetry domain's entry branch
# (KTSU_TEL_ENTRY_GATE) or the top of the tree of clk (KTSU_TOP_ROOT).
source $::env(KTSU_ROOT)/flow/pre_cts.tcl
if {[info exists ::env(KTSU_TEL_ENTRY_GATE)]} {
  source $::env(KTSU_ROOT)/flow/trials/tel_branch.tcl
}
if {[info exists ::env(KTSU_TOP_ROOT)]} {
  source $::env(KTSU_ROOT)/flow/trials/top_tree.tcl
}
