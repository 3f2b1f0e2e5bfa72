#!/bin/bash
# Reference and job file for an equivalence check of one level
# Arguments: top, work folder, sources, black boxes, outputs that the netlist
# lacks, clocks
set -euo pipefail
top=$1
work=$(realpath "$2")
sources=$3
boxes=$4
removed=$5
clocks=($6)
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

lib_args=()
lib_list=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    lib=$(ls $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)
    lib_args+=(--lib "$lib")
    lib_list+=("'$lib'")
  done
  lib=$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lib_args+=(--lib "$lib")
  lib_list+=("'$lib'")
done
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_64x256; do
  lib_args+=(--lib "$libs/$macro.lib")
  lib_list+=("'$libs/$macro.lib'")
done
box_args=()
for box in $boxes; do
  box_args+=(--blackbox "$box")
done
for port in $removed; do
  box_args+=(--remove-port "$port")
done

gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $sources > "$work/ref.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(printf "'%s'," "${clocks[@]}" | sed 's/,$//')]
constants: {scan_en: 0}
budget_wall_s: 1200
threads: 8
report_json: 'report.json'
log_file: 'check.log'
JOB

# With two clocks the pulse rule has to go, so glitches and crossings are
# left to the crossing check of sign-off.
if [ ${#clocks[@]} -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi
