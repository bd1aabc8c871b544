#!/usr/bin/env bash
# Equivalence of a netlist with the RTL by eqcheck: tools/prove.sh NETLIST FOLDER
set -euo pipefail

netlist=$1
synth=${SYNTH_OUT:-build/flow/synth}
threads=${THREADS:-8}

# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in
# its working folder, so it runs in the real folder with the inputs below it.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$synth/stages" "$work/in/stages"
mapfile -t libraries < "$synth/libraries.txt"
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

# A netlist with scan flops is compared in functional mode. The chain outputs
# come off the reference and off the copy of the netlist, since the RTL ties
# them low.
constants=""
ignored=""
if grep -q "SDFH" "$work/in/netlist.v"; then
  gatesyn ref --top datca_cim "${library_options[@]}" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $SOURCES
  python3 - "$work/in/netlist.v" <<'EOF'
import re
import sys

path = sys.argv[1]
text = open(path).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*\\?scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\b", r"wire \1scan_out", body, count=1)
open(path, "w").write(head + ");" + body)
EOF
  constants="constants: {scan_en: 0}"
  # Tap cells have no function and no Liberty view.
  ignored="ignored_cells: ['TAPCELL_ASAP7_75t_R']"
else
  cp "$synth/reference.v" "$synth/reference.findings" "$work/in/"
fi

# The reference holds an x where the RTL reads past the end of an array, so an
# x of the golden may stand for any value.
list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths: ['in/reference.v', 'in/netlist.v']
verilog_design1_top: 'datca_cim'
verilog_design2_top: 'datca_cim'
liberty_files: [${list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
$constants
$ignored
EOF

cd "$work"
eqcheck --config job.yaml
