#!/usr/bin/env bash
# Equivalence proof of a netlist after the clock tree

# usage: tools/eqcheck_layout.sh NETLIST STAGES WORK
# The proof goes through the placed netlist of the same build (EQCHECK_PLACED,
# placed.v beside NETLIST by default). eqcheck proves the placed netlist equal
# to the RTL with tools/eqcheck.sh, then Yosys and ABC prove NETLIST equal to
# the placed netlist with the registers paired by name. EQCHECK_PLACED_PROOF
# names the work folder of an earlier tools/eqcheck.sh run, whose pass stands
# for the first link when its key matches. Only an exit of 0 is a pass, and 2
# is no answer.
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: tools/eqcheck_layout.sh NETLIST STAGES WORK" >&2
  exit 5
fi
netlist=$(readlink -f "$1")
placed=$(readlink -f "${EQCHECK_PLACED:-$(dirname "$netlist")/placed.v}")
tools_dir=$(dirname "$(readlink -f "$0")")
: "${DESIGN_NAME:?}" "${PLATFORM_DIR:?}" "${MACROS:?}"
threads=${EQCHECK_THREADS:-4}
wall=${EQCHECK_LAYOUT_WALL:-900}
removed_ports=${EQCHECK_REMOVED_PORTS:-scan_out}
constants=${EQCHECK_CONSTANTS:-scan_en=0 test_mode=0}
export TMPDIR=/tmp

for input in "$netlist" "$placed"; do
  if [[ ! -f $input ]]; then
    echo "equivalence: missing $input" >&2
    exit 5
  fi
done
if [[ $netlist == "$placed" ]]; then
  echo "equivalence: $netlist is the placed netlist, use tools/eqcheck.sh" >&2
  exit 5
fi
mkdir -p "$3"
work=$(readlink -f "$3")
rm -rf "$work/layout"
mkdir -p "$work/layout"
layout=$work/layout

# Prove the placed netlist equal to the RTL, unless an earlier pass on the
# same netlist, RTL, hints and scripts stands.
echo "equivalence: link 1, $placed against the RTL"
start=$SECONDS
status=0
proof=${EQCHECK_PLACED_PROOF:-}
if [[ -n $proof && -f $proof/proved.txt ]] &&
   "$tools_dir/eqcheck.sh" --key "$placed" "$2" | cmp -s - "$proof/proved.txt"; then
  echo "equivalence: link 1 passed in $proof on the same inputs (proved.txt)"
else
  if [[ -n $proof ]]; then
    echo "equivalence: no pass in $proof on the same inputs, so link 1 runs here"
  fi
  "$tools_dir/eqcheck.sh" "$placed" "$2" "$work/placed" || status=$?
fi
echo "equivalence: link 1 took $((SECONDS - start)) s"
if [[ $status -eq 2 ]]; then
  echo "equivalence: FAIL, no answer (exit 2)"
  exit 2
fi
if [[ $status -ne 0 ]]; then
  echo "equivalence: FAIL, link 1 failed (exit $status)"
  exit $status
fi

# Read the combinational cells from the slow Liberty of synthesis, the
# sequential ones from the models, and the macros as boxes.
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=($(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib* | sort))
done
macro_libraries=()
for macro in $MACROS; do
  macro_libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done
for library in "${libraries[@]}" "${macro_libraries[@]}"; do
  [[ -f $library ]] || { echo "equivalence: missing $library" >&2; exit 5; }
done

# Write the lowering to an AIGER file, the same for both netlists. The
# constants are held, the removed ports are cut, and each macro is cut out, so
# that its inputs are compared as outputs and its outputs are shared inputs.
for design in placed netlist; do
  {
    echo "read_verilog -sv $tools_dir/eqcheck_cells.v"
    for size in x2 x3 x4; do
      echo "copy SDFHx1_ASAP7_75t_L SDFH${size}_ASAP7_75t_L"
    done
    # The clock trim takes the clock gates to SLVT and to more drive, with the
    # same pins and function
    for size in x1 x2 x3 x4 x5; do
      for vt in L R SL; do
        [[ ${size}_$vt == x1_R ]] || echo "copy ICGx1_ASAP7_75t_R ICG${size}_ASAP7_75t_$vt"
      done
    done
    for library in "${libraries[@]}"; do
      echo "read_liberty -nooverwrite -ignore_miss_func $library"
    done
    echo "read_liberty -lib ${macro_libraries[*]}"
    echo "read_verilog $layout/$design.v"
    echo "hierarchy -check -top $DESIGN_NAME"
    echo "proc"
    echo "flatten -noscopeinfo"
    for port in $removed_ports; do
      echo "delete -port w:$port"
    done
    echo "cd $DESIGN_NAME"
    for setting in $constants; do
      echo "delete -port w:${setting%%=*}"
      echo "connect -nounset -set ${setting%%=*} 1'b${setting#*=}"
    done
    echo "cd .."
    echo "expose -evert -sep __ t:fakeram*"
    echo "opt_clean"
    echo "check -assert"
    echo "techmap"
    echo "aigmap"
    echo "opt_clean"
    echo "select -assert-none t:* t:\$_AND_ t:\$_NOT_ t:\$_FF_ %u %u %d"
    echo "write_aiger -symbols -vmap $layout/$design.map $layout/$design.aig"
  } > "$layout/$design.ys"
done

# Lower both netlists, side by side when two threads are given.
echo "equivalence: link 2, $netlist against $placed"
echo "equivalence: lowering both netlists to AIGER"
start=$SECONDS
lower() {
  tclsh "$tools_dir/eqcheck_netlist.tcl" "$1" "$layout/$2.v" > "$layout/$2.log" 2>&1 &&
    yosys -q -l "$layout/$2.log" "$layout/$2.ys" > /dev/null 2>&1
}
placed_status=0
netlist_status=0
if [[ $threads -ge 2 ]]; then
  lower "$placed" placed &
  placed_job=$!
  lower "$netlist" netlist || netlist_status=$?
  wait $placed_job || placed_status=$?
else
  lower "$placed" placed || placed_status=$?
  lower "$netlist" netlist || netlist_status=$?
fi
if [[ $placed_status -ne 0 || $netlist_status -ne 0 ]]; then
  grep -h '^ERROR' "$layout/placed.log" "$layout/netlist.log" >&2 || true
  echo "equivalence: FAIL, link 2 could not run (lowering failed, $layout)"
  exit 5
fi
echo "equivalence: lowered in $((SECONDS - start)) s"
for design in placed netlist; do
  head -n 1 "$layout/$design.aig" | awk -v design=$design \
    '{printf "equivalence: %s: %s inputs, %s registers, %s outputs, %s and gates\n", design, $3, $4, $5, $6}'
done

# Both netlists must have the same ports, macro pins and registers.
names() {
  awk '$1 == "input" || $1 == "output" || $1 == "latch" {print $1, $4 "[" $3 "]"}' "$1" | sort
}
if ! diff <(names "$layout/placed.map") <(names "$layout/netlist.map") > "$layout/names.diff"; then
  head -n 20 "$layout/names.diff" >&2
  echo "equivalence: FAIL, link 2 could not run (ports or registers differ, $layout/names.diff)"
  exit 5
fi
echo "equivalence: $(awk '$1 == "latch" {print $2}' "$layout/placed.map" | sort -u | wc -l) registers pair by name"

# Compare the next state of every register and every output, for any state
# and inputs.
echo "equivalence: proving $netlist equal to $placed, up to $wall s"
echo "equivalence: each step is a tick of clk_core, clk_reg, both or neither, and clock gates are read as enables"
echo "equivalence: registers pair by name, so a pass holds from any power-up that both netlists share"
echo "equivalence: $constants held, so the scan path and test mode are not checked"
start=$SECONDS
status=0
timeout $((wall + 60)) yosys-abc -c "cec -T $wall -C 100000 $layout/placed.aig $layout/netlist.aig" \
  > "$layout/cec.log" 2>&1 || status=$?
grep '^Networks are' "$layout/cec.log" || true
echo "equivalence: link 2 took $((SECONDS - start)) s"
if [[ $status -eq 0 ]] && grep -q '^Networks are equivalent' "$layout/cec.log"; then
  echo "equivalence: PASS, the netlist is equivalent to the RTL through the placed netlist"
  exit 0
fi
if [[ $status -eq 0 ]] && grep -q '^Networks are NOT EQUIVALENT' "$layout/cec.log"; then
  echo "equivalence: FAIL, the netlist differs from the placed netlist (exit 1, $layout/cec.log)"
  exit 1
fi
if [[ $status -eq 0 || $status -eq 124 ]]; then
  echo "equivalence: FAIL, no answer (exit 2)"
  exit 2
fi
tail -n 5 "$layout/cec.log" >&2
echo "equivalence: FAIL, link 2 could not run (exit $status)"
exit 5
