#!/bin/bash
# ------------------------------------------------------------------------------
# bench_outcome.sh
# Run outcomes of a bench check against the expected failures
# ------------------------------------------------------------------------------

# Arguments: the bench check's folder, the outcome file, the design
# description that lists the runs, and the names of the runs that must fail.
# Exits 0 only if exactly those runs fail. A run without a log or without a
# verdict line counts as a mismatch. A run that an assertion of the RTL
# stops counts as failed.
bench_dir=$1
outcome=$2
design=$3
shift 3
expected=" $* "

runs=$(python3 -c 'import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(",".join(part.lstrip("+") for part in entry.split()))' "$design") || exit 1

mismatches=0
printf '%-60s %-8s %-8s %s\n' run outcome expected errors > "$outcome"
for run in $runs; do
    log="$bench_dir/run.$run.log"
    name=${run%%,*}
    if [ ! -f "$log" ]; then
        result=missing
        errors=-
    elif grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        result=pass
        errors=0
    elif grep -q '^BENCH FAIL' "$log"; then
        result=fail
        errors=$(sed -n 's/^BENCH FAIL \([0-9]*\) errors.*/\1/p' "$log" | tail -1)
    elif grep -q 'Assertion failed' "$log"; then
        result=fail
        errors=assertion
    else
        result=unknown
        errors=-
    fi
    if [[ "$expected" == *" $name "* ]]; then
        wanted=fail
    else
        wanted=pass
    fi
    if [ "$result" != "$wanted" ]; then
        mismatches=$((mismatches + 1))
    fi
    printf '%-60s %-8s %-8s %s\n' "$run" "$result" "$wanted" "$errors" >> "$outcome"
done
echo "mismatches $mismatches" >> "$outcome"
cat "$outcome"
[ "$mismatches" -eq 0 ]
