#!/bin/sh
# Equivalence of the placed netlist against the RTL with eqcheck.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. The RTL reads
# past the end of two short arrays, which its reference writes as x, so an x
# of the reference may take any value.
set -e
folder=$(readlink -f "$1")
netlist=$2
stages=$3
shift 3
kit=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $SRAM_MACROS; do
    libs="$libs $srams/${macro}_slow_1p08V_125C.lib"
done

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top loimaa $lib_flags -G DENSE_TAPS="$DENSE_TAPS" --remove-port scan_out \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'loimaa'
verilog_design2_top: 'loimaa'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_BUDGET_S:-1800}
JOB
cd "$folder"
eqcheck --config job.yaml
