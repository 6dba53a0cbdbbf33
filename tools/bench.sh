#!/bin/sh
# usage, from the repository root: tools/bench.sh [-s verilator|poppy] [-b lpe_lane_tb|lpe_editor_tb] all|PLUSARGS
set -eu

simulator=verilator
bench=bootes_lpe_tb
while getopts s:b: option; do
  case $option in
    s) simulator=$OPTARG ;;
    b) bench=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

case $bench in
  bootes_lpe_tb) design=bootes_lpe ;;
  lpe_lane_tb) design=lpe_lane ;;
  lpe_editor_tb) design=lpe_editor ;;
  *) echo "unknown bench $bench" >&2; exit 2 ;;
esac

work=build/tb/$simulator/$bench
mkdir -p "$work"
files=$work/files.f

# the rtl in the order the design file gives, then the macro models, then the bench
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$design.json" > "$files"
cat tb/models.f "tb/$bench.f" >> "$files"

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "designs/$design.json")

if [ "$#" -eq 1 ] && [ "$1" = all ]; then
  runs=$(cat "tb/$bench.runs")
else
  runs="$*"
fi

if [ "$simulator" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$bench" -f "$files" -Mdir "$work/obj" -o sim -j "$(nproc)" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }
fi

echo "$runs" > "$work/runs.txt"
status=0
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/$(printf '%s' "$name" | tr -c 'A-Za-z0-9=,_-' '_').log
  start=$(date +%s%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    rc=0
    "$work/obj/sim" $plusargs "+period_ns=$period" > "$log" 2>&1 || rc=$?
  else
    # random start states for the reset run come from the simulator's own option
    extra=""
    case $plusargs in
      *rand+reset*) extra="--two-state=random:7 --two-state-module $design" ;;
    esac
    # shellcheck disable=SC2086
    rc=0
    poppy sim -f "$files" --top "$bench" --timescale 1ns/1ps --seed 1 $extra $plusargs "+period_ns=$period" > "$log" 2>&1 || rc=$?
  fi
  end=$(date +%s%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL: no verdict (see $log)"
  # an assertion or error report of the simulator fails the run whatever the bench printed
  if [ "$rc" -ne 0 ] || grep -qE '^(%Error|ERROR:)' "$log"; then
    verdict="$verdict; simulator error (exit $rc, see $log)"
  fi
  printf '%-44s %6d ms  %s\n' "$name" $(((end - start) / 1000000)) "$verdict"
  case $verdict in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done < "$work/runs.txt"
exit $status
