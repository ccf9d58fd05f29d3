#!/bin/sh
rtl=$1
shift
stdcells="$FLOW_HOME/platforms/asap7/verilog/stdcell"

echo "$rtl/rtl/common/cfe_pkg.sv"
ls "$rtl"/rtl/common/*.sv | grep -v cfe_pkg.sv
ls "$rtl"/rtl/link/*.sv "$rtl"/rtl/top/*.sv "$rtl"/rtl/models/*.v
echo "$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
echo "$stdcells/asap7sc7p5t_AO_RVT_TT_201020.v"
echo "$stdcells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
echo model/cfe_ref_model.sv
echo tb/cfe_scoreboard.sv
ls tb/*.sv | grep -v -e cfe_scoreboard.sv -e cfe_tb.sv
for unit in "$@"; do echo "$unit"; done
echo tb/cfe_tb.sv
