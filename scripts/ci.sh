#!/usr/bin/env bash
# Checks run on every landing: function and coverage, synthesis and placement through
# global placement, early sign-off on the placed database, floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
    echo "--- $name: ok"
  else
    failed=$((failed + 1))
    tail -n 40 "build/ci/$name.log"
    echo "--- $name: FAILED"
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
    > build/ci/function.log 2>&1; echo $? > build/ci/function.rc ) &
function_job=$!

step tech make tech
step check-tech make check-tech
step synth make synth THREADS="$threads"
step floorplan make pdn THREADS="$threads"
step gpl make gpl THREADS="$threads"
step early signoff run signoff/rlu.toml --early build/pnr/3_1_gpl.odb --out build/signoff/early
step check-floorplan make check-floorplan-gpl THREADS="$threads"

wait "$function_job"
echo "=== function"
tail -n 60 build/ci/function.log
if [ "$(cat build/ci/function.rc 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
  echo "--- function: ok"
else
  failed=$((failed + 1))
  echo "--- function: FAILED"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
