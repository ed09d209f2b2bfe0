#!/bin/bash
# Proves the claims behind four mutants that survive the top's mutant check and change no output
# (doc/verification.rst, Mutants of the top), and that each claim fails on a copy of the RTL with
# one line broken; exits 1 otherwise. Usage: tests/unit/equivalent_mutants/run.sh [build folder],
# from the repository root.
set -u
. tests/unit/induction.sh
out=${1:-build/equivalent_mutants}
mkdir -p "$out"
failed=0

# Proves $1 on $out/$1.sv and expects $out/$1.broken.sv to differ. $2 names the function that
# prints the yosys script for one copy's file.
pair() {
    local name=$1 script=$2 copy expected
    for copy in $name $name.broken; do
        expected=proven
        [ $copy = $name.broken ] && expected=differs
        induction_check equivalent_mutants $copy $expected "$out/$copy.log" "$($script "$out/$copy.sv")" \
            || failed=1
    done
}

# $1 case, $2 RTL file, $3 module, $4 anchor line, $5 lines to put after it, $6 line to break,
# $7 its broken form, $8 more for the reader. Memory macros are read as black boxes and removed,
# so that their outputs become free inputs, which only widens what the proof covers. The module's
# own assertions are dropped, since they hold only for the inputs of its neighbours, and the free
# inputs here take any value.
claim() {
    local name=$1 rtl=$2 module=$3 anchor=$4 lines=$5 line=$6 broken=$7 more=${8:-}
    if ! grep -qxF "$anchor" "$rtl" || ! grep -qxF "$line" "$rtl"; then
        echo "FAIL equivalent_mutants $name: anchor or line not found in $rtl"
        failed=1
        return
    fi
    grep -v '^ *assert (' "$rtl" \
        | ANCHOR=$anchor LINES=$lines awk '{ print } $0 == ENVIRON["ANCHOR"] { print ENVIRON["LINES"] }' \
        > "$out/$name.sv"
    LINE=$line BROKEN=$broken awk '$0 == ENVIRON["LINE"] { print ENVIRON["BROKEN"]; next } { print }' \
        "$out/$name.sv" > "$out/$name.broken.sv"
    pair $name claim_script
}

# claim's module and reader options, seen here since claim calls pair, which calls this
claim_script() {
    echo "read_slang --top $module -G COPY_BYTES=16 -j 1 $more $1; proc; memory;
          delete t:fakeram7_*; setundef -undriven -expose; opt_clean;
          async2sync; dffunmap; sat -tempinduct -prove-asserts -set-init-zero -maxsteps 8"
}

# Survivor 3: bit 63 of input A of one lane's OR in the identifier shift. The OR's output is used
# only when its lane ends the run of digits, and A gathers the lanes before it, so A is zero when
# at most one lane ends a run.
claim identifier_or rtl/inflate/extract_fields.sv extract_fields \
    '        assign scan = f == 0 ? scan_first : scan_last;' \
    '        always_comb begin
            assert ((run_end & (run_end - 1)) == 0);
        end' \
    '    assign first_fold.new_last    = first_scan.new_lanes & ~(first_scan.new_lanes >> 1);' \
    '    assign first_fold.new_last    = first_scan.new_lanes;'

# Survivor 4: the stored block's count test stuck at 0 where it sets the next count. The count
# then takes the step's byte count off, which is zero whenever the count is.
claim stored_count rtl/inflate/decode_control.sv decode_control \
    '    logic [63:0] stored_data;' \
    '    always_comb begin
        if (stored_remaining == 16'"'"'d0) assert (stored_bytes == 4'"'"'d0);
    end' \
    '        stored_limit = (stored_remaining < 16'"'"'d7) ? stored_remaining : 16'"'"'d7;' \
    '        stored_limit = 16'"'"'d7;'

# Survivor 7: the slot write of a byte that runs into the next word, on one lane of 15 to 31 (the
# bench fails the mutant on lanes 0 to 14). A chunk holds at most COPY_BYTES (16) bytes, so no byte
# on lanes 15 to 31 goes to the next word.
claim slot_lane rtl/inflate/inflate_copy.sv inflate_copy \
    '    assign word_complete = merge_complete;' \
    '    always_comb begin
        if (merge_write) assert (to_next[31:15] == 17'"'"'d0);
    end' \
    '            lanes_next[h]    = 6'"'"'(offset) < gather_count && 5'"'"'(h) < gather_lane;' \
    '            lanes_next[h]    = 1'"'"'b1;' \
    '--blackboxed-module fakeram7_64x256 rtl/common/sram_64x256.sv models/fakeram7_64x256.sv'

# Survivor 14: symbol table 1 enabled in every cycle. Its read data then changes in cycles without
# a read, and the lookup takes a table's word only in the cycle after it read that table. Here the
# whole lookup runs twice, beside a table as built and beside one always enabled, and the outputs
# must agree. The broken copy never enables table 1 for a read.
rtl=rtl/inflate/decode_output.sv
check=tests/unit/equivalent_mutants/symbol_table_check.sv
line='    assign read_enable[1] = lookup2_valid && lookup2_table;'

symbol_table_script() {
    echo "read_slang --top symbol_table_check -j 1 $1 $check;
          proc; delete t:\$check a:src=*symbol_table_check.sv* %d; opt_clean; async2sync; dffunmap;
          sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 6"
}

if grep -qxF "$line" $rtl; then
    cp $rtl "$out/symbol_table.sv"
    LINE=$line awk '$0 == ENVIRON["LINE"] { print "    assign read_enable[1] = 1'"'"'b0;"; next } { print }' \
        $rtl > "$out/symbol_table.broken.sv"
    pair symbol_table symbol_table_script
else
    echo "FAIL equivalent_mutants symbol_table: no read enable of table 1 in $rtl"
    failed=1
fi

exit $failed
