#!/bin/sh
# Simulator call of the own checks

# Run in four states from an unknown start, with the cells' timing blocks off
# because the checks are zero-delay. The top module and the file list come
# first, then any plusargs.
set -u
top=$1
list=$2
shift 2
threads=${THREADS:-4}
exec ${SIMULATE:-poppy sim} --top "$top" -f "$list" --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" --seed 1 "$@"
