#!/usr/bin/env bash
# base_layout.sh check|record RECORD DEF FLOW_CORES LOG_DIR...
# The base layout's DEF is the same from one build to the next only with the same thread
# count and tool versions, so all three are recorded with its sha256 and checked together.
set -o pipefail
action=$1 record=$2 def=$3 cores=$4
shift 4
logs=("$@")

laypnr_version=$(laypnr -version | head -n 1)
gatesyn_version=$(gatesyn --version | head -n 1 | sed "s/^gatesyn //")
[ -n "$laypnr_version" ] && [ -n "$gatesyn_version" ] || { echo "base layout: no tool version"; exit 1; }
[ -f "$def" ] || { echo "base layout: $def is missing"; exit 1; }
hash=$(sha256sum "$def" | cut -d ' ' -f 1)

# thread counts that laypnr reported in each stage of the base
threads=$(for dir in "${logs[@]}"; do cat "$dir"/*.log; done 2>/dev/null | sed -n 's/.*ORD-0030\] Using \([0-9]*\) thread.*/\1/p' | sort -u)
[ -n "$threads" ] || { echo "base layout: no thread count in the logs under ${logs[*]}"; exit 1; }

if [ "$action" = record ]; then
  [ "$threads" = "$cores" ] || { echo "base layout: built with $threads threads, not $cores"; exit 1; }
  {
    echo "# the base layout that the metal-only change reads, from tools/base_layout.sh record"
    echo "def $def"
    echo "sha256 $hash"
    echo "flow_cores $cores"
    echo "laypnr $laypnr_version"
    echo "gatesyn $gatesyn_version"
  } > "$record"
  cat "$record"
  exit 0
fi

[ -f "$record" ] || { echo "base layout: no record $record"; exit 1; }
field() { sed -n "s/^$1 //p" "$record"; }
status=0
miss() { echo "base layout: $1"; status=1; }
[ "$(field sha256)" = "$hash" ] || miss "sha256 of $def is $hash, recorded $(field sha256)"
[ "$(field flow_cores)" = "$cores" ] || miss "FLOW_CORES is $cores, recorded $(field flow_cores)"
[ "$threads" = "$(field flow_cores)" ] || miss "the logs report $(echo $threads) threads, recorded $(field flow_cores)"
[ "$(field laypnr)" = "$laypnr_version" ] || miss "laypnr is $laypnr_version, recorded $(field laypnr)"
[ "$(field gatesyn)" = "$gatesyn_version" ] || miss "gatesyn is $gatesyn_version, recorded $(field gatesyn)"
[ $status = 0 ] && echo "base layout: $def matches $record"
exit $status
