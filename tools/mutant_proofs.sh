#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mutant_proofs.sh
# Equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------
# Usage: tools/mutant_proofs.sh WORK_DIR [PROOF..]
set -euo pipefail

root=$(pwd)
work=$(realpath -m "$1")
shift
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
threads=${EQUIV_THREADS:-2}
wall=${EQUIV_WALL:-240}
model_wall=${MODEL_WALL:-600}

# Proof table
# Each proof names its patch, the harness around the mutated unit, the
# harness's clocks and the inputs that stay at 0. A proof with a pair harness
# gives the model checker one design that holds the original and the mutated
# module beside one environment, with a single output that flags a difference.
declare -A harness clocks constants pair paired
harness[half_b_always_used]=store_read_effect
clocks[half_b_always_used]="clock"
constants[half_b_always_used]=""
harness[store_write_enable_unreset]=store_write_effect
clocks[store_write_enable_unreset]="clock"
constants[store_write_enable_unreset]=""
harness[transmit_reset_in_cfg_short]=configuration_effect
clocks[transmit_reset_in_cfg_short]="clk_tx clk_rx clk_scan"
constants[transmit_reset_in_cfg_short]="test_mode"
harness[transmit_issue_ignores_done]=configuration_effect
clocks[transmit_issue_ignores_done]="clk_tx clk_rx clk_scan"
constants[transmit_issue_ignores_done]="test_mode"
pair[transmit_issue_ignores_done]=transmit_access_pair
paired[transmit_issue_ignores_done]=config_regs

# A mutant that shows at the harness, so that a difference is seen to fail
harness[mutant_shifted_mask]=store_write_effect
clocks[mutant_shifted_mask]="clock"
constants[mutant_shifted_mask]=""

proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
    proofs=(half_b_always_used store_write_enable_unreset transmit_issue_ignores_done)
fi

libraries=()
for group in AO INVBUF OA SIMPLE; do
    libraries+=($(ls $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz | head -1))
done
libraries+=($lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

mkdir -p "$work"
summary="$work/summary.txt"
: > "$summary"
failed=0

for name in "${proofs[@]}"; do
    top=${harness[$name]}
    dir="$work/$name"
    rm -rf "$dir"
    mkdir -p "$dir/original" "$dir/mutant" "$dir/check/in"

    # Original and mutated sources
    cp -r rtl "$dir/original/rtl"
    cp -r rtl "$dir/mutant/rtl"
    patch_file=tests/mutants/$name.patch
    if [ ! -f "$patch_file" ]; then
        patch_file=tests/cases/$name.patch
    fi
    patch -s -d "$dir/mutant" -p1 < "$patch_file"
    for side in original mutant; do
        cp "tests/mutants/$top.sv" "$dir/$side/"
    done
    sources=$(for file in $rtl; do echo -n "$file "; done; echo "$top.sv")

    # Reference of the original, netlist of the mutant
    (cd "$dir/original" && gatesyn ref --top $top -o ref.v --findings findings.txt $sources) > "$dir/ref.log" 2>&1
    (cd "$dir/mutant" && gatesyn --top $top $(printf -- '--lib %s ' "${libraries[@]}") --same-polarity \
        --threads $threads --stages stages -o net.v $sources) > "$dir/synth.log" 2>&1
    cp "$dir/original/ref.v" "$dir/check/in/golden.v"
    cp "$dir/mutant/net.v" "$dir/check/in/candidate.v"
    cp -r "$dir/mutant/stages" "$dir/check/in/hints"

    clock_list=$(printf "'%s', " ${clocks[$name]} | sed 's/, $//')
    constant_map=$(for input in ${constants[$name]}; do echo -n "$input: 0, "; done | sed 's/, $//')
    {
        echo "input_paths:"
        echo "  - ['in/golden.v']"
        echo "  - ['in/candidate.v']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
        echo "mode: replace"
        echo "golden_x: dont_care"
        echo "coarse_cells: true"
        echo "clock: [$clock_list]"
        if [ $(echo ${clocks[$name]} | wc -w) -gt 1 ]; then
            echo "control_rule: off"
        fi
        if [ -n "$constant_map" ]; then
            echo "constants: {$constant_map}"
        fi
        echo "hints: ['in/hints']"
        echo "budget_wall_s: $wall"
        echo "threads: $threads"
        echo "report_json: report.json"
        echo "log_file: eqcheck.log"
    } > "$dir/check/job.yaml"

    # Equivalence checker first
    set +e
    (cd "$dir/check" && eqcheck --config job.yaml) > "$dir/check/eqcheck.out" 2>&1
    status=$?
    set -e
    verdict=$(grep -o 'Verdict: [A-Z]*[^:]*' "$dir/check/eqcheck.log" | tail -1 || true)
    echo "$name: equivalence checker exit $status, $verdict" | tee -a "$summary"
    if [ $status -eq 0 ]; then
        echo "$name: PROVED by the equivalence checker" | tee -a "$summary"
        continue
    elif [ $status -eq 1 ]; then
        echo "$name: NOT EQUIVALENT, the equivalence checker found a difference" | tee -a "$summary"
        failed=1
        continue
    elif [ $status -ne 2 ]; then
        echo "$name: NOT PROVED, the equivalence checker could not run (exit $status)" | tee -a "$summary"
        failed=1
        continue
    fi

    # Model checker where the equivalence checker found no relation
    # Both designs start from all zeros, as the sign-off command's own proof
    # does, the inputs held by the job stay at 0, and undefined values are 0
    # in both. Register correspondence first merges the pairs that are equal
    # in every state, so that PDR searches only around the mutated logic.
    mkdir -p "$dir/model"
    held=""
    multiclock=""
    if [ $(echo ${clocks[$name]} | wc -w) -gt 1 ]; then
        multiclock="clk2fflogic;"
    fi
    lower="techmap; opt -fast; setundef -undriven -zero; setundef -zero; setundef -init -zero; \
        dffunmap; aigmap; opt_clean; write_aiger -zinit miter.aig"
    if [ -n "${pair[$name]:-}" ]; then
        module=${paired[$name]}
        mutated=$(grep -l "^module $module " $(for file in $rtl; do echo "$dir/mutant/$file"; done))
        sed "s/^module $module /module ${module}_mutant /" "$mutated" > "$dir/model/${module}_mutant.sv"
        cp "tests/mutants/${pair[$name]}.sv" "$dir/model/"
        for input in ${constants[$name]}; do
            held="$held delete -port ${pair[$name]}/$input; connect -set $input 1'b0;"
        done
        (cd "$dir/model" && yosys -q -p "read_slang $(for file in $rtl; do echo -n "$root/$file "; done) \
            ${module}_mutant.sv ${pair[$name]}.sv --top ${pair[$name]}; hierarchy -top ${pair[$name]}; \
            proc; flatten; memory_map; opt_clean; $held $multiclock $lower") > "$dir/model/miter.log" 2>&1
    else
        for side in original mutant; do
            cell=$([ $side = original ] && echo gold || echo gate)
            (cd "$dir/$side" && yosys -q -p "read_slang $sources --top $top; hierarchy -top $top; proc; flatten; \
                memory_map; opt_clean; rename $top $cell; write_rtlil ../model/$cell.il") > "$dir/model/$side.log" 2>&1
        done
        for input in ${constants[$name]}; do
            held="$held delete -port miter/in_$input; connect -set in_$input 1'b0;"
        done
        (cd "$dir/model" && yosys -q -p "read_rtlil gold.il; read_rtlil gate.il; \
            miter -equiv -flatten gold gate miter; hierarchy -top miter; $held $multiclock $lower") \
            > "$dir/model/miter.log" 2>&1
    fi
    # Where correspondence leaves no latch, PDR calls the property undecided,
    # so PDR then runs again on the whole miter.
    set +e
    (cd "$dir/model" && timeout $model_wall yosys-abc -c "read_aiger miter.aig; strash; &get; &scorr; &put; pdr") \
        > "$dir/model/pdr.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q 'Property UNDECIDED' "$dir/model/pdr.log"; then
        (cd "$dir/model" && timeout $model_wall yosys-abc -c "read_aiger miter.aig; strash; pdr") \
            >> "$dir/model/pdr.log" 2>&1
        status=$?
    fi
    set -e
    result=$(grep -E 'Property proved|was asserted|Property UNDECIDED|not proved' "$dir/model/pdr.log" | tail -1 || true)
    echo "$name: model checker exit $status, ${result:-no verdict}" | tee -a "$summary"
    if [ $status -eq 0 ] && echo "$result" | grep -q 'Property proved'; then
        echo "$name: PROVED by the model checker" | tee -a "$summary"
    else
        echo "$name: NOT PROVED" | tee -a "$summary"
        failed=1
    fi
done

exit $failed
