#!/usr/bin/env bash
# ============================================================================
# run.sh  IR drop map script on its good and bad cases
# ============================================================================

set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/ir
out=build/ir_map/cases
python=${PYTHON_EXE:-python3}

# Each case: name, expected exit status, expected summary, arguments
failed=0
check() {
    local name=$1 expected=$2 pattern=$3
    shift 3
    $python scripts/ir_map.py --out $out/$name "$@" > $out/$name.log 2>&1
    local status=$?
    local summary
    summary=$(grep -m 1 '^IR_MAP' $out/$name.log)
    if [[ $status -eq $expected && "$summary" =~ $pattern ]]; then
        echo "pass  $name: exit $status, $summary"
    else
        echo "FAIL  $name: exit $status, expected $expected and '$pattern', log in $out/$name.log"
        failed=1
    fi
}

mkdir -p $out
check good      0 'VDD 2.32% VSS 1.96% limit 3% PASS$' --top $cases/top --tile $cases/tile
check hot_tile  1 'VDD 3.21% .* FAIL$'                 --top $cases/top --tile $cases/tile_hot
check garbled   2 'cannot run: .*VDD.voltage.csv:7: 5 fields' --top $cases/top_garbled --tile $cases/tile
check no_tile   2 'cannot run: .*tile/ir/VDD.voltage.csv'     --top $cases/top --tile $cases/absent/tile
exit $failed
