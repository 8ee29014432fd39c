#!/usr/bin/env bash
# tools/gate_sim.sh TOP LOG [--activity FILE SCOPE FROM_PS TO_PS] SOURCES_AND_PLUSARGS..
set -uo pipefail
top=$1
log=$2
shift 2

# ACTIVITY WINDOW
# The run is cut at the window's end, so it passes on the status file alone:
# no error, and stopped by the time limit. The status gives the last event
# before the limit, which may lie up to a clock phase earlier.
window=()
to_ps=""
if [[ ${1:-} == --activity ]]; then
    to_ps=$5
    window=(--activity "$2" --activity-scope "$3" --activity-from "$4" -timeout "$5")
    shift 5
fi

# RUN
status=${log%.log}.status
rm -f "$status"
poppy sim -nospecify --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps "${window[@]}" \
    --status "$status" --status-ended "$@" --top "$top" > "$log" 2>&1
code=$?

if [[ ! -s $status ]]; then
    echo "simulator wrote no status (exit $code), see $log" >&2
    exit 1
fi
read -r _ errors < <(sed -n 1p "$status")
read -r ending at < <(sed -n 2p "$status")
if [[ -z $to_ps ]]; then
    if [[ $code -ne 0 || $errors != 0 ]]; then
        echo "simulation failed: exit $code, $errors errors, ended by $ending at $at ps, see $log" >&2
        exit 1
    fi
elif [[ $errors != 0 || $ending != timeout || $at -gt $to_ps || $at -lt $((to_ps - 1000)) ]]; then
    echo "activity run failed: $errors errors, ended by $ending at $at ps, not by the limit at $to_ps, see $log" >&2
    exit 1
fi
exit 0
