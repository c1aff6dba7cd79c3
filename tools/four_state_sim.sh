#!/bin/bash
# Usage: tools/four_state_sim.sh FILES CACHE SEED [DEFINE...] -- PLUSARG...
set -u
files=$1
cache=$2
seed=$3
shift 3
defines=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  defines+=(-D "$1")
  shift
done
shift
exec poppy sim -f "$files" "${defines[@]}" --top frb_tb --seed "$seed" --threads 2 --cache "$cache" "$@"
