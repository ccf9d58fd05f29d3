#!/bin/sh
set -e
. "$(dirname "$0")/setup.sh"
seed=${SEED:-1}
trials=${TRIALS:-2000}
long_trials=${LONG_TRIALS:-200}
out="${BUILD:-$root/build}/tb/clk_rst"
stdcells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
mkdir -p "$out"

{
  echo rtl/common/cfe_sync.sv
  echo rtl/common/cfe_clk_div.sv
  echo rtl/common/cfe_clk_mux.sv
  echo rtl/common/cfe_clock_gate.sv
  echo rtl/top/clk_rst.sv
  echo rtl/top/axi_regs.sv
  echo "$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$stdcells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$stdcells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo tb/unit/clk_rst_tb.sv
} > "$out/files.f"

log="$out/clk_rst_seed_$seed.log"
code=0
$sim -f "$out/files.f" --top clk_rst_tb +seed="$seed" +trials="$trials" +long_trials="$long_trials" > "$log" 2>&1 || code=$?
result=$(tail -n 1 "$log")
echo "clk_rst: $result, exit $code ($log)"
grep -e "^trial" -e "^long-reset trial" -e "random start states" -e "long-reset power-up states" "$log" | head -n 12 | sed 's/^/  /'
if [ "$code" != 0 ] || [ "$result" != "BENCH PASS" ]; then exit 1; fi
