#!/usr/bin/env bash
# usage: reset_unknown.sh NETLIST CELLS BUILD_DIR, with the four-state simulator's command in SIMULATE
set -u

netlist=$1
cells=$2
build=$3
here=$(dirname "$0")
models=(tests/models/ICGx1_ASAP7_75t_R.v tests/models/ICGx8DC_ASAP7_75t_R.v tests/models/ICGx8DC_ASAP7_75t_SL.v
    tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v)

fail() {
    echo "FIGURE unknown_control_outputs unknown"
    echo "FAIL $*"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE"
for file in "$netlist" "$cells" "${models[@]}"; do
    [ -r "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# the netlist starts from X, and cells have no delays
# shellcheck disable=SC2086
timeout 900 $SIMULATE -nospecify --timescale 1ns/1ps --top reset_tb \
    "$here/reset_tb.sv" "$netlist" "$cells" "${models[@]}" > "$build/run.log" 2>&1
status=$?
grep -E " is unknown$|responses seen$" "$build/run.log"
figure=$(grep -E "^FIGURE unknown_control_outputs [0-9]+$" "$build/run.log")
verdict=$(grep -E "^(PASS|FAIL) " "$build/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$figure" ] || [ -z "$verdict" ]; then
    tail -n 5 "$build/run.log"
    fail "the simulation ended with status $status and no verdict, see $build/run.log"
fi
echo "$figure"
echo "$verdict"
[[ $verdict == PASS* ]]
