#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# simulate.sh
# Simulator command line of the check runs
# ------------------------------------------------------------------------------

set -euo pipefail

top=""
threads=4
window_end=""
options=()
arguments=()
while [ $# -gt 0 ]; do
    case $1 in
        --top)
            top=$2
            shift 2 ;;
        --threads)
            threads=$2
            shift 2 ;;
        --gates)
            options+=(-nospecify)
            shift ;;
        --random-start)
            options+=(-initreg "random:$2")
            shift 2 ;;
        --window)
            options+=(--activity "$2" --activity-scope "$3" --activity-from "$4" -timeout "$5")
            window_end=$5
            shift 5 ;;
        *)
            arguments+=("$1")
            shift ;;
    esac
done
if [ -z "$top" ]; then
    echo "simulate.sh: no --top given" >&2
    exit 2
fi

# An activity window ends the run at its end time, which the simulator reports
# as a timeout. A run that finishes cleanly at exactly that time passes too.
if [ -z "$window_end" ]; then
    exec poppy sim --threads "$threads" --top "$top" "${options[@]}" "${arguments[@]}"
fi

status=$(mktemp)
trap 'rm -f "$status"' EXIT
poppy sim --threads "$threads" --top "$top" --status "$status" --status-ended \
    "${options[@]}" "${arguments[@]}" || true
result=$(sed -n 1p "$status")
ending=$(sed -n 2p "$status")

# Where the window end falls between two events, as with a clock period that
# is not a whole number of nanoseconds, the timeout reports the last event
# before it. Up to one nanosecond earlier is taken as the window end.
stopped_at=${ending#timeout }
if [[ "$ending" == timeout\ * ]] && [[ "$stopped_at" =~ ^[0-9]+$ ]] && \
        (( stopped_at <= window_end && window_end - stopped_at < 1000 )); then
    ending="timeout $window_end"
fi
if [ "$ending" != "timeout $window_end" ] && [ "$result $ending" != "ran 0 finish $window_end" ]; then
    echo "simulate.sh: the run ended with '$result $ending', not at the window end $window_end" >&2
    exit 1
fi
