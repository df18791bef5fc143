#!/bin/sh
# usage: run.sh [WORK_DIR]
# A copy of the grades table and every design description must pass the grade check, and each
# bad copy must fail it on the description that its edit changed.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/tests/grades}
mkdir -p "$work" && work=$(cd "$work" && pwd)
descriptions="design.json design_1200.json design_qrx3.json design_qrx3_1200.json"

# the description that each case edits
target() {
  case $1 in
    slow_period|slow_constraints|four_tone_define) echo design_1200.json ;;
    qrx3_slow_period|qrx3_slow_constraints) echo design_qrx3_1200.json ;;
    qrx3_four_tone_top|qrx3_no_define|qrx3_no_wrapper) echo design_qrx3.json ;;
    *) echo none ;;
  esac
}

# the bad edit of each case
edit() {
  case $1 in
    slow_period|qrx3_slow_period) sed 's/"period_ns": 0\.833,/"period_ns": 0.909,/' ;;
    slow_constraints|qrx3_slow_constraints) sed 's#"constraints/qrx_func_1200\.sdc"#"constraints/qrx_func_1100.sdc"#' ;;
    four_tone_define) sed '/"bench": {/,/"inc"/ s/"inc": \[\],/"inc": [], "defines": ["QRX3"],/' ;;
    qrx3_four_tone_top) sed 's/"top": "qrx3",/"top": "qrx",/' ;;
    qrx3_no_define) sed '/"defines": \[/,/\],/d' ;;
    qrx3_no_wrapper) sed -e '/"rtl\/qrx3\.sv"/d' -e 's#"rtl/qrx\.sv",#"rtl/qrx.sv"#' ;;
    *) cat ;;
  esac
}

status=0
for case in good slow_period slow_constraints four_tone_define qrx3_slow_period qrx3_slow_constraints qrx3_four_tone_top \
            qrx3_no_define qrx3_no_wrapper; do
  copy=$work/$case
  file=$(target $case)
  rm -rf "$copy"
  mkdir -p "$copy/constraints"
  cp "$root/constraints/grades.tcl" "$copy/constraints/"
  for name in $descriptions; do
    if [ "$name" = "$file" ]; then
      edit $case < "$root/$name" > "$copy/$name"
    else
      cp "$root/$name" "$copy/"
    fi
  done
  if [ "$case" != good ] && cmp -s "$root/$file" "$copy/$file"; then
    echo "$case: the edit changed nothing in $file"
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
  line=$(grep "^FAIL: $file " "$copy/check.log")
  others=$(grep '^FAIL: ' "$copy/check.log" | grep -v "^FAIL: $file ")
  if [ $result -ne 0 ] && [ -n "$line" ] && [ -z "$others" ]; then
    echo "$case: $line"
  else
    echo "$case: the check did not fail on $file alone, see $copy/check.log"
    status=1
  fi
done
exit $status
