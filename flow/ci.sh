#!/usr/bin/env bash
# Continuous integration steps

set -u -o pipefail

design=orrisroot_tbm
config=signoff/$design.toml
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

# make names the build's files by their real path
results=$(pwd -P)/build/$design

# Share the cores. The layout stages run on a fixed count, that of the
# recorded runs, because the layout tool's results repeat exactly only at one
# thread count, and CI must reproduce the figures that the runs record. The
# checks beside the layout run one at a time on what is left, at least two
# and at most four threads. CI_CORES sets the total and LAYOUT_THREADS the
# layout's count.
cores=${CI_CORES:-$(nproc)}
layout_threads=${LAYOUT_THREADS:-8}
check_threads=$((cores - layout_threads))
[ "$check_threads" -lt 2 ] && check_threads=2
[ "$check_threads" -gt 4 ] && check_threads=4
echo "ci: $cores cores: the layout stages on $layout_threads, the checks beside them on $check_threads"

# Every step, in the order of the report. A step without a result fails.
steps=(model-cases four-state bench place placed-slack check-floorplan scan-shift equivalence-placed early
  cts route final final-slack equivalence-final)

# Run one step, log it and record its result. cat prints each report in one
# write, so that the lines of steps that run side by side do not mix.
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  local status=0
  "$@" >"$log" 2>&1 || status=$?
  local took=$((SECONDS - start))
  if [ $status -eq 0 ]; then
    echo passed >"$logs/$name.result"
    echo "ci: $name passed in $took s"
    return 0
  fi
  # A step that ends with 3 is a miss that signoff/pending lists: it is open,
  # not passed, and does not fail the run.
  if [ $status -eq 3 ]; then
    echo open >"$logs/$name.result"
    cat <<<"ci: $name OPEN in $took s, listed in signoff/pending:
$(grep '^ci: OPEN' "$log" | sed 's/^/    /')"
    return 0
  fi
  echo failed >"$logs/$name.result"
  cat <<<"ci: $name FAILED in $took s, last lines of $log:
$(tail -n 15 "$log" | sed 's/^/    /')"
  return 1
}

# A step that depends on a failed one fails without running.
skip() {
  echo failed >"$logs/$1.result"
  echo "ci: $1 FAILED: not run, because $2 failed"
}

# Wait for a step of another lane, and succeed if it passed.
wait_for() {
  local name=$1
  until [ -e "$logs/$name.result" ]; do
    kill -0 $$ 2>/dev/null || exit 1
    sleep 5
  done
  [ "$(cat "$logs/$name.result")" = passed ]
}

# A check beside the layout makes only its own target: -o keeps make from
# remaking the placement, or its input sums, while the layout goes on.
check_make() {
  make -o "$results/placed.odb" NUM_CORES=$check_threads "$@"
}

# Pass a sign-off run by its verdict. OPEN and PARTIAL pass, FAIL and ERROR fail.
signoff_verdict() {
  local output verdict
  output=$(signoff "$@" 2>&1)
  printf '%s\n' "$output"
  verdict=$(printf '%s\n' "$output" | grep -E '^SIGNOFF [A-Z]+' | tail -n 1)
  echo "ci: verdict: ${verdict:-none}"
  case $verdict in
    "SIGNOFF PASS"* | "SIGNOFF OPEN"* | "SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

# Negative slack passes only while signoff/pending lists it under the key.
listed_slack() {
  local key=$1 what=$2 value=$3
  echo "ci: $what $value ps"
  if awk -v value="$value" 'BEGIN {exit !(value < 0)}'; then
    grep -q "^$key " signoff/pending || { echo "ci: negative slack that signoff/pending does not list under $key"; return 1; }
    echo "ci: listed in signoff/pending: $(grep "^$key " signoff/pending)"
  fi
  return 0
}

# Read one figure of a stage report, failing when the line is missing.
report_figure() {
  local report=$1 pattern=$2 field=$3 value
  value=$(awk -v pattern="$pattern" -v field="$field" '$0 ~ pattern {print $field; exit}' "$report" 2>/dev/null)
  if [ -z "$value" ]; then
    echo "ci: no line '$pattern' in $report" >&2
    return 1
  fi
  echo "$value"
}

placed_slack() {
  local wns
  wns=$(report_figure build/$design/reports/place.rpt '^wns max' 3) || return 1
  listed_slack place_setup "placed WNS at SS" "$wns"
}

final_slack() {
  local report=build/$design/reports/final.rpt wns hold status=0
  wns=$(report_figure "$report" '^wns max' 3) || return 1
  hold=$(report_figure "$report" '^worst slack min' 4) || return 1
  listed_slack route_setup "routed WNS at SS and FF" "$wns" || status=1
  listed_slack route_hold "routed worst hold at SS and FF, both modes" "$hold" || status=1
  return $status
}

# The final netlist is proved through the placed netlist (tools/README.rst),
# and passes on a proof of both links. The first link is the pass of
# equivalence-placed when it holds for the same placed netlist and RTL, and runs
# again otherwise. With no answer it is open, and only while signoff/pending
# lists it under equivalence; a difference or a check that cannot run fails.
final_equivalence() {
  local output status=0
  output=$(make equivalence EQ_NETLIST=build/$design/final.v EQ_WORK=$results/equivalence_final \
    EQ_PLACED_PROOF=$results/equivalence_placed EQ_THREADS=$cores 2>&1) || status=$?
  printf '%s\n' "$output"
  [ $status -eq 0 ] && return 0
  if printf '%s\n' "$output" | grep -qE '^equivalence: FAIL, no answer \(exit 2\)$'; then
    if grep -q '^equivalence ' signoff/pending; then
      echo "ci: OPEN: no answer on the final netlist: $(grep '^equivalence ' signoff/pending)"
      return 3
    fi
    echo "ci: no answer on the final netlist, and signoff/pending lists no equivalence row"
  fi
  return 1
}

# Checks beside the layout: the reference model cases, the four-state check,
# and lock, design, testbench, coverage and mutants, then, once the placement
# is saved, its slack, the floorplan and scan check, the scan shift, the
# proof of the placed netlist and the early sign-off run.
beside_layout() {
  step model-cases check_make model-cases
  step four-state check_make four-state
  step bench signoff_verdict run "$config" -j $check_threads --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench
  if wait_for place; then
    step placed-slack placed_slack
    step check-floorplan check_make check-floorplan
    step scan-shift check_make scan-shift
    step equivalence-placed check_make equivalence EQ_NETLIST=build/$design/placed.v EQ_WORK=$results/equivalence_placed EQ_THREADS=$check_threads
    step early check_make early EARLY_OUT=build/signoff/ci-early
  else
    for name in placed-slack check-floorplan scan-shift equivalence-placed early; do
      skip $name place
    done
  fi
}
beside_layout &
beside=$!

# Run a layout stage by its target, unless a stage before it failed.
failed_stage=""
layout_stage() {
  local stage=$1 threads=$2
  if [ -n "$failed_stage" ]; then
    skip $stage $failed_stage
  elif ! step $stage make $stage NUM_CORES=$threads; then
    failed_stage=$stage
  fi
}

layout_stage place $layout_threads
layout_stage cts $layout_threads

# The routing stage fails on a violation or an unrouted net.
layout_stage route $layout_threads
layout_stage final $layout_threads

# The final proof takes every core, so it waits for the checks beside the
# layout.
if kill -0 $beside 2>/dev/null; then
  echo "ci: the final proof waits for the checks beside the layout"
fi
wait $beside

if [ -z "$failed_stage" ]; then
  step final-slack final_slack
  step equivalence-final final_equivalence
else
  skip final-slack $failed_stage
  skip equivalence-final $failed_stage
fi

# Count the results.
passed=0
open=0
failed=0
for name in "${steps[@]}"; do
  result=$(cat "$logs/$name.result" 2>/dev/null || echo none)
  case $result in
    passed) passed=$((passed + 1)) ;;
    open) open=$((open + 1)) ;;
    failed) failed=$((failed + 1)) ;;
    *)
      failed=$((failed + 1))
      echo "ci: $name FAILED: it left no result"
      ;;
  esac
done
echo "ci: took $SECONDS s"
echo "$passed passed, $open open and listed in signoff/pending, $failed failed"
[ $failed -eq 0 ]
