#!/usr/bin/env bash
# Equivalence check of a netlist against the RTL

# usage: tools/eqcheck.sh NETLIST STAGES WORK
#        tools/eqcheck.sh --key NETLIST STAGES
# NETLIST is a netlist of the flow, STAGES the folder of inner stages that the
# synthesis behind it wrote, WORK an empty or earlier work folder. The design
# comes from DESIGN_NAME, RTL_DIR, RTL_FILES, PLATFORM_DIR and MACROS, as in
# synthesis. Only an exit of 0 is a pass. A pass leaves WORK/proved.txt, the
# key of what was proved, which --key prints for another run to compare with.
set -euo pipefail

key_only=0
if [[ ${1:-} == --key ]]; then
  key_only=1
  shift
fi
if [[ $# -ne $((3 - key_only)) ]]; then
  echo "usage: tools/eqcheck.sh NETLIST STAGES WORK" >&2
  echo "       tools/eqcheck.sh --key NETLIST STAGES" >&2
  exit 1
fi
netlist=$(readlink -f "$1")
stages=$(readlink -f "$2")
tools_dir=$(dirname "$(readlink -f "$0")")
: "${DESIGN_NAME:?}" "${RTL_DIR:?}" "${RTL_FILES:?}" "${PLATFORM_DIR:?}" "${MACROS:?}"
threads=${EQCHECK_THREADS:-4}
wall=${EQCHECK_WALL:-900}
parameters=${EQCHECK_PARAMETERS:-LANES=2}
removed_ports=${EQCHECK_REMOVED_PORTS:-scan_out}

for input in "$netlist" "$stages/hints.lec"; do
  if [[ ! -f $input ]]; then
    echo "equivalence: missing $input" >&2
    exit 1
  fi
done

# Key a proof by the content of the netlist, the RTL, the hints and these
# scripts, and by the settings and tools that shape the job.
proof_key() {
  (cd "$netlist_dir" && sha256sum "$(basename "$netlist")") &&
    sha256sum $RTL_FILES "$tools_dir/eqcheck.sh" "$tools_dir/eqcheck_strip_ports.tcl" "$tools_dir/eqcheck_job.yaml.in" &&
    (cd "$stages" && find . -type f | LC_ALL=C sort | xargs -d '\n' sha256sum) &&
    echo "design $DESIGN_NAME, macros $MACROS, parameters $parameters, removed ports $removed_ports" &&
    eqcheck --version &&
    gatesyn --version
}
netlist_dir=$(dirname "$netlist")
key=$(proof_key)
if [[ $key_only -eq 1 ]]; then
  printf '%s\n' "$key"
  exit 0
fi

# Work in the real folder, because the checker refuses paths through links.
mkdir -p "$3"
work=$(readlink -f "$3")
rm -rf "$work/in" "$work"/eqcheck.work.* "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd" "$work/proved.txt"
mkdir -p "$work/in"

# Collect the slow Liberty that synthesis reads, LVT first, macros last.
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=($(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib* | sort))
done
for macro in $MACROS; do
  libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done
for library in "${libraries[@]}"; do
  [[ -f $library ]] || { echo "equivalence: missing $library" >&2; exit 1; }
done

# Write the reference from the RTL with the macros as black boxes.
echo "equivalence: writing the reference"
reference_options=()
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
for macro in $MACROS; do
  reference_options+=(--blackbox "$macro")
done
for port in $removed_ports; do
  reference_options+=(--remove-port "$port")
done
for setting in $parameters; do
  reference_options+=(-G "$setting")
done
gatesyn ref --top "$DESIGN_NAME" "${reference_options[@]}" -I "$RTL_DIR" \
  --threads "$threads" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { cat "$work/ref.log" >&2; echo "equivalence: the reference failed" >&2; exit 1; }

# Copy the netlist without the scan outputs, and the stages.
echo "equivalence: copying $netlist"
tclsh "$tools_dir/eqcheck_strip_ports.tcl" "$netlist" "$work/in/netlist.v" $removed_ports
cp -r "$stages" "$work/in/stages"

# Fill in the job.
liberty_list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$DESIGN_NAME|g" \
    -e "s|@LIBERTY@|${liberty_list%, }|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$tools_dir/eqcheck_job.yaml.in" > "$work/job.yaml"

# Run the check.
echo "equivalence: proving $netlist against the RTL in $work, up to $wall s on $threads threads"
echo "equivalence: clk_core and clk_reg both count, so glitches and clock-domain crossings are not checked (control_rule off)"
echo "equivalence: scan_en and test_mode are held at 0, so the scan path and test mode are not checked"
echo "equivalence: registers are free (mode replace) and an x of the RTL may take any value (golden_x dont_care)"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/stdout.txt" 2>&1 || status=$?
grep -v "search is at work" "$work/stdout.txt" | grep -E "Verdict|diagnosis|assume" || true
case $status in
  0)
    printf '%s\n' "$key" > "$work/proved.txt"
    echo "equivalence: PASS, the netlist is equivalent to the RTL"
    ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL (exit 1, waves in $work/difference.vcd)" ;;
  2) echo "equivalence: FAIL, no answer (exit 2)" ;;
  *) echo "equivalence: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
