#!/bin/bash
# Proves that loading the link transmitter's abort flags on every accepted item, and not on aborts
# only, changes none of its outputs, and that a copy which never loads them is told apart; exits 1
# otherwise. Usage: tests/unit/abort_flags/run.sh [build folder], from the repository root.
set -u
. tests/unit/induction.sh
out=${1:-build/abort_flags}
mkdir -p "$out"
rtl=rtl/inflate/link_transmitter.sv
load='                abort_flags <= in_flags[1:0];'
failed=0

# copies of the RTL under another module name
grep -qx '            if (accept) begin' $rtl || { echo "FAIL abort_flags: no accept branch in $rtl"; exit 1; }
grep -qxF "        $load" $rtl || { echo "FAIL abort_flags: no abort flag load in $rtl"; exit 1; }
sed -e 's/^module link_transmitter #(/module link_transmitter_copy #(/' \
    -e "s/^            if (accept) begin\$/&\n$load/" $rtl > "$out/every_accept.sv"
sed -e 's/^module link_transmitter #(/module link_transmitter_copy #(/' $rtl \
    | grep -vxF "        $load" > "$out/never.sv"

# $1 the copy, $2 the verdict expected. The transmitter's own assertions are dropped, since they
# hold only for a receiver that returns no more credits than it was given, and the free inputs
# here return any.
prove() {
    induction_check abort_flags "$1" "$2" "$out/$1.log" \
        "read_slang --top abort_flags_check -j 1 $rtl $out/$1.sv tests/unit/abort_flags/abort_flags_check.sv;
         proc; delete t:\$check a:src=*abort_flags_check.sv* %d; opt_clean; async2sync; dffunmap;
         sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 6" || failed=1
}

prove every_accept proven
prove never differs
exit $failed
