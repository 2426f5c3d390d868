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
# Content stamps
# ---------------------------------------------------------------------------

# A build folder can outlive the checkout that made it, and a new checkout
# gives every source a new date. A stage therefore depends on a stamp of its
# sources' content, which make rewrites only when that content changes.
STAMP_DIR := $(BUILD_DIR)/stamps
stamp = $(shell mkdir -p $(STAMP_DIR) && cat $(2) | sha256sum > $(STAMP_DIR)/$(1).new && \
          { cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1) && rm $(STAMP_DIR)/$(1).new || \
            mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1); } && echo $(STAMP_DIR)/$(1))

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

$(SYNTH_NETLIST): $(call stamp,synth,$(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl)
	rm -f $(BUILD_DIR)/synth/1_1_yosys_canonicalize.rtlil $(BUILD_DIR)/synth/1_2_yosys.v
	$(ORFS) $(BUILD_DIR)/synth/1_2_yosys.v
	cp $(BUILD_DIR)/synth/1_2_yosys.v $@
	cat $(BUILD_DIR)/synth/reports/synth_cells.txt

# ---------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ---------------------------------------------------------------------------

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Detailed route runs alone and is the longest stage, so it takes more
# threads. Its result depends on the count, which is therefore fixed.
ROUTE_THREADS := 12

# One stage: its script, its database and its log, and optionally a thread
# count of its own
define stage
	mkdir -p $(BUILD_DIR)/logs
	cd $(PROJECT_DIR) && openroad -exit -no_init -threads $(or $(3),$(THREADS)) \
	  $(FLOW_DIR)/$(1).tcl > $(BUILD_DIR)/logs/$(2).log 2>&1 || \
	  { tail -40 $(BUILD_DIR)/logs/$(2).log; exit 1; }
	grep -h "^[A-Z]* " $(BUILD_DIR)/logs/$(2).log | grep -v "^\[" || true
endef

.PHONY: floorplan
floorplan: $(BUILD_DIR)/2_3_scan.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST) $(call stamp,floorplan,$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/libs.tcl)
	$(call stage,floorplan,2_1_floorplan)

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb $(call stamp,pdn,$(FLOW_DIR)/pdn.tcl)
	$(call stage,pdn,2_2_pdn)

$(BUILD_DIR)/2_3_scan.odb: $(BUILD_DIR)/2_2_pdn.odb $(call stamp,scan_swap,$(FLOW_DIR)/scan_swap.tcl)
	$(call stage,scan_swap,2_3_scan)

# ---------------------------------------------------------------------------
# Placement, scan stitch and repair
# ---------------------------------------------------------------------------

.PHONY: place
place: $(PLACED_ODB) $(BUILD_DIR)/timing_func.txt $(BUILD_DIR)/timing_shift.txt $(BUILD_DIR)/timing_bist.txt

$(BUILD_DIR)/3_1_place.odb: $(BUILD_DIR)/2_3_scan.odb $(call stamp,place,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(SDC_FILES))
	$(call stage,place,3_1_place)

$(PLACED_ODB): $(BUILD_DIR)/3_1_place.odb $(call stamp,repair,$(FLOW_DIR)/repair.tcl $(SDC_FILES))
	$(call stage,repair,3_2_placed)

# Placed timing of each mode, two threads each so that all three run at once
$(BUILD_DIR)/timing_%.txt: $(PLACED_ODB) $(call stamp,report_timing,$(FLOW_DIR)/report_timing.tcl $(SDC_FILES))
	cd $(PROJECT_DIR) && MODE=$* openroad -exit -no_init -threads 2 $(FLOW_DIR)/report_timing.tcl \
	  > $(BUILD_DIR)/logs/report_$*.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/report_$*.log; exit 1; }
	cat $@

# ---------------------------------------------------------------------------
# Clock trees and routing
# ---------------------------------------------------------------------------

CTS_ODB    := $(BUILD_DIR)/4_1_cts.odb
STITCH_ODB := $(BUILD_DIR)/4_1_stitch.odb
SHIFT_ODB  := $(BUILD_DIR)/4_2_shift.odb
SETUP_ODB  := $(BUILD_DIR)/4_3_setup.odb
HOLD_ODB   := $(BUILD_DIR)/4_4_hold.odb
GRT_ODB   := $(BUILD_DIR)/5_1_grt.odb
ROUTE_ODB := $(BUILD_DIR)/5_2_route.odb

.PHONY: cts route
cts: $(HOLD_ODB)

$(CTS_ODB): $(PLACED_ODB) $(call stamp,cts,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/libs.tcl $(SDC_FILES))
	$(call stage,cts,4_1_cts)

# The chains are stitched again in tree order once the tree exists, and the
# chain description is rewritten with them
$(STITCH_ODB): $(CTS_ODB) $(call stamp,scan_restitch,$(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/libs.tcl $(SDC_FILES))
	$(call stage,scan_restitch,4_1_stitch)

# Shift hold is repaired in a session of its own, without the functional
# exceptions
$(SHIFT_ODB): $(STITCH_ODB) $(call stamp,shift_hold,$(FLOW_DIR)/shift_hold.tcl $(SDC_FILES))
	$(call stage,shift_hold,4_2_shift)

# Every functional endpoint is repaired once the scan stages are done, and
# shift hold is checked again after it
$(SETUP_ODB): $(SHIFT_ODB) $(call stamp,setup_repair,$(FLOW_DIR)/setup_repair.tcl $(SDC_FILES))
	$(call stage,setup_repair,4_3_setup)

$(HOLD_ODB): $(SETUP_ODB) $(call stamp,shift_recheck,$(FLOW_DIR)/shift_recheck.tcl $(SDC_FILES))
	$(call stage,shift_recheck,4_4_hold)

route: $(ROUTE_ODB)

$(GRT_ODB): $(HOLD_ODB) $(call stamp,route,$(FLOW_DIR)/route.tcl)
	$(call stage,route,5_1_grt)

$(ROUTE_ODB): $(GRT_ODB) $(call stamp,detail_route,$(FLOW_DIR)/detail_route.tcl)
	$(call stage,detail_route,5_2_route,$(ROUTE_THREADS))

# A route bounded by DROUTE_END_ITER is carried on in place by this target,
# for DROUTE_END_ITER more passes, so that it can span several runs. An
# attempt that stops on pins without an access point (DRT-1231) is run
# again with those pins' nets unrouted.
.PHONY: route-more
route-more:
	test -s $(ROUTE_ODB)
	mkdir -p $(BUILD_DIR)/logs
	cd $(PROJECT_DIR) && clear=""; \
	for attempt in 1 2 3 4; do \
	  log=$(BUILD_DIR)/logs/5_3_route_more_$$attempt.log; \
	  if DROUTE_CLEAR="$$clear" openroad -exit -no_init -threads $(ROUTE_THREADS) \
	       $(FLOW_DIR)/detail_route_more.tcl > $$log 2>&1; then \
	    grep -h "DRT-0199\|^CLEARED\|^ROUTE" $$log; exit 0; \
	  fi; \
	  pins=$$(grep -oE "DRT-1231\] Pin [^ ]+" $$log | awk '{print $$3}' | paste -sd, -); \
	  if [ -z "$$pins" ]; then tail -40 $$log; exit 1; fi; \
	  clear=$${clear:+$$clear,}$$pins; \
	done; \
	exit 1

# ---------------------------------------------------------------------------
# Fill, final netlist and GDS
# ---------------------------------------------------------------------------

FINAL_DIR := $(BUILD_DIR)/final
FINAL_ODB := $(FINAL_DIR)/6_final.odb
FINAL_GDS := $(FINAL_DIR)/6_final.gds

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
KIT_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: final
final: $(FINAL_GDS)

$(FINAL_ODB): $(ROUTE_ODB) $(call stamp,final,$(FLOW_DIR)/final.tcl)
	$(call stage,final,6_final)

# KLayout reads the LEF paths of a .lyt relative to the DEF's folder, so the
# technology file is written next to the DEF. The kit ships no GDS of the
# fakeram macros, which stay empty cells of their LEF name.
$(FINAL_GDS): $(FINAL_ODB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FINAL_DIR)/asap7.lyt \
	  --reference-dir $(FINAL_DIR) --lef-files $(KIT_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=darter_wqf \
	  -rd in_def=$(FINAL_DIR)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd layer_map= -rd tech_file=$(FINAL_DIR)/asap7.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(BUILD_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	grep -E "^\[(ERROR|WARNING)\]" $(BUILD_DIR)/logs/6_gds.log || true

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, so that
# the fast model does not take the slow corner's delays. The SS session
# extracts the SPEF that the FF session reads, and traces the scan chains
# and the pin order from the final database.
VIEWS_DIR := $(BUILD_DIR)/views

.PHONY: views
views: $(VIEWS_DIR)/darter_wqf_ff.lib $(VIEWS_DIR)/darter_wqf.gds \
       $(VIEWS_DIR)/darter_wqf_chains.txt $(VIEWS_DIR)/darter_wqf_pins.txt

$(VIEWS_DIR)/darter_wqf_ss.lib: $(FINAL_ODB) $(call stamp,views,$(FLOW_DIR)/views.tcl $(SDC_FILES))
	mkdir -p $(BUILD_DIR)/logs
	cd $(PROJECT_DIR) && CORNER=SS $(OPENROAD) $(FLOW_DIR)/views.tcl > $(BUILD_DIR)/logs/views_ss.log 2>&1 || \
	  { tail -40 $(BUILD_DIR)/logs/views_ss.log; rm -f $@; exit 1; }
	grep -h "^[A-Z]* " $(BUILD_DIR)/logs/views_ss.log | grep -v "^\[" || true

$(VIEWS_DIR)/darter_wqf_chains.txt $(VIEWS_DIR)/darter_wqf_pins.txt: $(VIEWS_DIR)/darter_wqf_ss.lib
	test -s $@

$(VIEWS_DIR)/darter_wqf_ff.lib: $(VIEWS_DIR)/darter_wqf_ss.lib
	cd $(PROJECT_DIR) && CORNER=FF $(OPENROAD) $(FLOW_DIR)/views.tcl > $(BUILD_DIR)/logs/views_ff.log 2>&1 || \
	  { tail -40 $(BUILD_DIR)/logs/views_ff.log; exit 1; }

$(VIEWS_DIR)/darter_wqf.gds: $(FINAL_GDS) $(VIEWS_DIR)/darter_wqf_ss.lib $(call stamp,views_sdc,$(SDC_FILES))
	cp $(FINAL_DIR)/6_final.v $(VIEWS_DIR)/darter_wqf.v
	cp $(SDC_FILES) $(VIEWS_DIR)/
	cp $(FINAL_GDS) $@
	ls -l $(VIEWS_DIR)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: early check-floorplan ir-estimate
early: $(PLACED_ODB)
	cd $(PROJECT_DIR) && signoff run signoff/darter_wqf.toml --early $(PLACED_ODB)

check-floorplan: $(PLACED_ODB)
	cd $(PROJECT_DIR) && $(OPENROAD) scripts/check_floorplan.tcl

# Design-time drop of the grid on the placed design, with the plan's power
ir-estimate: $(PLACED_ODB)
	cd $(PROJECT_DIR) && $(OPENROAD) scripts/ir_estimate.tcl > $(BUILD_DIR)/logs/ir_estimate.log 2>&1 || \
	  { tail -20 $(BUILD_DIR)/logs/ir_estimate.log; exit 1; }
	grep -E "^(LOAD|PADS)|^Net|IR drop" $(BUILD_DIR)/logs/ir_estimate.log
