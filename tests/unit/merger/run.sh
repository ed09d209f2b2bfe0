#!/bin/sh
# Build and run the merger's unit tests with Verilator; exits non-zero on any failure
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/merger/unit}
mkdir -p "$build"
cd "$root"

rtl="rtl/feed_merger/merger_pkg.sv rtl/feed_merger/merger_hash_pkg.sv
     rtl/feed_merger/merger_hash.sv rtl/feed_merger/merger_displacement.sv
     rtl/feed_merger/merger_regs.sv rtl/feed_merger/merger_park.sv
     rtl/feed_merger/merger_core.sv rtl/common/sram_256x128.sv rtl/common/sram_256x256.sv
     rtl/common/clock_gate.sv models/fakeram_256x128.sv models/fakeram7_256x256.sv
     models/ICGx1_ASAP7_75t_R.sv"

status=0
for bench in "$@"; do
    case "$bench" in
        placement)
            python3 tests/unit/merger/place_names.py --sets 20 --emit "$build/placement.hex" \
                || { echo "FAIL placement search"; status=1; continue; }
            args="+placement=$build/placement.hex" ;;
        *) args="" ;;
    esac
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
        --top-module tb -Mdir "$build/$bench" -o sim $rtl "tests/unit/merger/tb_$bench.sv" \
        > "$build/$bench.build.log" 2>&1 || { echo "FAIL $bench: build"; status=1; continue; }
    if "$build/$bench/sim" $args > "$build/$bench.log" 2>&1 \
        && grep -q "^PASS" "$build/$bench.log" && ! grep -q "^FAIL\|ERROR" "$build/$bench.log"; then
        grep "^PASS" "$build/$bench.log"
    else
        tail -20 "$build/$bench.log"
        echo "FAIL $bench"
        status=1
    fi
done
exit $status
