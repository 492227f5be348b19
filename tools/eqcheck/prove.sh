#!/bin/bash
# Usage: prove.sh WORK_DIR NETLIST STAGES_DIR LIBRARY_LIST SOURCES..
set -euo pipefail
here=$(dirname "$(readlink -f "$0")")
work=$(readlink -m "$1")
netlist=$2
stages=$3
libraries=$(cat "$4")
shift 4

# INPUTS
# eqcheck takes no path through a link and no input in its working folder, so the inputs go
# one folder below the real path.
rm -rf "$work"
mkdir -p "$work/in"
lib_flags=()
for lib in $libraries; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top mld_top "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
python3 "$here/strip_outputs.py" "$netlist" "$work/in/net.v" mld_top scan_out
cp -r "$stages" "$work/in/stages"

# JOB
# An x in the RTL (a read past an end, an undriven bit) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
liberty=$(printf "'%s', " $libraries)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|${THREADS:-4}|" \
  "$here/job.yaml.in" > "$work/job.yaml"

# PROOF
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|differ' eqcheck.out | tail -5 || true
exit $status
