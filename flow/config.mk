# ---------------------------------------------------------------------------
# config.mk   ORFS synthesis settings of darter_wqf
# ---------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM        = asap7
export DESIGN_NAME     = darter_wqf
export DESIGN_NICKNAME = darter_wqf

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# design.json lists the RTL in compile order. Without it, packages go first.
DESIGN_JSON := $(PROJECT_DIR)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  RTL_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
  export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_LIST))
else
  export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv) \
                          $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
export SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(PROJECT_DIR)/flow/synth.tcl

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ---------------------------------------------------------------------------
# Cells and corner
# ---------------------------------------------------------------------------

# Synthesis maps at the slow corner, where timing is closed.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Adders are left to ABC, which maps them for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Clock gates go on enabled register groups of at least this size.
export CLOCK_GATE_MIN_FLOPS = 4

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Signals stay on M1 to M7. M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

export NUM_CORES              = 8
export SYNTH_REPEATABLE_BUILD = 1
