#!/bin/sh
# Unit tests of the combining partition

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/unit}
seed=${SEED:-1}
tests=${*:-rmw comb3 comb2 comb1}

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

rmw_files="$root/rtl/lib/divrx_clock_gate.sv $root/rtl/lib/divrx_sram_2p.sv $root/rtl/lib/divrx_bist_stage.sv $root/rtl/comb/divrx_sum_bank.sv $root/rtl/comb/divrx_comb_rmw.sv"
comb_files="$root/rtl/comb/divrx_comb_pkg.sv $root/rtl/lib/divrx_sram_2p.sv $root/rtl/lib/divrx_clock_gate.sv"
comb_files="$comb_files $root/rtl/lib/divrx_bist_ctrl.sv $root/rtl/lib/divrx_bist_stage.sv"
for file in "$root"/rtl/comb/*.sv; do
    case $file in
        *_pkg.sv) ;;
        *) comb_files="$comb_files $file" ;;
    esac
done

failed=0

# build one test, run it and judge its log
run_test() {
    name=$1
    top=$2
    shift 2
    folder=$build/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    echo "== $name: building"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            -DFUNCTIONAL --top-module "$top" -Mdir "$folder/obj" "$@" > "$folder/build.log" 2>&1; then
        echo "FAIL $name (build, see $folder/build.log)"
        failed=1
        return
    fi
    echo "== $name: running"
    "$folder/obj/V$top" +verilator+seed+"$seed" > "$folder/run.log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL)|%Error" "$folder/run.log" | head -20
    if [ $status -eq 0 ] && grep -q "^PASS $top" "$folder/run.log" && ! grep -q -E "^FAIL|%Error" "$folder/run.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (see $folder/run.log)"
        failed=1
    fi
}

if [ ! -d "$sram" ] || [ ! -d "$cells" ]; then
    echo "FAIL the SRAM and cell models are not under PDK_ROOT (${PDK_ROOT:-unset})"
    exit 1
fi

for test in $tests; do
    case $test in
        rmw) run_test rmw tb_comb_rmw $rmw_files $models "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tests/unit/tb_comb_rmw.sv" ;;
        comb[123]) run_test "$test" tb_comb -DDIVRX_LANES="${test#comb}" $comb_files $models "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tests/unit/tb_comb.sv" ;;
        *) echo "FAIL unknown test $test"; failed=1 ;;
    esac
done

exit $failed
