# ---------------------------------------------------------------------------
# netlist.mk   Project checks of the darter_wqf netlist and database
# ---------------------------------------------------------------------------

NETLIST_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow

NETLIST_FLOW    ?= build/darter_wqf
NETLIST_BUILD   ?= build/netlist_tests
NETLIST_THREADS ?= 3

# The final database once the flow has written it, else the newest stitched
# one, placed or later
NETLIST_FINAL_ODB := $(NETLIST_FLOW)/final/6_final.odb
NETLIST_FINAL_V   := $(NETLIST_FLOW)/final/6_final.v

NETLIST_ODB       ?= $(or $(wildcard $(NETLIST_FINAL_ODB)),$(firstword $(shell ls -t $(wildcard \
                       $(NETLIST_FLOW)/[3-6]_*.odb $(NETLIST_FLOW)/final/*.odb) 2>/dev/null)))
NETLIST_CHAINS    ?= $(NETLIST_FLOW)/scan_chains.txt
NETLIST_SYNTH     ?= $(NETLIST_FLOW)/synth/1_synth.v
NETLIST_FLOORPLAN ?= $(NETLIST_FLOW)/2_3_scan.odb

NETLIST_STEM    := $(basename $(notdir $(NETLIST_ODB)))
NETLIST_WRITTEN := $(NETLIST_BUILD)/$(NETLIST_STEM).v

# The simulations take the flow's final netlist with the final database, and
# otherwise the netlist written from the database, unless another is named,
# such as the synthesized one for the four-state run. That run ends after the
# 4,096-cycle drain time that follows the sweep, when host reads may start.
NETLIST_VERILOG  ?= $(if $(and $(filter $(abspath $(NETLIST_FINAL_ODB)),$(abspath $(NETLIST_ODB))),\
                      $(wildcard $(NETLIST_FINAL_V))),$(NETLIST_FINAL_V),$(NETLIST_WRITTEN))
NETLIST_X        ?= $(NETLIST_VERILOG)
NETLIST_X_CYCLES ?= 4600
NETLIST_SCAN_RUN := $(NETLIST_BUILD)/$(basename $(notdir $(NETLIST_VERILOG)))
NETLIST_X_RUN    := $(NETLIST_BUILD)/$(basename $(notdir $(NETLIST_X)))_x

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

NETLIST_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_COMB  := $(addprefix $(NETLIST_KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                   OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(NETLIST_KIT)/empty.v
NETLIST_SEQ   := $(NETLIST_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
NETLIST_RAMS  := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
NETLIST_TWINS ?= tests/netlist/seq_cells.sv

NETLIST_IVERILOG  := iverilog -g2012 -Wno-timescale
NETLIST_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(NETLIST_THREADS) \
                     -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-COMBDLY \
                     -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0

# The kit models exist only in RVT. Every Vt has the same function, so the
# simulated netlists name the RVT cell.
define netlist_rvt
	sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(1) > $(2)
	! grep -qE '^\s*[A-Za-z0-9]+_ASAP7_75t_(L|SL)\s' $(2)
endef

# A run passes only on its verdict line; a crash or a missing line fails
define netlist_verdict
	grep -v -e '^- ' -e '^\[' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' \
	  -e 'finish called' $(1) || true
	grep -qx '$(2) PASS' $(1) || { echo "$(2) did not pass, see $(1)"; exit 1; }
endef

.PHONY: netlist-checks netlist-cells netlist-scan-shift netlist-reset-x netlist-mbist netlist-targets netlist-database

# Every check runs even when an earlier one fails
netlist-checks:
	@failed=""; \
	for target in netlist-scan-shift netlist-reset-x netlist-mbist netlist-targets; do \
	  $(MAKE) --no-print-directory -f $(NETLIST_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "NETLIST_CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "NETLIST_CHECKS PASS"

netlist-database:
	@test -n "$(NETLIST_ODB)" || { echo "FAIL no stitched database in $(NETLIST_FLOW)"; exit 1; }
	@test -f "$(NETLIST_ODB)" || { echo "FAIL $(NETLIST_ODB) does not exist"; exit 1; }
	@echo "DATABASE $(NETLIST_ODB)"

$(NETLIST_WRITTEN): $(NETLIST_ODB) tests/netlist/write_netlist.tcl | netlist-database
	mkdir -p $(NETLIST_BUILD)
	NETLIST_ODB=$(NETLIST_ODB) NETLIST_OUT=$@.part openroad -exit -no_init -threads $(NETLIST_THREADS) \
	  tests/netlist/write_netlist.tcl > $(NETLIST_BUILD)/$(NETLIST_STEM)_write.log 2>&1 \
	  || { tail -20 $(NETLIST_BUILD)/$(NETLIST_STEM)_write.log; exit 1; }
	test -s $@.part
	mv $@.part $@

# ---------------------------------------------------------------------------
# Sequential cell models
# ---------------------------------------------------------------------------

$(NETLIST_BUILD)/cells/seq_cells.vvp: tests/netlist/seq_cells_tb.sv $(NETLIST_TWINS)
	mkdir -p $(dir $@)
	$(NETLIST_IVERILOG) -DSEQ_CELLS_TWIN -o $@ -s seq_cells_tb $^ $(NETLIST_SEQ) 2> $@.err \
	  || { cat $@.err; exit 1; }

netlist-cells: $(NETLIST_BUILD)/cells/seq_cells.vvp
	vvp -n $< > $(NETLIST_BUILD)/cells/seq_cells.log 2>&1 || true
	$(call netlist_verdict,$(NETLIST_BUILD)/cells/seq_cells.log,SEQ_CELLS)

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

NETLIST_SCAN := $(NETLIST_SCAN_RUN)/scan

$(NETLIST_SCAN_RUN)/netlist.v: $(NETLIST_VERILOG)
	mkdir -p $(dir $@)
	$(call netlist_rvt,$<,$@)

$(NETLIST_SCAN)/Vscan_shift_tb: tests/netlist/scan_shift_tb.sv $(NETLIST_SCAN_RUN)/netlist.v $(NETLIST_TWINS)
	mkdir -p $(NETLIST_SCAN)
	$(NETLIST_VERILATOR) --top-module scan_shift_tb -Mdir $(NETLIST_SCAN) $^ $(NETLIST_COMB) $(NETLIST_RAMS) \
	  > $(NETLIST_SCAN)/build.log 2>&1 || { grep -m 20 Error $(NETLIST_SCAN)/build.log; exit 1; }

netlist-scan-shift: netlist-cells $(NETLIST_SCAN)/Vscan_shift_tb
	@test -f $(NETLIST_CHAINS) || { echo "FAIL chain description $(NETLIST_CHAINS) is missing"; exit 1; }
	$(NETLIST_SCAN)/Vscan_shift_tb +chains=$(NETLIST_CHAINS) > $(NETLIST_SCAN)/run.log 2>&1 || true
	$(call netlist_verdict,$(NETLIST_SCAN)/run.log,SCAN_SHIFT)

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

$(NETLIST_X_RUN)/netlist.v: $(NETLIST_X)
	mkdir -p $(dir $@)
	$(call netlist_rvt,$<,$@)

$(NETLIST_X_RUN)/reset_x.vvp: tests/netlist/reset_x_tb.sv $(NETLIST_X_RUN)/netlist.v
	$(NETLIST_IVERILOG) -o $@ -s reset_x_tb $^ $(NETLIST_RAMS) $(NETLIST_COMB) $(NETLIST_SEQ) 2> $@.err; \
	  status=$$?; grep -v 'ifnone with an edge-sensitive path' $@.err; exit $$status

netlist-reset-x: $(NETLIST_X_RUN)/reset_x.vvp
	vvp -n $< +core_cycles=$(NETLIST_X_CYCLES) > $(NETLIST_X_RUN)/run.log 2>&1 || true
	$(call netlist_verdict,$(NETLIST_X_RUN)/run.log,RESET_X)

# ---------------------------------------------------------------------------
# Memory test through the TAP
# ---------------------------------------------------------------------------

NETLIST_MBIST       := $(NETLIST_SCAN_RUN)/mbist
NETLIST_MBIST_LIMIT ?= 50000
NETLIST_MBIST_ARGS  ?=

$(NETLIST_MBIST)/Vmbist_tb: tests/netlist/mbist_tb.sv $(NETLIST_SCAN_RUN)/netlist.v $(NETLIST_TWINS) $(NETLIST_RAMS)
	mkdir -p $(NETLIST_MBIST)
	$(NETLIST_VERILATOR) --top-module mbist_tb -Mdir $(NETLIST_MBIST) $^ $(NETLIST_COMB) \
	  > $(NETLIST_MBIST)/build.log 2>&1 || { grep -m 20 Error $(NETLIST_MBIST)/build.log; exit 1; }

netlist-mbist: netlist-cells $(NETLIST_MBIST)/Vmbist_tb
	$(NETLIST_MBIST)/Vmbist_tb +limit=$(NETLIST_MBIST_LIMIT) $(NETLIST_MBIST_ARGS) > $(NETLIST_MBIST)/run.log 2>&1 || true
	$(call netlist_verdict,$(NETLIST_MBIST)/run.log,MBIST)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

netlist-targets: netlist-database
	mkdir -p $(NETLIST_BUILD)
	TARGETS_ODB=$(NETLIST_ODB) TARGETS_SYNTH=$(NETLIST_SYNTH) TARGETS_CHAINS=$(NETLIST_CHAINS) \
	  TARGETS_FLOORPLAN=$(NETLIST_FLOORPLAN) \
	  openroad -exit -no_init -threads $(NETLIST_THREADS) scripts/check_targets.tcl \
	  > $(NETLIST_BUILD)/$(NETLIST_STEM)_targets.log 2>&1 || true
	$(call netlist_verdict,$(NETLIST_BUILD)/$(NETLIST_STEM)_targets.log,CHECK_TARGETS)
