#!/bin/sh
# usage: run.sh [WORK_DIR]
# A copy of the grades table and both design descriptions must pass the grade check, and each
# bad copy must fail it on design_1200.json.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/tests/grades}
mkdir -p "$work" && work=$(cd "$work" && pwd)

# the bad edit of each case, on the copy of design_1200.json
edit() {
  case $1 in
    slow_period) sed 's/"period_ns": 0\.833,/"period_ns": 0.909,/' ;;
    slow_constraints) sed 's#"constraints/qrx_func_1200\.sdc"#"constraints/qrx_func_1100.sdc"#' ;;
    *) cat ;;
  esac
}

status=0
for case in good slow_period slow_constraints; do
  copy=$work/$case
  rm -rf "$copy"
  mkdir -p "$copy/constraints"
  cp "$root/constraints/grades.tcl" "$copy/constraints/"
  cp "$root/design.json" "$copy/"
  edit $case < "$root/design_1200.json" > "$copy/design_1200.json"
  if [ "$case" != good ] && cmp -s "$root/design_1200.json" "$copy/design_1200.json"; then
    echo "$case: the edit changed nothing in design_1200.json"
    status=1
    continue
  fi

  python3 "$root/scripts/grade_design.py" check --root "$copy" > "$copy/check.log" 2>&1
  result=$?
  if [ "$case" = good ]; then
    if [ $result -eq 0 ] && grep -q '^PASS: ' "$copy/check.log"; then
      echo "good: $(grep '^PASS: ' "$copy/check.log")"
    else
      echo "good: the check failed, see $copy/check.log"
      status=1
    fi
    continue
  fi
  line=$(grep '^FAIL: design_1200.json ' "$copy/check.log")
  if [ $result -ne 0 ] && [ -n "$line" ]; then
    echo "$case: $line"
  else
    echo "$case: the check did not fail on design_1200.json, see $copy/check.log"
    status=1
  fi
done
exit $status
