# ---------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of darter_wqf
# ---------------------------------------------------------------------------

SHELL  := /bin/bash
CONFIG := signoff/darter_wqf.toml

.PHONY: all ci check signoff signoff-lock signoff-bench signoff-early

all: place

# ---------------------------------------------------------------------------
# Fragments
# ---------------------------------------------------------------------------

include flow/flow.mk
include tb/bench.mk
include model/model.mk
include tests/unit/unit.mk
include tests/netlist/netlist.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

signoff-lock:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/function

signoff-early: place
	signoff run $(CONFIG) --early $(PLACED_ODB)

# The flow's last stages leave the routed database and its GDS here, where
# the sign-off configuration reads them
FINAL_ODB ?= $(BUILD_DIR)/final/6_final.odb
FINAL_GDS ?= $(BUILD_DIR)/final/6_final.gds

# The project's own netlist checks follow the command on the final database,
# whatever its verdict, and either one failing fails the target. The command
# and the recursive make stand on lines of their own, so that make -n does
# not start a sign-off run.
SIGNOFF_FAILED := $(BUILD_DIR)/signoff_failed.txt
SIGNOFF_ARGS   ?=

signoff: $(FINAL_ODB) $(FINAL_GDS)
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || echo "signoff run" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory netlist-checks NETLIST_FLOW=$(BUILD_DIR) NETLIST_ODB=$(FINAL_ODB) \
	  || echo "netlist-checks" >> $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "make signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: signoff-lock place signoff-early check-floorplan

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

PYTHON_EXE ?= python3

# runs/placed.png is generated here from the placed database and committed.
.PHONY: picture
picture: $(PLACED_ODB)
	LAYOUT_ODB=$(PLACED_ODB) LAYOUT_BOXES=$(BUILD_DIR)/boxes.txt openroad -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/boxes.txt runs/placed.png

# runs/routed.png is generated here from the final GDS and committed
.PHONY: picture-routed
picture-routed: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/routed_picture.py $(FINAL_GDS) runs/routed.png
