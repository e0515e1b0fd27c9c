#!/bin/bash
# Equivalence of the placed netlist with the RTL
#
# Usage: tools/equivalence.sh PLACED.odb HINTS_DIR WORK_DIR

set -euo pipefail

placed_db=$(realpath "$1")
hints=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
project=$(pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Gather the RTL and the slow libraries the netlist maps to
rtl=$(python3 -c "import json; print(' '.join('$project/' + f for f in json.load(open('design.json'))['files']))")
libs=""
for vt in L R; do
  for kind in AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_${kind/\%/${vt}VT}"
  done
done
libs="$libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib"
lib_flags=$(for lib in $libs; do printf -- "--lib %s " "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# Write the placed netlist without taps
echo "equivalence: writing the placed netlist"
rm -rf "$work/in"
mkdir -p "$work/in"
cat > "$work/write_netlist.tcl" <<TCL
read_db $placed_db
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $work/in/placed_full.v
TCL
laypnr -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

# Take the scan outputs off the netlist and the reference
python3 "$project/scripts/drop_port.py" "$work/in/placed_full.v" "$work/in/placed.v" --top handari_corr --port scan_out
echo "equivalence: writing the reference from the RTL"
gatesyn ref --top handari_corr $lib_flags --remove-port scan_out -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1
cp -r "$hints" "$work/in/hints"

# Prove with scan held off, both clocks listed
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: 'handari_corr'
verilog_design2_top: 'handari_corr'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'apb_pclk']
hints: ['in/hints']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: 1800
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
echo "equivalence: proving"
cd "$work"
if eqcheck --config job.yaml > eqcheck.out 2>&1; then
  grep "Verdict" eqcheck.out | tail -1
  echo "equivalence: PASS"
else
  status=$?
  tail -5 eqcheck.out
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
