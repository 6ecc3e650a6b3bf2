#!/usr/bin/env bash
# Sequential equivalence of rtl/rlu_ingress.v with the ingress of 3ee426e (Yosys equiv passes)
set -u -o pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: formal/ingress_ready_equiv/run.sh [--case FILE]" >&2
  echo "  without --case, proves the current ingress equal to the reference one;" >&2
  echo "  with --case, takes FILE as the ingress and passes only if the proof fails" >&2
  exit 2
}

reference=3ee426e
candidate=rtl/rlu_ingress.v
task=equiv
while [ $# -gt 0 ]; do
  case "$1" in
    --case) [ $# -ge 2 ] || usage; candidate=$2; task=case; shift 2 ;;
    *) usage ;;
  esac
done

for tool in yosys git timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL ingress_ready_equiv: $tool not found" >&2
    exit 1
  fi
done
if [ ! -f "$candidate" ]; then
  echo "FAIL ingress_ready_equiv: $candidate not found" >&2
  exit 1
fi

out=build/ingress_ready_equiv/$task
mkdir -p "$out" || exit 1
if ! git show "$reference:rtl/rlu_ingress.v" > "$out/reference.v.tmp"; then
  echo "FAIL ingress_ready_equiv: reference $reference not in this repository" >&2
  exit 1
fi
sed -E 's/^module rlu_ingress\b/module reference/' "$out/reference.v.tmp" > "$out/reference.v"
sed -E 's/^module rlu_ingress\b/module candidate/' "$candidate" > "$out/candidate.v"
rm -f "$out/reference.v.tmp"

# Both modules hold the same registers, so induction over matched registers settles it.
cat > "$out/equiv.ys" <<SCRIPT
read_verilog $out/reference.v
read_verilog $out/candidate.v
proc
opt_clean
equiv_make reference candidate equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
SCRIPT
timeout 600 yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1
status=$?

if [ "$task" = equiv ]; then
  if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$out/equiv.log"; then
    echo "PASS ingress_ready_equiv: $candidate equals the ingress of $reference"
    exit 0
  fi
  echo "FAIL ingress_ready_equiv: not proven (yosys exit $status, $out/equiv.log)"
  exit 1
fi
if [ $status -ne 0 ] && grep -q "unproven \$equiv cells" "$out/equiv.log"; then
  echo "PASS ingress_ready_equiv case: the proof fails on $candidate"
  exit 0
fi
echo "FAIL ingress_ready_equiv case: $candidate was not told apart (yosys exit $status, $out/equiv.log)"
exit 1
