#!/bin/sh
# usage: scripts/xcheck.sh [--netlist NETLIST] [--out DIR] [+plusarg ...]

cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "XCHECK FAIL $*"
    exit 1
}

# a gate-level netlist in place of the RTL
netlist=""
out=""
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) [ -n "${2:-}" ] || fail "--netlist needs a file"; netlist=$2; shift 2 ;;
        --out) [ -n "${2:-}" ] || fail "--out needs a folder"; out=$2; shift 2 ;;
        --*) fail "unknown option $1" ;;
        *) break ;;
    esac
done
if [ -z "$out" ]; then
    out=build/xcheck
    [ -n "$netlist" ] && out=build/xcheck-gates
fi
mkdir -p "$out"

for tool in iverilog vvp yosys python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bank_master=RM_IHPSG13_1P_512x32_c2_bm_bist
design=design.json
case "${LEVEL:-}" in
    freeport_azr_wide)
        bank_master=RM_IHPSG13_1P_1024x32_c2_bm_bist
        design=designs/freeport_azr_wide.json ;;
    freeport_azr_revb | freeport_azr_revb_fast)
        design=designs/freeport_azr_revb.json ;;
esac
defines=$(python3 -c "import json; print(' '.join('-D' + name for name in json.load(open('$design')).get('defines', [])))") \
    || fail "cannot read the defines of $design"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for file in $cells; do
    [ -f "$file" ] || fail "no cell model $file"
done

if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    sources="$netlist $cells"
    set -- "$@" +netlist
else
    rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") \
        || fail "cannot read the file list of $design"

    # Icarus cannot write a bit of a packed array element with a variable index, which the
    # multiplier rows of mac_array do, so that module is taken through yosys into plain Verilog.
    # It is elaborated at the top's default TAPS, which the bench uses, and keeps the parameter
    # only so that the top's instance still binds.
    taps=$(sed -n 's/^ *parameter int TAPS = \([0-9]*\).*/\1/p' rtl/freeport_azr.sv)
    [ -n "$taps" ] || fail "no default TAPS in rtl/freeport_azr.sv"
    yosys -q -l "$out/mac_array.log" -p "
        read_liberty -lib $liberty
        read_slang $defines rtl/clock_gate.sv rtl/mac_array.sv --top mac_array -G TAPS=$taps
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
    sources="$sources $cells"
fi

iverilog -g2012 -DFUNCTIONAL $defines -s xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv $sources \
    "$kit/sg13g2_sram/verilog/$bank_master.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    >"$out/compile.log" 2>&1 || { grep -v "sorry:" "$out/compile.log" | head -20; fail "iverilog failed (see $out/compile.log)"; }

# runs as order:release gap:clk_fab phase, in ns
# The gaps are 0, 1, 3 and 8 clk_fab periods and one long gap, and the clk_fab phase differs from
# run to run so that the releases meet the clock edges differently.
runs="together:0:5.3
dsp_then_fab:16:1.1 dsp_then_fab:48:13.7 dsp_then_fab:128:7.9 dsp_then_fab:1000:3.3
fab_then_dsp:16:9.6 fab_then_dsp:48:2.2 fab_then_dsp:128:11.4 fab_then_dsp:1000:1.1"

# STATUS bits that the netlist runs leave unjudged, by run. Each is gate-level pessimism that is
# traced to its gate in the Verification document, and the bench fails if the bit turns out known.
excluded="fab_then_dsp_1000:tables_ready"

# four runs at a time; the plusargs go to every run (+skip_reset=dsp, +reset_ns=1 and the like)
rm -f "$out"/*.status "$out"/run_*.log
count=0
for run in $runs; do
    order=${run%%:*}
    rest=${run#*:}
    gap=${rest%%:*}
    name=${order}_$gap
    exclude=none
    if [ -n "$netlist" ]; then
        for entry in $excluded; do
            [ "${entry%%:*}" = "$name" ] && exclude=${entry#*:}
        done
    fi
    (
        vvp -n "$out/xcheck.vvp" "$@" "+order=$order" "+gap_ns=$gap" "+fab_phase_ns=${rest#*:}" "+exclude=$exclude" >"$out/run_$name.log" 2>&1
        echo $? >"$out/$name.status"
    ) &
    count=$((count + 1))
    [ $((count % 4)) -eq 0 ] && wait
done
wait

failed=""
for run in $runs; do
    order=${run%%:*}
    rest=${run#*:}
    name=${order}_${rest%%:*}
    log=$out/run_$name.log
    [ -f "$out/$name.status" ] || fail "run $name left no status"
    # RTL assertions count from the time both domains are known
    errors=$(sed -n '/^XCHECK armed/,$p' "$log" | grep -c '^ERROR')
    if [ "$(cat "$out/$name.status")" != 0 ] || [ "$errors" -ne 0 ] || grep -q '^XCHECK FAIL' "$log" || ! grep -q '^XCHECK PASS' "$log"; then
        failed="$failed $name"
        grep -m 3 '^XCHECK FAIL' "$log"
        sed -n '/^XCHECK armed/,$p' "$log" | grep -m 3 '^ERROR'
    fi
    grep '^XCHECK EXCLUDED' "$log"
done

if [ -n "$failed" ]; then
    echo "XCHECK FAIL in$failed (logs in $out)"
    exit 1
fi
for run in $runs; do
    order=${run%%:*}
    rest=${run#*:}
    cat "$out/run_${order}_${rest%%:*}.log"
done | awk -v design="${netlist:-RTL}" '
    /^XCHECK PASS/ { runs++; dsp += $5; fab += $8; reads += $12 }
    /^XCHECK EXCLUDED/ { excluded++ }
    END {
        printf "XCHECK PASS %s (%d runs): %d clk_dsp and %d clk_fab cycles, %d register reads, no unknown control output", design, runs, dsp, fab, reads
        if (excluded) printf ", %d exclusion(s) listed above", excluded
        printf "\n"
    }
'
