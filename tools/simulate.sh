#!/usr/bin/env bash
# simulate.sh TOP FILE... runs TOP in four states, with specify blocks off.
top=$1
shift
exec poppy sim --top "$top" -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" "$@"
