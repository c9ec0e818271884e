#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/glue_b
out=$root/build/unit_glue_b
mkdir -p "$out"

rtl="$root/rtl/sram_collar.v $root/rtl/sram_512x32.v $root/rtl/sram_256x32.v $root/rtl/mbist.v $root/rtl/mem_arbiter.v"
models="$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"

passed=0
failed=0

# lint
lint() {
    if verilator --lint-only -Wall "$@" > "$out/lint.log" 2>&1; then
        passed=$((passed + 1))
    else
        cat "$out/lint.log"
        echo "lint failed: $*"
        failed=$((failed + 1))
    fi
}

lint --top-module mbist "$root/rtl/mbist.v"
lint --top-module mem_arbiter "$root/rtl/mem_arbiter.v"
lint --top-module sram_collar -GAW=9 $rtl $models
lint --top-module sram_collar -GAW=8 $rtl $models

# builds, with the models also taken as plain Verilog-2005
build() {
    log=$1
    shift
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
    else
        cat "$log"
        echo "build failed: $1"
        failed=$((failed + 1))
    fi
}

rm -f "$out/glue_b_tb.vvp" "$out/verilator/Vglue_b_tb"
build "$out/icarus_2005.log" iverilog -g2005 -Wall -o "$out/glue_b_tb_2005.vvp" $rtl $models "$here/glue_b_tb.v"
build "$out/icarus_build.log" iverilog -g2012 -Wall -o "$out/glue_b_tb.vvp" $rtl $models "$here/glue_b_tb.v"
build "$out/verilator_build.log" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module glue_b_tb -Mdir "$out/verilator" $rtl $models "$here/glue_b_tb.v"

# prints the passed and failed counts, or nothing when the result line is missing
counts() {
    sed -n 's/^\([0-9][0-9]*\) passed, \([0-9][0-9]*\) failed$/\1 \2/p' "$1"
}

# Each case is a set of plusargs and the fail bits that the bist must report
# (port 0 in bits 4:0 and port 1 in bits 9:5, in the order window 0 to 2,
# codebook, weights).
run_case() {
    name=$1
    shift
    for simulator in icarus verilator; do
        log=$out/${name}_$simulator.log
        if [ $simulator = icarus ]; then
            vvp -n "$out/glue_b_tb.vvp" "$@" > "$log" 2>&1 || true
        else
            "$out/verilator/Vglue_b_tb" "$@" > "$log" 2>&1 || true
        fi
        result=$(counts "$log")
        if [ -z "$result" ]; then
            echo "$name, $simulator: no result line"
            failed=$((failed + 1))
            continue
        fi
        case_passed=${result% *}
        case_failed=${result#* }
        passed=$((passed + case_passed))
        failed=$((failed + case_failed))
        echo "$name, $simulator: $case_passed passed, $case_failed failed"
        grep '^FAIL' "$log" || true
    done
}

run_case clean +expect_fail=000
run_case window0_port0 +sram_fault=u_window0 +sram_fault_port=0 +expect_fail=001
run_case window1_cell +sram_fault=u_window1 +expect_fail=042
run_case window2_port1 +sram_fault=u_window2 +sram_fault_port=1 +expect_fail=080
run_case codebook_port1 +sram_fault=u_codebook +sram_fault_port=1 +expect_fail=100
run_case weights_port0 +sram_fault=u_weights +sram_fault_port=0 +expect_fail=010
run_case codebook_path +sram_fault=u_codebook.memory.u_sram +expect_fail=108
run_case partial_name +sram_fault=u_window +expect_fail=000

# A fault with the clean expectation must make the bench report failures, to
# show that the fail-bit check can fail.
for simulator in icarus verilator; do
    log=$out/wrong_expectation_$simulator.log
    if [ $simulator = icarus ]; then
        vvp -n "$out/glue_b_tb.vvp" +sram_fault=u_weights +expect_fail=000 > "$log" 2>&1 || true
    else
        "$out/verilator/Vglue_b_tb" +sram_fault=u_weights +expect_fail=000 > "$log" 2>&1 || true
    fi
    result=$(counts "$log")
    if [ -n "$result" ] && [ "${result#* }" != 0 ]; then
        passed=$((passed + 1))
        echo "wrong expectation, $simulator: reported as failing, as required"
    else
        failed=$((failed + 1))
        echo "wrong expectation, $simulator: not reported"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
