#!/usr/bin/env bash
# Runs a command in the first free one of N lanes, each a lock file in DIR, and waits while all
# are taken. CI's checks run through the lanes, so that no more than N of them share the cores at
# once, while the layout stages, which take no lane, start as soon as their inputs are built. The
# command runs at nice 10, so that the layout stages, on which the run's length hangs, get the cores
# first.
# Usage: ci_lane.sh DIR N COMMAND [ARGUMENT...]. The exit status is the command's; 2 on bad usage.
set -u
if [ $# -lt 3 ] || ! [ "$2" -ge 1 ] 2>/dev/null; then
  echo "usage: $0 DIR LANES COMMAND [ARGUMENT...]" >&2
  exit 2
fi
dir=$1
lanes=$2
shift 2
mkdir -p "$dir" || exit 2
while true; do
  for lane in $(seq 1 "$lanes"); do
    exec 9>"$dir/lane-$lane.lock" || exit 2
    if flock -n 9; then
      # The lock is held by this shell alone: the command does not inherit it, so nothing that the
      # command leaves running keeps the lane.
      nice -n 10 "$@" 9>&-
      exit $?
    fi
    exec 9>&-
  done
  sleep 2
done
