#!/usr/bin/env bash
# Sign-off of both designs

# make signoff runs this once the frozen design's views are built, so that
# make -n prints it and starts no run.
set -u -o pipefail

design=orrisroot_tbm
cores=${SIGNOFF_CORES:-4}
flags=${SIGNOFF_FLAGS:-}
frozen_out=${SIGNOFF_OUT:-build/signoff/$design}
eco_out=${ECO_SIGNOFF_OUT:-build/signoff/${design}_eco}
checks=${SIGNOFF_CHECKS:?}
make=${MAKE:-make}
mkdir -p build/signoff
status=0

# Start the frozen design's sign-off beside the ECO
echo "signoff: sign-off of the frozen design on $cores cores, log build/signoff/$design.log"
# shellcheck disable=SC2086
signoff run "signoff/$design.toml" -j "$cores" $flags --out "$frozen_out" > "build/signoff/$design.log" 2>&1 &
frozen=$!

# Build the ECO, with its synthesized netlist, and its views, then start its
# sign-off beside the own checks
eco=
if "$make" eco views-eco; then
  echo "signoff: sign-off of the ECO on $cores cores, log build/signoff/${design}_eco.log"
  # shellcheck disable=SC2086
  signoff run "signoff/${design}_eco.toml" -D "results=build/${design}_eco" -j "$cores" $flags --out "$eco_out" \
    > "build/signoff/${design}_eco.log" 2>&1 &
  eco=$!
else
  echo "signoff: the ECO FAILED"
  status=1
fi

# Run the own checks of both designs, every one even where one fails
for check in $checks; do
  echo "signoff: $check"
  "$make" "$check" || { echo "signoff: $check FAILED"; status=1; }
done

# Wait for the sign-off runs and give their verdicts
wait "$frozen" || { echo "signoff: sign-off of the frozen design FAILED"; status=1; }
tail -n 45 "build/signoff/$design.log"
if [ -n "$eco" ]; then
  wait "$eco" || { echo "signoff: sign-off of the ECO FAILED"; status=1; }
  tail -n 45 "build/signoff/${design}_eco.log"
fi
exit $status
