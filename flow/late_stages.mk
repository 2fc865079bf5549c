# Kamakura-TSU settings after placement

# Clock tree
# LVT buffers keep the insertion delay short, because every clock gate sits
# that much ahead of its registers and its enable loses the difference. The
# skew bound keeps the registers on port paths near the mean arrival, and only
# the trunk gets the wide rule. Leaves of up to 64 sinks within 80 um aim at a
# slew of 50 ps at the slow corner, under sign-off's 60 ps. On the first
# layout with spares the builder's default slew of 37.5 ps took 1,906
# buffers and 45 ps took 1,566. On the placement of the mended RTL its default
# clusters at 45 ps took 1,767, and these settings 1,395 with a tail 3 ps
# earlier, which keeps the tree within its power budget.
export PRE_CTS_TCL            = $(KTSU_ROOT)/flow/pre_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 64 -sink_clustering_max_diameter 80 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                                -max_skew 50 -max_slew 50 -apply_ndr root_only
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(KTSU_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Routing
# Repair on global-route parasitics runs in the hook, where new cells get their
# fence before they are legalized.
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL   = $(KTSU_ROOT)/flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(KTSU_ROOT)/flow/grt_repair.tcl
export DETAILED_ROUTE_END_ITERATION = 30

# Finishing
# Sign-off computes the static drop with the bump feed points, so the flow's
# own drop analysis is left out.
export PRE_FINAL_REPORT_TCL   = $(KTSU_ROOT)/flow/supply_upkeep.tcl
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =
export SKIP_REPORT_METRICS    = 1
export KTSU_VIEWS_BUILD      ?= $(KTSU_ROOT)/build/views
export ADDITIONAL_GDS         = $(KTSU_VIEWS_BUILD)/tsu_ram2p_256x64.gds $(KTSU_VIEWS_BUILD)/tsu_ram2p_256x128.gds
