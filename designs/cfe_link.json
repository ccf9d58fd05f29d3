{
  "generated": "by scripts/gen_design_json.py from the files that exist; edit that script, not this file",
  "top": "cfe_link",
  "files": [
    "rtl/common/cfe_pkg.sv",
    "rtl/common/cfe_clk_div.sv",
    "rtl/common/cfe_clk_mux.sv",
    "rtl/common/cfe_clock_gate.sv",
    "rtl/common/cfe_sync.sv",
    "rtl/link/ack_tracker.sv",
    "rtl/link/cfe_link.sv",
    "rtl/link/cfe_ram_256x128.sv",
    "rtl/link/cfe_regfile_128x64.sv",
    "rtl/link/dsp_out.sv",
    "rtl/link/link_ctrl.sv",
    "rtl/link/resp_skid.sv",
    "rtl/link/retry_buffer.sv",
    "rtl/link/rx_buffer.sv",
    "rtl/link/rx_check.sv",
    "rtl/link/rx_crc.sv",
    "rtl/link/rx_frame.sv",
    "rtl/link/rx_hdrpool.sv",
    "rtl/link/rx_path.sv",
    "rtl/link/rx_queue.sv",
    "rtl/link/rx_req_check.sv",
    "rtl/link/tx_crc.sv",
    "rtl/link/tx_frame.sv",
    "rtl/link/tx_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.98,
      "target_ns": 0.98
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "cfe_tb",
    "files": [
      "rtl/top/alloc4.sv",
      "rtl/top/axi_regs.sv",
      "rtl/top/beat_fifo.sv",
      "rtl/top/cfe_ram_256x64.sv",
      "rtl/top/cfe_top.sv",
      "rtl/top/cfg_core.sv",
      "rtl/top/clk_rst.sv",
      "rtl/top/dsp_match.sv",
      "rtl/top/order_fifo.sv",
      "rtl/top/profile.sv",
      "rtl/top/req_group_stage.sv",
      "rtl/top/req_xbar.sv",
      "rtl/top/rsp_group_stage.sv",
      "rtl/top/rsp_link_stage.sv",
      "rtl/top/rsp_match.sv",
      "rtl/top/rsp_xbar.sv",
      "rtl/top/tu_pipe.sv",
      "model/cfe_ref_model.sv",
      "tb/cfe_scoreboard.sv",
      "tb/cfe_axi_master.sv",
      "tb/cfe_engine_group.sv",
      "tb/cfe_host_link.sv",
      "tb/cfe_tb.sv",
      "tb/cfe_tu_checker.sv"
    ],
    "inc": [],
    "data": null,
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=read",
      "+test=retry",
      "+test=errors",
      "+test=rrp",
      "+test=search",
      "+test=writes",
      "+test=reads1",
      "+test=ready",
      "+test=skid",
      "+test=resets",
      "+test=lines"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfe_ref_model.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/models/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/models/fakeram_256x128.v"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "rtl/models/fakeram_256x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfe_link.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
