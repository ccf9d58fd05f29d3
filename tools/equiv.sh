#!/usr/bin/env bash
set -euo pipefail

level=$1
netlist=$2
root=$(pwd)
out=$(realpath -m "${3:-build/$level/equiv}")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
platform=$FLOW_HOME/platforms/asap7
stages=$(realpath -m "build/$level/synth/stages")

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below.
rm -rf "$out"
mkdir -p "$out/in/lib"

libs=()
for vt in RVT LVT SLVT; do
  for part in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    gzip -dc "$platform/lib/NLDM/asap7sc7p5t_$part.lib.gz" > "$out/in/lib/$part.lib"
    libs+=("$out/in/lib/$part.lib")
  done
  cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$out/in/lib/"
  libs+=("$out/in/lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeregfile_128x64 fakeram_256x128 fakeram_256x64; do
  cp "$platform/lib/NLDM/$macro.lib" "$out/in/lib/"
  libs+=("$out/in/lib/$macro.lib")
done

# NETLIST
# A layout is written out as Verilog first, without fill and tap cells.
case $netlist in
  *.def)
    cat > "$out/in/write_netlist.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_\${tag}_1x_220121a.lef }
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} { read_lef $platform/lef/\$macro.lef }
read_def $(realpath "$netlist")
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {TAPCELL*} [[\$inst getMaster] getName]] || [string match {FILLER*} [[\$inst getMaster] getName]] || [string match {DECAP*} [[\$inst getMaster] getName]]} {
    odb::dbInst_destroy \$inst
  }
}
write_verilog $out/in/layout.v
TCL
    laypnr -no_init -no_splash -exit -threads "$threads" "$out/in/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
    source_netlist=$out/in/layout.v
    ;;
  *)
    source_netlist=$(realpath "$netlist")
    ;;
esac

# Scan outputs are compared in neither design once the chains are stitched:
# they leave the reference, and a copy of the netlist loses the ports.
remove=()
if grep -q '\bSDFH' "$source_netlist"; then
  remove=(--remove-port scan_out)
  python3 "$root/tools/drop_ports.py" "$source_netlist" "$level" scan_out > "$out/in/net.v"
else
  cp "$source_netlist" "$out/in/net.v"
fi

# REFERENCE
files=$(python3 -c "import json,sys; print(' '.join(json.load(open('designs/$level.json'))['files']))")
boxes=()
clocks="'clk_core'"
if [ "$level" = cfe_top ]; then
  boxes=(--blackbox cfe_link)
fi
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_words[@]}" "${boxes[@]}" "${remove[@]}" \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" $files > "$out/ref.log" 2>&1

# An x of the RTL (a read past an array's end, say) lets the netlist take
# any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$out/in/ref.findings"; then
  golden_x=dont_care
fi

cp -r "$stages" "$out/in/stages"
lib_list=$(printf "'in/lib/%s', " "${libs[@]##*/}")
sed -e "s|@TOP@|$level|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
    "$root/tools/equiv_job.yaml" > "$out/job.yaml"

# PROOF
cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck exit $status ($level, $netlist)"
exit $status
