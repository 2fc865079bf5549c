# Kamakura-TSU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Build folders
BUILD      := build/flow
STAMPS     := $(BUILD)/stamps
SYNTH_DIR  := $(BUILD)/synth
EQ_DIR     := $(BUILD)/eq
TIMING_DIR := $(BUILD)/timing
RESULTS    := $(BUILD)/orfs/results/asap7/kamakura_tsu/base
REPORTS    := $(BUILD)/orfs/reports/asap7/kamakura_tsu/base
LOGS       := $(BUILD)/orfs/logs/asap7/kamakura_tsu/base

# Results
NETLIST        := $(SYNTH_DIR)/kamakura_tsu.v
FINAL_DEF      := $(BUILD)/kamakura_tsu.def
FINAL_GDS      := $(BUILD)/kamakura_tsu.gds
FINAL_NETLIST  := $(BUILD)/kamakura_tsu.v
VIEWS_BUILD    := build/views
MACRO_GDS      := $(VIEWS_BUILD)/tsu_ram2p_256x64.gds $(VIEWS_BUILD)/tsu_ram2p_256x128.gds
PLACED_DEF     := $(BUILD)/kamakura_tsu.placed.def
PLACED_NETLIST := $(BUILD)/kamakura_tsu.placed.v
SCAN_CHAINS    := $(BUILD)/scan_chains.txt
PICTURE        := $(BUILD)/kamakura_tsu.placed.png

# Sources
RTL_FILES  := $(sort $(wildcard rtl/*.sv))
FLOW_SDC   := constraints/kamakura_tsu_flow.sdc
SDC_FILES  := $(sort $(wildcard constraints/*.sdc))
# The flow reads its own SDC and the two files it sources, never a mode's
FLOW_SDC_FILES := $(FLOW_SDC) constraints/kamakura_tsu_clocks.sdc constraints/kamakura_tsu_interfaces.sdc
MODES      := func teloff
MACRO_LEFS := $(sort $(wildcard views/tsu_ram2p_*.lef))
MACRO_LIBS := $(sort $(wildcard views/tsu_ram2p_*.lib))

# Cells kept out of repair, and the filler cells
ECO_DONT_USE   := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4* DFFLQ*
ECO_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Slow-corner libraries, memories last
VTS        := RVT LVT SLVT
STD_LIBS   := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_LIBS := $(STD_LIBS) $(abspath $(MACRO_LIBS))
FAST_LIBS  := $(subst _SS_,_FF_,$(STD_LIBS)) $(abspath $(MACRO_LIBS))
SYNTH_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(MACRO_LEFS))

# Scripts by stage
# flow/domain.tcl holds the fence and supply procedures that every stage sources.
UPKEEP_SCRIPTS    := flow/domain.tcl flow/fence_upkeep.tcl flow/supply_upkeep.tcl
PLACE_SCRIPTS     := flow/post_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/clamp_nets.tcl \
                     flow/post_resize.tcl flow/port_fold.tcl \
                     $(UPKEEP_SCRIPTS) flow/place_checks.tcl flow/write_placed.tcl
CTS_SCRIPTS       := flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/clamp_nets.tcl $(UPKEEP_SCRIPTS)
ROUTE_SCRIPTS     := flow/grt_layers.tcl flow/grt_repair.tcl flow/clamp_nets.tcl $(UPKEEP_SCRIPTS)
LATER_SCRIPTS     := $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) flow/report_timing.tcl flow/eco.tcl flow/write_views.tcl
FLOORPLAN_SCRIPTS := $(filter-out $(PLACE_SCRIPTS) $(LATER_SCRIPTS),$(sort $(wildcard flow/*.tcl))) flow/domain.tcl

# Layout flow
# Marking the copied netlist and SDC as old keeps the flow from synthesizing again.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        $(ORFS_TOOL_VARS) -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

.PHONY: all synth floorplan place cts route final views eco signoff overload-estimate readme-picture timing eq check-floorplan \
  check-floorplan-case bump-sources check-bump-sources check-bump-sources-case early picture run-figures run-figures-case \
  power-breakdown hold-breakdown clock-breakdown clock-breakdown-case tree-trial drop-spot report-path clean FORCE
all: place

# Record a stage's inputs by content
# The stamp is rewritten only when a file or setting changes, so a stage is not
# redone for a new date alone. A missing input stops the build.
define stamp_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

FORCE:

# Synthesis
$(STAMPS)/synth.inputs: FORCE
	$(call stamp_inputs,$(RTL_FILES) $(FLOW_SDC_FILES) $(MACRO_LIBS) tools/synth.tcl tools/tools.mk,$(RTL_FILES))

$(NETLIST): $(STAMPS)/synth.inputs
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(run_synthesis)

synth: $(NETLIST)

# Floorplan, scan swap, taps and grid
$(STAMPS)/floorplan.inputs: $(NETLIST) FORCE
	$(call stamp_inputs,$(NETLIST) $(FLOW_SDC_FILES) $(MACRO_LEFS) $(MACRO_LIBS) flow/config.mk $(FLOORPLAN_SCRIPTS) tools/tools.mk)

# Later stages' results stay, because placement is redone only when the
# floorplan's content changes.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.inputs
	mkdir -p $(RESULTS) && rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# Global placement, scan stitch, repair and detailed placement
$(STAMPS)/place.inputs: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp_inputs,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS) scripts/check_port_buffers.toml \
	  flow/config.mk tools/tools.mk)

PLACE_RESULTS := $(PLACED_DEF) $(PLACED_NETLIST) $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb

$(PLACE_RESULTS) &: $(STAMPS)/place.inputs
	rm -f $(RESULTS)/3_*
	$(ORFS) place
	cp $(REPORTS)/scan_chains.txt $(SCAN_CHAINS)
	PLACED_ODB=$(RESULTS)/3_place.odb PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
	  $(LAYOUT_RUN) flow/write_placed.tcl

place: $(PLACED_DEF)

# Clock tree and repair at both corners
$(STAMPS)/cts.inputs: $(PLACED_DEF) FORCE
	$(call stamp_inputs,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_SCRIPTS) flow/late_stages.mk flow/set_rc.tcl tools/tools.mk)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.inputs
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	cp $(REPORTS)/scan_chains_cts.txt $(SCAN_CHAINS)

cts: $(RESULTS)/4_cts.odb

# Global route, repair, detailed route and filler cells
$(STAMPS)/route.inputs: $(RESULTS)/4_cts.odb FORCE
	$(call stamp_inputs,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROUTE_SCRIPTS) flow/late_stages.mk tools/tools.mk)

$(RESULTS)/5_route.odb: $(STAMPS)/route.inputs
	rm -f $(RESULTS)/5_*
	$(ORFS) do-route

route: $(RESULTS)/5_route.odb

# Memory layouts for the merge
$(MACRO_GDS) &: scripts/ram_views.py
	mkdir -p $(VIEWS_BUILD)/model
	$(PYTHON_EXE) scripts/ram_views.py --out $(VIEWS_BUILD)/model --gds $(VIEWS_BUILD)

# Final report, DEF, netlist and the merged GDS
$(STAMPS)/final.inputs: $(RESULTS)/5_route.odb $(MACRO_GDS) FORCE
	$(call stamp_inputs,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(MACRO_GDS) flow/domain.tcl flow/supply_upkeep.tcl flow/late_stages.mk)

$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) &: $(STAMPS)/final.inputs
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(RESULTS)/6_final.v $(FINAL_NETLIST)

final: $(FINAL_DEF)

# Timing ECO on the routed layout
# It reads the parasitics of a sign-off timing run (SIGNOFF_TIMING) and writes
# the repaired layout as the filled database of the eco variant, whose final
# report and GDS then replace the final files.
SIGNOFF_TIMING ?= build/signoff_timing
ECO_DIR        := $(BUILD)/eco
ECO_RESULTS    := $(BUILD)/orfs/results/asap7/kamakura_tsu/eco
ECO_SLOW_SPEF  ?= $(SIGNOFF_TIMING)/parasitics/SS.spef
ECO_FAST_SPEF  ?= $(SIGNOFF_TIMING)/parasitics/FF.spef

# Ports that may keep repeaters behind their buffer, as the port buffer check lists them
KTSU_REPEATED_PORTS := $(shell python3 -c 'import tomllib; print(" ".join(port for entry in tomllib.load(open("scripts/check_port_buffers.toml", "rb"))["exempt"] if entry["stands"] == "repeated" for port in entry["ports"]))')

$(STAMPS)/eco.inputs: $(FINAL_DEF) FORCE
	$(call stamp_inputs,$(RESULTS)/6_final.odb $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) flow/eco.tcl flow/port_fold.tcl flow/late_stages.mk scripts/check_port_buffers.toml)

$(ECO_DIR)/done: $(STAMPS)/eco.inputs
	rm -rf $(ECO_DIR) $(ECO_RESULTS) && mkdir -p $(ECO_DIR) $(ECO_RESULTS) \
	  $(subst /results/,/logs/,$(ECO_RESULTS)) $(subst /results/,/reports/,$(ECO_RESULTS))
	ECO_START_ODB=$(RESULTS)/6_final.odb ECO_END_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_END_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	ECO_SDC=$(FLOW_SDC) ECO_SLOW_SPEF=$(ECO_SLOW_SPEF) ECO_FAST_SPEF=$(ECO_FAST_SPEF) ECO_DIR=$(ECO_DIR) \
	ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" ECO_SETUP_MARGIN=30 ECO_HOLD_TARGET=6 ECO_HOLD_FLOOR=5 ECO_PORT_HOLD_FLOOR=10 \
	ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R KTSU_REPEATED_PORTS="$(KTSU_REPEATED_PORTS)" \
	FILL_CELLS="$(ECO_FILL_CELLS)" DONT_USE_CELLS="$(ECO_DONT_USE)" \
	KTSU_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(ECO_RESULTS)/6_final.v $(FINAL_NETLIST)
	touch $@

eco: $(ECO_DIR)/done

# Hand-off views
# Each corner's model and parasitics are written in a session of their own, on
# the ECO's layout when the ECO ran. The modes' constraints are written flat
# after them, against the slow corner's parasitics.
VIEW_DIR       := $(BUILD)/views
HANDOFF_ODB    ?= $(if $(wildcard $(ECO_DIR)/done),$(ECO_RESULTS)/6_final.odb,$(RESULTS)/6_final.odb)
HANDOFF_REPORT ?= build/signoff_full/report.json
VIEW_CORNERS   := slow fast
VIEW_MODES     := func teloff shift
VIEW_SESSION   := $(addprefix $(VIEW_DIR)/kamakura_tsu,.lef .v _supplies.v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib \
                    _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_TELOFF    := $(VIEW_DIR)/kamakura_tsu_teloff_sim.log $(VIEW_DIR)/kamakura_tsu_teloff_summary.txt
VIEW_FILES     := $(VIEW_SESSION) $(VIEW_TELOFF) $(addprefix $(VIEW_DIR)/kamakura_tsu,.gds .upf _ir.tsv _spares.tsv)

# Take the layout as final and eco left it
# The final files are named by their absolute paths, which have no rule, so
# that asking for views never reruns the layout or the ECO.
VIEW_LAYOUT    := $(abspath $(FINAL_DEF) $(wildcard $(ECO_DIR)/done))

$(abspath $(FINAL_DEF)):
	@echo "views: no final layout $(FINAL_DEF), run make final (and make eco) first"; exit 1

$(VIEW_SESSION) &: $(VIEW_LAYOUT) $(SDC_FILES) flow/write_views.tcl $(VIEW_TIMING_SETUP)
	@test -s $(HANDOFF_ODB) || { echo "views: no final database $(HANDOFF_ODB)"; exit 1; }
	@test -s $(PDN_LOG) || { echo "views: no grid log $(PDN_LOG) with the bump sites"; exit 1; }
	rm -f $(VIEW_SESSION) && mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	  libs="$(SYNTH_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_ODB=$(HANDOFF_ODB) VIEW_DIR=$(VIEW_DIR) VIEW_BUMP_LOG=$(PDN_LOG) \
	  VIEW_SDC=constraints/kamakura_tsu_func.sdc VIEW_TIMING_SETUP=$(VIEW_TIMING_SETUP) KTSU_ROOT=$(CURDIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_RUN) flow/write_views.tcl 2>&1 | tee $(VIEW_DIR)/$$corner.log; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode VIEW_CORNER=slow VIEW_LIBS="$(SYNTH_LIBS)" VIEW_ODB=$(HANDOFF_ODB) VIEW_DIR=$(VIEW_DIR) \
	  VIEW_SDC=constraints/kamakura_tsu_$$mode.sdc KTSU_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_RUN) flow/write_views.tcl 2>&1 | tee $(VIEW_DIR)/$$mode.log; \
	done
	@for view in $(VIEW_SESSION); do \
	  test -s $$view || { echo "views: $$view was not written"; rm -f $(VIEW_SESSION); exit 1; }; \
	done
	@echo "views: abstract, models, parasitics, netlists and constraints written"

$(VIEW_DIR)/kamakura_tsu.gds: $(VIEW_LAYOUT)
	rm -f $@
	@test -s $(FINAL_GDS) || { echo "views: no final GDS $(FINAL_GDS)"; exit 1; }
	mkdir -p $(VIEW_DIR) && cp $(FINAL_GDS) $@

$(VIEW_DIR)/kamakura_tsu.upf: constraints/kamakura_tsu.upf
	mkdir -p $(VIEW_DIR) && cp $< $@

# Drop of each rail, from a whole sign-off run on this layout
$(VIEW_DIR)/kamakura_tsu_ir.tsv: $(VIEW_LAYOUT) scripts/handoff_ir.py FORCE
	rm -f $@
	@test -s $(HANDOFF_REPORT) || { echo "views: no sign-off report $(HANDOFF_REPORT) for the drop (set HANDOFF_REPORT)"; exit 1; }
	mkdir -p $(VIEW_DIR)
	$(PYTHON) scripts/handoff_ir.py $(HANDOFF_REPORT) --layout $(FINAL_DEF) --out $@

# Power-off simulation of the final netlist
# The run's verdict is handed over as it is, so only a run that gives no
# result stops the target.
$(VIEW_TELOFF) &: $(VIEW_LAYOUT) scripts/check_four_state.py tests/gate/teloff_x_tb.sv
	rm -f $(VIEW_TELOFF) && mkdir -p $(VIEW_DIR)
	$(PYTHON) scripts/check_four_state.py teloff $(FINAL_NETLIST) $(CHECK_LEFS) $(SIM_ARGS) --def $(FINAL_DEF) \
	  --out $(VIEW_DIR)/teloff_x 2>&1 | tee $(VIEW_DIR)/teloff_x.out || true
	@grep -q '^teloff x: RESULT ' $(VIEW_DIR)/teloff_x.out || { echo "views: the power-off simulation gave no result"; exit 1; }
	cp $(VIEW_DIR)/teloff_x/sim.log $(VIEW_DIR)/kamakura_tsu_teloff_sim.log
	{ grep -v '^teloff x: ERROR ' $(VIEW_DIR)/teloff_x.out; \
	  echo "teloff x: $$(grep -c '^teloff x: ERROR ' $(VIEW_DIR)/teloff_x.out || true) ERROR lines left out, listed in the simulation log"; \
	} > $(VIEW_DIR)/kamakura_tsu_teloff_summary.txt

# Spare list, once the final layout holds every spare at its place
SPARE_LIST := $(REPORTS)/spares.tsv

$(VIEW_DIR)/kamakura_tsu_spares.tsv: $(VIEW_LAYOUT) scripts/check_spares.py
	rm -f $@
	@test -s $(SPARE_LIST) || { echo "views: no spare list $(SPARE_LIST), run make place first"; exit 1; }
	$(PYTHON) scripts/check_spares.py $(FINAL_DEF) $(SPARE_LIST) $(CHECK_LEFS) --chains $(SCAN_CHAINS)
	mkdir -p $(VIEW_DIR) && cp $(SPARE_LIST) $@

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Whole sign-off from a clean checkout
# A timing run on the routed layout feeds the ECO round. The whole run then
# judges the final layout with the release bars, so that nothing may be open
# and the main figures must lie within 2% of runs/signoff.csv. The own checks
# and the 140-byte estimate run beside it, and the drop of each rail and the
# hand-off views with their checks follow. Every step runs, and the target
# fails if any failed. The record itself is written by a whole run of its own
# (make signoff SIGNOFF_FLAGS=--record), because the release bars compare
# with it.
SIGNOFF_FULL     ?= build/signoff_full
SIGNOFF_OVERLOAD ?= build/signoff_overload
SIGNOFF_FLAGS    ?= --release

signoff: final
	-signoff run signoff/kamakura_tsu.toml --only parasitics,slack,electrical --out $(SIGNOFF_TIMING)
	$(MAKE) eco
	mkdir -p $(CHECK_DIR)
	status=0; \
	$(MAKE) -k own-checks CHECK_NETLIST=$(FINAL_NETLIST) CHECK_DEF=$(FINAL_DEF) > $(CHECK_DIR)/own_checks.log 2>&1 & \
	checks=$$!; \
	$(MAKE) overload-estimate > $(CHECK_DIR)/overload.log 2>&1 & \
	overload=$$!; \
	signoff run signoff/kamakura_tsu.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL) || status=1; \
	wait $$checks || status=1; \
	wait $$overload || status=1; \
	cat $(CHECK_DIR)/own_checks.log $(CHECK_DIR)/overload.log; \
	$(MAKE) -k check-drop SIGNOFF_REPORT=$(SIGNOFF_FULL)/report.json || status=1; \
	$(MAKE) -k views check-views HANDOFF_REPORT=$(SIGNOFF_FULL)/report.json || status=1; \
	exit $$status

# Power and drop of the 140-byte stream, as an estimate beside the full load
overload-estimate:
	signoff run signoff/kamakura_tsu.toml --only power,ir -D power_test=overload --out $(SIGNOFF_OVERLOAD)
	$(PYTHON) scripts/drop_by_rail.py $(SIGNOFF_OVERLOAD)/report.json

# Drop of one rail around its worst point in a sign-off run
# It maps the largest drop in bins around the worst point (or DROP_AT, x and y
# in um), and gives the power of the cells in a box there by class and the
# current that the grid's vias carry down near it.
DROP_RUN ?= $(SIGNOFF_FULL)
DROP_NET ?= VDD

drop-spot:
	$(PYTHON) scripts/drop_spot.py $(DROP_RUN) --net $(DROP_NET) $(if $(DROP_AT),--at $(DROP_AT))

# Slow-corner setup of named paths in a sign-off run, clock paths expanded
# Give the pins by environment, so that their $ signs reach the timer:
#   REPORT_FROM='a/CLK' REPORT_TO='b/D' make report-path REPORT_RUN=build/signoff_full
# Lists of the same length time several paths.
REPORT_RUN ?= $(SIGNOFF_FULL)
REPORT_MODE ?= func

report-path:
	@test -n "$$REPORT_FROM" -a -n "$$REPORT_TO" || { echo "report-path: set REPORT_FROM and REPORT_TO in the environment"; exit 1; }
	REPORT_LIBS="$(SYNTH_LIBS)" REPORT_LEFS="$(SYNTH_LEFS)" REPORT_DEF=$(REPORT_RUN)/layout/final.def \
	  REPORT_SPEF=$(REPORT_RUN)/parasitics/SS.spef REPORT_SDC=constraints/kamakura_tsu_$(REPORT_MODE).sdc \
	  openroad -no_splash -no_init -threads 4 -exit scripts/report_path.tcl

# Slow-corner timing after global placement, by mode
$(STAMPS)/timing.inputs: $(PLACED_DEF) FORCE
	$(call stamp_inputs,$(RESULTS)/3_3_place_gp.odb $(SDC_FILES) flow/report_timing.tcl flow/set_rc.tcl)

$(TIMING_DIR)/summary.txt: $(STAMPS)/timing.inputs
	rm -rf $(TIMING_DIR) && mkdir -p $(TIMING_DIR)
	for mode in $(MODES); do \
	  TIMING_ODB=$(RESULTS)/3_3_place_gp.odb TIMING_SDC=constraints/kamakura_tsu_$$mode.sdc TIMING_MODE=$$mode \
	  TIMING_LIBS="$(SYNTH_LIBS)" TIMING_DIR=$(TIMING_DIR) KTSU_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_RUN) flow/report_timing.tcl 2>&1 | tee $(TIMING_DIR)/$$mode.log; \
	done
	cat $(addprefix $(TIMING_DIR)/,$(addsuffix .summary,$(MODES))) > $@

timing: $(TIMING_DIR)/summary.txt

# Equivalence of the placed netlist with the RTL
$(STAMPS)/eq.inputs: $(PLACED_NETLIST) FORCE
	$(call stamp_inputs,$(PLACED_NETLIST) $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/eq_job.yaml tools/tools.mk)

$(EQ_DIR)/passed: $(STAMPS)/eq.inputs
	$(run_equivalence)
	touch $@

eq: $(EQ_DIR)/passed

# Floorplan and scan targets of the placed design
# Growth of the standard cells from synthesis to the routed layout after its
# ECO, with the hold buffers recovered: R24 grew from 13,819.4 um2 to 17,234.7
# um2 (1.247). The floorplan sizes its bands and fences with its own 1.37.
FINAL_GROWTH := 1.25

check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_NETLIST=$(NETLIST) CHECK_CONFIG="flow/config.mk flow/late_stages.mk" \
	CHECK_FINAL_GROWTH=$(FINAL_GROWTH) CHECK_SPARES=$(CHECK_SPARES) \
	CHECK_LEFS="$(SYNTH_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl

# Show the check failing on a bad layout
check-floorplan-case:
	if CHECK_DEF=tests/cases/check_floorplan_bad.def CHECK_NETLIST=tests/cases/check_floorplan_bad.v CHECK_FINAL_GROWTH=$(FINAL_GROWTH) \
	  CHECK_CONFIG="flow/config.mk flow/late_stages.mk" CHECK_LEFS="$(SYNTH_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-case: the bad layout passed"; exit 1; \
	fi
	@echo "check-floorplan-case: the bad layout failed, as it must"

# Feed points of the sign-off configuration against the grid's bump sites
PDN_LOG := $(LOGS)/2_4_floorplan_pdn.log

bump-sources: $(PLACED_DEF)
	$(PYTHON) scripts/bump_sources.py --log $(PDN_LOG) --toml signoff/kamakura_tsu.toml

check-bump-sources: $(PLACED_DEF)
	$(PYTHON) scripts/bump_sources.py --check --log $(PDN_LOG) --toml signoff/kamakura_tsu.toml

# Show the check failing on a grid whose sites differ from the configuration's
check-bump-sources-case:
	if $(PYTHON) scripts/bump_sources.py --check --log tests/cases/bump_sites_moved.log --toml signoff/kamakura_tsu.toml; then \
	  echo "check-bump-sources-case: the moved site passed"; exit 1; \
	fi
	@echo "check-bump-sources-case: the moved site failed, as it must"

# Constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run signoff/kamakura_tsu.toml --early $(PLACED_DEF)

# Picture of the placed layout
$(PICTURE): $(PLACED_DEF) scripts/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

picture: $(PICTURE)

# Small picture of the final layout for the README
runs/kamakura_tsu.png: $(FINAL_DEF) scripts/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE=$(BUILD)/kamakura_tsu.final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl
	convert $(BUILD)/kamakura_tsu.final.png -resize 800x $@

readme-picture: runs/kamakura_tsu.png

# Global-route overflow and hold buffers of a layout build
run-figures:
	$(PYTHON) scripts/run_figures.py --lines $(LOG_FIGURES) --flow $(BUILD)

# Power by unit and cell class, hold buffer strings and clock gate use
# They are read from a whole sign-off run (SIGNOFF_FULL), whose power table,
# activity and netlist belong to one layout. The hold breakdown then times
# the end of every string at both corners with that run's parasitics.
BREAKDOWN_DIR ?= $(BUILD)/breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --netlist $(SIGNOFF_FULL)/layout/final.v \
	  --power $(SIGNOFF_FULL)/power/instances.tsv --activity $(SIGNOFF_FULL)/activity/activity.tcl \
	  --out $(BREAKDOWN_DIR) $(CHECK_LEFS)

hold-breakdown: power-breakdown
	HOLD_SLOW_LIBS="$(SYNTH_LIBS)" HOLD_FAST_LIBS="$(FAST_LIBS)" \
	  HOLD_LEFS="$(SYNTH_LEFS)" HOLD_DEF=$(SIGNOFF_FULL)/layout/final.def \
	  HOLD_SDC=$(FLOW_SDC) HOLD_SLOW_SPEF=$(SIGNOFF_FULL)/parasitics/SS.spef HOLD_FAST_SPEF=$(SIGNOFF_FULL)/parasitics/FF.spef \
	  HOLD_STRINGS=$(BREAKDOWN_DIR)/hold_strings.tsv HOLD_OUT=$(BREAKDOWN_DIR)/hold_ends.tsv \
	  $(LAYOUT_RUN) scripts/hold_breakdown.tcl
	$(PYTHON) scripts/hold_summary.py $(BREAKDOWN_DIR)/hold_ends.tsv

# Clock tree of clk at the slow corner in func
# The tree cells and sinks are timed with the whole run's parasitics, and the
# summary splits each insertion delay at the sink's clock gate and adds the
# run's power table and routed clock nets.
# CLOCK_DERATE=0 times the tree without the constraints' derates, into a folder of its own.
CLOCK_DERATE ?= 1
CLOCK_DIR    := $(BREAKDOWN_DIR)/clock$(if $(filter 0,$(CLOCK_DERATE)),_no_derate)
CLOCK_TABLES := $(CLOCK_DIR)/tree_cells.tsv $(CLOCK_DIR)/sinks.tsv
CLOCK_POWER  ?= $(SIGNOFF_FULL)/power/instances.tsv

$(CLOCK_TABLES) &: scripts/clock_breakdown.tcl $(SIGNOFF_FULL)/layout/final.def $(SIGNOFF_FULL)/parasitics/SS.spef
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	CLOCK_LIBS="$(SYNTH_LIBS)" CLOCK_LEFS="$(SYNTH_LEFS)" CLOCK_DEF=$(SIGNOFF_FULL)/layout/final.def \
	  CLOCK_SDC=constraints/kamakura_tsu_func.sdc CLOCK_SPEF=$(SIGNOFF_FULL)/parasitics/SS.spef \
	  CLOCK_NAME=clk CLOCK_OUT=$(CLOCK_DIR) CLOCK_DERATE=$(CLOCK_DERATE) \
	  $(LAYOUT_RUN) scripts/clock_breakdown.tcl 2>&1 | tee $(CLOCK_DIR)/timing.log
	@grep -q "^clock breakdown: written to" $(CLOCK_DIR)/timing.log || \
	  { echo "clock-breakdown: the timing of the tree did not finish"; rm -f $(CLOCK_TABLES); exit 1; }

clock-breakdown: $(CLOCK_TABLES)
	$(PYTHON) scripts/clock_summary.py --tables $(CLOCK_DIR) --power $(CLOCK_POWER) \
	  --def $(SIGNOFF_FULL)/layout/final.def --out $(CLOCK_DIR) $(if $(filter 0,$(CLOCK_DERATE)),--no-derate) \
	  2>&1 | tee $(CLOCK_DIR)/summary.txt

# Clock tree trials at the tree step
# The flow's clock tree stage runs again on this build's placed database with
# the settings of one trial of tools/tree_trials.txt, in a folder of its own
# under build/flow/trials, and the tree of clk is timed with placement
# estimates. The build's own layout stays as it is, and nothing is rebuilt.
tree-trial:
	@test -n "$(TRIAL)" || { echo "tree-trial: name a TRIAL of tools/tree_trials.txt"; exit 1; }
	TRIAL_LIBS="$(SYNTH_LIBS)" FLOW_HOME=$(FLOW_HOME) LAYOUT_EXE=$(LAYOUT_EXE) tools/tree_trial.sh $(TRIAL) $(BUILD)

# Show the clock breakdown failing on a power table without the tree's rows
clock-breakdown-case: $(CLOCK_TABLES)
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/clock_power_no_tree.sed $(CLOCK_POWER) > $(CHECK_DIR)/clock_power_no_tree.tsv
	if $(PYTHON) scripts/clock_summary.py --tables $(CLOCK_DIR) --power $(CHECK_DIR)/clock_power_no_tree.tsv \
	  --def $(SIGNOFF_FULL)/layout/final.def --out $(CHECK_DIR)/clock_case 2>&1 | tee $(CHECK_DIR)/clock_case.log; then \
	  echo "clock-breakdown-case: the power table without the tree passed"; exit 1; \
	fi
	grep -q "tree cells have no row in the power table" $(CHECK_DIR)/clock_case.log || \
	  { echo "clock-breakdown-case: the power table without the tree failed for another reason"; exit 1; }
	@echo "clock-breakdown-case: the power table without the tree failed, as it must"

# Show the figures failing on a global-route log cut short
run-figures-case:
	@mkdir -p $(CHECK_DIR)
	if $(PYTHON) scripts/run_figures.py --lines $(LOG_FIGURES) --flow $(BUILD) --grt-log tests/cases/grt_cut_short.log \
	  2>&1 | tee $(CHECK_DIR)/run_figures_case.log; then \
	  echo "run-figures-case: the cut log passed"; exit 1; \
	fi
	grep -q "overflow_tracks not found in tests/cases/grt_cut_short.log" $(CHECK_DIR)/run_figures_case.log
	@echo "run-figures-case: the cut log failed, as it must"

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Own checks
# Each target reads the netlist, chain list or DEF named by the variables
# below, so that it runs on the placed files now and on the routed ones later,
# for example: make check-scan-shift CHECK_NETLIST=build/flow/kamakura_tsu.final.v
# ---------------------------------------------------------------------------

CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_DEF     ?= $(PLACED_DEF)
CHECK_CHAINS  ?= $(SCAN_CHAINS)
CHAIN_COUNT   ?= 32
CHECK_DIR     := build/checks
CHECK_LEFS    := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
GATE_SIM      ?= tools/gate_sim.sh
SIM_ARGS      := --platform $(PLATFORM_DIR) --views views --sim $(GATE_SIM)
PYTHON        ?= python3
PYTHON_EXE    ?= python3
# RTL form of the teloff checks: the RTL files, the Liberty of the kit cells
# and memories that the RTL instantiates (read as black boxes), and the form
# (elaborated: as Yosys elaborates it, with gate-like unknowns; source: the files)
CHECK_RTL     ?= $(RTL_FILES)
RTL_FORM      ?= elaborated
RTL_CHECK_LIBS := $(foreach lib,$(STD_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib))) $(MACRO_LIBS)
RTL_ARGS      := --rtl --rtl-form $(RTL_FORM) --top kamakura_tsu --yosys $(RTL_READ_EXE) \
                 $(addprefix --liberty ,$(RTL_CHECK_LIBS))

.PHONY: own-checks check-scan-shift check-reset-x check-teloff-x check-teloff-rail check-teloff-rail-case \
  check-teloff-x-rtl check-teloff-rail-rtl check-teloff-x-rtl-case check-teloff-rail-rtl-case check-tel-clamps \
  check-slvt-share check-outline check-outline-case check-drop check-drop-case unit-sizes unit-sizes-case

SIGNOFF_REPORT ?= $(SIGNOFF_FULL)/report.json

own-checks: check-tel-clamps check-slvt-share check-outline check-scan-shift check-reset-x check-teloff-x \
  check-teloff-rail check-teloff-x-rtl check-spares check-port-buffers

check-scan-shift:
	$(PYTHON) scripts/check_scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_LEFS) $(SIM_ARGS) \
	  --chains $(CHAIN_COUNT) --out $(CHECK_DIR)/scan_shift $(if $(CHECK_SPARES),--spares $(CHECK_SPARES))

check-reset-x:
	$(PYTHON) scripts/check_four_state.py reset $(CHECK_NETLIST) $(CHECK_LEFS) $(SIM_ARGS) \
	  --out $(CHECK_DIR)/reset_x

check-teloff-x:
	$(PYTHON) scripts/check_four_state.py teloff $(CHECK_NETLIST) $(CHECK_LEFS) $(SIM_ARGS) \
	  $(if $(CHECK_DEF),--def $(CHECK_DEF)) --out $(CHECK_DIR)/teloff_x

check-teloff-rail:
	$(PYTHON) scripts/check_four_state.py teloff-rail $(CHECK_NETLIST) $(CHECK_LEFS) $(SIM_ARGS) \
	  $(if $(CHECK_DEF),--def $(CHECK_DEF)) --out $(CHECK_DIR)/teloff_rail

# Show the rail comparison failing on a main-rail flop fed from the domain without a clamp
check-teloff-rail-case:
	if $(PYTHON) scripts/check_four_state.py teloff-rail tests/cases/small_leak.v $(CHECK_LEFS) $(SIM_ARGS) \
	  --out $(CHECK_DIR)/teloff_rail_case; then \
	  echo "check-teloff-rail-case: the leak passed"; exit 1; \
	fi
	@echo "check-teloff-rail-case: the leak failed, as it must"

# The teloff checks on the RTL: the same benches, rules and stimulus, fed from the RTL instead of a netlist
check-teloff-x-rtl:
	$(PYTHON) scripts/check_four_state.py teloff $(CHECK_RTL) $(RTL_ARGS) $(SIM_ARGS) \
	  --out $(CHECK_DIR)/teloff_x_rtl$(if $(filter source,$(RTL_FORM)),_source)

check-teloff-rail-rtl:
	$(PYTHON) scripts/check_four_state.py teloff-rail $(CHECK_RTL) $(RTL_ARGS) $(SIM_ARGS) \
	  --out $(CHECK_DIR)/teloff_rail_rtl$(if $(filter source,$(RTL_FORM)),_source)

# Show the RTL form failing on a main-rail register without reset fed from the domain without a clamp
check-teloff-x-rtl-case:
	if $(PYTHON) scripts/check_four_state.py teloff tests/cases/small_leak_rtl.sv $(RTL_ARGS) $(SIM_ARGS) \
	  --out $(CHECK_DIR)/teloff_x_rtl_case; then \
	  echo "check-teloff-x-rtl-case: the leak passed"; exit 1; \
	fi
	@echo "check-teloff-x-rtl-case: the leak failed, as it must"

check-teloff-rail-rtl-case:
	if $(PYTHON) scripts/check_four_state.py teloff-rail tests/cases/small_leak_rtl.sv $(RTL_ARGS) $(SIM_ARGS) \
	  --out $(CHECK_DIR)/teloff_rail_rtl_case; then \
	  echo "check-teloff-rail-rtl-case: the leak passed"; exit 1; \
	fi
	@echo "check-teloff-rail-rtl-case: the leak failed, as it must"

check-tel-clamps:
	$(PYTHON) scripts/check_tel_clamps.py $(CHECK_NETLIST) $(CHECK_LEFS) \
	  $(if $(CHECK_DEF),--def $(CHECK_DEF))

check-slvt-share:
	$(PYTHON) scripts/check_slvt_share.py $(CHECK_NETLIST)

OUTLINE_ARGS := $(CHECK_LEFS) --config flow/config.mk --floorplan flow/floorplan.tcl

check-outline:
	$(PYTHON) scripts/check_outline.py $(CHECK_DEF) $(OUTLINE_ARGS)

# Show the outline check failing on a die one row taller and on a square die
check-outline-case:
	@mkdir -p $(CHECK_DIR)
	if $(PYTHON) scripts/check_outline.py tests/cases/outline_tall.def $(OUTLINE_ARGS) \
	  2>&1 | tee $(CHECK_DIR)/outline_tall.log; then \
	  echo "check-outline-case: the taller die passed"; exit 1; \
	fi
	grep -q "FAIL die 351.000 x 175.770 um is not the frozen 351.000 x 175.500 um" $(CHECK_DIR)/outline_tall.log || \
	  { echo "check-outline-case: the taller die failed for another reason"; exit 1; }
	if $(PYTHON) scripts/check_outline.py tests/cases/outline_square.def $(OUTLINE_ARGS) \
	  2>&1 | tee $(CHECK_DIR)/outline_square.log; then \
	  echo "check-outline-case: the square die passed"; exit 1; \
	fi
	grep -q "aspect ratio 1.0000 is out of tolerance" $(CHECK_DIR)/outline_square.log || \
	  { echo "check-outline-case: the square die failed for another reason"; exit 1; }
	@echo "check-outline-case: the taller and the square die failed, as they must"

check-drop:
	$(PYTHON) scripts/drop_by_rail.py $(SIGNOFF_REPORT)

# Spares of the layout against the spare list
CHECK_SPARES ?= $(SPARE_LIST)

.PHONY: check-spares check-spares-case

check-spares:
	$(PYTHON) scripts/check_spares.py $(CHECK_DEF) $(CHECK_SPARES) $(CHECK_LEFS) $(if $(CHECK_CHAINS),--chains $(CHECK_CHAINS))

# Show the spare check failing on a spare moved and on a spare output connected
# The small block of spares_small.py needs no layout, so CI runs it. Set the
# SPARES_CASE_* variables to a real DEF and list to run the case on them.
SPARES_CASE_DIR  := $(CHECK_DIR)/spares_case
SPARES_CASE_DEF  ?= $(SPARES_CASE_DIR)/small.def
SPARES_CASE_LIST ?= $(SPARES_CASE_DIR)/small_spares.tsv

check-spares-case:
	$(PYTHON) tests/cases/spares_small.py --out $(SPARES_CASE_DIR) $(CHECK_LEFS)
	$(PYTHON) scripts/check_spares.py $(SPARES_CASE_DEF) $(SPARES_CASE_LIST) $(CHECK_LEFS)
	sed -f tests/cases/spares_moved.sed $(SPARES_CASE_DEF) > $(SPARES_CASE_DIR)/moved.def
	if $(PYTHON) scripts/check_spares.py $(SPARES_CASE_DIR)/moved.def $(SPARES_CASE_LIST) $(CHECK_LEFS) \
	  2>&1 | tee $(SPARES_CASE_DIR)/moved.log; then \
	  echo "check-spares-case: the moved spare passed"; exit 1; \
	fi
	grep -q "spare_g1_nand2 is at 2.160 2.160" $(SPARES_CASE_DIR)/moved.log || \
	  { echo "check-spares-case: the moved spare failed for another reason"; exit 1; }
	sed -f tests/cases/spares_output_used.sed $(SPARES_CASE_DEF) > $(SPARES_CASE_DIR)/output_used.def
	if $(PYTHON) scripts/check_spares.py $(SPARES_CASE_DIR)/output_used.def $(SPARES_CASE_LIST) $(CHECK_LEFS) \
	  2>&1 | tee $(SPARES_CASE_DIR)/output_used.log; then \
	  echo "check-spares-case: the connected output passed"; exit 1; \
	fi
	grep -q "spare_g0_inv/Y is an output connected to PIN/rst_n on net rst_n" $(SPARES_CASE_DIR)/output_used.log || \
	  { echo "check-spares-case: the connected output failed for another reason"; exit 1; }
	@echo "check-spares-case: the moved spare and the connected output failed, as they must"
# One buffer at every port, with the ports that stand otherwise listed in PORT_EXEMPT
.PHONY: check-port-buffers check-port-buffers-case
PORT_EXEMPT   ?= scripts/check_port_buffers.toml
PORT_CASE_DIR := $(CHECK_DIR)/port_buffers_case

check-port-buffers:
	$(PYTHON) scripts/check_port_buffers.py $(CHECK_NETLIST) $(CHECK_LEFS) --exempt $(PORT_EXEMPT) \
	  $(if $(CHECK_DEF),--def $(CHECK_DEF))

# Show the check failing on a port with two buffers and on a port driven by a delay cell
# Both bad netlists are edits of a small one, which must pass first.
check-port-buffers-case:
	mkdir -p $(PORT_CASE_DIR)
	$(PYTHON) scripts/check_port_buffers.py tests/cases/port_buffers_small.v $(CHECK_LEFS) \
	  --exempt tests/cases/port_buffers_small.toml
	for fault in two delay; do \
	  sed -f tests/cases/port_buffers_$$fault.sed tests/cases/port_buffers_small.v > $(PORT_CASE_DIR)/$$fault.v; \
	  if $(PYTHON) scripts/check_port_buffers.py $(PORT_CASE_DIR)/$$fault.v $(CHECK_LEFS) \
	    --exempt tests/cases/port_buffers_small.toml 2>&1 | tee $(PORT_CASE_DIR)/$$fault.log; then \
	    echo "check-port-buffers-case: the port with the $$fault fault passed"; exit 1; \
	  fi; \
	done
	grep -q "output q\[1\] has two buffers, q1_second (BUFx4) and q1_buffer (BUFx2)" $(PORT_CASE_DIR)/two.log || \
	  { echo "check-port-buffers-case: the port with two buffers failed for another reason"; exit 1; }
	grep -q "output q\[0\] is driven by delay cell q0_buffer (HB1xp67)" $(PORT_CASE_DIR)/delay.log || \
	  { echo "check-port-buffers-case: the port driven by a delay cell failed for another reason"; exit 1; }
	@echo "check-port-buffers-case: the port with two buffers and the port driven by a delay cell failed, as they must"

# Cells, flops and clock gating of each unit in the synthesized netlist
SIZE_NETLIST ?= $(NETLIST)

unit-sizes:
	$(PYTHON) scripts/unit_sizes.py $(SIZE_NETLIST) $(CHECK_LEFS) --rst $(SYNTH_DIR)/unit_sizes.rst

# Show the count failing on a netlist whose cells name no unit
unit-sizes-case:
	if $(PYTHON) scripts/unit_sizes.py tests/cases/unit_sizes_unnamed.v $(CHECK_LEFS); then \
	  echo "unit-sizes-case: the unnamed netlist passed"; exit 1; \
	fi
	@echo "unit-sizes-case: the unnamed netlist failed, as it must"

# Show the drop check failing on a report over the limit
check-drop-case:
	if $(PYTHON) scripts/drop_by_rail.py tests/cases/drop_report_high.json; then \
	  echo "check-drop-case: the high drop passed"; exit 1; \
	fi
	@echo "check-drop-case: the high drop failed, as it must"

# ---------------------------------------------------------------------------
# Checks of the hand-off views
# Each reads the views under CHECK_VIEWS and the final layout, so that a bad
# view can be given in their place, for example:
# make check-views-abstract CHECK_LEF=build/checks/views_abstract_bad.lef
# ---------------------------------------------------------------------------

CHECK_VIEWS    ?= $(VIEW_DIR)
CHECK_LEF      ?= $(CHECK_VIEWS)/kamakura_tsu.lef
CHECK_SUPPLIES ?= $(CHECK_VIEWS)/kamakura_tsu_supplies.v
CHECK_LAYOUT   ?= $(FINAL_DEF)
CHECK_CORNERS  ?= $(VIEW_CORNERS)
# Model slack may differ from flat slack by this much (ps); doc/integration.rst gives the reason.
MODEL_TOLERANCE := 3

.PHONY: check-views check-views-abstract check-views-abstract-case check-views-abstract-obs-case check-views-model \
  check-views-model-case check-views-supplies check-views-supplies-case

check-views: check-views-abstract check-views-model check-views-supplies

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

check-views-abstract:
	$(PYTHON) scripts/check_views_abstract.py $(CHECK_LEF) $(CHECK_LAYOUT) $(PDN_LOG) --tech $(TECH_LEF)

check-views-model:
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	  libs="$(SYNTH_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  $(PYTHON) scripts/check_views_model.py --corner $$corner --netlist $(CHECK_VIEWS)/kamakura_tsu.v \
	    --spef $(CHECK_VIEWS)/kamakura_tsu_$$corner.spef \
	    --model $(or $(CHECK_MODEL),$(CHECK_VIEWS)/kamakura_tsu_$$corner.lib) \
	    --sdc constraints/kamakura_tsu_func.sdc --libs "$$libs" --tolerance $(MODEL_TOLERANCE) \
	    --threads $(LAYOUT_THREADS) --out $(CHECK_DIR)/views_model/$$corner || status=1; \
	done; \
	exit $$status

check-views-supplies:
	$(PYTHON) scripts/check_views_supplies.py $(CHECK_SUPPLIES) --def $(CHECK_LAYOUT)

# Show the abstract check failing on an abstract with a pin moved and a supply left out
check-views-abstract-case:
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/views_abstract_bad.sed $(VIEW_DIR)/kamakura_tsu.lef > $(CHECK_DIR)/views_abstract_bad.lef
	if $(PYTHON) scripts/check_views_abstract.py $(CHECK_DIR)/views_abstract_bad.lef $(FINAL_DEF) $(PDN_LOG) \
	  --tech $(TECH_LEF); then \
	  echo "check-views-abstract-case: the bad abstract passed"; exit 1; \
	fi
	@echo "check-views-abstract-case: the bad abstract failed, as it must"

# Show the abstract check failing on an abstract without its M5 obstructions
# The small block of views_small.py needs no views, so CI runs it. Set the
# OBS_CASE_* variables to the real views to run the case on them.
OBS_CASE_DIR    := $(CHECK_DIR)/views_abstract_obs
OBS_CASE_LEF    ?= $(OBS_CASE_DIR)/small.lef
OBS_CASE_LAYOUT ?= $(OBS_CASE_DIR)/small.def
OBS_CASE_LOG    ?= $(OBS_CASE_DIR)/small_pdn.log

check-views-abstract-obs-case:
	$(PYTHON) tests/cases/views_small.py --out $(OBS_CASE_DIR)
	$(PYTHON) scripts/check_views_abstract.py $(OBS_CASE_LEF) $(OBS_CASE_LAYOUT) $(OBS_CASE_LOG) --tech $(TECH_LEF)
	sed -f tests/cases/views_abstract_no_obs.sed $(OBS_CASE_LEF) > $(OBS_CASE_DIR)/no_obs.lef
	if $(PYTHON) scripts/check_views_abstract.py $(OBS_CASE_DIR)/no_obs.lef $(OBS_CASE_LAYOUT) $(OBS_CASE_LOG) \
	  --tech $(TECH_LEF) 2>&1 | tee $(OBS_CASE_DIR)/no_obs.log; then \
	  echo "check-views-abstract-obs-case: the abstract without M5 obstructions passed"; exit 1; \
	fi
	grep -q "ERROR M5 leaves" $(OBS_CASE_DIR)/no_obs.log || \
	  { echo "check-views-abstract-obs-case: the abstract without M5 obstructions failed for another reason"; exit 1; }
	@echo "check-views-abstract-obs-case: the abstract without M5 obstructions failed, as it must"

# Show the model check failing on a slow model written before the parasitics were read
check-views-model-case:
	mkdir -p $(CHECK_DIR)/views_model_case
	VIEW_LIBS="$(SYNTH_LIBS)" VIEW_ODB=$(HANDOFF_ODB) VIEW_SDC=constraints/kamakura_tsu_func.sdc \
	VIEW_MODEL=$(CHECK_DIR)/views_model_case/kamakura_tsu_slow.lib VIEW_TIMING_SETUP=$(VIEW_TIMING_SETUP) KTSU_ROOT=$(CURDIR) \
	  $(LAYOUT_RUN) tests/cases/views_model_no_parasitics.tcl
	if $(MAKE) --no-print-directory check-views-model CHECK_CORNERS=slow CHECK_DIR=$(CHECK_DIR)/views_model_case \
	  CHECK_MODEL=$(CHECK_DIR)/views_model_case/kamakura_tsu_slow.lib; then \
	  echo "check-views-model-case: the model without parasitics passed"; exit 1; \
	fi
	@echo "check-views-model-case: the model without parasitics failed, as it must"

# Show the supply check failing on a netlist with a telemetry cell and the clamps on the wrong rail
check-views-supplies-case:
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/views_supplies_bad.sed $(VIEW_DIR)/kamakura_tsu_supplies.v > $(CHECK_DIR)/views_supplies_bad.v
	if $(PYTHON) scripts/check_views_supplies.py $(CHECK_DIR)/views_supplies_bad.v --def $(FINAL_DEF); then \
	  echo "check-views-supplies-case: the bad netlist passed"; exit 1; \
	fi
	@echo "check-views-supplies-case: the bad netlist failed, as it must"
