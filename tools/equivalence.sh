#!/bin/bash
set -euo pipefail
results=$1
top=$2
netlist=$3
shift 3

# eqcheck refuses paths through symbolic links and inputs in its working folder
work=$(realpath -m "$results")/equivalence
rm -rf "$work"
mkdir -p "$work/rtl_synth/inputs" "$work/synth_layout/inputs"

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -n 1)")
  done
done
for macro in fakeram_256x128 fakeram7_256x32 fakeram_256x64; do
  libs+=("$lib_dir/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
quoted_libs=$(printf "'%s', " "${libs[@]}")

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/rtl_synth/inputs/reference.findings" -o "$work/rtl_synth/inputs/reference.v" "$@"
python3 tools/drop_ports.py "$results/synth.v" "$work/rtl_synth/inputs/synth.v" scan_out
cp -r "$results/synth_hints" "$work/rtl_synth/inputs/hints"
cp "$work/rtl_synth/inputs/synth.v" "$work/rtl_synth/inputs/reference.v.boxes" "$work/synth_layout/inputs/"
python3 tools/drop_ports.py "$netlist" "$work/synth_layout/inputs/layout.v" scan_out
# Spare cells have no partner in the synthesized netlist; the copy leaves them out only if nothing
# functional reads them. After a metal change the spares that it used stay, each flop under the
# name of the register that it takes, from the change's map.
spare_map=()
if [ -n "${EQUIVALENCE_SPARE_MAP:-}" ]; then
  spare_map=(--map "$EQUIVALENCE_SPARE_MAP" --synth "$work/synth_layout/inputs/synth.v")
fi
python3 scripts/drop_spares.py "${spare_map[@]}" "$work/synth_layout/inputs/layout.v" "$work/synth_layout/inputs/layout.v"

# RTL against the synthesized netlist, guided by the synthesis hints
cat > "$work/rtl_synth/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/synth.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
hints: ['inputs/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIVALENCE_THREADS:-8}
budget_wall_s: 900
JOB
# the hints name the keys that their job needs, such as clock_gates: as_enables
sed -n 's/^# the job needs //p' "$work/rtl_synth/inputs/hints/hints.lec" >> "$work/rtl_synth/job.yaml"

# Synthesized netlist against the placed one, register by register. After a metal change the layout
# holds the frozen RTL's synthesis and the golden is the changed RTL's, and the two code the states
# that no reset reaches differently in five registers of the group reader, so that comparison runs
# from a reset with registers free.
registers_rule="registers: paired"
if [ -n "${EQUIVALENCE_SPARE_MAP:-}" ]; then
  registers_rule=$'mode: replace\nreset: {rst_n: 0, s_axi_aresetn: 0}\nreset_cycles: 3'
fi
cat > "$work/synth_layout/job.yaml" <<JOB
input_paths:
  - ['inputs/synth.v', 'inputs/reference.v.boxes']
  - ['inputs/layout.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
$registers_rule
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_R']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIVALENCE_THREADS:-8}
budget_wall_s: 600
JOB

for job in synth_layout rtl_synth; do
  (cd "$work/$job" && eqcheck --config job.yaml)
done
