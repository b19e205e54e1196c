#!/bin/sh
# simulate.sh FILE_LIST TOP [PLUSARGS...]
# Four-state simulation of a file list; the kit's cell models run without their timing.
set -e
file_list=$1
top=$2
shift 2
exec poppy sim -nospecify --timescale 1ps/1ps -f "$file_list" --top "$top" "$@"
