#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/qr
out=$root/build/unit_qr
seed=${SEED:-1}
mkdir -p "$out"

arith="$root/rtl/prefix_adder.v $root/rtl/csa_reduce.v $root/rtl/csa_multiplier.v"
rtl="$root/rtl/qr_array.v $root/rtl/rot_cell.v $root/rtl/inv_sqrt.v $root/rtl/qr_schedule.v $arith"
passed=0
failed=0

# counts a step that passes or fails as a whole
step() {
    name=$1
    shift
    if "$@" > "$out/step_$name.log" 2>&1; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAIL $name (see $out/step_$name.log)"
    fi
}

# adds the result line of a simulation log, or a failure when it is missing
tally() {
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" || true)
    if [ -z "$line" ]; then
        echo "FAIL no result line in $1"
        failed=$((failed + 1))
        return
    fi
    echo "$2: $line"
    grep -E '^(interval|copies)' "$1" | sed "s/^/$2: /" || true
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

for cells in 2 3 4; do
    step "lint_$cells" verilator --lint-only -Wall -GROT_CELLS=$cells "$here/lint.vlt" --top-module qr_array $rtl
done
step model_arith python3 "$root/model/arith.py"
step model_qr python3 "$root/model/qr.py"
step schedule python3 "$root/scripts/qr_schedule.py" --check "$root/rtl/qr_schedule.v"

# simulations run under Verilator with at most 4 threads
build() {
    dir=$1
    shift
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --Mdir "$dir" -o sim "$@" > "$dir.log" 2>&1 || { echo "FAIL build of $dir"; exit 1; }
}

# inverse square root against the model
cd "$out"
python3 "$here/gen_vectors.py" . "$seed" isqrt > gen_isqrt.log
build obj_inv_sqrt --top-module inv_sqrt_tb "$here/inv_sqrt_tb.v" "$root/rtl/inv_sqrt.v" $arith
./obj_inv_sqrt/sim > inv_sqrt_tb.log
tally inv_sqrt_tb.log inv_sqrt

# the array at 4 cells on the long scenario, at 2 and 3 cells on a short one
for cells in 4 3 2; do
    dir=$out/cells_$cells
    mkdir -p "$dir"
    cd "$dir"
    if [ "$cells" = 4 ]; then
        scenario=full
    else
        scenario=short
    fi
    limit=$((768 / cells))
    python3 "$here/gen_vectors.py" . "$((seed + cells))" $scenario > gen.log
    build obj --top-module qr_tb -GROT_CELLS=$cells -GINTERVAL_LIMIT=$limit \
        -GUPDATE_LIMIT=$((limit / 2)) "$here/qr_tb.v" $rtl
    ./obj/sim > qr_tb.log
    tally qr_tb.log "qr_array ROT_CELLS=$cells"
done

# a planted fault in the expected values must be reported by both benches
cd "$out"
./obj_inv_sqrt/sim +fault=1 > inv_sqrt_fault.log
cd "$out/cells_3"
./obj/sim +fault=1 > qr_fault.log
for log in "$out/inv_sqrt_fault.log" "$out/cells_3/qr_fault.log"; do
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
    if [ -n "$line" ] && [ "$(echo "$line" | cut -d' ' -f3)" != 0 ]; then
        echo "planted fault in $(basename "$log"): $line, as required"
        passed=$((passed + 1))
    else
        echo "FAIL planted fault not detected in $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
