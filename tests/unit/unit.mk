# ---------------------------------------------------------------------------
# unit.mk   Unit tests and lint of the periphery RTL
# ---------------------------------------------------------------------------
#
# Run from the repository root: make -f tests/unit/unit.mk unit

UNIT_BUILD      := build/periph
UNIT_ASAP7      := $(FLOW_HOME)/platforms/asap7
UNIT_SEQ_MODELS := $(UNIT_ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_SEQ_LIB    := $(UNIT_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
UNIT_RAM_LIBS   := $(UNIT_ASAP7)/lib/NLDM/fakeram_256x64.lib $(UNIT_ASAP7)/lib/NLDM/fakeram_256x128.lib
UNIT_RAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

UNIT_IVERILOG   := iverilog -g2012 -Wall -Wno-timescale
UNIT_VVP        := vvp -n
UNIT_VERILATOR  := verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps tests/unit/lint.vlt

.PHONY: unit unit-lint unit-sim

unit: unit-lint unit-sim

$(UNIT_BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

UNIT_LINT_MODULES := wqf_sync wqf_reset_sync wqf_clock_gate wqf_sram_256x64 wqf_sram_256x128 \
                     wqf_passthru wqf_counters wqf_mbist wqf_tap

unit_files_wqf_sync         := rtl/wqf_sync.sv
unit_files_wqf_reset_sync   := rtl/wqf_reset_sync.sv
unit_files_wqf_clock_gate   := rtl/wqf_clock_gate.sv
unit_files_wqf_sram_256x64  := rtl/wqf_bist_pkg.sv rtl/wqf_sram_256x64.sv
unit_files_wqf_sram_256x128 := rtl/wqf_bist_pkg.sv rtl/wqf_sram_256x128.sv
unit_files_wqf_passthru     := rtl/wqf_clock_gate.sv rtl/wqf_passthru.sv
unit_files_wqf_counters     := rtl/wqf_sync.sv rtl/wqf_counters.sv
unit_files_wqf_mbist        := rtl/wqf_bist_pkg.sv rtl/wqf_sync.sv rtl/wqf_mbist.sv
unit_files_wqf_tap          := rtl/wqf_sync.sv rtl/wqf_reset_sync.sv rtl/wqf_tap.sv

# Kit cells and macros are read as black boxes from their Liberty
unit-lint: | $(UNIT_BUILD)
	test -f $(UNIT_SEQ_MODELS)
	test -f $(UNIT_SEQ_LIB)
	$(UNIT_VERILATOR) rtl/wqf_bist_pkg.sv
	$(UNIT_VERILATOR) -GASYNC_ASSERT=1 rtl/wqf_reset_sync.sv
	$(UNIT_VERILATOR) -Wno-DECLFILENAME tb/models/fakeram_256x64_stuck.v
	$(foreach module,$(UNIT_LINT_MODULES),$(UNIT_VERILATOR) --top-module $(module) $(unit_files_$(module)) $(UNIT_RAM_MODELS) $(UNIT_SEQ_MODELS)$(unit_newline))
	$(foreach module,$(UNIT_LINT_MODULES),yosys -q -l $(UNIT_BUILD)/yosys_$(module).log -p "read_liberty -lib $(UNIT_SEQ_LIB) $(UNIT_RAM_LIBS); read_slang $(unit_files_$(module)); hierarchy -top $(module); proc; check -assert"$(unit_newline))

define unit_newline


endef

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

UNIT_PASSTHRU_FILES := tests/unit/tb_passthru.sv rtl/wqf_clock_gate.sv rtl/wqf_passthru.sv
UNIT_COUNTERS_FILES := tests/unit/tb_counters.sv rtl/wqf_sync.sv rtl/wqf_counters.sv
UNIT_MBIST_FILES    := rtl/wqf_bist_pkg.sv tests/unit/tb_mbist.sv rtl/wqf_sync.sv rtl/wqf_mbist.sv \
                       rtl/wqf_sram_256x64.sv rtl/wqf_sram_256x128.sv
UNIT_TAP_FILES      := tests/unit/tb_tap.sv rtl/wqf_sync.sv rtl/wqf_reset_sync.sv rtl/wqf_tap.sv

# The kit cell models draw an Icarus notice on their specify blocks, which is
# dropped here. Every other message is shown.
define unit_compile
	$(UNIT_IVERILOG) -o $@ $(1) 2> $@.err; status=$$?; grep -v "ifnone with an edge-sensitive path" $@.err; exit $$status
endef

# A run passes only with a zero exit and a PASS line
define unit_run
	$(UNIT_VVP) $(1) $(2) > $(3) 2>&1; status=$$?; grep -v '$$finish called' $(3); \
	test $$status -eq 0 && grep -q "^PASS" $(3)
endef

$(UNIT_BUILD)/tb_passthru.vvp: $(UNIT_PASSTHRU_FILES) | $(UNIT_BUILD)
	$(call unit_compile,$(UNIT_PASSTHRU_FILES) -l $(UNIT_SEQ_MODELS))

$(UNIT_BUILD)/tb_counters.vvp: $(UNIT_COUNTERS_FILES) | $(UNIT_BUILD)
	$(call unit_compile,$(UNIT_COUNTERS_FILES))

$(UNIT_BUILD)/tb_mbist.vvp: $(UNIT_MBIST_FILES) $(UNIT_RAM_MODELS) | $(UNIT_BUILD)
	$(call unit_compile,$(UNIT_MBIST_FILES) $(UNIT_RAM_MODELS))

$(UNIT_BUILD)/tb_mbist_stuck.vvp: $(UNIT_MBIST_FILES) tb/models/fakeram_256x64_stuck.v tb/models/fakeram_256x128.v | $(UNIT_BUILD)
	$(call unit_compile,$(UNIT_MBIST_FILES) tb/models/fakeram_256x64_stuck.v tb/models/fakeram_256x128.v)

$(UNIT_BUILD)/tb_tap.vvp: $(UNIT_TAP_FILES) | $(UNIT_BUILD)
	$(call unit_compile,$(UNIT_TAP_FILES))

# The stuck runs put one faulty cell in translation way 1 (fail bit 9) and in
# queue-state macro 2 (fail bit 2)
unit-sim: $(UNIT_BUILD)/tb_passthru.vvp $(UNIT_BUILD)/tb_counters.vvp $(UNIT_BUILD)/tb_mbist.vvp \
          $(UNIT_BUILD)/tb_mbist_stuck.vvp $(UNIT_BUILD)/tb_tap.vvp
	$(call unit_run,$(UNIT_BUILD)/tb_passthru.vvp,,$(UNIT_BUILD)/tb_passthru.log)
	$(call unit_run,$(UNIT_BUILD)/tb_counters.vvp,,$(UNIT_BUILD)/tb_counters.log)
	$(call unit_run,$(UNIT_BUILD)/tb_tap.vvp,,$(UNIT_BUILD)/tb_tap.log)
	$(call unit_run,$(UNIT_BUILD)/tb_mbist.vvp,,$(UNIT_BUILD)/tb_mbist.log)
	$(call unit_run,$(UNIT_BUILD)/tb_mbist_stuck.vvp,+stuck_macro=g_cache[1].u_sram.u_macro +expect_fail=200,$(UNIT_BUILD)/tb_mbist_way1.log)
	$(call unit_run,$(UNIT_BUILD)/tb_mbist_stuck.vvp,+stuck_macro=g_qstate[2].u_sram.u_macro +stuck_value=0 +expect_fail=004,$(UNIT_BUILD)/tb_mbist_qstate2.log)
