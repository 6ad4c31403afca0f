#!/usr/bin/env bash
# every landing: function checks, the model against the bench, the wrong-rule variants at both core periods, and
# for the slice and its one-lane derivative the flow through the spare cells and its checks, equivalence and early
# sign-off
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -n 40 build/ci/$name.log
  fi
}

# sign-off's verdict line decides, since a run restricted by --only exits 0 when it is partial
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run $config --out $out "$@" > $out.log 2>&1
  local status=$?
  cat $out.log
  if [ $status -ne 0 ] || ! tail -n 1 $out.log | grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)'; then
    return 1
  fi
  ! grep -q '^FAIL ' $out.log
}

# the function checks run beside the flow
{
  signoff_step signoff/bia_slice.toml build/ci/function --only lock,design,bench,coverage,mutants -j 6 \
    > build/ci/function_step.log 2>&1
  echo $? > build/ci/function_status
} &
function_job=$!
{
  signoff_step signoff/bia_slice_one_lane.toml build/ci/function_one_lane --only lock,design,bench,coverage,mutants -j 4 \
    > build/ci/function_one_lane_step.log 2>&1
  echo $? > build/ci/function_one_lane_status
} &
function_one_lane_job=$!

step model-tests python3 -m unittest discover -s model -p 'test_*.py'
step unit make unit
step unit-unpacker make unit-unpacker
step unit-unpacker-mutant make unit-unpacker-mutant
step unit-bank make unit-bank
step unit-bank-plain make unit-bank-plain
step unit-xbar make unit-xbar
step unit-bank-faults make unit-bank-faults
step bench-defects make bench-defects
step bench-defects-faults make bench-defects-faults
step bench-one-lane-mutant99 make bench-one-lane-mutant99
step unit-faults make -j 3 unit-faults
step bench-faults-periods make -j 3 bench-faults-periods
step model-compare make model-compare
step model-compare-selftest make model-compare-selftest
step own-checks-selftest make own-checks-selftest
step place make place THREADS=8
step spares make spares THREADS=8
step check-place make check-place THREADS=8
step check-place-selftest make check-place-selftest THREADS=8
step check-floorplan make check-floorplan
step check-floorplan-selftest make check-floorplan-selftest
step equivalence make equivalence EQ_NETLIST=build/bia_slice/place.v THREADS=8
step early signoff_step signoff/bia_slice.toml build/ci/early --early build/bia_slice/spares.def -j 8

# the one-lane derivative through its spare cells, with the same checks
one_lane=DESIGN=bia_slice_one_lane
step place-one-lane make place $one_lane THREADS=8
step spares-one-lane make spares $one_lane THREADS=8
step check-place-one-lane make check-place $one_lane THREADS=8
step check-place-selftest-one-lane make check-place-selftest $one_lane THREADS=8
step check-floorplan-one-lane make check-floorplan $one_lane
step check-floorplan-selftest-one-lane make check-floorplan-selftest $one_lane
step equivalence-one-lane make equivalence $one_lane EQ_NETLIST=build/bia_slice_one_lane/place.v THREADS=8
step early-one-lane signoff_step signoff/bia_slice_one_lane.toml build/ci/early_one_lane --early build/bia_slice_one_lane/spares.def -j 8
step bench-one-lane-faults make -j 3 bench-one-lane-faults

wait $function_job $function_one_lane_job
for name in function function_one_lane; do
  echo "=== $name"
  if [ "$(cat build/ci/${name}_status 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
  fi
  cat build/ci/${name}_step.log 2>/dev/null || echo "no log of $name"
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
