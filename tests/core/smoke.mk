# ---------------------------------------------------------------------------
# smoke.mk   Core smoke test in Verilator
# ---------------------------------------------------------------------------
#
# Run from the repository root: make -f tests/core/smoke.mk

SMOKE_BUILD ?= build/core3/smoke
SMOKE_SEQ   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SMOKE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: smoke

smoke:
	mkdir -p $(SMOKE_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --top-module smoke_tb -Mdir $(SMOKE_BUILD) \
	  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v $(SMOKE_SEQ) \
	  $(SMOKE_RTL) tests/core/smoke_tb.sv
	$(SMOKE_BUILD)/Vsmoke_tb

.PHONY: stress

stress:
	mkdir -p $(SMOKE_BUILD)_stress
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --top-module stress_tb -Mdir $(SMOKE_BUILD)_stress \
	  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v $(SMOKE_SEQ) \
	  $(SMOKE_RTL) tests/core/stress_tb.sv
	$(SMOKE_BUILD)_stress/Vstress_tb

# Top-level workload run with the slot monitor bound in

MONITOR_BUILD ?= build/core3/monitor

.PHONY: monitor

monitor:
	mkdir -p $(MONITOR_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique -O1 --top-module darter_wqf_tb -Irtl -Mdir $(MONITOR_BUILD) \
	  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v $(SMOKE_SEQ) \
	  $(SMOKE_RTL) tests/core/workload_monitor.sv tb/wqf_ref_model.sv tb/darter_wqf_tb.sv
	$(MONITOR_BUILD)/Vdarter_wqf_tb +verilator+seed+1 +test=workload +period_ns=1.0 > $(MONITOR_BUILD)/workload.log 2>&1 || true
	grep -e '^- monitor' -e '^FIGURE' -e 'BENCH' $(MONITOR_BUILD)/workload.log
	grep -q '^FIGURE desc_interval_cycles' $(MONITOR_BUILD)/workload.log
