#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# netlist_faults.sh   Every netlist check must fail on a faulty input
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

flow=${NETLIST_FLOW:-build/darter_wqf}
build=${NETLIST_BUILD:-build/netlist_tests}
if [ -n "${NETLIST_ODB:-}" ]; then
  good_odb=$NETLIST_ODB
elif [ -f $flow/final/6_final.odb ]; then
  good_odb=$flow/final/6_final.odb
else
  good_odb=$(ls -t $flow/[3-6]_*.odb | head -1)
fi
good_chains=$flow/scan_chains.txt
good_stem=$(basename "$good_odb" .odb)
scan_binary=$build/$good_stem/scan/Vscan_shift_tb
cases=$build/cases
mkdir -p $cases
missed=0
checks="make -f tests/netlist/netlist.mk NETLIST_FLOW=$flow"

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

# As above, and the log must show the fault's own symptom
expect_symptom() {
  local name=$1
  local symptom=$2
  shift 2
  expect_fail $name "$@"
  if ! grep -q -- "$symptom" $cases/$name.log; then
    echo "MISSED $name: no line with '$symptom'"
    missed=1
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
expect_fail cell_models $checks netlist-cells \
  NETLIST_BUILD=$cases/cell_models NETLIST_TWINS=$cases/seq_cells_swapped.sv

# ---------------------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------------------

test -x $scan_binary || $checks netlist-scan-shift NETLIST_BUILD=$build NETLIST_ODB=$good_odb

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

for target in netlist-scan-shift netlist-reset-x; do
  expect_fail ${target#netlist-} $checks $target \
    NETLIST_BUILD=$cases NETLIST_ODB=$cases/faults.odb NETLIST_CHAINS=$good_chains NETLIST_X_CYCLES=1000
done

# The targets also get a synthesized netlist with a line that is not
# Verilog, no floorplan database, and a description without chain 15
sed '1000a\  this line is not Verilog' $flow/synth/1_synth.v > $cases/synth_unread.v
sed '/^chain 15 /,/^end chain 15/d' $good_chains > $cases/chains_fifteen.txt
expect_fail targets $checks netlist-targets \
  NETLIST_BUILD=$cases NETLIST_ODB=$cases/faults.odb NETLIST_CHAINS=$cases/chains_fifteen.txt \
  NETLIST_SYNTH=$cases/synth_unread.v NETLIST_FLOORPLAN=$cases/missing_floorplan.odb

# ---------------------------------------------------------------------------
# Routed stitch
# ---------------------------------------------------------------------------

# Star routes on every net that has none, so that a placed database serves
# too: as they are, with one stitch net unrouted, and with one stitch net
# routed to every load but its scan input
for fault in none unrouted open; do
  GOOD_ODB=$good_odb BAD_ODB=$cases/routed_$fault.odb ROUTE_FAULT=$fault \
    openroad -exit -no_init tests/cases/stitch_routes.tcl > $cases/routed_$fault.log 2>&1 \
    || { tail -20 $cases/routed_$fault.log; exit 1; }
  grep -h '^FAULT' $cases/routed_$fault.log || true
done

$checks netlist-targets NETLIST_BUILD=$cases/routed_none NETLIST_ODB=$cases/routed_none.odb \
  > $cases/routed_none_targets.log 2>&1
if grep -q '^PASS stitch .* of routed wire' $cases/routed_none_targets.log; then
  echo "ROUTED $(grep '^PASS stitch' $cases/routed_none_targets.log)"
else
  echo "MISSED routed_none: no routed stitch figure"
  grep '^FAIL stitch' $cases/routed_none_targets.log
  missed=1
fi
expect_symptom routed_unrouted 'FAIL stitch wirelength: 1 of' $checks netlist-targets \
  NETLIST_BUILD=$cases/routed_unrouted NETLIST_ODB=$cases/routed_unrouted.odb
expect_symptom routed_open 'does not reach' $checks netlist-targets \
  NETLIST_BUILD=$cases/routed_open NETLIST_ODB=$cases/routed_open.odb

# ---------------------------------------------------------------------------
# Memory test
# ---------------------------------------------------------------------------

# One stuck cell in translation way 2, which MBIST_STATUS bit 11 reports
expect_symptom memory_test 'FAIL fail bits 010000000000' $checks netlist-mbist \
  NETLIST_BUILD=$cases/stuck NETLIST_ODB=$good_odb \
  NETLIST_RAMS="tb/models/fakeram_256x64_stuck.v tb/models/fakeram_256x128.v" \
  NETLIST_MBIST_ARGS=+stuck_macro=u_xlat.g_way[2].u_way.u_macro

if [ $missed -ne 0 ]; then
  echo "NETLIST_FAULTS FAIL"
  exit 1
fi
echo "NETLIST_FAULTS PASS"
