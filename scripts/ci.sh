#!/usr/bin/env bash
# Checks run on every landing. Each step is counted, and the run fails if
# any step fails; a step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "-- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "-- $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -n 30 "$out/$name.log"
    fi
}

# signoff verdicts: exit 0 for PASS, OPEN and PARTIAL, 1 for FAIL, 2 for ERROR
signoff_step() {
    local config=$1
    local outdir=$2
    shift 2
    signoff run "$config" "$@" --out "$outdir"
}

# stimulus and expected values equal their generator's output
step cases make --no-print-directory cases-check

# unit tests of the RTL blocks
step unit make --no-print-directory unit

# lock, design, bench, mutants and coverage at both levels
step combiner-bench signoff_step signoff/combiner.toml "$out/combiner.bench" --only lock,design,bench,mutants,coverage
step beam-bench signoff_step signoff/beam.toml "$out/beam.bench" --only lock,design,bench,mutants,coverage

# no control output unknown after reset
step four-state make --no-print-directory four-state

# release 1.2 on the patched copy: its bench, mutants and coverage, the
# four-state check, the ring unit test, and each repair's run failing on
# the release or patch set it mends
step eco-source make --no-print-directory eco-source
step combiner-eco-bench signoff_step signoff/combiner_eco.toml "$out/combiner_eco.bench" --only lock,design,bench,mutants,coverage
step four-state-eco make --no-print-directory four-state-eco
step eco-unit make --no-print-directory eco-unit
step eco-unit-fault make --no-print-directory eco-unit-fault
step eco-fault make --no-print-directory eco-fault
step eco-repairs-fault make --no-print-directory eco-repairs-fault
step eco-repairs-bench make --no-print-directory eco-repairs-bench
step eco-held-fault make --no-print-directory eco-held-fault

# the partition through global placement, and its constraints on that database
step beam-place make --no-print-directory beam-place
step beam-early signoff_step signoff/beam.toml "$out/beam.early" --early "$(make --no-print-directory -s beam-placed-db)"

# the top's constraints on its synthesized netlist, with the partition's
# views from its placed database
step combiner-synth make --no-print-directory combiner-synth BEAM_ABSTRACT_SOURCE=3_place
step combiner-early signoff_step signoff/combiner.toml "$out/combiner.early" --early "$(make --no-print-directory -s combiner-synth-netlist)"

# floorplan and scan targets of the placed partition and the flow settings
step floorplan make --no-print-directory floorplan-check

echo "CI summary: ${failures[*]:-none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
