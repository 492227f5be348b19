#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 TOP [--netlist] SOURCES.. +PLUSARGS" >&2
  exit 2
fi
top=$1
shift

# A netlist runs on the kit's cell models with their timing left out.
options=()
if [ "$1" = "--netlist" ]; then
  options+=(-nospecify)
  shift
fi

exec poppy sim --threads "${SIM_THREADS:-4}" --top "$top" "${options[@]}" "$@"
