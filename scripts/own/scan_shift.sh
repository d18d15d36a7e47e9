#!/usr/bin/env bash
# usage: scan_shift.sh NETLIST CHAINS CELLS BUILD_DIR
set -u

netlist=$1
chains=$2
cells=$3
build=$4
here=$(dirname "$0")
models=(tests/models/ICGx1_ASAP7_75t_R.v tests/models/ICGx8DC_ASAP7_75t_R.v tests/models/ICGx8DC_ASAP7_75t_SL.v
    tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v)

fail() {
    echo "FIGURE scan_chains_passing 0/8"
    echo "FAIL $*"
    exit 1
}

for file in "$netlist" "$chains" "$cells" "${models[@]}"; do
    [ -r "$file" ] || fail "missing $file"
done

# chain table: index, length, inversion
plusargs=()
count=0
while read -r chain length invert extra; do
    if ! [[ $chain =~ ^[0-7]$ && $length =~ ^[0-9]+$ && $invert =~ ^[01]$ && -z $extra ]]; then
        fail "unreadable chain line '$chain $length $invert $extra' in $chains"
    fi
    plusargs+=("+length$chain=$length" "+invert$chain=$invert")
    count=$((count + 1))
done < "$chains"
[ "$count" -eq 8 ] || fail "$chains lists $count chains, not 8"

mkdir -p "$build"
if ! verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_tb \
    "$here/scan_shift_tb.sv" "$netlist" "$cells" "${models[@]}" > "$build/build.log" 2>&1; then
    grep -m 10 "%Error" "$build/build.log"
    fail "the netlist did not build, see $build/build.log"
fi

timeout 600 "$build/obj/scan_shift_tb" "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?
grep -E "^chain " "$build/run.log"
figure=$(grep -E "^FIGURE scan_chains_passing [0-9]+/8$" "$build/run.log")
verdict=$(grep -E "^(PASS|FAIL) " "$build/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$figure" ] || [ -z "$verdict" ]; then
    fail "the simulation ended with status $status and no verdict, see $build/run.log"
fi
echo "$figure"
echo "$verdict"
[[ $verdict == PASS* ]]
