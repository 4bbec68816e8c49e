#!/usr/bin/env bash
# ==============================================================================
# mutant_proofs.sh  Proves surviving mutants equal to the frozen RTL
# ==============================================================================
#
# tools/mutant_proofs.sh WORK_DIR [SURVIVOR..]
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD

work=${1:-build/mutant_proofs}
shift || true
threads=${PROOF_THREADS:-4}
mkdir -p "$work"
work=$(realpath "$work")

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
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done
quoted=$(printf "'%s', " "${libraries[@]}")

mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('designs/cdu.json'))['files']))")

# ------------------------------------------------------------------------------
# One proof: survivor, top, mutated file, reset cycles, constants, wrappers,
# top parameter, mode after the reset
# ------------------------------------------------------------------------------

prove() {
    local survivor=$1
    local top=$2
    local unit_file=$3
    local reset_cycles=$4
    local constants=$5
    local wrapper=${6:-}
    local parameters=()
    [[ -n ${7:-} ]] && parameters=(-G "$7")
    local reset_mode=${8:-reset}
    local dir=$work/$name
    local golden=() mutated=() reset_line=""

    rm -rf "$dir"
    mkdir -p "$dir/inputs" "$dir/mutated"
    cp -r rtl "$dir/mutated/"
    if ! patch -s -d "$dir/mutated" -p1 < "tests/mutants/survivor_$survivor.patch"; then
        echo "survivor $survivor FAIL the patch does not apply"
        return 1
    fi

    # The patch sets MUTANT per instance from the top; the unit alone takes it
    # as its default
    sed -i "s/parameter bit MUTANT = 1'b0/parameter bit MUTANT = 1'b1/" "$dir/mutated/$unit_file"

    for file in "${rtl_files[@]}"; do
        golden+=("$root/$file")
        mutated+=("$dir/mutated/$file")
    done
    for file in $wrapper; do
        golden+=("$root/$file")
        mutated+=("$root/$file")
    done

    gatesyn ref --top "$top" "${parameters[@]}" "${library_flags[@]}" \
        --findings "$dir/inputs/reference.findings" \
        -o "$dir/inputs/reference.v" "${golden[@]}" > "$dir/reference.log" 2>&1 || {
        echo "survivor $survivor FAIL reference, see $dir/reference.log"
        return 1
    }
    gatesyn --top "$top" "${parameters[@]}" "${library_flags[@]}" --period 909 --threads "$threads" \
        --same-polarity --registers keep --keep-power-up --stages "$dir/inputs/stages" \
        -o "$dir/inputs/mutated.v" "${mutated[@]}" > "$dir/synthesis.log" 2>&1 || {
        echo "survivor $survivor FAIL synthesis, see $dir/synthesis.log"
        return 1
    }

    # A unit without flops is compared from the first frame
    local mode=strict clock_line=""
    if (( reset_cycles > 0 )); then
        mode=$reset_mode
        clock_line="clock: ['clk']"
        reset_line="reset: {rst_n: 0}
reset_cycles: $reset_cycles"
    fi
    cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/mutated.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: $mode
$reset_line
golden_x: free
coarse_cells: true
$clock_line
constants: {$constants}
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${PROOF_WALL:-3600}
threads: $threads
EOF

    (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
    local status=$?
    if (( status == 0 )); then
        echo "$name proved on $top"
        grep -m1 -o 'Verdict: [A-Z]* (exit [0-9])' "$dir/run.log"
    else
        echo "$name FAIL eqcheck exit $status on $top, see $dir/run.log"
        return 1
    fi
}

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# The core reset reaches every cluster and the top for at least the
# specification's 8 cycles
lengths=tests/mutants/reset_length.sv

proof() {
    name=$1
    [[ $1 =~ ^[0-9]+$ ]] && name=survivor_$1
    case $1 in
        # No answer from the checker in five runs; k-induction with open tools
        0)   tests/mutants/prove_survivor_0.sh "$work/survivor_0_open" induction bmc_short ;;
        1)   prove 1   secded_path      rtl/top/cdu_secded_dec.sv         0 "" tests/mutants/secded_path.sv ;;
        5)   prove 5   cluster_load     rtl/cluster/cdu_cluster.sv        8 "test_mode: 0, scan_en: 0" tests/mutants/cluster_load.sv ;;
        11)  prove 11  cdu_sphere_queue rtl/cluster/cdu_sphere_queue.sv   8 "test_mode: 0" "" LANES=5 ;;
        16)  prove 16  cdu_sphere_queue rtl/cluster/cdu_sphere_queue.sv   8 "test_mode: 0" "" LANES=5 ;;
        101) prove 101 result_port      rtl/cluster/cdu_result_arbiter.sv 8 "" tests/mutants/result_port.sv ;;
        107) prove 107 hot_xbar_apart   rtl/cluster/cdu_hot_xbar.sv       8 "" tests/mutants/hot_xbar_apart.sv ;;
        # Controls, which must fail: the units without their surroundings
        control_1)   prove 1   cdu_secded_dec rtl/top/cdu_secded_dec.sv   0 "" ;;
        control_107) prove 107 cdu_hot_xbar   rtl/cluster/cdu_hot_xbar.sv 8 "" "" LANES=5 ;;
        control_0)   prove 0   cdu_lane       rtl/cluster/cdu_lane.sv     8 "test_mode: 0" ;;
        *)   echo "survivor $1 has no proof"; return 1 ;;
    esac
}

survivors=("$@")
if (( ${#survivors[@]} == 0 )); then
    survivors=(0 1 5 11 16 101 107)
fi

failed=0
for survivor in "${survivors[@]}"; do
    proof "$survivor" || failed=$((failed + 1))
done
if (( failed > 0 )); then
    echo "$failed proofs failed"
    exit 1
fi
echo "every proof passed"
