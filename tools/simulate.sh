#!/bin/bash
# usage: simulate.sh TOP FILE_LIST [+PLUSARG ...]
set -euo pipefail
top=$1
file_list=$2
shift 2

# the netlist runs from X with the kit's cell models, their timing paths and checks off
exec poppy sim -f "$file_list" --top "$top" -nospecify --threads "${SIM_THREADS:-4}" "$@"
