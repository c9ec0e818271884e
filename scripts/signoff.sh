#!/usr/bin/env bash
# Both levels from RTL to GDS, sign-off at each level, then the project's own
# checks across the levels. Every step runs whatever the last one gave, and
# the run fails if any step fails.
#
# Steps that do not need each other run side by side, so that the whole run
# fits in about six hours on a 15-core machine (stage times of runs R, S
# and U): the partition's sign-off beside the top's flow, which needs only
# the partition's views, and the own checks beside the top's sign-off. The
# thread counts are pinned, so that a rerun repeats: the partition's flow
# on BEAM_CORES, the top's on COMBINER_CORES.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
beam_cores=${BEAM_CORES:-8}
combiner_cores=${COMBINER_CORES:-12}
out=build/signoff
mkdir -p "$out"
passed=0
failed=0
failures=()

account() {
    local name=$1 rc=$2 seconds=$3
    if [ "$rc" -eq 0 ]; then
        passed=$((passed + 1))
        echo "-- $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "-- $name FAILED in $seconds s; last lines of $out/$name.log:"
        tail -n 20 "$out/$name.log"
    fi
}

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    account "$name" $? $((SECONDS - start))
}

# a step in the background: its exit code and time go to files, which
# finish_background reads once it has ended
background() {
    local name=$1
    shift
    echo "== $name (beside the next steps)"
    rm -f "$out/$name.rc" "$out/$name.seconds"
    (
        start=$SECONDS
        "$@" > "$out/$name.log" 2>&1
        rc=$?
        echo $((SECONDS - start)) > "$out/$name.seconds"
        echo $rc > "$out/$name.rc"
    ) &
}

finish_background() {
    local name=$1
    wait
    if [ -f "$out/$name.rc" ]; then
        account "$name" "$(cat "$out/$name.rc")" "$(cat "$out/$name.seconds")"
    else
        echo "-- $name left no exit code"
        account "$name" 1 0
    fi
}

# partition, its views one corner a session
step beam-final make --no-print-directory beam-final FLOW_CORES="$beam_cores"
step beam-abstract make --no-print-directory beam-abstract FLOW_CORES="$beam_cores"

# the partition's sign-off beside the top's flow on the partition's views
background beam-signoff signoff run signoff/beam.toml -j 3 --out "$out/beam"
step combiner-final make --no-print-directory combiner-final FLOW_CORES="$combiner_cores"
finish_background beam-signoff

# the top's sign-off (it reads the partition's verdict) beside the own checks
background combiner-signoff signoff run signoff/combiner.toml -j 8 --out "$out/combiner"
step scan-shift make --no-print-directory scan-shift
step flat-timing make --no-print-directory flat-timing
step sram-capture make --no-print-directory sram-capture
step four-state make --no-print-directory four-state
step idle-power make --no-print-directory idle-power IDLE_POWER_STAGE=final
finish_background combiner-signoff

# release 1.2: the ECO on release 1.0's routed top, its sign-off beside the
# own checks on its database, then the views of all levels
step eco-source make --no-print-directory eco-source
step eco-synth make --no-print-directory eco-synth FLOW_CORES="$combiner_cores"
step combiner-eco make --no-print-directory combiner-eco ECO_THREADS="${ECO_THREADS:-8}"
background combiner-eco-signoff signoff run signoff/combiner_eco.toml -j 8 --out "$out/combiner_eco"
step scan-shift-eco make --no-print-directory scan-shift-eco
step flat-timing-eco make --no-print-directory flat-timing-eco
step sram-capture-eco make --no-print-directory sram-capture-eco
step four-state-eco make --no-print-directory four-state-eco
step idle-power-eco make --no-print-directory idle-power-eco
finish_background combiner-eco-signoff
step handoff make --no-print-directory handoff HANDOFF_BEAM_REPORT="$out/beam/report.json" \
    HANDOFF_REPORT="$out/combiner/report.json" HANDOFF_ECO_REPORT="$out/combiner_eco/report.json"

echo "signoff summary: ${failures[*]:-none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
