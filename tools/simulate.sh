#!/usr/bin/env bash
top=$1
shift
exec poppy sim --top "$top" -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" "$@"
