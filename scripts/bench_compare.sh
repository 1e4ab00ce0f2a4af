#!/bin/bash
# usage: scripts/bench_compare.sh [--bench FILE] DESIGN_FILE OUT
#        scripts/bench_compare.sh --logs REFERENCE_LOGS NEW_LOGS [BINS]

set -eu -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "COMPARE FAIL $*"
    exit 1
}

RELEASE=dbafdbf
THREADS=4

# run by run: verdict, errors, lines and samples checked, cycles, figures, and the whole log less
# Verilator's closing report
compare_logs() {
    python3 - "$@" <<'EOF'
import hashlib, os, re, sys

reference, new, bins, table = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

def digest(path):
    with open(path, errors="replace") as log:
        text = [line.rstrip("\n") for line in log]
    body = [line for line in text if not re.match(r"- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)", line)]
    while body and body[-1] == "":
        body.pop()
    summary = next((line for line in body if " lines checked, " in line), "")
    numbers = re.findall(r"-?\d+", summary)
    lines = int(numbers[0]) if numbers else -1
    cycles = int(numbers[2]) if len(numbers) > 2 else -1
    seconds = next((line.split("walltime ")[1].split(" ")[0] for line in text if "walltime " in line), "-")
    return {
        "verdict": body[-1] if body else "(empty)",
        "errors": sum(1 for line in body if line.startswith("BENCH FAIL") or "%Error" in line),
        "lines": lines,
        "samples": lines * bins if lines >= 0 else -1,
        "cycles": cycles,
        "figures": "; ".join(line[len("FIGURE "):] for line in body if line.startswith("FIGURE ")) or "-",
        "body": hashlib.sha256("\n".join(body).encode()).hexdigest(),
        "seconds": seconds,
    }

runs = sorted(name[:-4] for name in os.listdir(reference) if name.endswith(".log"))
extra = sorted(name[:-4] for name in os.listdir(new) if name.endswith(".log") and name[:-4] not in runs)
fields = ["verdict", "errors", "samples", "cycles", "figures", "body"]
rows = []
failed = False
for run in runs + extra:
    old = digest(os.path.join(reference, run + ".log")) if run in runs else None
    now = digest(os.path.join(new, run + ".log")) if os.path.exists(os.path.join(new, run + ".log")) else None
    if old is None or now is None:
        rows.append((run, "missing", "", "", "", "", "", "", ""))
        print(f"FAIL {run}: log missing on one side")
        failed = True
        continue
    differ = [field for field in fields if old[field] != now[field]]
    for field in differ:
        print(f"FAIL {run}: {field} {old[field]} against {now[field]}")
    if old["verdict"] != "BENCH PASS" or now["verdict"] != "BENCH PASS":
        print(f"FAIL {run}: verdict {old['verdict']} and {now['verdict']}")
        differ.append("verdict")
    failed |= bool(differ)
    rows.append((run, now["verdict"], f"{old['errors']}/{now['errors']}", f"{old['samples']}/{now['samples']}",
                 f"{old['cycles']}/{now['cycles']}", now["figures"] if old["figures"] == now["figures"] else
                 f"{old['figures']} / {now['figures']}", "same" if old["body"] == now["body"] else "differs",
                 f"{old['seconds']}/{now['seconds']}", "differs" if differ else "same"))

header = ("Run", "Verdict", "Errors", "Samples", "Cycles", "Figures", "Log", "Seconds", "Result")
widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
with open(table, "w") as out:
    rule = "  ".join("=" * width for width in widths)
    out.write(rule + "\n" + "  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))).rstrip() + "\n" + rule + "\n")
    for row in rows:
        out.write("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(header))).rstrip() + "\n")
    out.write(rule + "\n")
print(open(table).read(), end="")
sys.exit(1 if failed else 0)
EOF
}

if [ "${1:-}" = "--logs" ]; then
    [ $# -ge 3 ] || fail "--logs needs two log folders"
    compare_logs "$2" "$3" "${4:-512}" "$3/table.txt" || fail "the logs of $3 differ from those of $2"
    echo "COMPARE PASS $3"
    exit 0
fi

bench=tb/freeport_azr_tb.sv
if [ "${1:-}" = "--bench" ]; then
    [ -f "${2:-}" ] || fail "--bench needs a file"
    bench=$2
    shift 2
fi
[ $# -eq 2 ] || fail "usage: scripts/bench_compare.sh [--bench FILE] DESIGN_FILE OUT"
design=$1
out=$2
[ -f "$design" ] || fail "no design file $design"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in verilator git python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# design file: RTL, macros, defines, bench, plusargs and the first clock's period
read_design() {
    python3 -c "import json, sys; d = json.load(open('$design')); $1" || fail "cannot read $design"
}
rtl=$(read_design "print(' '.join(d['files']))")
macros=$(read_design "print(' '.join(d['macros']))")
defines=$(read_design "print(' '.join(d.get('defines') or []))")
top=$(read_design "print(d['bench']['top'])")
period=$(read_design "print(d['clocks'][0]['period_ns'])")
case " $defines " in
    *" FREEPORT_AZR_REVB "*) fail "release 1.5 has no bench for FREEPORT_AZR_REVB" ;;
esac
bins=512
case " $defines " in
    *" FREEPORT_AZR_WIDE "*) bins=1024 ;;
esac

models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $macros; do
    models="$models $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$macro.v"
done
for file in $rtl $models; do
    [ -f "$file" ] || fail "missing source $file"
done

rm -rf "$out"
mkdir -p "$out/reference/tb" "$out/reference/model" "$out/new/tb" "$out/new/model"

# The kit's model of the clock-gate cell rests on a UDP with timing checks, so the cell is
# modelled here from its Liberty function, a latch open while CLK is low.
cat > "$out/cells.sv" <<'CELLS'
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE || SCE;
  assign GCLK = CLK && enable;
endmodule
CELLS
models="$models $out/cells.sv"

# release 1.5's sources beside the working tree's
git show "$RELEASE:tb/freeport_azr_tb.sv" > "$out/reference/tb/freeport_azr_tb.sv" || fail "no bench in $RELEASE"
git show "$RELEASE:model/azr_model_pkg.sv" > "$out/reference/model/azr_model_pkg.sv" || fail "no model in $RELEASE"
cp "$bench" "$out/new/tb/freeport_azr_tb.sv"
cp model/azr_model_pkg.sv "$out/new/model/azr_model_pkg.sv"

# both builds as sign-off's, on THREADS cores together
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
    --top-module $top -j $((THREADS / 2))"
for define in $defines; do
    flags="$flags -D$define"
done
for side in reference new; do
    verilator $flags --Mdir "$out/$side/obj" -o bench $models $rtl \
        "$out/$side/model/azr_model_pkg.sv" "$out/$side/tb/freeport_azr_tb.sv" > "$out/$side/build.log" 2>&1 &
done
status=0
for side in reference new; do
    wait -n || status=1
done
[ $status -eq 0 ] || fail "a build failed (see $out/reference/build.log and $out/new/build.log)"

# every run from the project's root, named as sign-off names it
mkdir -p "$out/reference/logs" "$out/new/logs"
read_design "print('\n'.join(d['bench']['plusargs']))" | while read -r plusargs; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    for side in reference new; do
        echo "$out/$side/obj/bench +verilator+seed+1 $plusargs +period_ns=$period > $out/$side/logs/$name.log 2>&1"
    done
done > "$out/runs.txt"
xargs -P "$THREADS" -I{} sh -c "exec {}" < "$out/runs.txt" || true

compare_logs "$out/reference/logs" "$out/new/logs" "$bins" "$out/table.txt" \
    || fail "the new bench differs from release 1.5's with defines: ${defines:-none}"
echo "COMPARE PASS $design (defines: ${defines:-none})"
