#!/bin/bash
# Proves that the resend-hole stop's reset value cannot change the decode loop's outputs, and that a
# stop held at 1 is told apart; exits 1 otherwise. Usage: tests/unit/hole_stop/run.sh [build
# folder], from the repository root.
set -u
. tests/unit/induction.sh
out=${1:-build/hole_stop}
rm -rf "$out/src"
mkdir -p "$out/src"
failed=0

# the changed revision's RTL
cp -r rtl "$out/src/"
if ! patch -s -p1 -d "$out/src" < eco/10-rtl.patch > "$out/patch.log" 2>&1; then
    echo "FAIL hole_stop: eco/10-rtl.patch does not apply, see $out/patch.log"
    exit 1
fi
rtl=$out/src/rtl/inflate/decode_loop.sv

# The stop must be read by the decode enable alone, which also needs active; the proof below
# covers that one reader.
reset='            hole_stop <= 1'"'"'b0;'
enable='    assign decode_enable = active && room && (window_bits >= 8'"'"'(MIN_BITS)) && !flush && !hole_stop;'
grep -qxF "$reset" "$rtl" || { echo "FAIL hole_stop: no reset of the stop in $rtl"; exit 1; }
grep -qxF "$enable" "$rtl" || { echo "FAIL hole_stop: no decode enable with the stop in $rtl"; exit 1; }
readers=$(grep -w hole_stop "$rtl" | grep -vxF "$reset" | grep -vxF "$enable" \
    | grep -vx '    logic hole_stop;' | grep -vx '            hole_stop <= hole_marked;')
if [ -n "$readers" ]; then
    echo "FAIL hole_stop: the stop has other readers in $rtl:"
    echo "$readers"
    exit 1
fi

# A second stop beside the real one, with the real one's inputs, and the claim that the two agree
# whenever the loop is active. $1 the copy's name, $2 the second stop's next value out of reset.
# The loop's own assertions are dropped, since they hold only for the front's inputs.
copy() {
    grep -v '^    assert property' "$rtl" | awk -v next_value="$2" '
        { print }
        /^    assign decode_enable = / {
            print ""
            print "    logic hole_stop_other;"
            print ""
            print "    always_ff @(posedge clk) begin"
            print "        if (!rst_n) begin"
            print "            hole_stop_other <= 1'"'"'b1;"
            print "        end else begin"
            print "            hole_stop_other <= " next_value ";"
            print "        end"
            print "    end"
            print ""
            print "    always_comb begin"
            print "        if (active) assert (hole_stop_other == hole_stop);"
            print "    end"
        }' > "$out/$1.sv"
}

# $1 the copy, $2 the verdict expected
prove() {
    induction_check hole_stop "$1" "$2" "$out/$1.log" \
        "read_slang --top decode_loop -j 1 $out/$1.sv; proc; memory; opt_clean; async2sync; dffunmap;
         sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4" || failed=1
}

copy reset_one hole_marked
copy held_one "1'b1"
prove reset_one proven
prove held_one differs
exit $failed
