#!/bin/sh
# probe of the eco route's retry on DRT-1231, on a copy of an eco stage's
# database: RESULTS_DIR holds 5_3_eco_hold.odb and 5_3_eco_hold_nets.txt, and
# STOP_PIN names an untouched pin (instance/terminal) for the stand-in stop.
# usage: runs/scripts/eco_route_retry_probe.sh RESULTS_DIR REPORTS_DIR STOP_PIN THREADS
set -u
results=$1 reports=$2 pin=$3 threads=$4
rm -f "$results/5_3_eco_route_retry.txt" "$reports/5_3_eco_route_attempts.txt"
export STOP_PIN="$pin"
# first attempt: the stand-in stops, and the stopped pin's net goes on the list
if make openroad SCRIPT=runs/scripts/eco_route_retry_probe.tcl NUM_THREADS="$threads" \
    RESULTS_DIR="$results" REPORTS_DIR="$reports" > "$reports/probe_attempt1.log" 2>&1; then
  echo "probe: the first attempt did not stop" >&2
  exit 1
fi
# second attempt: the real route, with that net among the nets without wires
make openroad SCRIPT=flow/eco_route.tcl NUM_THREADS="$threads" \
  RESULTS_DIR="$results" REPORTS_DIR="$reports" > "$reports/probe_attempt2.log" 2>&1
status=$?
cat "$reports/5_3_eco_route_attempts.txt" "$results/5_3_eco_route_retry.txt" "$reports/5_3_eco_route.txt"
exit $status
