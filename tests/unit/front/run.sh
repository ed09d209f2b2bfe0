#!/bin/sh
# Decode front unit tests: generate the cases, build the testbench with Verilator, run every case
#
# usage: tests/unit/front/run.sh [BUILD_FOLDER]   (default build/front)
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/front}
mkdir -p "$out"

sources="
rtl/common/sram_256x32.sv
models/fakeram7_256x32.sv
rtl/inflate/front_fifo.sv
rtl/inflate/frame_unwrap.sv
rtl/inflate/decode_loop.sv
rtl/inflate/decode_output.sv
rtl/inflate/decode_control.sv
rtl/inflate/header_lengths.sv
rtl/inflate/header_build.sv
rtl/inflate/inflate_front.sv
"
files=""
for file in $sources; do
    files="$files $root/$file"
done

echo "== lint"
if ! verilator --lint-only -Wall --top-module inflate_front $files; then
    echo "FAIL lint"
    exit 1
fi

echo "== cases"
if ! python3 "$here/gen_cases.py" "$out/cases"; then
    echo "FAIL case generation"
    exit 1
fi

echo "== build"
if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps --top-module front_tb \
        -Mdir "$out/obj_front" $files "$here/front_tb.sv" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL build"
    exit 1
fi

# The checker must reject a wrong expectation: one message byte changed
python3 - "$out/cases/fixed.expect.hex" "$out/cases/broken.expect.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
index = next(i for i, line in enumerate(lines) if line.startswith("3")) + 10
lines[index] = "%08x" % (int(lines[index], 16) ^ 0x01)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
cp "$out/cases/fixed.ingress.hex" "$out/cases/broken.ingress.hex"

# name seed gap stall, then further plusargs
runs="
fixed 1 0 0
fixed 2 30 40
dynamic 1 0 0 +min_rate=990
dynamic 2 25 30
dynamic 3 0 0 +disable_at=3000 +disable_for=700
dynamic 4 0 0 +copy_error_at=100
strategies 1 0 0 +min_rate=990
strategies 3 20 20
stored 1 0 0
stored 4 30 30
long 1 0 0 +min_rate=990
mixed 1 0 0
mixed 5 40 50
errors 1 0 0
errors 6 30 30
errors 7 0 0 +copy_error_at=3
errors 8 20 20 +copy_error_at=40
crafted 1 0 0
crafted 9 30 30
headers 1 0 0
headers 10 20 20
"
rm -f "$out/failures"
echo "$runs" | while read -r name seed gap stall extra; do
    [ -z "$name" ] && continue
    log="$out/$name.$seed.log"
    "$out/obj_front/Vfront_tb" "+case=$out/cases/$name" "+seed=$seed" "+gap=$gap" "+stall=$stall" \
        $extra > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
        echo "PASS $name seed $seed gap $gap stall $stall $extra $(grep 'least code rate' "$log")"
    else
        echo "FAIL $name seed $seed $extra (exit $status, $log)"
        grep MISMATCH "$log" | head -5
        echo fail >> "$out/failures"
    fi
done

log="$out/broken.log"
"$out/obj_front/Vfront_tb" "+case=$out/cases/broken" > "$log" 2>&1
if [ $? -ne 0 ] && grep -q MISMATCH "$log"; then
    echo "PASS broken expectation rejected: $(grep MISMATCH "$log" | head -1)"
else
    echo "FAIL broken expectation was not rejected ($log)"
    echo fail >> "$out/failures"
fi

if [ -s "$out/failures" ]; then
    echo "FAIL: $(wc -l < "$out/failures") runs failed"
    rm -f "$out/failures"
    exit 1
fi
echo "all runs passed"
