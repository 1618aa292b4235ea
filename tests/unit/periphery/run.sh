#!/bin/bash
set -u
: "${PDK_ROOT:?PDK_ROOT must point to the PDK}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_top/unit}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
here=$root/tests/unit/periphery

kit=(-DFUNCTIONAL
     "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
     "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
     "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
     "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
     "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

declare -A sources
sources[tb_frame_bus]="ppm_frame_bus.sv ppm_clock_gate.sv ppm_reset_sync.sv"
sources[tb_bin_input]="ppm_bin_input.sv"
sources[tb_ebuf]="ppm_ebuf.sv ppm_sram_2p.sv"
sources[tb_reg_port]="ppm_reg_port.sv ppm_reg_port_host.sv ppm_reg_port_core.sv ppm_reg_file.sv ppm_hdr_row.sv ppm_clock_gate.sv ppm_sync.sv ppm_reset_sync.sv"
sources[tb_template_reset]="ppm_correlator.sv ppm_sram_1p.sv ppm_clock_gate.sv ppm_reset_sync.sv"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(tb_frame_bus tb_bin_input tb_ebuf tb_reg_port tb_template_reset)
fi

failed=0
for tb in "${tests[@]}"; do
    files=()
    for f in ${sources[$tb]}; do
        files+=("$rtl/$f")
    done
    mkdir -p "$build/$tb"
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$tb" --Mdir "$build/$tb" -o "$tb" \
            "${kit[@]}" "${files[@]}" "$here/$tb.sv" > "$build/$tb/build.log" 2>&1; then
        echo "$tb FAIL (build, see $build/$tb/build.log)"
        failed=1
        continue
    fi
    "$build/$tb/$tb" > "$build/$tb/run.log" 2>&1
    status=$?
    verdict=$(grep -E "^$tb (PASS|FAIL)" "$build/$tb/run.log" | tail -n 1)
    if [ $status -ne 0 ] || grep -q "%Error" "$build/$tb/run.log" || ! grep -q "^$tb PASS" <<< "$verdict"; then
        echo "$tb FAIL (${verdict:-no verdict}, see $build/$tb/run.log)"
        failed=1
    else
        echo "$verdict"
    fi
done
exit $failed
