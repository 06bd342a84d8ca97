#!/bin/bash
set -euo pipefail

fail() {
  echo "check_fifo_skew: FAIL: $*"
  exit 1
}

usage() {
  echo "usage: scripts/check_fifo_skew.sh BENCH RTL_DIR [+PLUSARG ...]"
  echo "  plusargs of the bench: +case=N +skew=PS +phase=PS +held=N +verbose +trace"
}

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  usage
  exit 0
fi
if [ $# -lt 2 ]; then
  usage
  fail "no BENCH and RTL_DIR given"
fi
# paths given relative to the caller's directory
caller=$(pwd)
case "$1" in
  /*) bench=$1 ;;
  *) bench=$caller/$1 ;;
esac
case "$2" in
  /*) rtl_dir=$2 ;;
  *) rtl_dir=$caller/$2 ;;
esac
shift 2
plusargs=("$@")
work=${BUILD_DIR:-}
if [ -n "$work" ] && [ "${work#/}" = "$work" ]; then
  work=$caller/$work
fi
cd "$(dirname "$0")/.."
# one folder per RTL directory, so that runs against two directories keep
# their logs side by side
work=${work:-$(pwd)/build/fifo_skew}/$(basename "$rtl_dir")

flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell
sim_timeout=${SKEW_TIMEOUT:-120}

for tool in iverilog vvp timeout grep; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -d "$rtl_dir" ] || fail "no directory $rtl_dir"
design=("$rtl_dir/agg_cdc_fifo.sv" "$rtl_dir/agg_sync.sv" "$rtl_dir/agg_clock_gate.sv")
for file in "$bench" "${design[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done
[ -d "$stdcell" ] || fail "no kit model directory $stdcell"

# the kit model file that defines the clock gate cell (its primitives are in
# the same file)
icg_model=$(grep -l '^module ICGx2_ASAP7_75t_R\b' "$stdcell"/asap7sc7p5t_*.v 2>/dev/null | head -n 1 || true)
[ -n "$icg_model" ] && [ -f "$icg_model" ] || fail "no model of ICGx2_ASAP7_75t_R in $stdcell"

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/fifo_skew.vvp" "$work/compile.log" "$work/misread.log" "$work/sim.log"

# compile
if ! iverilog -g2012 -Wimplicit -Wportbind -s agg_cdc_fifo_skew_tb -o "$work/fifo_skew.vvp" \
    "$bench" "${design[@]}" "$icg_model" > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  fail "iverilog could not build the bench against $rtl_dir (see $work/compile.log)"
fi
[ -s "$work/fifo_skew.vvp" ] || fail "iverilog wrote no simulation (see $work/compile.log)"

# a width that icarus pads or a net that it declares by itself means that it
# reads the design differently from synthesis, so the run would prove nothing.
# The kit model's "ifnone with an edge-sensitive path" notes concern other
# cells' timing paths and are left alone.
if grep -E "implicit definition|Padding|expects [0-9]+ bit" "$work/compile.log" > "$work/misread.log"; then
  head -n 10 "$work/misread.log"
  fail "iverilog reads $rtl_dir differently from synthesis (see $work/compile.log)"
fi

# icarus before version 13 leaves the delayed signals of the kit model's
# timing checks undriven, and with them the clock gate's latch and output
if grep -E 'delayed signal .* will not be driven' "$work/compile.log" > "$work/misread.log"; then
  head -n 3 "$work/misread.log"
  fail "$(iverilog -V 2>&1 | head -n 1) leaves the clock gate model's delayed signals undriven (see $work/compile.log)"
fi

# simulate
status=0
timeout "$sim_timeout" vvp -n "$work/fifo_skew.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E 'phases failed|^first failure|^  fail: |^skew injection|^watchdog' "$work/sim.log" || true
if [ $status -eq 124 ]; then
  fail "simulation against $rtl_dir timed out after $sim_timeout s (see $work/sim.log)"
elif [ $status -ne 0 ]; then
  fail "vvp exited with $status on $rtl_dir (see $work/sim.log)"
fi
# the last line of the bench (vvp's own \$finish note left out)
last=$(grep -v -E '\$finish called at|^VCD info' "$work/sim.log" | tail -n 1)
grep -q 'phases failed' "$work/sim.log" || fail "no summary in $work/sim.log"
case "$last" in
  "SKEW PASS") echo "check_fifo_skew: PASS: $rtl_dir${plusargs[*]:+ ${plusargs[*]}}" ;;
  "SKEW FAIL") fail "$rtl_dir${plusargs[*]:+ ${plusargs[*]}} (see $work/sim.log)" ;;
  *) fail "bench did not end with SKEW PASS or SKEW FAIL on $rtl_dir (last line: $last)" ;;
esac
