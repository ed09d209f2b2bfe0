#!/bin/bash
# Builds and runs the shell's developer tests with Verilator; exits 1 if any test fails.
# Usage: tests/unit/shell/run.sh [build folder], from the repository root.
set -u
out=${1:-build/shell2/unit}
mkdir -p "$out"
common="rtl/common/clock_gate.sv rtl/common/reset_sync.sv models/ICGx1_ASAP7_75t_R.sv"
shell="rtl/feed_merger/fm_*.sv"
top="rtl/feed_merger/feed_merger.sv tests/unit/shell/standin/inflate.sv tests/unit/shell/standin/merger_core.sv"
failed=0

run() {
    local name=$1
    shift
    local sources=$1
    shift
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal --top-module "$name" -Mdir "$out/$name" \
        $sources "tests/unit/shell/$name.sv" > "$out/$name.build.log" 2>&1; then
        echo "FAIL $name: build, see $out/$name.build.log"
        failed=1
        return
    fi
    for arguments in "$@"; do
        if "$out/$name/V$name" $arguments > "$out/$name.run.log" 2>&1 && grep -q "$name PASSED" "$out/$name.run.log"; then
            echo "pass $name $arguments"
        else
            echo "FAIL $name $arguments, see $out/$name.run.log"
            failed=1
        fi
    done
}

run tb_link "$common $shell" "+seed=1" "+seed=2" "+seed=3"
run tb_egress "$common $shell" "+seed=1" "+seed=2" "+seed=3"
run tb_axil "$common $shell $top" "+phase=1" "+phase=3"
run tb_top "$common $shell $top" "+seed=1"

exit $failed
