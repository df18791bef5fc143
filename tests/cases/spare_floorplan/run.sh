#!/bin/sh
# usage: run.sh [PLACED_RESULTS [WORK_DIR [CASE...]]]
# The placed DEF itself must pass the floorplan check, and each bad copy of it must fail on its
# own spare item. QRX_BLOCK names the block, qrx unless set.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
block=${QRX_BLOCK:-qrx}
export QRX_BLOCK=$block
input=$(cd "${1:-$root/build/flow/results/asap7/$block/base}" && pwd) || exit 1
tag=$([ "$block" = qrx ] || echo "_$block")
work=${2:-$root/build/tests/spare_floorplan$tag}
if [ $# -gt 2 ]; then
  shift 2
  cases=$*
else
  cases="good unfixed missing_cell off_tie off_chain wrong_clock no_cluster no_clock_clusters"
fi
mkdir -p "$work" && work=$(cd "$work" && pwd)
cd "$root" || exit 1

expected_item() {
  case $1 in
    unfixed) echo spare_fixed ;;
    missing_cell) echo spare_clusters ;;
    off_tie) echo spare_wiring ;;
    off_chain) echo spare_chained ;;
    wrong_clock) echo spare_domains ;;
    no_cluster) echo spare_reach ;;
    no_clock_clusters) echo spare_reach_clock ;;
  esac
}

status=0
for case in $cases; do
  mkdir -p "$work/$case"
  rm -f "$work/$case/3_place.def" "$work/$case/check.log"
  ln -sf "$input/2_floorplan.def" "$work/$case/2_floorplan.def"
  if [ "$case" = good ]; then
    ln -sf "$input/3_place.def" "$work/$case/3_place.def"
  elif ! CASE=$case CASE_INPUT=$input CASE_OUTPUT=$work/$case \
      openroad -threads 1 -exit "$here/make_case.tcl" > "$work/$case/make.log" 2>&1 \
      || [ ! -s "$work/$case/3_place.def" ]; then
    echo "$case: no bad input written, see $work/$case/make.log"
    status=1
    continue
  fi

  RESULTS_DIR=$work/$case openroad -threads 1 -exit scripts/check_floorplan.tcl > "$work/$case/check.log" 2>&1
  result=$?
  if [ "$case" = good ]; then
    if [ $result -eq 0 ] && grep -q '^PASS: ' "$work/$case/check.log"; then
      echo "good: PASS"
    else
      echo "good: the check failed, see $work/$case/check.log"
      status=1
    fi
    continue
  fi
  item=$(expected_item "$case")
  line=$(grep "^FAIL $item " "$work/$case/check.log")
  if [ -n "$item" ] && [ $result -ne 0 ] && [ -n "$line" ] && grep -q '^FAIL: ' "$work/$case/check.log"; then
    echo "$case: $line"
  else
    echo "$case: ${item:-no item} did not fail, see $work/$case/check.log"
    status=1
  fi
done
exit $status
