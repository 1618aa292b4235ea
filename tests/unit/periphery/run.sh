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
sources[tb_template_reset]="ppm_reg_file.sv ppm_correlator.sv ppm_sram_1p.sv ppm_clock_gate.sv ppm_reset_sync.sv"
sources[tb_reset_start]=$(cd "$rtl" && echo *.sv)

declare -A options
options[tb_reset_start]="--x-initial unique"

# RUNS
# One line a run: its log name, then its plusargs. A bench not named here runs once.
runs_of() {
    case "$1" in
        tb_reset_start)
            for start in clk reg_clk; do
                for seed in $(seq 1 1000); do
                    echo "${start}_$seed +start=$start +verilator+rand+reset+2 +verilator+seed+$seed"
                done
            done
            ;;
        *)
            echo "run"
            ;;
    esac
}

# A run passes with exit status 0, no %Error and the bench's PASS line as its last verdict.
run_passes() {
    local tb=$1 log=$2 status=$3
    local verdict
    verdict=$(grep -E "^$tb (PASS|FAIL)" "$log" | tail -n 1)
    [ "$status" -eq 0 ] && ! grep -q "%Error" "$log" && grep -q "^$tb PASS" <<< "$verdict"
}

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(tb_frame_bus tb_bin_input tb_ebuf tb_reg_port tb_template_reset tb_reset_start)
fi

failed=0
for tb in "${tests[@]}"; do
    files=()
    for f in ${sources[$tb]}; do
        files+=("$rtl/$f")
    done
    mkdir -p "$build/$tb"
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style ${options[$tb]:-} \
            --top-module "$tb" --Mdir "$build/$tb" -o "$tb" \
            "${kit[@]}" "${files[@]}" "$here/$tb.sv" > "$build/$tb/build.log" 2>&1; then
        echo "$tb FAIL (build, see $build/$tb/build.log)"
        failed=1
        continue
    fi
    count=0
    missed=()
    while read -r name args; do
        count=$((count + 1))
        "$build/$tb/$tb" $args < /dev/null > "$build/$tb/$name.log" 2>&1
        status=$?
        if ! run_passes "$tb" "$build/$tb/$name.log" $status; then
            missed+=("$name")
        fi
    done < <(runs_of "$tb")
    if [ "$count" -eq 1 ]; then
        verdict=$(grep -E "^$tb (PASS|FAIL)" "$build/$tb/run.log" | tail -n 1)
        if [ ${#missed[@]} -ne 0 ]; then
            echo "$tb FAIL (${verdict:-no verdict}, see $build/$tb/run.log)"
            failed=1
        else
            echo "$verdict"
        fi
    elif [ ${#missed[@]} -ne 0 ]; then
        echo "$tb FAIL (${#missed[@]} of $count runs: ${missed[*]}, logs in $build/$tb)"
        failed=1
    else
        echo "$tb PASS ($count runs)"
    fi
done
exit $failed
