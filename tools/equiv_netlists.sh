#!/usr/bin/env bash
set -euo pipefail

# A netlist against the netlist it was changed from, register by register:
# an ECO that changes only sizes, thresholds and buffers keeps every register
# and its name. Blocks (the partition, the memories) are compared at their
# pins from their Liberty views, listed in EQUIV_BOXES.
level=$1
golden=$2
candidate=$3
out=$(realpath -m "$4")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
platform=$FLOW_HOME/platforms/asap7

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below.
rm -rf "$out"
mkdir -p "$out/in/lib"

libs=()
for vt in RVT LVT SLVT; do
  for part in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    gzip -dc "$platform/lib/NLDM/asap7sc7p5t_$part.lib.gz" > "$out/in/lib/$part.lib"
    libs+=("$part.lib")
  done
  cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$out/in/lib/"
  libs+=("asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeregfile_128x64 fakeram_256x128 fakeram_256x64; do
  cp "$platform/lib/NLDM/$macro.lib" "$out/in/lib/"
  libs+=("$macro.lib")
done
for box in ${EQUIV_BOXES:-}; do
  cp "$box" "$out/in/lib/box_$(basename "$box")"
  libs+=("box_$(basename "$box")")
done

cp "$golden" "$out/in/golden.v"
cp "$candidate" "$out/in/net.v"
lib_list=$(printf "'in/lib/%s', " "${libs[@]}")
cat > "$out/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/net.v']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: strict
registers: paired
clock: ['clk_core']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: $threads
YAML

# PROOF
cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck exit $status ($level, $candidate against $golden)"
exit $status
