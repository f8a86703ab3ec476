#!/bin/bash
# Gate-level run in the simulator: four states, cell timing off, every register starting at X.
# Arguments: TOP FILELIST LOG [+PLUSARG ...]
set -uo pipefail
top=$1
list=$2
log=$3
shift 3
poppy sim -nospecify --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
  -f "$list" --top "$top" "$@" > "$log" 2>&1
