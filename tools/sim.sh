#!/bin/bash
set -euo pipefail

top=$1
filelist=$2
shift 2

# Every file runs at 1 ns / 1 ps, so that a time in ticks is in picoseconds.
options=(--top "$top" -f "$filelist" --timescale-override 1ns/1ps --seed "${SIM_SEED:-1}")

# GATE-LEVEL RUNS
if [ "${SIM_GATES:-0}" = 1 ]; then
  options+=(-nospecify)
fi

# Activity runs start the design from random register values, as the
# sign-off's gate-level runs do, because a four-state start leaves the
# gated-clock latches unknown until the reset has reached them.
if [ -n "${SIM_TWO_STATE:-}" ]; then
  options+=(--two-state=random:"$SIM_TWO_STATE" --two-state-module ncs_top)
fi

# ACTIVITY WINDOW
# SIM_SAIF_FROM and SIM_SAIF_TO are in ns. A run with SIM_SAIF_TO stops there.
if [ -n "${SIM_SAIF:-}" ]; then
  from=$(awk -v ns="${SIM_SAIF_FROM:-0}" 'BEGIN { printf "%d", ns * 1000 }')
  options+=(--activity "$SIM_SAIF" --activity-scope "$SIM_SAIF_SCOPE" --activity-from "$from")
  if [ -n "${SIM_SAIF_TO:-}" ]; then
    options+=(-timeout "$(awk -v ns="$SIM_SAIF_TO" 'BEGIN { printf "%d", ns * 1000 }')")
  fi
fi

exec "${SIM_EXE:-poppy}" sim "${options[@]}" "$@"
