#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equivalence.sh
# Equivalence of a netlist against the RTL
# ------------------------------------------------------------------------------
# Usage: tools/equivalence.sh NETLIST HINTS_DIR WORK_DIR
set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$2")
work=$(realpath -m "$3")
root=$(pwd)
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-1800}

# Inputs one folder below the working folder
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
for vt in L R SL; do
    for group in AO INVBUF OA SIMPLE; do
        libraries+=($(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz | head -1))
    done
    libraries+=($lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib)
done
libraries+=($lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_128x64.lib)

# Reference without the scan outputs
design=${EQUIV_DESIGN:-design.json}
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
(cd "$work" && gatesyn ref --top gmp_port $(printf -- '--lib %s ' "${libraries[@]}") \
    --remove-port scan_out --findings ref_findings.txt -o in/ref.v \
    $(for file in $rtl; do echo "$root/$file"; done)) > "$work/ref.log" 2>&1
echo "reference: $(grep -c '^x ' "$work/ref_findings.txt" || true) places hold x, listed in $work/ref_findings.txt"

# Netlist without the scan outputs. EQUIV_RENAME, a file of lines 'INSTANCE
# REGISTER', gives a spare flop that a metal-only change uses the name of the
# synthesized register that it stands for, so that eqcheck can pair them.
python3 - "$netlist" "$work/in/net.v" "${EQUIV_RENAME:-}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
top = text.index("module gmp_port")
end = text.index("endmodule", top)
head = text[top:end]
head = re.sub(r"\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;", "wire \\1 scan_out;", head, count=1)
head = re.sub(r"(module gmp_port\s*\()([^;]*?)\);", lambda m: m[1] + ",".join(p for p in m[2].split(",") if p.strip() != "scan_out") + ");", head, count=1, flags=re.S)
if sys.argv[3]:
    for line in open(sys.argv[3]):
        if not line.split():
            continue
        instance, register = line.split()
        head, count = re.subn(r"(\s)" + re.escape(instance) + r"(\s*\()", lambda m: m[1] + "\\" + register + " " + m[2], head)
        if count != 1:
            sys.exit(f"equivalence: {instance} found {count} times in {sys.argv[1]}")
    print(f"equivalence: spare flops renamed after {sys.argv[3]}")
open(sys.argv[2], "w").write(text[:top] + head + text[end:])
PY

cp -r "$hints" "$work/in/hints"

# Job
# An x of the reference, such as a read past the end of an 80-entry table,
# lets any value of the netlist pass, because synthesis is free to choose one
# there. Under golden_x free no relation between the registers is found.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gmp_port'
verilog_design2_top: 'gmp_port'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_tx', 'clk_rx', 'clk_scan']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
budget_wall_s: $wall
threads: $threads
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
eqcheck --config job.yaml
