# Shared by the proof scripts under tests/unit: runs one yosys script that ends in
# sat -tempinduct and compares its verdict (proven, differs, unknown, or no assertion found) with
# the one expected.
# usage: induction_check NAME CASE EXPECTED LOG SCRIPT; returns 1 on a different verdict
induction_check() {
    local name=$1 case=$2 expected=$3 log=$4 script=$5 verdict
    yosys -p "$script" > "$log" 2>&1
    if ! grep -q 'Import proof for assert' "$log"; then verdict="no assertion"
    elif grep -q 'Induction step proven: SUCCESS!' "$log"; then verdict=proven
    elif grep -q 'FAIL!' "$log"; then verdict=differs
    else verdict=unknown; fi
    if [ "$verdict" = "$expected" ]; then
        echo "pass $name $case: $verdict"
    else
        echo "FAIL $name $case: $verdict, expected $expected, see $log"
        return 1
    fi
}
