#!/usr/bin/env bash
# usage: scripts/scan_shift_sim.sh [database] [build folder]
# SCAN_NETLIST_IN replaces the netlist written from the database, SCAN_LENGTH_OFFSET=chain:offset skews
# one expected length; both serve to show that the check can fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-build/mrc/place.odb}
build=${2:-build/checks/scan}
threads=${THREADS:-4}
timeout=${SCAN_TIMEOUT:-1200}
start=$(date +%s)

fail() {
  echo "scan_shift_sim: FAIL $*" >&2
  exit 1
}

for tool in openroad yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
: "${FLOW_HOME:?scan_shift_sim: FLOW_HOME is not set}"
test -f "$database" || fail "missing database $database"
mkdir -p "$build"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
build=$(cd "$build" && pwd)
cd "$root"

# netlist from the database
netlist=$build/netlist.v
if [ -n "${SCAN_NETLIST_IN:-}" ]; then
  test -f "$SCAN_NETLIST_IN" || fail "missing netlist $SCAN_NETLIST_IN"
  cp "$SCAN_NETLIST_IN" "$netlist"
else
  rm -f "$netlist"
  SCAN_DB=$database SCAN_NETLIST=$netlist openroad -exit -no_init -no_splash -threads "$threads" \
    scripts/scan_shift_sim.tcl > "$build/write_verilog.log" 2>&1 || fail "openroad, see $build/write_verilog.log"
  test -s "$netlist" || fail "no netlist written"
fi

# cell models from the kit's typical Liberty, every flavour
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120; do
    test -f "$kit/asap7sc7p5t_$group.lib.gz" || fail "missing $kit/asap7sc7p5t_$group.lib.gz"
    zcat "$kit/asap7sc7p5t_$group.lib.gz" > "$build/$group.lib"
    liberty+=("$build/$group.lib")
  done
  test -f "$kit/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib" || fail "missing SEQ $vt Liberty"
  liberty+=("$kit/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
commands=""
for file in "${liberty[@]}"; do
  commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "${commands}write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 || fail "yosys, see $build/cells.log"
rm -f "$build"/*_TT_nldm_*.lib

# chains from the netlist
models=(models/freq_synth_pkg.sv models/freq_synth.sv)
for file in models/*.sv; do
  case $file in models/freq_synth*) ;; *) models+=("$file") ;; esac
done
# the stitching report is written before place.odb, so a newer one belongs to a later run
report=$(dirname "$database")/reports/scan_chains.txt
report_option=()
if [ -f "$report" ] && [ ! "$report" -nt "$database" ]; then
  report_option=(--report "$report")
fi
python3 scripts/scan_shift_sim.py --netlist "$netlist" --cells "$build/cells.v" "${models[@]}" \
  "${report_option[@]}" --stimulus "$build/stimulus.hex" --plusargs "$build/plusargs.txt" \
  --extra-cells "$build/extra_cells.v" --length-offset "${SCAN_LENGTH_OFFSET:-}" | tee "$build/chains.txt" \
  || fail "chain trace"
if [ ${#report_option[@]} -gt 0 ]; then
  echo "chains agree with $report"
else
  echo "not compared with a stitching report: none beside the database, or newer than it"
fi

# shift simulation
echo '`timescale 1ns/1ps' > "$build/timescale.v"
iverilog -g2012 -gno-assertions -s scan_shift_tb -o "$build/scan_shift.vvp" "$build/timescale.v" \
  "$build/cells.v" "$build/extra_cells.v" "${models[@]}" "$netlist" tests/cases/scan_shift_tb.sv \
  > "$build/iverilog.log" 2>&1 || { tail -20 "$build/iverilog.log"; fail "iverilog, see $build/iverilog.log"; }
set +e
timeout "$timeout" vvp -n "$build/scan_shift.vvp" $(cat "$build/plusargs.txt") > "$build/simulation.log" 2>&1
code=$?
set -e
grep '^scan_shift_tb' "$build/simulation.log" || true
[ $code -eq 124 ] && fail "simulation timed out after $timeout s"
[ $code -eq 0 ] || fail "vvp exit code $code, see $build/simulation.log"
grep -q '^scan_shift_tb: PASS' "$build/simulation.log" || fail "shift mismatch, see $build/simulation.log"
echo "scan_shift_sim: PASS $database in $(( $(date +%s) - start )) s"
