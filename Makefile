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
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/function

signoff-early: place
	signoff run $(CONFIG) --early $(PLACED_ODB)

# The project's own netlist checks follow the command, whatever its verdict.
signoff: place
	signoff run $(CONFIG); status=$$?; $(MAKE) netlist-checks && exit $$status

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
