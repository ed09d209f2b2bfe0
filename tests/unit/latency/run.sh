#!/bin/sh
# Partition latency against model/timing.py and the vectors' copy exits:
# run.sh [BUILD_FOLDER [VECTOR_FOLDER]]   (default build/latency and tb/vectors)
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/latency}
vectors_dir=${2:-tb/vectors}
mkdir -p "$out"
cd "$root"

files="rtl/common/clock_gate.sv rtl/common/sram_256x32.sv rtl/common/sram_64x256.sv
models/ICGx1_ASAP7_75t_R.sv models/fakeram7_256x32.sv models/fakeram7_64x256.sv
rtl/inflate/decode_control.sv rtl/inflate/decode_loop.sv rtl/inflate/decode_output.sv
rtl/inflate/extract_fields.sv rtl/inflate/frame_unwrap.sv rtl/inflate/front_fifo.sv
rtl/inflate/header_build.sv rtl/inflate/header_lengths.sv rtl/inflate/inflate.sv
rtl/inflate/inflate_copy.sv rtl/inflate/inflate_front.sv rtl/inflate/inflate_regs.sv
rtl/inflate/link_transmitter.sv"

echo "== build"
if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps --top-module tb_latency \
        -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj" $files "$here/tb_latency.sv" \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL build"
    exit 1
fi

constants=$(python3 -c 'from model import timing; print(timing.PARTITION_COPY_EXIT_CYCLES, timing.TRAILER_CYCLES, timing.COMPRESSED_TRAILER_CYCLES, timing.DRAIN_HOLD_CYCLES, timing.INGRESS_REGISTER_CYCLES)') \
    || { echo "FAIL model/timing.py"; exit 1; }
set -- $constants
copy_exit=$1
trailer=$2
compressed_trailer=$3
hold=$4
ingress=$5
echo "== model: last byte $copy_exit cycles after the last beat, trailer $trailer after that ($compressed_trailer compressed), hold $hold"

status=0

# play VECTORS HOLD COPY_EXIT TRAILER COMPRESSED_TRAILER: prints the bench's summary and returns
# its verdict
play() {
    name=$(basename "$1" .hex).$2
    log="$out/$name.$3.$4.$5.log"
    model=$(echo "$1" | sed 's/\.in\([0-3]\)\.hex$/.ends\1.hex/')
    python3 "$here/held_stream.py" "$1" "$2" "$out/$name" || return 1
    [ -f "$model" ] || { echo "FAIL $model is missing"; return 1; }
    "$out/obj/Vtb_latency" "+stream=$out/$name.in.hex" "+ends=$out/$name.ends.hex" \
        "+copy_exit=$3" "+trailer=$4" "+compressed_trailer=$5" "+model_ends=$model" \
        "+ingress=$ingress" > "$log" 2>&1
    grep -v '^- ' "$log" | grep -v MISMATCH
    grep MISMATCH "$log" | head -3
    grep -q '^PASS' "$log"
}

# The level bench's hold and a far longer one, on the level bench's workload and more sets
for vectors in ${LATENCY_SETS:-workload.in0 workload.in1 workload.in2 workload.in3 books.in0 hostops.in2}; do
    for cycles in $hold 400; do
        echo "== $vectors, hold $cycles"
        play "$vectors_dir/feed_merger/$vectors.hex" "$cycles" "$copy_exit" "$trailer" \
            "$compressed_trailer" || status=1
    done
done

# The check must reject a constant one cycle off
echo "== workload.in0 against a wrong constant"
if play "$vectors_dir/feed_merger/workload.in0.hex" "$hold" $((copy_exit + 1)) "$trailer" \
        "$compressed_trailer" > "$out/wrong.txt"; then
    echo "FAIL a wrong constant was accepted"
    status=1
else
    echo "rejected: $(grep MISMATCH "$out/wrong.txt" | head -1)"
fi

# and a compressed message's trailer one cycle off, on a set whose held messages are compressed
echo "== books.in0 against a compressed trailer one cycle longer"
if play "$vectors_dir/feed_merger/books.in0.hex" "$hold" "$copy_exit" "$trailer" \
        $((compressed_trailer + 1)) > "$out/wrong_compressed.txt"; then
    echo "FAIL a wrong compressed trailer was accepted"
    status=1
else
    echo "rejected: $(grep MISMATCH "$out/wrong_compressed.txt" | head -1)"
fi

# and the vectors' exits must be rejected one cycle off
echo "== workload.in0 against vectors whose copy exits are one cycle longer"
mkdir -p "$out/off"
cp "$vectors_dir/feed_merger/workload.in0.hex" "$out/off/"
python3 -c 'import sys
lines = open(sys.argv[1]).read().split()
words = [int(l, 16) + (1 << 20) for l in lines[:-1]] + [int(lines[-1], 16)]
open(sys.argv[2], "w").write("".join("%012x\n" % w for w in words))' \
    "$vectors_dir/feed_merger/workload.ends0.hex" "$out/off/workload.ends0.hex"
if play "$out/off/workload.in0.hex" "$hold" "$copy_exit" "$trailer" "$compressed_trailer" \
        > "$out/off.txt"; then
    echo "FAIL exits one cycle off were accepted"
    status=1
else
    echo "rejected: $(grep MISMATCH "$out/off.txt" | head -1)"
fi

if [ $status -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "all runs passed"
