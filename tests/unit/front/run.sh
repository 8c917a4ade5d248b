#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_front}
mkdir -p "$build"

rtl="$root/rtl/sync_2ff.sv $root/rtl/reset_sync.sv $root/rtl/clock_gate.sv $root/tb/cells/sg13g2_slgcp_1.v"
benches="lane_tb ahb_tb"
passed=0
failed=0

for bench in $benches; do
    case $bench in
        lane_tb) files="$root/rtl/sincos_rom.sv $root/rtl/lane_rx.sv $root/rtl/lane_align.sv $root/rtl/derotator.sv $root/rtl/capture_ctrl.sv" ;;
        ahb_tb)  files="$root/rtl/ahb_port.sv $root/rtl/reg_bridge.sv $root/rtl/reg_file.sv" ;;
    esac
    log="$build/$bench.log"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            --top-module "$bench" -Mdir "$build/$bench" $rtl $files "$here/$bench.sv" > "$build/$bench.build.log" 2>&1; then
        echo "FAIL $bench does not build (see $build/$bench.build.log)"
        failed=$((failed + 1))
        continue
    fi
    "$build/$bench/V$bench" +seed=${SEED:-1} > "$log" 2>&1
    grep -E "^(FAIL|FIGURE|UNIT)" "$log"
    if grep -q "^UNIT PASS $bench" "$log" && ! grep -q "^FAIL" "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
