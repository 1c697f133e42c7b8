#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# random_starts.sh
# One testbench build, runs from drawn register starts
# ------------------------------------------------------------------------------

set -euo pipefail

build=""
top=""
first=1
last=1
jobs=4
error_prefix="ERROR"
pass_line="BENCH PASS"
sources=()
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --build)
            build=$2
            shift 2 ;;
        --top)
            top=$2
            shift 2 ;;
        --seeds)
            first=$2
            last=$3
            shift 3 ;;
        --jobs)
            jobs=$2
            shift 2 ;;
        --error-prefix)
            error_prefix=$2
            shift 2 ;;
        --pass-line)
            pass_line=$2
            shift 2 ;;
        --)
            shift
            plusargs=("$@")
            break ;;
        *)
            sources+=("$1")
            shift ;;
    esac
done
if [ -z "$build" ] || [ -z "$top" ] || [ ${#sources[@]} -eq 0 ]; then
    echo "random_starts.sh: --build DIR --top TOP [--seeds FIRST LAST] [--jobs N] SOURCES... [-- PLUSARGS...]" >&2
    exit 2
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Two states, every register drawn at run time from the seed, assertions on
rm -rf "$build"
mkdir -p "$build/runs"
poppy verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps \
    --top-module "$top" -j "$jobs" --Mdir "$build/obj" -o simulation \
    "${sources[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log" >&2; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

export SIMULATION="$build/obj/simulation"
export RUNS="$build/runs"
seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c \
    '"$SIMULATION" +verilator+rand+reset+2 +verilator+seed+{} "$@" > "$RUNS/{}.log" 2>&1 || true' \
    sh "${plusargs[@]}"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# One row a seed: pass, fail or assertion, and the first failure. A failed
# assertion of the design under test is written as "assertion FILE:LINE",
# and a failure of the testbench as its own error line.
results=$build/results.tsv
: > "$results"
for seed in $(seq "$first" "$last"); do
    log=$RUNS/$seed.log
    first_failure=$(grep -m1 -E "^$error_prefix |Assertion failed in $top\.dut" "$log" || true)
    if [[ $first_failure == *"Assertion failed in $top.dut"* ]]; then
        place=$(sed -E 's/.*%Error: ([^ ]+): Assertion failed.*/\1/' <<< "$first_failure")
        printf '%s\tassertion\tassertion %s\n' "$seed" "$place" >> "$results"
    elif [ -z "$first_failure" ] && grep -q "^$pass_line" "$log" && ! grep -q '%Error' "$log"; then
        printf '%s\tpass\t\n' "$seed" >> "$results"
    else
        [ -n "$first_failure" ] || first_failure=$(grep -m1 -E '%Error|BENCH FAIL' "$log" || echo "no pass line")
        printf '%s\tfail\t%s\n' "$seed" "$first_failure" >> "$results"
    fi
done
