#!/bin/sh
# usage: BENCH_COMMAND='...' run.sh [WORK_DIR [CASE...]]
# The clock unit's bench must pass on a copy of rtl/qrx_clock_reset.sv and fail on each faulty
# copy. BENCH_COMMAND is the unit bench's simulator command; it is run in each case's folder and
# reads files.f there.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/tests/clock_unit}
if [ $# -gt 1 ]; then
  shift 1
  cases=$*
else
  cases="good qtr_phase_two qtr_odd_phase no_reset_stop smp_gate_off half_gate_no_test qtr_gate_no_test
         half_release_four qtr_release_six smp_release_nine hclk_from_root count_not_reset"
fi
if [ -z "$BENCH_COMMAND" ]; then
  echo "BENCH_COMMAND is not set"
  exit 1
fi
mkdir -p "$work" && work=$(cd "$work" && pwd)
source_file=rtl/qrx_clock_reset.sv

# the fault of each case
edit() {
  case $1 in
    qtr_phase_two) sed "s/assign qtr_enable = !core_rst \&\& phase == 2'd0;/assign qtr_enable = !core_rst \&\& phase == 2'd2;/" ;;
    qtr_odd_phase) sed "s/assign qtr_enable = !core_rst \&\& phase == 2'd0;/assign qtr_enable = !core_rst \&\& phase == 2'd1;/" ;;
    no_reset_stop) sed -e 's/assign half_enable = !core_rst && /assign half_enable = /' \
                       -e 's/assign qtr_enable = !core_rst && /assign qtr_enable = /' ;;
    smp_gate_off) sed "/u_gate_smp (/,/);/ s/\.enable      (1'b1)/.enable      (1'b0)/" ;;
    half_gate_no_test) sed "/u_gate_half (/,/);/ s/\.test_enable (scan_mode)/.test_enable (1'b0)/" ;;
    qtr_gate_no_test) sed "/u_gate_qtr (/,/);/ s/\.test_enable (scan_mode)/.test_enable (1'b0)/" ;;
    half_release_four) sed "s/half_rst <= core_rst || release_count < 4'd5;/half_rst <= core_rst || release_count < 4'd4;/" ;;
    qtr_release_six) sed "s/qtr_rst <= core_rst || release_count < 4'd5;/qtr_rst <= core_rst || release_count < 4'd6;/" ;;
    smp_release_nine) sed "s/smp_rst <= core_rst || release_count < 4'd10;/smp_rst <= core_rst || release_count < 4'd9;/" ;;
    hclk_from_root) sed '/u_mux_hclk (/,/);/ s/\.clk       (hclk)/.clk       (root)/' ;;
    count_not_reset) sed -e '/always_ff @(posedge root) begin/,/end/ {' -e '/if (core_rst)/d' -e "/phase <= 2'd0;/d" \
                         -e '/else/d' -e '}' ;;
    *) cat ;;
  esac
}

status=0
for case in $cases; do
  copy=$work/$case
  rm -rf "$copy"
  mkdir -p "$copy"
  edit $case < "$root/$source_file" > "$copy/qrx_clock_reset.sv"
  if [ "$case" != good ] && cmp -s "$root/$source_file" "$copy/qrx_clock_reset.sv"; then
    echo "$case: the edit changed nothing"
    status=1
    continue
  fi
  sed -e "s#^$source_file\$#$copy/qrx_clock_reset.sv#" -e "/^\//! s#^#$root/#" \
    "$root/tests/unit/clock/files.f" > "$copy/files.f"

  (cd "$copy" && eval "$BENCH_COMMAND") > "$copy/bench.log" 2>&1
  result=$?
  last=$(tail -n 1 "$copy/bench.log")
  if [ "$case" = good ]; then
    if [ $result -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
      echo "good: $last"
    else
      echo "good: the bench failed (exit $result), see $copy/bench.log"
      status=1
    fi
    continue
  fi
  first=$(grep -m 1 '^FAIL ' "$copy/bench.log")
  case $last in
    "BENCH FAIL"*) echo "$case: $last, first $first" ;;
    *) echo "$case: the bench did not fail (exit $result, last line '$last'), see $copy/bench.log"
       status=1 ;;
  esac
done
exit $status
