#!/bin/bash
# Builds and runs the reset block's developer test with Verilator; exits 1 if it fails.
# Usage: tests/unit/reset/run.sh [build folder], from the repository root.
set -u
out=${1:-build/rst/unit}
mkdir -p "$out"
failed=0

sources="rtl/common/reset_sync.sv rtl/feed_merger/fm_reset_sync.sv rtl/feed_merger/fm_reset.sv tests/unit/reset/tb_reset.sv"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal --top-module tb_reset \
    -Mdir "$out/tb_reset" $sources > "$out/tb_reset.build.log" 2>&1; then
    echo "FAIL tb_reset: build, see $out/tb_reset.build.log"
    exit 1
fi

for seed in 1 2 3; do
    log="$out/tb_reset.seed$seed.log"
    if "$out/tb_reset/Vtb_reset" "+seed=$seed" > "$log" 2>&1 && grep -q "tb_reset PASSED" "$log"; then
        echo "pass tb_reset +seed=$seed"
    else
        echo "FAIL tb_reset +seed=$seed, see $log"
        failed=1
    fi
done

exit $failed
