#!/bin/sh
# usage: run.sh [LEF [WORK_DIR [CASE...]]]
# The LEF must match a record written from itself, and each bad copy of it must fail on its own
# difference and on no other.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lef=${1:-$root/build/flow/handoff/qrx.lef}
work=${2:-$root/build/tests/footprint}
if [ $# -gt 2 ]; then
  shift 2
  cases=$*
else
  cases="good moved_pin moved_strap swapped_pins layer missing_pin covered_column size unparsed"
fi
compare="python3 $root/scripts/compare_footprint.py"
mkdir -p "$work" || exit 1

# the expected difference and the number of differences of each case
expected() {
  case $1 in
    moved_pin) echo "1 pin moved: sample0[3] on M4" ;;
    moved_strap) echo "1 pin moved: VDD on M7" ;;
    swapped_pins) echo "3 pin order changed: west edge" ;;
    layer) echo "1 pin layer changed: ahb_haddr[4] M5 to M4" ;;
    missing_pin) echo "1 pin missing: res_valid[0]" ;;
    covered_column) echo "1 column closed: column 5 " ;;
    size) echo "1 size changed: " ;;
    unparsed) echo "1 unparsed line " ;;
  esac
}

record=$work/record.json
if ! $compare record "$lef" "$record" --source "$lef" > "$work/record.log" 2>&1; then
  echo "record: not written, see $work/record.log"
  exit 1
fi

status=0
for case in $cases; do
  log=$work/$case.log
  if [ "$case" = good ]; then
    $compare compare "$record" "$lef" > "$log" 2>&1
    result=$?
    if [ $result -eq 0 ] && grep -q '^PASS: ' "$log"; then
      echo "good: $(grep '^PASS: ' "$log")"
    else
      echo "good: the comparison failed, see $log"
      status=1
    fi
    continue
  fi

  copy=$work/$case.lef
  rm -f "$copy"
  if ! python3 "$here/make_case.py" "$case" "$lef" "$copy" > "$log" 2>&1; then
    echo "$case: no bad copy written, see $log"
    status=1
    continue
  fi
  $compare compare "$record" "$copy" >> "$log" 2>&1
  result=$?
  want=$(expected "$case")
  count=${want%% *}
  text=${want#* }
  lines=$(grep -c '^  ' "$log")
  line=$(grep -F -m 1 "  $text" "$log" | sed "s/^  //")
  if [ -n "$want" ] && [ $result -eq 1 ] && [ -n "$line" ] && [ "$lines" -eq "$count" ] && grep -q '^FAIL: ' "$log"; then
    echo "$case: $line"
  else
    echo "$case: did not fail with exactly '$text' ($lines differences, exit $result), see $log"
    status=1
  fi
done
exit $status
