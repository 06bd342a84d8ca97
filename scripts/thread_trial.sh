#!/bin/bash
# scripts/thread_trial.sh STAGE THREADS
# A difference from the main build is reported, not failed. The script
# fails only when the stage or the comparison cannot run.
set -euo pipefail
stage=${1:?stage (gpl, place, cts, grt, route, eco or finish)}
threads=${2:?thread count}
flow=${FLOW_DIR:?FLOW_DIR names the main build}
openroad=${OPENROAD:-openroad}

case $stage in
  gpl) input=3_pdn; output=4_1_gpl ;;
  place) input=4_1_gpl; output=4_place ;;
  cts) input=4_place; output=5_cts ;;
  grt) input=5_cts; output=6_grt ;;
  route) input=6_grt; output=6_route ;;
  eco) input=6_route; output=6_eco ;;
  finish) input=6_eco; output=final ;;
  *) echo "thread trial: FAIL, no stage $stage"; exit 1 ;;
esac
for file in "$flow/$input.odb" "$flow/$output.odb"; do
  [ -f "$file" ] || { echo "thread trial: FAIL, no $file in the main build"; exit 1; }
done

dir=build/thread-trial/$stage-$threads
rm -rf "$dir"
mkdir -p "$dir/reports"
ln -s "$(realpath "$flow/$input.odb")" "$dir/$input.odb"
if [ "$stage" = eco ]; then
  ln -s "$(realpath "$flow/6_route.spef")" "$dir/6_route.spef"
fi
start=$(date +%s)
FLOW_DIR=$dir NUM_THREADS=$threads "$openroad" -exit -no_init -threads "$threads" flow/$stage.tcl \
  > "$dir/$stage.log" 2>&1 || { echo "thread trial: FAIL, the stage stopped (see $dir/$stage.log)"; exit 1; }
seconds=$(( $(date +%s) - start ))

# both databases as DEF, each in a session of its own
for side in main trial; do
  db=$([ $side = main ] && echo "$flow/$output.odb" || echo "$dir/$output.odb")
  [ -f "$db" ] || { echo "thread trial: FAIL, the stage wrote no $db"; exit 1; }
  echo "read_db $db; write_def $dir/$side.def" > "$dir/$side.tcl"
  "$openroad" -exit -no_init "$dir/$side.tcl" > "$dir/$side.def.log" 2>&1 \
    || { echo "thread trial: FAIL, could not write $dir/$side.def"; exit 1; }
done
lines=$(wc -l < "$dir/main.def")
differing=$(diff "$dir/main.def" "$dir/trial.def" | grep -c '^[<>]' || true)
main_threads=${RELEASE_THREADS:?the thread count of the main build}
if [ "$differing" -eq 0 ]; then
  echo "thread trial: $stage at $threads threads ($seconds s) writes the same $lines DEF lines as the main build at $main_threads threads"
else
  echo "thread trial: $stage at $threads threads ($seconds s) differs from the main build at $main_threads threads in $differing of $lines DEF lines"
fi
