#!/bin/sh
# usage: scripts/scan_flush.sh [--swap] [NETLIST [CHAIN_LIST]]

cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

swap=0
if [ "${1:-}" = "--swap" ]; then
    swap=1
    shift
fi
netlist=${1:-build/freeport_azr/6_final.v}
chain_list=${2:-$(dirname "$netlist")/scan_chains.txt}
out=build/scan/$(basename "$(dirname "$netlist")")
bank_master=RM_IHPSG13_1P_512x32_c2_bm_bist
if [ "${LEVEL:-}" = freeport_azr_wide ]; then
    out=$(dirname "$netlist")/scan
    bank_master=RM_IHPSG13_1P_1024x32_c2_bm_bist
fi
mkdir -p "$out"

for tool in iverilog vvp yosys awk; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Cells are modelled from their Liberty functions and the SRAMs are black boxes. The kit's own
# models change Q in the same delta as the clock, so a flop behind more clock buffers takes its
# neighbour's new value and a chain looks shorter than it is.
yosys -q -l "$out/cells.log" -p "
    read_liberty -ignore_miss_func -ignore_miss_dir $liberty
    read_liberty -lib $sram/${bank_master}_typ_1p20V_25C.lib
    read_liberty -lib $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
    opt_clean
    write_verilog -noattr $out/cells.v
    write_verilog -noattr -blackboxes $out/srams.v
" >/dev/null || fail "yosys could not write the cell models (see $out/cells.log)"

# Bad input, which must fail: a copy of the netlist in which the scan inputs of the flops at
# one third and two thirds of the file are exchanged.
if [ $swap = 1 ]; then
    awk '
        FNR == NR { if (index($0, ".SCD(")) count++; next }
        FNR == 1 { first = int(count / 3); second = int(2 * count / 3) }
        index($0, ".SCD(") {
            seen++
            if (seen == first || seen == second) {
                lead[seen] = substr($0, 1, index($0, ".SCD(") + 4)
                rest = substr($0, index($0, ".SCD(") + 5)
                match(rest, /\)(,|\);)[ \t]*$/)
                net[seen] = substr(rest, 1, RSTART - 1)
                tail[seen] = substr(rest, RSTART)
                line[seen] = FNR
            }
        }
        { text[FNR] = $0 }
        END {
            if (count < 3) exit 1
            text[line[first]] = lead[first] net[second] tail[first]
            text[line[second]] = lead[second] net[first] tail[second]
            for (i = 1; i <= FNR; i++) print text[i]
            printf "swapped the scan inputs %s and %s\n", net[first], net[second] >"/dev/stderr"
        }
    ' "$netlist" "$netlist" >"$out/swapped.v" || fail "could not make the swapped netlist"
    netlist=$out/swapped.v
fi

# The chain list has a line "chain N scan_in[N] scan_out[N] CLOCK EDGE LENGTH" for each chain,
# followed by its flops from scan_in to scan_out, one a line. Each must be a scan flop of the
# netlist, listed once, and the lengths are then expected. Without a list they are measured.
flops=$(grep -c '^ *sg13g2_sdf[a-z0-9_]* ' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
limit=$((flops + 100))
lengths=""
source="lengths measured, no chain list"
if [ -f "$chain_list" ]; then
    lengths=$(awk '
        FNR == NR {
            if ($1 ~ /^sg13g2_sdf/) { name = $2; gsub(/\\/, "", name); flop[name] = 1 }
            next
        }
        $1 == "chain" && NF == 7 { chain = $2; header[chain] = $7; count[chain] = 0; next }
        NF == 0 { next }
        {
            name = $1
            gsub(/\\/, "", name)
            if (chain == "") { print "flop before the first chain line: " $1 >"/dev/stderr"; bad++ }
            if (!(name in flop)) { print "not a scan flop of the netlist: " $1 >"/dev/stderr"; bad++ }
            if (name in listed) { print "listed twice: " $1 >"/dev/stderr"; bad++ }
            listed[name] = 1
            count[chain]++
        }
        END {
            for (c = 0; c < 8; c++) {
                if (!(c in header)) { print "no chain " c >"/dev/stderr"; bad++ }
                else if (header[c] != count[c]) { print "chain " c " lists " count[c] " flops under a length of " header[c] >"/dev/stderr"; bad++ }
                printf "+length%d=%d ", c, count[c]
            }
            exit (bad > 0)
        }
    ' "$netlist" "$chain_list" 2>"$out/chain_list.txt") || { head -5 "$out/chain_list.txt"; fail "$chain_list does not match $netlist"; }
    longest=0
    for length in $lengths; do
        [ "${length#*=}" -gt $longest ] && longest=${length#*=}
    done
    limit=$((longest + 100))
    source="lengths from $chain_list"
fi

iverilog -g2012 -s scan_flush_tb -o "$out/flush.vvp" \
    tests/scan/scan_flush_tb.sv tests/scan/clock_gate_cells.v "$out/cells.v" "$out/srams.v" "$netlist" \
    >"$out/compile.log" 2>&1 || { head -20 "$out/compile.log"; fail "iverilog failed (see $out/compile.log)"; }

vvp -n "$out/flush.vvp" $lengths "+flops=$flops" "+limit=$limit" >"$out/flush.log" 2>&1
status=$?
grep -e '^SCAN chain' -e '^SCAN FAIL' "$out/flush.log"
if [ $status -ne 0 ] || grep -q '^SCAN FAIL' "$out/flush.log" || ! grep -q '^SCAN PASS' "$out/flush.log"; then
    fail "$netlist, $flops scan flops, $source (log in $out/flush.log)"
fi
echo "$(grep '^SCAN PASS' "$out/flush.log"), $flops scan flops, $source"
