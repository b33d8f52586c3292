#!/usr/bin/env bash
# ============================================================================
# run.sh  Flat timing script on its good and bad cases
# ============================================================================

set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/flat
out=build/flat_timing/cases

# Slow-corner standard cells, as the flow lists them
if [[ -z "${FLAT_LIB_FILES:-}" ]]; then
    FLAT_LIB_FILES=$(make -s -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$PWD/flow/router_tile/config.mk" \
        WORK_HOME="$PWD/$out/orfs" print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')
fi
export FLAT_LIB_FILES
export FLAT_CORNER=slow FLAT_TOP=case_top FLAT_TILE=case_tile
export FLAT_TOP_NETLIST=$cases/case_top.v FLAT_TILE_NETLIST=$cases/case_tile.v
export FLAT_TOP_SPEF=$cases/case_top.spef FLAT_TILE_SPEF=$cases/case_tile.spef
export FLAT_SDC=$cases/case_top.sdc

# Each case: name, expected exit status, expected summary, settings
failed=0
check() {
    local name=$1 expected=$2 pattern=$3
    shift 3
    mkdir -p $out/$name
    env "$@" FLAT_OUT_DIR=$out/$name sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
        > $out/$name.log 2>&1
    local status=$?
    local summary
    summary=$(grep -m 1 '^FLAT_TIMING' $out/$name.log)
    if [[ $status -eq $expected && "$summary" =~ $pattern ]]; then
        echo "pass  $name: exit $status, $summary"
    else
        echo "FAIL  $name: exit $status, expected $expected and '$pattern', log in $out/$name.log"
        failed=1
    fi
}

check good         0 'PASS$'
check unannotated  1 'FAIL \(2 unannotated' FLAT_TILE_SPEF=$cases/case_tile_unannotated.spef
check tight_clock  1 'func slow -[0-9.]+ [0-9.]+ FAIL$' FLAT_SDC=$cases/case_tight.sdc
check bad_mode     2 'cannot run: FLAT_MODE must be func or shift' FLAT_MODE=capture
check missing_spef 2 'cannot run: .*absent.spef is missing' FLAT_TOP_SPEF=$cases/absent.spef
check generated_unreached 2 'cannot run: side_clk starts at u_first/drive/Y without latency' FLAT_SDC=$cases/case_generated.sdc
exit $failed
