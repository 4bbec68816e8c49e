#!/usr/bin/env bash
# ==============================================================================
# equiv.sh  Proves one level's netlist equal to its RTL
# ==============================================================================
#
# tools/equiv.sh LEVEL NETLIST STAGES FILE_LIST WORK_DIR
set -euo pipefail

level=$1
netlist=$2
stages=$3
file_list=$4
work=$5

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for memory in fakeram7_2048x39 fakeram7_256x34 fakeram7_128x64; do
    libraries+=("$nldm/$memory.lib")
done

# ------------------------------------------------------------------------------
# Inputs, one folder below the real working folder
# ------------------------------------------------------------------------------

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"

# The top holds the clusters as boxes, and its divided clock is a second
# clock, under which the glitch rule can't be kept
boxes=()
control_rule=on
if [[ $level == cdu ]]; then
    boxes=(--blackbox cdu_cluster)
    control_rule=off
fi

library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done

# scan_out is tied low in the RTL and stitched in layout, so it leaves both
# designs; scan_en is held low, which is functional mode
mapfile -t sources < <(tr -s ' \n' '\n' < "$file_list" | sed '/^$/d')
gatesyn ref --top "$level" "${library_flags[@]}" "${boxes[@]}" \
    --remove-port scan_out \
    --findings "$work/inputs/reference.findings" \
    -o "$work/inputs/reference.v" "${sources[@]}"

python3 - "$netlist" "$work/inputs/netlist.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.compile(r'(module\s+' + re.escape(top) + r'\s*\()(.*?)(\)\s*;)', re.S)
match = header.search(text)
ports = [port.strip() for port in match.group(2).split(',')]
kept = ', '.join(port for port in ports if port != 'scan_out')
text = text[:match.start(2)] + kept + text[match.end(2):]
text = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text, count=1)
open(target, 'w').write(text)
EOF

cp -r "$stages" "$work/inputs/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['inputs/stages']
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 3600
threads: ${EQUIV_THREADS:-4}
EOF

cd "$work"
eqcheck --config job.yaml
