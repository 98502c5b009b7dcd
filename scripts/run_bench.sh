#!/usr/bin/env bash
# usage: scripts/run_bench.sh [LINEAR_TAPS ...], default 3 to 7
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs=(
  "+test=workload"
  "+test=workload +rate=12g5"
  "+test=training"
  "+test=store"
  "+test=sequence"
  "+test=pipeline"
  "+test=reset_rx"
  "+test=reset_rx +rate=12g5"
  "+test=reset_h"
  "+test=reset_h +rate=12g5"
  "+test=rate_switch"
  "+test=test_mode"
)
period_ns=0.9645
run_timeout=60

if [ $# -gt 0 ]; then
  taps_list=("$@")
else
  taps_list=(3 4 5 6 7)
fi

# sources in the order of design.json, macro and cell models after them
mapfile -t sources < <(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
for name in design["files"]:
    print(name)
for macro in design.get("macros") or []:
    for name in macro.get("model") or []:
        print(name)
# the clock gate's kit cell, which the sign-off bench takes from the kit
print("sim/icg_cell.v")
EOF
)
if [ ${#sources[@]} -eq 0 ]; then
  echo "run_bench: no sources in design.json" >&2
  exit 1
fi

failures=0
summary=()

for taps in "${taps_list[@]}"; do
  if ! [[ "$taps" =~ ^[3-7]$ ]]; then
    echo "run_bench: LINEAR_TAPS $taps is outside 3 to 7" >&2
    exit 1
  fi
  work="build/bench/taps$taps"
  rm -rf "$work"
  mkdir -p "$work/src"

  # copy of the sources with LINEAR_TAPS edited
  copied=()
  for source in "${sources[@]}"; do
    mkdir -p "$work/src/$(dirname "$source")"
    cp "$source" "$work/src/$source"
    copied+=("$work/src/$source")
  done
  sed -i -E "s/(parameter int LINEAR_TAPS = )[0-9]+;/\1$taps;/" "$work/src/rtl/eq_pkg.sv"
  if ! grep -q "parameter int LINEAR_TAPS = $taps;" "$work/src/rtl/eq_pkg.sv"; then
    echo "run_bench: could not set LINEAR_TAPS in the copy of eq_pkg" >&2
    exit 1
  fi

  if [ -d "tests/cases/taps$taps" ]; then
    cases="tests/cases/taps$taps"
  else
    python3 model/gen_cases.py --taps "$taps" --out "$work/cases" > "$work/gen_cases.log" 2>&1 || {
      echo "run_bench: vector generation for LINEAR_TAPS $taps failed, see $work/gen_cases.log" >&2
      summary+=("taps$taps vector generation: FAIL")
      failures=$((failures + 1))
      continue
    }
    cases="$work/cases/taps$taps"
    [ -d "$cases" ] || cases="$work/cases"
  fi

  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --top-module manama_eq_tb -Mdir "$work/obj" -o sim \
       "${copied[@]}" tb/manama_eq_tb.sv > "$work/build.log" 2>&1; then
    echo "run_bench: build at LINEAR_TAPS $taps failed, see $work/build.log" >&2
    summary+=("taps$taps build: FAIL")
    failures=$((failures + 1))
    continue
  fi

  for run in "${runs[@]}"; do
    name=$(echo "${run//+/}" | tr ' ' ',')
    log="$work/${name//=/_}.log"
    start=$(date +%s%N)
    rc=0
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$work/obj/sim" $run +cases="$cases" +period_ns="$period_ns" > "$log" 2>&1 || rc=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -v '^- ' "$log" | tail -n 1 || true)
    verdict=PASS
    if [ "$rc" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
       || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
      verdict=FAIL
      failures=$((failures + 1))
    fi
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
    summary+=("$(printf 'taps%s %-28s %s %3d.%01d s %s' "$taps" "$name" "$verdict" \
      $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) "$figures")")
  done
done

printf '%s\n' "${summary[@]}"
if [ "$failures" -ne 0 ]; then
  echo "run_bench: $failures failed"
  exit 1
fi
echo "run_bench: all passed"
