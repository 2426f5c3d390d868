#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# moved_bump.sh   check_floorplan must fail on a stale bump point
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/darter_wqf}
export BUILD_DIR=$build
mkdir -p build/flow_check

# First VDD point moved by 1 um, as if the grid had changed since the copy
export POWER_TOML=build/flow_check/moved_bump.toml
sed -E '0,/\["M9", ([0-9.]+), ([0-9]+)\./s//["M9", \1, 1\2./' signoff/darter_wqf.power.toml > $POWER_TOML
! cmp -s $POWER_TOML signoff/darter_wqf.power.toml

if openroad -exit -no_init scripts/check_floorplan.tcl > build/flow_check/bump.log 2>&1; then
  echo "check_floorplan passed a stale bump point"
  exit 1
fi
grep "^FAIL" build/flow_check/bump.log
echo "check_floorplan failed as it must"
