#!/bin/sh
# usage: run.sh [WORK_DIR]
# The trial draw's path exclusion on a netlist of four registers: a register whose D path starts
# at the output of one drawn before it, or whose output starts the D path of one, must be passed
# over, and registers joined only through the scan chain or a loop on themselves must be drawn.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/tests/spare_draw}
mkdir -p "$work" && work=$(cd "$work" && pwd)
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

if ! command -v openroad > /dev/null; then
  echo "openroad is not on the path"
  exit 1
fi
openroad -no_init -threads 1 -exit "$here/draw.tcl" > "$work/draw.log" 2>&1
result=$?
grep -E '^[a-z_]+: (PASS|FAIL)' "$work/draw.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/draw.log")

# the pair of release 2.2 must be seen rejected
if [ $result -eq 0 ] && [ "$summary" = "4 passed, 0 failed" ] \
    && grep -q '^output_to_d: PASS.*window_sum\[22\] passed over' "$work/draw.log"; then
  echo "$summary"
  exit 0
fi
echo "the draw cases failed, see $work/draw.log"
echo "${summary:-0 passed, 1 failed}"
exit 1
