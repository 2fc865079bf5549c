# Tools for each step

# Binaries
SYNTH_EXE  := /usr/local/bin/gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIV_EXE  := /usr/local/bin/eqcheck
SIM_EXE    := /usr/local/bin/poppy
# Yosys with the slang front end elaborates the RTL for the RTL form of the four-state checks
RTL_READ_EXE := /usr/local/bin/yosys

# Threads and budgets
SYNTH_THREADS  := 8
LAYOUT_THREADS := 8
EQUIV_THREADS  := 4
EQUIV_WALL_S   := 600

# Leakage price that holds SLVT under 28% of cells
SYNTH_LEAK_PRICE := 0.04

# Run the layout flow on the router
ORFS_TOOL_VARS := OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)
LAYOUT_RUN     := $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS)

# Hold repair pads only the ends that miss its margin
# Without this option the router also pads ends that meet hold narrowly, for
# up to 0.6% of the area in each repair.
export HOLD_REPAIR_ARGS := -hold_missed_only

# Timing settings that the hand-off models are written with
VIEW_TIMING_SETUP := tools/view_timing.tcl

# Router log lines of the run figures
LOG_FIGURES := tools/log_figures.txt

# Synthesize, then write the reference for the equivalence job
define run_synthesis
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FLOW_SDC) SYNTH_RTL="$(RTL_FILES)" \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(SYNTH_EXE) ref --top kamakura_tsu --unit-per-file --ignore-assertions \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out --findings $(SYNTH_DIR)/ref.found \
	  -o $(SYNTH_DIR)/ref.v $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/ref.log
	$(check_kit_cells)
endef

# Stop when synthesis lost a clamp or clock gate that the RTL instantiates
# A lost gate leaves its registers clocked unlike the reference's, and the
# equivalence search then runs out of time instead of failing.
kit_cell_names := grep -oP '^\s*(ICGx1|AND2x2|OR2x2|INVx2)_ASAP7_75t_R \K\S+'
define check_kit_cells
	$(kit_cell_names) $(SYNTH_DIR)/ref.v | sort > $(SYNTH_DIR)/kit_cells.ref
	$(kit_cell_names) $(NETLIST) | sort | comm -23 $(SYNTH_DIR)/kit_cells.ref - > $(SYNTH_DIR)/kit_cells.lost
	@if [ -s $(SYNTH_DIR)/kit_cells.lost ]; then \
	  echo "synth: $$(wc -l < $(SYNTH_DIR)/kit_cells.lost) instantiated kit cells lost, such as $$(head -1 $(SYNTH_DIR)/kit_cells.lost)"; \
	  exit 1; \
	fi
	@echo "synth: all $$(wc -l < $(SYNTH_DIR)/kit_cells.ref) instantiated kit cells kept"
endef

# Turn scan_out into a wire in a netlist's top module
strip_scan_out := s/(module\s+\w+\s*\()([^;]*?)\);/my ($$h, $$l) = ($$1, $$2); $$l =~ s{\s*\bscan_out\b\s*,}{}; $$l =~ s{,\s*\bscan_out\b\s*$$}{}; "$$h$$l);"/se; s/^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m

# Prove the placed netlist against the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level down. scan_out is taken
# off the netlist's copy as it was off the reference.
define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	perl -0pe '$(strip_scan_out)' $(PLACED_NETLIST) > $(EQ_DIR)/in/net.v
	cp $(SYNTH_DIR)/eq_job.yaml $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIV_EXE) --config job.yaml 2>&1 | tee eqcheck.out
endef
