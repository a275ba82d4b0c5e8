#!/bin/sh
# Equivalence of two final netlists with eqcheck: FOLDER GOLDEN.v CANDIDATE.v
#
# Both netlists carry the same stitched chains, so nothing is held: scan_en,
# test_mode and the scan ports are compared with the rest. Registers are
# paired one to one by name, which is what an ECO that keeps the logic leaves.
# With HOLD_SCAN=1 the golden is a netlist without chains: scan_en is held
# low and scan_out reads zero in both copies, so the chains are not compared.
# The chains give synchronizers' first stages a reader that the golden lacks,
# so the pulse rule is off, as for the equivalence against the RTL.
# With GATES_AS_ENABLES=1 the candidate's library clock gates stand for the
# enables of the registers behind them, so that a netlist with gates compares
# with one that holds the same registers behind muxes. With the pulse rule on,
# eqcheck gave no answer (exit 2): it would not take the first gate it met,
# u_delay_tracker.shift_gate, for an enable, by a rule on where a gate's clock
# and enable may come from. The rule is off there too, so glitches on gated
# clocks are left to the gate cell and to timing's gating checks.
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below.
set -e
folder=$(readlink -f "$1")
golden=$2
candidate=$3

for netlist in "$golden" "$candidate"; do
    if [ ! -s "$netlist" ]; then
        echo "eqcheck_netlists: no netlist at $netlist" >&2
        exit 1
    fi
done
if [ -z "$SRAM_MACROS" ]; then
    echo "eqcheck_netlists: SRAM_MACROS is empty, so the memories would have no library" >&2
    exit 1
fi

# The one module of a flat netlist
top_of() {
    modules=$(sed -n 's/^ *module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$1")
    if [ "$(echo "$modules" | wc -w)" -ne 1 ]; then
        echo "eqcheck_netlists: $1 holds modules '$modules', not one" >&2
        exit 1
    fi
    echo "$modules"
}
golden_top=$(top_of "$golden")
candidate_top=$(top_of "$candidate")

kit=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="'$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in $SRAM_MACROS; do
    libs="$libs, '$srams/${macro}_slow_1p08V_125C.lib'"
done

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"
held=""
if [ "${HOLD_SCAN:-0}" = 1 ]; then
    for copy in "$folder/in/golden.v" "$folder/in/candidate.v"; do
        awk 'header { print; if ($0 ~ /\);/) header = 0; next }
             /^ *output (\[7:0\] )?scan_out;/ { print; print "  wire [7:0] scan_out_unread;"; print "  assign scan_out = 8'"'"'b0;"; next }
             { gsub(/scan_out\[/, "scan_out_unread["); print }' header=1 "$copy" > "$copy.held"
        mv "$copy.held" "$copy"
        if [ "$(grep -c 'assign scan_out = ' "$copy")" != 1 ]; then
            echo "eqcheck_netlists: no scan_out port to hold in $copy" >&2
            exit 1
        fi
    done
    held="constants: {scan_en: 0}
control_rule: off"
fi

gates=""
if [ "${GATES_AS_ENABLES:-0}" = 1 ]; then
    gates="clock_gates: as_enables
control_rule: off"
fi

cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: [$libs]
registers: paired
clock: ['clk', 'reg_clk']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_BUDGET_S:-1800}
$held
$gates
JOB
cd "$folder"
eqcheck --config job.yaml
