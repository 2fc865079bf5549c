# Kamakura-TSU layout settings

export DESIGN_NAME      = kamakura_tsu
export DESIGN_NICKNAME  = kamakura_tsu
export PLATFORM         = asap7

# Paths
export KTSU_ROOT       ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export KTSU_BUILD      ?= $(KTSU_ROOT)/build/flow
export WORK_HOME        = $(KTSU_BUILD)/orfs
export FLOW_VARIANT     = base
export KTSU_FLOW_SDC   ?= $(KTSU_ROOT)/constraints/kamakura_tsu_flow.sdc

# Libraries
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export KTSU_MACRO_LEFS ?= $(sort $(wildcard $(KTSU_ROOT)/views/tsu_ram2p_*.lef))
export KTSU_MACRO_LIBS ?= $(sort $(wildcard $(KTSU_ROOT)/views/tsu_ram2p_*.lib))
export ADDITIONAL_LEFS += $(KTSU_MACRO_LEFS)
export ADDITIONAL_LIBS += $(KTSU_MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(KTSU_MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(KTSU_MACRO_LIBS)

# Keep out flops without a scan twin. The platform assigns this list after
# reading the design's settings, so the override is needed to make it stick.
# The platform bars every cell of less than unit drive. The delay cells (HB)
# are let back in, so that hold repair takes one delay cell where it would
# string two to seven buffers.
override DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4* DFFLQ*
export DONT_USE_CELLS

# Synthesis
export SYNTH_NETLIST_FILES ?= $(KTSU_BUILD)/synth/kamakura_tsu.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(KTSU_FLOW_SDC)

# Wire estimates
export LAYER_PARASITICS_FILE = $(KTSU_ROOT)/flow/set_rc.tcl

# Floorplan
# Cell area grows from synthesis to the routed layout by the scan swap, taps,
# repair, the clock tree and the hold buffers of the flow and the ECO (layout R15
# read 1.357 before its ECO). Bands and fences are sized for the grown area.
export KTSU_CELL_GROWTH    = 1.37
# The outline is fixed from RTL freeze at a die of 351.00 x 175.50 um, the
# specification's 61,600.5 um2, which layout R19's cells fill to 48%.
export KTSU_CORE_HEIGHT    = 173.340
export CORE_UTILIZATION    = 48
export CORE_ASPECT_RATIO   = 0.5
export CORE_MARGIN         = 2
export FOOTPRINT_TCL      ?= $(KTSU_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(KTSU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACE_HALO    = 4 4
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL            ?= $(KTSU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(KTSU_ROOT)/flow/pdn_join.tcl

# Placement
# Every port gets one BUFx4 at global placement. Left to choose, placement takes
# the smallest buffer, which is the delay cell HB1xp67 once the delay cells are
# let in. The size is derived in the integration notes (Port buffers).
export BUFFER_PORTS_ARGS     = -buffer_cell BUFx4_ASAP7_75t_R
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(KTSU_ROOT)/flow/post_global_place.tcl
export PRE_GLOBAL_PLACE_TCL  = $(KTSU_ROOT)/flow/clamp_nets.tcl
export PRE_RESIZE_TCL        = $(KTSU_ROOT)/flow/clamp_nets.tcl
export POST_RESIZE_TCL       = $(KTSU_ROOT)/flow/post_resize.tcl
# Ports that may keep repeaters behind their buffer, as the port buffer check lists them
export KTSU_REPEATED_PORTS  := $(shell python3 -c 'import tomllib; print(" ".join(port for entry in tomllib.load(open("$(KTSU_ROOT)/scripts/check_port_buffers.toml", "rb"))["exempt"] if entry["stands"] == "repeated" for port in entry["ports"]))')
export PRE_DETAIL_PLACE_TCL  = $(KTSU_ROOT)/flow/fence_upkeep.tcl
export POST_DETAIL_PLACE_TCL = $(KTSU_ROOT)/flow/place_checks.tcl

# Clock tree, routing and finishing
include $(KTSU_ROOT)/flow/late_stages.mk
