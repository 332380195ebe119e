#!/usr/bin/env bash
# Scan shift simulation of a netlist

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST CHAIN_LIST [WORK_DIR]" >&2
  exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$(realpath -m "${3:-build/scan_shift}")
: "${SCAN_SIM:?the simulator command is not set}"
: "${PLATFORM_DIR:?PLATFORM_DIR is not set}"
seed=${SCAN_SEED:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=$PLATFORM_DIR/verilog/stdcell

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "SCAN FAIL: $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$work/models"

# Copy the kit's cell models for the LVT and SLVT names.
echo "scan: preparing cell models in $work/models"
models=()
for source_file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v"; do
  models+=("$source_file")
  for vt in L SL; do
    copy=$work/models/$(basename "$source_file" .v)_$vt.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source_file" > "$copy"
    models+=("$copy")
  done
done

# Write a check of every flop in chain order, with the netlist's escaped names.
awk '
  BEGIN { print "task automatic check_flops(input int t);" }
  /^#/ || NF == 0 { next }
  $2 == "flop" {
    position[$1]++
    printf "  check_flop(%d, %d, t, dut.\\%s .QN, \"%s\");\n", $1, position[$1], $3, $3
  }
  END { print "endtask" }
' "$chains" > "$work/scan_flops.svh"

# List the sources.
list=$work/sources.f
{
  printf '%s\n' "${models[@]}"
  ls "$root"/tb/models/fakeram*.sv
  echo "$netlist"
  echo "$root/tb/scan/tbm_scan_shift_tb.sv"
} > "$list"

# Simulate and judge by the verdict line.
echo "scan: simulating $netlist with the chains of $chains"
log=$work/scan_shift.log
start=$SECONDS
set +e
cd "$work"
$SCAN_SIM -f "$list" +incdir+"$work" --top tbm_scan_shift_tb +chains="$chains" +seed="$seed" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e
echo "scan: simulation took $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
  echo "SCAN FAIL: the simulator exited with $status"
  exit 1
fi
grep -q '^SCAN PASS' "$log"
