#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/solver
out=$root/build/unit_solver
seed=${SEED:-1}
mkdir -p "$out"

rtl="$root/rtl/solver.v $root/rtl/solver_seq.v $root/rtl/fp_mul.v $root/rtl/fp_add.v
     $root/rtl/fp_from_int.v $root/rtl/fp_to_fixed.v $root/rtl/inv_sqrt.v $root/rtl/csa_multiplier.v $root/rtl/csa_reduce.v $root/rtl/prefix_adder.v"

passed=0
failed=0

# prints the passed and failed counts, or nothing when the result line is missing
counts() {
    sed -n 's/^\([0-9][0-9]*\) passed, \([0-9][0-9]*\) failed$/\1 \2/p' "$1"
}

# adds a simulation log to the totals; a missing result line is a failure
tally() {
    result=$(counts "$1")
    if [ -z "$result" ]; then
        echo "no result line in $1"
        failed=$((failed + 1))
        return
    fi
    set -- $result
    passed=$((passed + $1))
    failed=$((failed + $2))
}

# lint
if verilator --lint-only -Wall --top-module solver "$here/lint.vlt" $rtl > "$out/lint.log" 2>&1; then
    passed=$((passed + 1))
else
    cat "$out/lint.log"
    failed=$((failed + 1))
fi

# vectors and expected results from the model
python3 "$here/gen.py" "$out" --seed "$seed"
count=$(cat "$out/cases.count")

iverilog -g2012 -o "$out/fp_tb.vvp" "$root/rtl/fp_mul.v" "$root/rtl/fp_add.v" "$root/rtl/fp_to_fixed.v" "$here/fp_tb.v"
iverilog -g2012 -o "$out/solver_tb.vvp" $rtl "$here/solver_tb.v"

# float units against the model
vvp -n "$out/fp_tb.vvp" +vectors="$out/float_vectors.hex" +fix="$out/fix_vectors.hex" > "$out/fp_tb.log" 2>&1 || true
grep -E '^FAIL' "$out/fp_tb.log" || true
tally "$out/fp_tb.log"

# whole solves against the model
vvp -n "$out/solver_tb.vvp" +count="$count" +cases="$out/cases.hex" +codebook="$out/codebook.hex" \
    > "$out/solver_tb.log" 2>&1 || true
grep -E '^(FAIL|case)' "$out/solver_tb.log" || true
tally "$out/solver_tb.log"

# the same solves on the second simulator
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module solver_tb \
    -Mdir "$out/verilator" $rtl "$here/solver_tb.v" > "$out/verilator_build.log" 2>&1
"$out/verilator/Vsolver_tb" +count="$count" +cases="$out/cases.hex" +codebook="$out/codebook.hex" \
    > "$out/solver_tb_verilator.log" 2>&1 || true
grep -E '^FAIL' "$out/solver_tb_verilator.log" || true
tally "$out/solver_tb_verilator.log"

# A word planted wrong in the expected results must be reported: a weight in
# a plain solve (1) and the clamped shift in the shift-limit solve (2).
for fault in 1 2; do
    mkdir -p "$out/fault_$fault"
    python3 "$here/gen.py" "$out/fault_$fault" --seed "$seed" --fault "$fault" > /dev/null
    vvp -n "$out/solver_tb.vvp" +count="$count" +cases="$out/fault_$fault/cases.hex" \
        +codebook="$out/fault_$fault/codebook.hex" > "$out/fault_$fault.log" 2>&1 || true
    result=$(counts "$out/fault_$fault.log")
    if [ -n "$result" ] && [ "${result#* }" != 0 ]; then
        echo "planted fault $fault: ${result#* } failed, as required"
        passed=$((passed + 1))
    else
        echo "planted fault $fault: not detected"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
