#!/bin/sh
# Build and run one developer testbench of the back half: run.sh BENCH [COPY_BYTES] [BUILD_FOLDER]
set -e
bench=$1
width=${2:-16}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${3:-$root/build/back}/$bench.$width
mkdir -p "$out"

case $bench in
    tb_copy)    files="rtl/inflate/inflate_copy.sv" ;;
    tb_extract) files="rtl/inflate/extract_fields.sv" ;;
    tb_inflate) files="tests/unit/back/inflate_front.sv rtl/inflate/inflate_copy.sv
                       rtl/inflate/extract_fields.sv rtl/inflate/link_transmitter.sv
                       rtl/inflate/inflate_regs.sv rtl/inflate/inflate.sv" ;;
    *) echo "unknown bench $bench" >&2; exit 2 ;;
esac
common="rtl/common/sram_64x256.sv models/fakeram7_64x256.sv"

cd "$root"
verilator --binary --timing -j 2 --top-module "$bench" -GCOPY_BYTES="$width" \
    -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --assert \
    --Mdir "$out" tests/unit/back/"$bench".sv $files $common > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }
"$out/V$bench" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
