#!/usr/bin/env bash
# Continuous integration steps

set -u -o pipefail

design=orrisroot_tbm
config=signoff/$design.toml
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
open=0
placed=0

# Run one step, log it and count it.
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  local status=0
  "$@" >"$log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
    return 0
  fi
  # A step that ends with 3 is a miss that signoff/pending lists: it is open,
  # not passed, and does not fail the run.
  if [ $status -eq 3 ]; then
    open=$((open + 1))
    echo "ci: $name OPEN in $((SECONDS - start)) s, listed in signoff/pending:"
    grep '^ci: OPEN' "$log" | sed 's/^/    /'
    return 0
  fi
  failed=$((failed + 1))
  echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
  tail -n 15 "$log" | sed 's/^/    /'
  return 1
}

# A step that depends on the placement fails without running when there is none.
skip() {
  failed=$((failed + 1))
  echo "ci: $1 FAILED: not run, because a stage before it failed"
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

# lock, design, testbench, coverage and mutants
step bench signoff_verdict run "$config" --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# reference model cases and the four-state check
step model-cases make model-cases
step four-state make four-state

# placement, floorplan check and early sign-off
if step place make place; then
  placed=1
fi
if [ $placed -eq 1 ]; then
  step check-floorplan make check-floorplan
  step scan-shift make scan-shift
  step early make early EARLY_OUT=build/signoff/ci-early
else
  skip check-floorplan
  skip scan-shift
  skip early
fi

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

if [ $placed -eq 1 ]; then
  step placed-slack placed_slack
  step eqcheck-placed make eqcheck EQ_NETLIST=build/$design/placed.v EQCHECK_WORK=$PWD/build/$design/eqcheck_placed
else
  skip placed-slack
  skip eqcheck-placed
fi

# The final netlist is proved through the placed netlist (tools/README.rst),
# and passes on a proof of both links. With no answer it is open, and only
# while signoff/pending lists it under eqcheck; a difference or a check that
# cannot run fails.
final_eqcheck() {
  local output status=0
  output=$(make eqcheck EQ_NETLIST=build/$design/final.v EQCHECK_WORK=$PWD/build/$design/eqcheck_final 2>&1) || status=$?
  printf '%s\n' "$output"
  [ $status -eq 0 ] && return 0
  if printf '%s\n' "$output" | grep -qE '^(eqcheck|equivalence): FAIL, no answer \(exit 2\)$'; then
    if grep -q '^eqcheck ' signoff/pending; then
      echo "ci: OPEN: no answer on the final netlist: $(grep '^eqcheck ' signoff/pending)"
      return 3
    fi
    echo "ci: no answer on the final netlist, and signoff/pending lists no eqcheck row"
  fi
  return 1
}

# clock tree, routing and the final database; the router stage fails on a
# violation or an unrouted net
routed=0
if [ $placed -eq 1 ]; then
  if step route make final; then
    routed=1
  fi
else
  skip route
fi
if [ $routed -eq 1 ]; then
  step final-slack final_slack
  step eqcheck-final final_eqcheck
else
  skip final-slack
  skip eqcheck-final
fi

echo "$passed passed, $open open and listed in signoff/pending, $failed failed"
[ $failed -eq 0 ]
