#!/bin/bash
set -euo pipefail

workload=$1
filelist=$2
saif=$3
# The bench run that holds the workload, where its name differs
run=${4:-$workload}
# Further plusargs of the bench, such as the clock period of a speed grade
read -r -a plusargs <<< "${SIM_PLUSARGS:-}"
here=$(cd "$(dirname "$0")" && pwd)
log=${saif%.saif}

# POWER WINDOW
# The window comes from a first run unless it is given, as the RTL run of the
# same bench gives it cycle for cycle.
if [ -n "${WINDOW_FROM_NS:-}" ] && [ -n "${WINDOW_TO_NS:-}" ]; then
  start=$WINDOW_FROM_NS
  end=$WINDOW_TO_NS
else
  if ! SIM_GATES=1 SIM_TWO_STATE=${SIM_TWO_STATE:-1} "$here/sim.sh" ncs_tb "$filelist" tb/ncs_tb.sv "+test=$run" ${plusargs[@]+"${plusargs[@]}"} > "$log.log" 2>&1 \
    || ! grep -q "^BENCH PASS$" "$log.log"; then
    tail -20 "$log.log"
    echo "activity: the $run run failed"
    exit 1
  fi
  start=$(sed -n "s/^FIGURE ${workload}_start_ns \([0-9.]*\)$/\1/p" "$log.log")
  end=$(sed -n "s/^FIGURE ${workload}_end_ns \([0-9.]*\)$/\1/p" "$log.log")
  if [ -z "$start" ] || [ -z "$end" ]; then
    echo "activity: the $run run marks no $workload power window"
    exit 1
  fi
fi

# ACTIVITY
# The second run is stopped at the end of the window, so its exit status
# says nothing about the bench and only the activity file is checked.
rm -f "$saif"
SIM_GATES=1 SIM_TWO_STATE=${SIM_TWO_STATE:-1} SIM_SAIF=$saif SIM_SAIF_SCOPE=ncs_tb.dut SIM_SAIF_FROM=$start SIM_SAIF_TO=$end \
  "$here/sim.sh" ncs_tb "$filelist" tb/ncs_tb.sv "+test=$run" ${plusargs[@]+"${plusargs[@]}"} > "$log.window.log" 2>&1 || true
if [ ! -s "$saif" ]; then
  tail -20 "$log.window.log"
  echo "activity: no activity written for $workload"
  exit 1
fi
echo "activity: $workload from $start ns to $end ns in $saif"
