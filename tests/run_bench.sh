#!/usr/bin/env bash
# Builds the testbench with Verilator and runs each bench entry of design.json
# from the repository root, one process per run, as sign-off does.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench
threads=4
mkdir -p "$build"

field() {
  python3 -c "import json, sys; d = json.load(open('design.json')); v = eval(sys.argv[1]); print('\n'.join(v) if isinstance(v, list) else v)" "$1"
}

mapfile -t rtl < <(field 'd["files"]')
mapfile -t bench < <(field 'd["bench"]["files"]')
mapfile -t runs < <(field 'd["bench"]["plusargs"]')
top=$(field 'd["bench"]["top"]')
period=$(field 'd["clocks"][0]["period_ns"]')
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "design.json names no RTL, bench files or runs"
  exit 1
fi

# project models of the clock gate and the SRAM macros
models=(tests/models/*.v)

echo "building $top"
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/obj" -o "$top" \
    "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/$top" $run "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(python3 -c "import sys; print(float(sys.argv[2]) - float(sys.argv[1]))" "$start" "$(date +%s.%N)")
  # verilator prints its own report after the bench's last line
  last=$(grep -vE '^- (Verilator|S i m|.*: Verilog )' "$log" | grep -v '^FIGURE ' | sed '/^[[:space:]]*$/d' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    printf "PASS  %-28s %6.1f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-28s %6.1f s  (%d checks failed, see %s)\n" "$name" "$seconds" "$(grep -c '^FAIL' "$log")" "$log"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" | sed 's/^/      /'
done
printf "%d runs, %d failed, %.1f s of run time\n" "${#runs[@]}" "$failed" "$(python3 -c "import sys; print(float(sys.argv[2]) - float(sys.argv[1]))" "$total_start" "$(date +%s.%N)")"
[ $failed -eq 0 ]
