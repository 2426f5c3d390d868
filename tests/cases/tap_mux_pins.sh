#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# tap_mux_pins.sh   check_floorplan on rewired TAP scan mux inputs
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/darter_wqf}
export BUILD_DIR=$build
mkdir -p build/flow_check

# The scan pair swapped keeps the chain, so the check must pass
PLACED_ODB=$build/3_2_placed.odb BAD_ODB=build/flow_check/mux_swap.odb REWIRE=swap \
  openroad -exit -no_init tests/cases/tap_mux_pins.tcl > build/flow_check/mux_swap.log 2>&1
if ! PLACED_ODB=build/flow_check/mux_swap.odb openroad -exit -no_init scripts/check_floorplan.tcl \
     > build/flow_check/check_swap.log 2>&1; then
  grep "^FAIL" build/flow_check/check_swap.log || tail -5 build/flow_check/check_swap.log
  echo "check_floorplan failed a swapped scan pair"
  exit 1
fi

# The chain on the functional pair breaks the TAP flop's scan path
PLACED_ODB=$build/3_2_placed.odb BAD_ODB=build/flow_check/mux_off_pair.odb REWIRE=off_pair \
  openroad -exit -no_init tests/cases/tap_mux_pins.tcl > build/flow_check/mux_off_pair.log 2>&1
if PLACED_ODB=build/flow_check/mux_off_pair.odb openroad -exit -no_init scripts/check_floorplan.tcl \
     > build/flow_check/check_off_pair.log 2>&1; then
  echo "check_floorplan passed a chain on the functional pair"
  exit 1
fi
grep "^FAIL" build/flow_check/check_off_pair.log
echo "check_floorplan passed the swap and failed the functional pair, as it must"
