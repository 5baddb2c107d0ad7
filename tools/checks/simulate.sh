#!/bin/bash
# Simulator runs for the project's own checks

set -u

gates=()
seed=()
vcd=()
activity=()
window_end=""
while [ $# -gt 0 ]; do
  case "$1" in
    --gates) gates=(-nospecify); shift ;;
    --seed) seed=(--seed "$2"); shift 2 ;;
    --vcd) vcd=(-vcd "$2"); shift 2 ;;
    --activity)
      # Give the window in ticks, which are picoseconds because of --timescale
      from_ps=$(awk -v t="$3" 'BEGIN { printf "%d", t * 1000 }')
      window_end=$(awk -v t="$4" 'BEGIN { printf "%d", t * 1000 }')
      activity=(--activity "$2" --activity-from "$from_ps" -timeout "$window_end")
      shift 4 ;;
    *) break ;;
  esac
done
if [ $# -lt 3 ]; then
  echo "usage: simulate.sh [--gates] [--seed N] [--vcd FILE] [--activity SAIF FROM_NS TO_NS] TOP LOG FILE... [+ARG...]" >&2
  exit 2
fi
top=$1
log=$2
shift 2

sources=()
plusargs=()
for word in "$@"; do
  case "$word" in
    +*) plusargs+=("$word") ;;
    *.f) sources+=(-f "$word") ;;
    *) sources+=("$word") ;;
  esac
done

status=$(mktemp)
trap 'rm -f "$status"' EXIT
poppy sim --top "$top" --timescale 1ns/1ps --threads "${CHECK_SIM_THREADS:-4}" --build-threads "${CHECK_SIM_THREADS:-4}" \
  "${gates[@]}" "${seed[@]}" "${vcd[@]}" "${activity[@]}" --status "$status" --status-ended \
  "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1
code=$?

# End the log with a line that the checks read: how the run ended, and when in ps
read -r _ errors < <(sed -n 1p "$status")
read -r ending time < <(sed -n 2p "$status")
case "$ending" in
  finish) kind=finish ;;
  timeout) kind=window ;;
  stop|idle) kind=stop ;;
  refused|"") kind=refused ;;
  *) kind=error ;;
esac
if [ "${errors:-0}" != 0 ] && [ "$kind" != refused ]; then
  kind=error
fi
echo "simulation end: $kind ${time:-0}" >> "$log"

if [ -n "$window_end" ]; then
  [ "$kind" = window ] && exit 0
  exit 1
fi
[ "$kind" = finish ] && [ "$code" = 0 ] && exit 0
exit 1
