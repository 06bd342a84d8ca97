#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "check_reset_x: FAIL: $*"
  exit 1
}

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: scripts/check_reset_x.sh [NETLIST | --rtl] [+PLUSARG ...]"
  exit 0
fi
source_kind=netlist
netlist=build/flow/1_synth.v
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  if [ "$1" = "--rtl" ]; then
    source_kind=rtl
  else
    netlist=$1
  fi
  shift
fi
plusargs=("$@")

flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell
fakeram=$flow_home/platforms/asap7/verilog/fakeram_256x128.v
bench=tests/reset_x/reset_x_tb.v

for tool in iverilog vvp timeout python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$bench" "$fakeram" "$stdcell/empty.v"; do
  [ -f "$file" ] || fail "no file $file"
done
kit_models=("$stdcell"/asap7sc7p5t_*.v)
[ ${#kit_models[@]} -eq 5 ] && [ -f "${kit_models[0]}" ] || fail "expected five cell model files in $stdcell"

if [ "$source_kind" = rtl ]; then
  mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  [ ${#design[@]} -gt 0 ] || fail "design.json lists no RTL"
  for file in "${design[@]}"; do
    [ -f "$file" ] || fail "no file $file"
  done
  label="RTL (${#design[@]} files)"
  work=build/checks/reset_x/rtl
else
  [ -f "$netlist" ] || fail "no netlist $netlist"
  design=("$netlist")
  label=$netlist
  work=build/checks/reset_x/$(basename "$netlist" .v)
fi

rm -rf "$work"
mkdir -p "$work/models"

# the kit models only the rvt cells. The lvt and slvt copies rename the
# modules and leave out the primitives, which the rvt files already define.
for vt in L SL; do
  for model in "${kit_models[@]}" "$stdcell/empty.v"; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" \
      > "$work/models/$(basename "$model" .v)_$vt.v"
  done
done

# two physical cells of the kit have no model
for vt in R L SL; do
  for cell in DECAPx2b TAPCELL_WITH_FILLER; do
    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$cell" "$vt"
  done
done > "$work/models/physical.v"

# icarus cannot parse the edge-sensitive path in the fakeram's specify block
sed '/^\s*specify/,/^\s*endspecify/d' "$fakeram" > "$work/models/fakeram_256x128.v"
grep -q 'module fakeram_256x128' "$work/models/fakeram_256x128.v" || fail "fakeram_256x128 model copy is empty"

# compile
if ! iverilog -g2012 -Wimplicit -Wportbind -s reset_x_tb -o "$work/reset_x.vvp" \
    "$bench" "${design[@]}" "${kit_models[@]}" "$stdcell/empty.v" "$work"/models/*.v \
    > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  fail "iverilog could not build the simulation of $label (see $work/compile.log)"
fi

# a width that icarus pads or a net that it declares by itself means that it
# reads the design differently from synthesis, so the run would prove nothing
if grep -E "implicit definition|Padding|expects [0-9]+ bit" "$work/compile.log" > "$work/misread.log"; then
  head -n 10 "$work/misread.log"
  fail "iverilog reads $label differently from synthesis (see $work/compile.log)"
fi

# simulate
status=0
timeout 900 vvp -n "$work/reset_x.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep '^reset_x:' "$work/sim.log" || true
if [ $status -eq 124 ]; then
  fail "simulation of $label timed out after 900 s"
elif [ $status -ne 0 ]; then
  fail "vvp exited with $status on $label (see $work/sim.log)"
fi
grep -q '^reset_x: end of run' "$work/sim.log" || fail "simulation of $label did not run to its end (see $work/sim.log)"
grep -q '^reset_x: end of run, no unknown output$' "$work/sim.log" || fail "$label: outputs unknown after reset, or in_ready never rises"

echo "check_reset_x: PASS: $label${plusargs[*]:+ ${plusargs[*]}}"
