#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# moved_macro.sh   check_floorplan must fail on a moved macro
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/darter_wqf}
export BUILD_DIR=$build
export BAD_ODB=build/flow_check/moved_macro.odb
mkdir -p build/flow_check

PLACED_ODB=$build/3_2_placed.odb openroad -exit -no_init tests/cases/moved_macro.tcl > build/flow_check/moved_macro.log 2>&1

# The check passes on the real database and must fail here
if PLACED_ODB=$BAD_ODB openroad -exit -no_init scripts/check_floorplan.tcl > build/flow_check/check.log 2>&1; then
  echo "check_floorplan passed a moved macro"
  exit 1
fi
grep "^FAIL" build/flow_check/check.log
echo "check_floorplan failed as it must"
