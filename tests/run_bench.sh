#!/usr/bin/env bash
# ============================================================================
# run_bench.sh    Builds the top testbench and runs every test
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# DESIGN names the design file whose RTL, bench, defines and runs are built:
# design.json for the top, designs/swz_tile.json for the tile's own bench.
# Arguments, if any, replace the design file's runs.
DESIGN=${DESIGN:-design.json}
DESIGN_NAME=$(basename "$DESIGN" .json)
BUILD_DIR=${BENCH_OUT:-${BUILD:-build}/bench/$DESIGN_NAME}
JOBS=${JOBS:-4}
PERIOD_NS=0.8889

design_list() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
entry = design
for key in sys.argv[2:]:
    entry = entry.get(key) or []
print(entry if isinstance(entry, str) else "\n".join(entry))' "$DESIGN" "$@"
}

if [ $# -gt 0 ]; then
  RUNS=("$@")
else
  mapfile -t RUNS < <(design_list bench plusargs)
fi

# RTL from the design file, unless RTL_FILES names a stand-in. RTL_DIR
# takes every rtl/ file of both lists from a copy, such as a patched case.
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  mapfile -t rtl < <(design_list files)
fi
# BENCH_TOP and BENCH_FILES name another bench of the same design, such as
# the tile's ring bench, in place of the design file's.
BENCH_TOP=${BENCH_TOP:-$(design_list bench top)}
if [ -n "${BENCH_FILES:-}" ]; then
  read -r -a bench <<< "$BENCH_FILES"
else
  mapfile -t bench < <(design_list bench files)
fi
if [ -n "${RTL_DIR:-}" ]; then
  rtl=("${rtl[@]/#rtl\//$RTL_DIR/}")
  bench=("${bench[@]/#rtl\//$RTL_DIR/}")
fi
defines=()
while read -r define; do
  [ -n "$define" ] && defines+=("+define+$define")
done < <(design_list bench defines)
models=(tb/models/ICGx1_ASAP7_75t_L.v)

# Build
mkdir -p "$BUILD_DIR/logs"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-MODDUP --x-initial unique --x-assign unique \
       -j "$JOBS" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${defines[@]}" \
       --top-module "$BENCH_TOP" --Mdir "$BUILD_DIR/obj" -o bench \
       "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$BUILD_DIR/logs/build.log" 2>&1; then
  grep -m 5 '%Error' "$BUILD_DIR/logs/build.log"
  echo "build failed, see $BUILD_DIR/logs/build.log"
  exit 2
fi

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$BUILD_DIR/logs/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD_DIR/obj/bench" $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    verdict=${verdict:-"no verdict (exit $status)"}
    grep -m 1 '^ERROR' "$log"
  fi
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  grep '^FIGURE' "$log"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'simulation wall time %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
