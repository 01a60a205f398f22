#!/usr/bin/env bash
# usage: scripts/four_state_sim.sh [build folder] [RTL folder]
# The RTL folder replaces rtl/ for every file of the design's list, so that a modified copy can be run.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:-build/checks/four_state}
rtl=${2:-rtl}
timeout=${FOUR_STATE_TIMEOUT:-600}
start=$(date +%s)

fail() {
  echo "four_state_sim: FAIL $*" >&2
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
: "${FLOW_HOME:?four_state_sim: FLOW_HOME is not set}"
mkdir -p "$build"

# design files, with the synthesizer's black box replaced by its model
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  [ "$(basename "$file")" = freq_synth.sv ] && continue
  file=$rtl/${file#rtl/}
  test -f "$file" || fail "missing $file"
  files+=("$file")
done
[ ${#files[@]} -gt 0 ] || fail "no design files"
models=(models/freq_synth_pkg.sv models/freq_synth.sv)
for file in models/*.sv; do
  case $file in models/freq_synth*) ;; *) models+=("$file") ;; esac
done
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
for file in "${models[@]}" "${kit[@]}" tests/cases/four_state_tb.sv; do
  test -f "$file" || fail "missing $file"
done

iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$build/four_state.vvp" \
  "${models[@]}" "${kit[@]}" "${files[@]}" tests/cases/four_state_tb.sv > "$build/iverilog.log" 2>&1 \
  || { tail -20 "$build/iverilog.log"; fail "iverilog, see $build/iverilog.log"; }

set +e
timeout "$timeout" vvp -n "$build/four_state.vvp" > "$build/simulation.log" 2>&1
code=$?
set -e
grep '^four_state_tb' "$build/simulation.log" || true
[ $code -eq 124 ] && fail "simulation timed out after $timeout s"
[ $code -eq 0 ] || fail "vvp exit code $code, see $build/simulation.log"
grep -q '^four_state_tb: PASS' "$build/simulation.log" || fail "see $build/simulation.log"
echo "four_state_sim: PASS $rtl in $(( $(date +%s) - start )) s"
