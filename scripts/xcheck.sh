#!/bin/sh
# usage: scripts/xcheck.sh [--netlist NETLIST] [+plusarg ...]

cd "$(dirname "$0")/.." || exit 1
out=build/xcheck
mkdir -p "$out"

fail() {
    echo "XCHECK FAIL $*"
    exit 1
}

# a gate-level netlist in place of the RTL
netlist=""
if [ "${1:-}" = "--netlist" ]; then
    netlist=$2
    shift 2
fi

for tool in iverilog vvp yosys python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"

    # The kit's cell models lose bits behind a clock tree in zero-delay simulation, so the
    # cells are modelled from their Liberty functions, as in the scan flush.
    yosys -q -l "$out/cells.log" -p "
        read_liberty -ignore_miss_func -ignore_miss_dir $liberty
        opt_clean
        write_verilog -noattr $out/cells.v
    " >/dev/null || fail "yosys could not write the cell models (see $out/cells.log)"
    sources="$netlist $out/cells.v tests/scan/clock_gate_cells.v"
    set -- "$@" +netlist
else
    rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
        || fail "cannot read the file list of design.json"

    # Icarus cannot write a bit of a packed array element with a variable index, which the
    # multiplier rows of mac_array do, so that module is taken through yosys into plain Verilog.
    # It is elaborated at the top's default TAPS, which the bench uses, and keeps the parameter
    # only so that the top's instance still binds.
    taps=$(sed -n 's/^ *parameter int TAPS = \([0-9]*\).*/\1/p' rtl/freeport_azr.sv)
    [ -n "$taps" ] || fail "no default TAPS in rtl/freeport_azr.sv"
    yosys -q -l "$out/mac_array.log" -p "
        read_liberty -lib $liberty
        read_slang rtl/clock_gate.sv rtl/mac_array.sv --top mac_array -G TAPS=$taps
        proc
        opt_clean
        write_verilog -noattr $out/mac_array_flat.v
    " >/dev/null || fail "yosys could not convert mac_array (see $out/mac_array.log)"
    sed "/^module mac_array(/a\\  parameter TAPS = $taps;" "$out/mac_array_flat.v" >"$out/mac_array.v"

    sources=""
    for file in $rtl; do
        case $file in
            rtl/mac_array.sv) sources="$sources $out/mac_array.v" ;;
            *) sources="$sources $file" ;;
        esac
    done
    sources="$sources $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
fi

iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv $sources \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    >"$out/compile.log" 2>&1 || { grep -v "sorry:" "$out/compile.log" | head -20; fail "iverilog failed (see $out/compile.log)"; }

# The plusargs go to every run (+skip_reset=dsp, +reset_ns=1 and the like).
# Three runs side by side, the clk_fab phase differing so that the resets meet the clocks
# differently. On a netlist the staggered orders leave toggles and set-only flags that sampled the
# unreset domain at X for good, where silicon settles, so only the resets together are judged.
runs="together:5.3 fab_then_dsp:1.1 dsp_then_fab:13.7"
[ -n "$netlist" ] && runs="together:5.3"
rm -f "$out"/*.status
for run in $runs; do
    order=${run%:*}
    (
        vvp -n "$out/xcheck.vvp" "$@" "+order=$order" "+fab_phase_ns=${run#*:}" >"$out/$order.log" 2>&1
        echo $? >"$out/$order.status"
    ) &
done
wait

failed=""
for run in $runs; do
    order=${run%:*}
    log=$out/$order.log
    # RTL assertions count from the time both domains are known
    errors=$(sed -n '/^XCHECK armed/,$p' "$log" | grep -c '^ERROR')
    if [ "$(cat "$out/$order.status")" != 0 ] || [ "$errors" -ne 0 ] || grep -q '^XCHECK FAIL' "$log" || ! grep -q '^XCHECK PASS' "$log"; then
        failed="$failed $order"
        grep -m 3 '^XCHECK FAIL' "$log"
        sed -n '/^XCHECK armed/,$p' "$log" | grep -m 3 '^ERROR'
    fi
done

if [ -n "$failed" ]; then
    echo "XCHECK FAIL in$failed (logs in $out)"
    exit 1
fi
for run in $runs; do
    cat "$out/${run%:*}.log"
done | awk -v design="${netlist:-RTL}" '
    /^XCHECK PASS/ { order = $4; sub(/:$/, "", order); orders = orders sep order; sep = " "; dsp += $5; fab += $8; reads += $12 }
    END { printf "XCHECK PASS %s (%s): %d clk_dsp and %d clk_fab cycles, %d register reads, no unknown control output\n", design, orders, dsp, fab, reads }
'
