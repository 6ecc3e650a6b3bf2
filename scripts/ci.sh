#!/usr/bin/env bash
# Checks run on every landing: function and coverage, synthesis, the power grid and its
# connectivity, placement through global placement, early sign-off on the placed database, floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
    echo "--- $name: ok after $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    tail -n 40 "build/ci/$name.log"
    echo "--- $name: FAILED after $((SECONDS - start)) s"
  fi
}

# tools the project needs
for tool in signoff openroad yosys verilator iverilog python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
done

# function checks beside synthesis and placement
# The goals include die_area_um2, which only a layout measures, so the whole sign-off run judges them.
( signoff run signoff/rlu.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function \
    > build/ci/function.log 2>&1; echo $? > build/ci/function.rc; echo $SECONDS > build/ci/function.seconds ) &
function_job=$!

step tech make tech
step check-tech make check-tech
step synth make synth THREADS="$threads"
step floorplan make pdn THREADS="$threads"

# The grid's connectivity check (about 3 minutes on one core) runs beside global placement, which
# does not read its result. The function job takes about 3 minutes and has ended by now, so
# placement takes the other cores. CI keeps no placement figure, so its thread count may differ from
# that of a recorded run.
( before=$failed
  step pdn-check make pdn-check THREADS=1 > build/ci/pdn-check.out
  echo $((failed - before)) > build/ci/pdn-check.failed ) &
pdn_check_job=$!
gpl_threads=$(( $(nproc) - 1 ))
[ "$gpl_threads" -gt 14 ] && gpl_threads=14
[ "$gpl_threads" -lt 1 ] && gpl_threads=1
step gpl make gpl THREADS="$gpl_threads"
wait "$pdn_check_job"
cat build/ci/pdn-check.out
if [ "$(cat build/ci/pdn-check.failed 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# early sign-off and the floorplan check read the same database, side by side
( before=$failed
  step early signoff run signoff/rlu.toml --early build/pnr/3_1_gpl.odb --out build/signoff/early \
    > build/ci/early.out
  echo $((failed - before)) > build/ci/early.failed ) &
early_job=$!
step check-floorplan make check-floorplan-gpl THREADS="$threads"
wait "$early_job"
cat build/ci/early.out
if [ "$(cat build/ci/early.failed 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

wait "$function_job"
echo "=== function (ended $(cat build/ci/function.seconds 2>/dev/null) s into CI)"
tail -n 60 build/ci/function.log
if [ "$(cat build/ci/function.rc 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
  echo "--- function: ok"
else
  failed=$((failed + 1))
  echo "--- function: FAILED"
fi

echo "$passed passed, $failed failed, $SECONDS s in all"
[ "$failed" = 0 ]
