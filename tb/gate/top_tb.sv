module top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  wire          cfg_clk;
  logic [255:0] phy0_rx_data = '0, phy1_rx_data = '0, phy2_rx_data = '0, phy3_rx_data = '0;
  wire  [255:0] phy0_tx_data, phy1_tx_data, phy2_tx_data, phy3_tx_data;
  logic [271:0] tu_in_data = '0;
  wire  [271:0] tu_out_data;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

`define ENGINE_GROUP_PORTS(g) \
  wire          eg``g``_req_valid; \
  logic         eg``g``_req_ready = 1'b1; \
  wire          eg``g``_req_first, eg``g``_req_last, eg``g``_req_err; \
  wire  [1:0]   eg``g``_req_link; \
  wire  [63:0]  eg``g``_req_hdr, eg``g``_req_param; \
  wire  [255:0] eg``g``_req_data; \
  logic [3:0]   eg``g``_rsp_req = '0; \
  logic [11:0]  eg``g``_rsp_beats = '0; \
  wire  [3:0]   eg``g``_rsp_gnt; \
  wire  [3:0]   eg``g``_rsp_link_ready; \
  logic         eg``g``_rsp_valid = 1'b0; \
  wire          eg``g``_rsp_ready; \
  logic [1:0]   eg``g``_rsp_link = '0; \
  logic         eg``g``_rsp_first = 1'b0, eg``g``_rsp_last = 1'b0; \
  logic [63:0]  eg``g``_rsp_hdr = '0; \
  logic [127:0] eg``g``_rsp_data = '0;

  `ENGINE_GROUP_PORTS(0)
  `ENGINE_GROUP_PORTS(1)
  `ENGINE_GROUP_PORTS(2)
  `ENGINE_GROUP_PORTS(3)

  cfe_top dut (.*);

  always #5 clk_core = ~clk_core;

  `include "gate_tasks.svh"

  // RESET CONTROL
  // Both resets together, the longest case: the register domain waits for
  // the divider to restart and then for its own hold.
  function automatic void hold_reset();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
  endfunction

  function automatic void release_reset();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endfunction

  // CHECKED OUTPUTS
  // Every output that the engine groups, the host links or the register
  // master samples without a qualifier: handshakes, the response grants and
  // link-ready flags, the PHY words, which carry no valid and must hold NULL
  // or IRTRY flits, and the forwarded register clock. The beat fields
  // (egG_req_first, _last, _err, _link, _hdr, _param, _data) and the AXI
  // response fields (bresp, rresp, rdata) count only with their valid.
  // tu_out_data is undefined until two cycles after the first valid input.
  function automatic int check_outputs(input verbosity_e verbosity);
    int unknown = 0;
    unknown += report("cfg_clk", cfg_clk, 1, verbosity);
    unknown += report("eg0_req_valid", eg0_req_valid, 1, verbosity);
    unknown += report("eg1_req_valid", eg1_req_valid, 1, verbosity);
    unknown += report("eg2_req_valid", eg2_req_valid, 1, verbosity);
    unknown += report("eg3_req_valid", eg3_req_valid, 1, verbosity);
    unknown += report("eg0_rsp_ready", eg0_rsp_ready, 1, verbosity);
    unknown += report("eg1_rsp_ready", eg1_rsp_ready, 1, verbosity);
    unknown += report("eg2_rsp_ready", eg2_rsp_ready, 1, verbosity);
    unknown += report("eg3_rsp_ready", eg3_rsp_ready, 1, verbosity);
    unknown += report("eg0_rsp_gnt", eg0_rsp_gnt, 4, verbosity);
    unknown += report("eg1_rsp_gnt", eg1_rsp_gnt, 4, verbosity);
    unknown += report("eg2_rsp_gnt", eg2_rsp_gnt, 4, verbosity);
    unknown += report("eg3_rsp_gnt", eg3_rsp_gnt, 4, verbosity);
    unknown += report("eg0_rsp_link_ready", eg0_rsp_link_ready, 4, verbosity);
    unknown += report("eg1_rsp_link_ready", eg1_rsp_link_ready, 4, verbosity);
    unknown += report("eg2_rsp_link_ready", eg2_rsp_link_ready, 4, verbosity);
    unknown += report("eg3_rsp_link_ready", eg3_rsp_link_ready, 4, verbosity);
    unknown += report("s_axi_awready", s_axi_awready, 1, verbosity);
    unknown += report("s_axi_wready", s_axi_wready, 1, verbosity);
    unknown += report("s_axi_bvalid", s_axi_bvalid, 1, verbosity);
    unknown += report("s_axi_arready", s_axi_arready, 1, verbosity);
    unknown += report("s_axi_rvalid", s_axi_rvalid, 1, verbosity);
    unknown += report("phy0_tx_data", phy0_tx_data, 256, verbosity);
    unknown += report("phy1_tx_data", phy1_tx_data, 256, verbosity);
    unknown += report("phy2_tx_data", phy2_tx_data, 256, verbosity);
    unknown += report("phy3_tx_data", phy3_tx_data, 256, verbosity);
    return unknown;
  endfunction

  // MODE
  initial begin
    int cycles;
    if ($value$plusargs("shift=%d", cycles)) begin
      shift(cycles);
    end else begin
      reset_and_check(16, 48, 16);
    end
    $finish;
  end

endmodule
