#!/bin/bash
# ----------------------------------------------------------------------
# simulate.sh  Four-state simulator run of one bench
# ----------------------------------------------------------------------

# simulate.sh FOLDER TOP LIST [+ARG...]
set -u
if [ $# -lt 3 ]; then
  echo "usage: simulate.sh FOLDER TOP LIST [+ARG...]" >&2
  exit 2
fi
folder=$1
top=$2
list=$3
shift 3
threads=${SIMULATION_THREADS:-6}

mkdir -p "$folder"
log=$folder/simulation.log

# Poppy starts every variable at X. It ends with 1 on $error, $fatal or a
# failed assertion, and with 0 on $finish.
poppy sim -f "$list" --top "$top" --seed 1 --threads "$threads" -nospecify \
  --stop-after-errors 20 "$@" > "$log" 2>&1
status=$?

if [ $status -ne 0 ]; then
  grep -m 10 -i "error\|fatal\|assert" "$log" >&2
  echo "simulation: $top ended with exit code $status, see $log" >&2
fi
exit $status
