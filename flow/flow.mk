# ---------------------------------------------------------------------------
# flow.mk   Make targets of the darter_wqf implementation flow
# ---------------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build/darter_wqf
THREADS     := 8

export FLOW_HOME BUILD_DIR THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

SYNTH_NETLIST := $(BUILD_DIR)/synth/1_synth.v
PLACED_ODB    := $(BUILD_DIR)/3_2_placed.odb

RTL_FILES := $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(wildcard $(PROJECT_DIR)/design.json)
SDC_FILES := $(wildcard $(PROJECT_DIR)/constraints/*.sdc)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin. The platform assigns this list, so
# only make's command line can extend it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
        WORK_HOME=$(BUILD_DIR) \
        RESULTS_DIR=$(BUILD_DIR)/synth LOG_DIR=$(BUILD_DIR)/synth/logs \
        REPORTS_DIR=$(BUILD_DIR)/synth/reports OBJECTS_DIR=$(BUILD_DIR)/synth/objects \
        DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl
	rm -f $(BUILD_DIR)/synth/1_1_yosys_canonicalize.rtlil $(BUILD_DIR)/synth/1_2_yosys.v
	$(ORFS) $(BUILD_DIR)/synth/1_2_yosys.v
	cp $(BUILD_DIR)/synth/1_2_yosys.v $@
	cat $(BUILD_DIR)/synth/reports/synth_cells.txt

# ---------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ---------------------------------------------------------------------------

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# One stage: its script, its database and its log
define stage
	mkdir -p $(BUILD_DIR)/logs
	cd $(PROJECT_DIR) && $(OPENROAD) $(FLOW_DIR)/$(1).tcl > $(BUILD_DIR)/logs/$(2).log 2>&1 || \
	  { tail -40 $(BUILD_DIR)/logs/$(2).log; exit 1; }
	grep -h "^[A-Z]* " $(BUILD_DIR)/logs/$(2).log | grep -v "^\[" || true
endef

.PHONY: floorplan
floorplan: $(BUILD_DIR)/2_3_scan.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/libs.tcl
	$(call stage,floorplan,2_1_floorplan)

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb $(FLOW_DIR)/pdn.tcl
	$(call stage,pdn,2_2_pdn)

$(BUILD_DIR)/2_3_scan.odb: $(BUILD_DIR)/2_2_pdn.odb $(FLOW_DIR)/scan_swap.tcl
	$(call stage,scan_swap,2_3_scan)

# ---------------------------------------------------------------------------
# Placement, scan stitch and repair
# ---------------------------------------------------------------------------

.PHONY: place
place: $(PLACED_ODB) $(BUILD_DIR)/timing_func.txt $(BUILD_DIR)/timing_shift.txt $(BUILD_DIR)/timing_bist.txt

$(BUILD_DIR)/3_1_place.odb: $(BUILD_DIR)/2_3_scan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(SDC_FILES)
	$(call stage,place,3_1_place)

$(PLACED_ODB): $(BUILD_DIR)/3_1_place.odb $(FLOW_DIR)/repair.tcl $(SDC_FILES)
	$(call stage,repair,3_2_placed)

# Placed timing of each mode, two threads each so that all three run at once
$(BUILD_DIR)/timing_%.txt: $(PLACED_ODB) $(FLOW_DIR)/report_timing.tcl
	cd $(PROJECT_DIR) && MODE=$* openroad -exit -no_init -threads 2 $(FLOW_DIR)/report_timing.tcl \
	  > $(BUILD_DIR)/logs/report_$*.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/report_$*.log; exit 1; }
	cat $@

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

CTS_ODB   := $(BUILD_DIR)/4_1_cts.odb
SHIFT_ODB := $(BUILD_DIR)/4_2_shift.odb

.PHONY: cts
cts: $(SHIFT_ODB)

$(CTS_ODB): $(PLACED_ODB) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/libs.tcl $(SDC_FILES)
	$(call stage,cts,4_1_cts)

# Shift hold is repaired in a session of its own, without the functional
# exceptions
$(SHIFT_ODB): $(CTS_ODB) $(FLOW_DIR)/shift_hold.tcl $(SDC_FILES)
	$(call stage,shift_hold,4_2_shift)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: early check-floorplan
early: $(PLACED_ODB)
	cd $(PROJECT_DIR) && signoff run signoff/darter_wqf.toml --early $(PLACED_ODB)

check-floorplan: $(PLACED_ODB)
	cd $(PROJECT_DIR) && $(OPENROAD) scripts/check_floorplan.tcl
