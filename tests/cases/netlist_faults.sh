#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# netlist_faults.sh   Every netlist check must fail on a faulty input
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

flow=build/darter_wqf
good_odb=${NETLIST_ODB:-$(ls -t $flow/[3-6]_*.odb | head -1)}
good_chains=$flow/scan_chains.txt
good_stem=$(basename "$good_odb" .odb)
scan_binary=build/netlist_tests/$good_stem/scan/Vscan_shift_tb
cases=build/netlist_tests/cases
mkdir -p $cases
missed=0

# The command must fail; its FAIL lines are shown
expect_fail() {
  local name=$1
  shift
  if "$@" > $cases/$name.log 2>&1; then
    echo "MISSED $name: the check passed"
    missed=1
  else
    echo "CAUGHT $name"
    grep -E '^FAIL|^[0-9]+ .*FAIL$' $cases/$name.log | sed 's/^/  /'
  fi
}

# A simulation passes only on its verdict line
run_scan() {
  local output
  output=$($scan_binary +chains=$1 2>&1)
  echo "$output"
  grep -qx 'SCAN_SHIFT PASS' <<< "$output"
}

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Scan flops that take D in shift and SI in function
sed 's/QN <= ~(SE ? SI : D)/QN <= ~(SE ? D : SI)/' tests/netlist/seq_cells.sv > $cases/seq_cells_swapped.sv
expect_fail cell_models make -f tests/netlist/netlist.mk netlist-cells \
  NETLIST_BUILD=$cases/cell_models NETLIST_TWINS=$cases/seq_cells_swapped.sv

# ---------------------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------------------

test -x $scan_binary || make -f tests/netlist/netlist.mk netlist-scan-shift NETLIST_ODB=$good_odb

expect_fail no_description run_scan $cases/missing_chains.txt

# One flop line of chain 7 left out
awk '/^chain 7 /{inside=1} inside && /^  flop /{count++; if (count == 100) next} /^end chain 7/{inside=0} {print}' \
  $good_chains > $cases/chains_short.txt
expect_fail short_description run_scan $cases/chains_short.txt

# ---------------------------------------------------------------------------
# Database faults
# ---------------------------------------------------------------------------

GOOD_ODB=$good_odb GOOD_CHAINS=$good_chains BAD_ODB=$cases/faults.odb \
  openroad -exit -no_init -threads 3 tests/cases/netlist_faults.tcl > $cases/faults_odb.log 2>&1 \
  || { tail -20 $cases/faults_odb.log; exit 1; }
grep '^FAULT' $cases/faults_odb.log

for target in netlist-scan-shift netlist-reset-x netlist-targets; do
  expect_fail ${target#netlist-} make -f tests/netlist/netlist.mk $target \
    NETLIST_BUILD=$cases NETLIST_ODB=$cases/faults.odb NETLIST_CHAINS=$good_chains NETLIST_X_CYCLES=1000
done

if [ $missed -ne 0 ]; then
  echo "NETLIST_FAULTS FAIL"
  exit 1
fi
echo "NETLIST_FAULTS PASS"
