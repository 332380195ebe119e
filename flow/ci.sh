#!/usr/bin/env bash
# Continuous integration steps

set -u -o pipefail

design=orrisroot_tbm
config=signoff/$design.toml
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
placed=0

# Run one step, log it and count it.
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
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
  echo "ci: $1 FAILED: not run, because the placement failed"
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
  step eqcheck make eqcheck
else
  skip check-floorplan
  skip scan-shift
  skip early
  skip eqcheck
fi

# Negative slack after placement passes only while signoff/pending lists it.
placed_slack() {
  local report=build/$design/reports/place.rpt
  local wns
  wns=$(awk '/^wns max/ {print $3}' "$report")
  if [ -z "$wns" ]; then
    echo "ci: no wns line in $report"
    return 1
  fi
  echo "ci: placed WNS at SS $wns ps"
  if awk -v wns="$wns" 'BEGIN {exit !(wns < 0)}'; then
    grep -q '^place_setup ' signoff/pending || { echo "ci: negative slack that signoff/pending does not list"; return 1; }
    echo "ci: negative slack listed in signoff/pending: $(grep '^place_setup ' signoff/pending)"
  fi
  return 0
}

if [ $placed -eq 1 ]; then
  step placed-slack placed_slack
else
  skip placed-slack
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
