#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/beam
out=$root/build/unit_beam
seed=${SEED:-1}
vectors=${VECTORS:-4000}
mkdir -p "$out"

verilator --lint-only -Wall "$here/lint.vlt" "$root/rtl/beam.v"
iverilog -g2005 -Wall -o "$out/beam_tb.vvp" "$root/rtl/beam.v" "$here/beam_tb.v"

# prints the failure count, or nothing when the result line is missing
failures() {
    sed -n 's/^[0-9][0-9]* passed, \([0-9][0-9]*\) failed$/\1/p' "$1"
}

vvp -n "$out/beam_tb.vvp" +seed="$seed" +vectors="$vectors" > "$out/beam_tb.log"
grep -E '^(coverage|[0-9]+ passed)' "$out/beam_tb.log" || true
failed=$(failures "$out/beam_tb.log")
if [ "$failed" != 0 ]; then
    echo "unit_beam: FAIL"
    exit 1
fi

# every fault planted in the expected values must be reported, to show that
# the data, latency and swap checks can fail
for fault in 1 2 3 4; do
    vvp -n "$out/beam_tb.vvp" +seed="$seed" +vectors=400 +model_fault=$fault > "$out/model_fault_$fault.log"
    failed=$(failures "$out/model_fault_$fault.log")
    if [ -z "$failed" ] || [ "$failed" = 0 ]; then
        echo "unit_beam: FAIL, model fault $fault not detected"
        exit 1
    fi
    echo "model fault $fault: $failed failed, as required"
done

echo "unit_beam: PASS"
