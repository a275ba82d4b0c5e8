#!/bin/sh
# Equivalence of two final netlists with eqcheck: FOLDER GOLDEN.v CANDIDATE.v
#
# Both netlists carry the same stitched chains, so nothing is held: scan_en,
# test_mode and the scan ports are compared with the rest. Registers are
# paired one to one by name, which is what an ECO that keeps the logic leaves.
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
JOB
cd "$folder"
eqcheck --config job.yaml
