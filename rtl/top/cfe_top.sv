// Top level of the command front end: four link partitions and the dispatch strip.
module cfe_top (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          rst_cfg_n,
  output logic          cfg_clk,
  input  logic [255:0]  phy0_rx_data,
  output logic [255:0]  phy0_tx_data,
  input  logic [255:0]  phy1_rx_data,
  output logic [255:0]  phy1_tx_data,
  input  logic [255:0]  phy2_rx_data,
  output logic [255:0]  phy2_tx_data,
  input  logic [255:0]  phy3_rx_data,
  output logic [255:0]  phy3_tx_data,
  output logic          eg0_req_valid,
  input  logic          eg0_req_ready,
  output logic          eg0_req_first,
  output logic          eg0_req_last,
  output logic [1:0]    eg0_req_link,
  output logic          eg0_req_err,
  output logic [63:0]   eg0_req_hdr,
  output logic [63:0]   eg0_req_param,
  output logic [255:0]  eg0_req_data,
  input  logic [3:0]    eg0_rsp_req,
  input  logic [11:0]   eg0_rsp_beats,
  output logic [3:0]    eg0_rsp_gnt,
  output logic [3:0]    eg0_rsp_link_ready,
  input  logic          eg0_rsp_valid,
  output logic          eg0_rsp_ready,
  input  logic [1:0]    eg0_rsp_link,
  input  logic          eg0_rsp_first,
  input  logic          eg0_rsp_last,
  input  logic [63:0]   eg0_rsp_hdr,
  input  logic [127:0]  eg0_rsp_data,
  output logic          eg1_req_valid,
  input  logic          eg1_req_ready,
  output logic          eg1_req_first,
  output logic          eg1_req_last,
  output logic [1:0]    eg1_req_link,
  output logic          eg1_req_err,
  output logic [63:0]   eg1_req_hdr,
  output logic [63:0]   eg1_req_param,
  output logic [255:0]  eg1_req_data,
  input  logic [3:0]    eg1_rsp_req,
  input  logic [11:0]   eg1_rsp_beats,
  output logic [3:0]    eg1_rsp_gnt,
  output logic [3:0]    eg1_rsp_link_ready,
  input  logic          eg1_rsp_valid,
  output logic          eg1_rsp_ready,
  input  logic [1:0]    eg1_rsp_link,
  input  logic          eg1_rsp_first,
  input  logic          eg1_rsp_last,
  input  logic [63:0]   eg1_rsp_hdr,
  input  logic [127:0]  eg1_rsp_data,
  output logic          eg2_req_valid,
  input  logic          eg2_req_ready,
  output logic          eg2_req_first,
  output logic          eg2_req_last,
  output logic [1:0]    eg2_req_link,
  output logic          eg2_req_err,
  output logic [63:0]   eg2_req_hdr,
  output logic [63:0]   eg2_req_param,
  output logic [255:0]  eg2_req_data,
  input  logic [3:0]    eg2_rsp_req,
  input  logic [11:0]   eg2_rsp_beats,
  output logic [3:0]    eg2_rsp_gnt,
  output logic [3:0]    eg2_rsp_link_ready,
  input  logic          eg2_rsp_valid,
  output logic          eg2_rsp_ready,
  input  logic [1:0]    eg2_rsp_link,
  input  logic          eg2_rsp_first,
  input  logic          eg2_rsp_last,
  input  logic [63:0]   eg2_rsp_hdr,
  input  logic [127:0]  eg2_rsp_data,
  output logic          eg3_req_valid,
  input  logic          eg3_req_ready,
  output logic          eg3_req_first,
  output logic          eg3_req_last,
  output logic [1:0]    eg3_req_link,
  output logic          eg3_req_err,
  output logic [63:0]   eg3_req_hdr,
  output logic [63:0]   eg3_req_param,
  output logic [255:0]  eg3_req_data,
  input  logic [3:0]    eg3_rsp_req,
  input  logic [11:0]   eg3_rsp_beats,
  output logic [3:0]    eg3_rsp_gnt,
  output logic [3:0]    eg3_rsp_link_ready,
  input  logic          eg3_rsp_valid,
  output logic          eg3_rsp_ready,
  input  logic [1:0]    eg3_rsp_link,
  input  logic          eg3_rsp_first,
  input  logic          eg3_rsp_last,
  input  logic [63:0]   eg3_rsp_hdr,
  input  logic [127:0]  eg3_rsp_data,
  input  logic [271:0]  tu_in_data,
  output logic [271:0]  tu_out_data,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  logic         clk_cfg;
  logic         cfg_phase;
  logic         core_reset;
  logic [3:0]   link_rst_n;
  logic         core_in_reset;
  logic         cfg_reset;
  logic         cfg_port_open;

  // PARTITION PORTS
  logic [255:0] phy_rx_data [4];
  logic [255:0] phy_tx_data [4];
  logic [7:0]   dsp_pending [4];
  logic [23:0]  dsp_beats   [4];
  logic [3:0]   dsp_grant   [4];
  logic [3:0]   dsp_valid;
  logic [3:0]   dsp_ready;
  logic [1:0]   dsp_group   [4];
  logic [3:0]   dsp_first;
  logic [3:0]   dsp_last;
  logic [3:0]   dsp_err;
  logic [63:0]  dsp_hdr     [4];
  logic [255:0] dsp_data    [4];
  logic [3:0]   rsp_credit;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [3:0]   rsp_first;
  logic [3:0]   rsp_last;
  logic [63:0]  rsp_hdr     [4];
  logic [127:0] rsp_data    [4];
  logic [3:0]   cfg_enable;
  logic [7:0]   cfg_retry_timeout [4];
  logic [3:0]   cfg_clear;
  logic [3:0]   link_up;
  logic [3:0]   link_error_abort;
  logic [9:0]   link_host_tokens [4];
  logic [15:0]  link_rx_errors   [4];
  logic [15:0]  link_replays     [4];

  // ENGINE GROUP PORTS AS ARRAYS
  logic [3:0]   eg_req_valid;
  logic [3:0]   eg_req_ready;
  logic [3:0]   eg_req_first;
  logic [3:0]   eg_req_last;
  logic [1:0]   eg_req_link  [4];
  logic [3:0]   eg_req_err;
  logic [63:0]  eg_req_hdr   [4];
  logic [63:0]  eg_req_param [4];
  logic [255:0] eg_req_data  [4];
  logic [3:0]   eg_rsp_req   [4];
  logic [11:0]  eg_rsp_beats [4];
  logic [3:0]   eg_rsp_gnt   [4];
  logic [3:0]   eg_rsp_link_ready [4];
  logic [3:0]   eg_rsp_valid;
  logic [3:0]   eg_rsp_ready;
  logic [1:0]   eg_rsp_link  [4];
  logic [3:0]   eg_rsp_first;
  logic [3:0]   eg_rsp_last;
  logic [63:0]  eg_rsp_hdr   [4];
  logic [127:0] eg_rsp_data  [4];

  // DISPATCH AND PROFILE
  logic [3:0]   link_streamed;
  logic [3:0]   link_ended;
  logic [3:0]   group_taken;
  logic [3:0]   group_ended;
  logic [7:0]   look_prf   [4];
  logic [3:0]   look_hit;
  logic [63:0]  hit_param  [4];
  logic [3:0]   miss;
  logic [1:0]   miss_group [4];
  logic [3:0]   look_busy_next;
  logic [1:0]   res_valid;
  logic [1:0]   res_link   [2];
  logic [1:0]   res_group  [2];
  logic [63:0]  res_param  [2];

  // REGISTER BLOCK
  logic [3:0]   link_enable;
  logic [7:0]   retry_timeout;
  logic [3:0]   clear_strobe;
  logic         prof_req;
  logic         prof_write;
  logic [7:0]   prof_addr;
  logic [63:0]  prof_data;
  logic         prof_done;
  logic [63:0]  prof_rdata;
  logic         cmd_start;
  logic         cmd_write;
  logic [7:0]   cmd_addr;
  logic [63:0]  cmd_wdata;
  logic         cmd_done;
  logic [63:0]  cmd_rdata;
  logic [3:0]   sts_link_up;
  logic [3:0]   sts_error_abort;
  logic [9:0]   sts_host_tokens [4];
  logic [15:0]  sts_rx_errors   [4];
  logic [15:0]  sts_replays     [4];

  // PIN MAPPING
  assign phy_rx_data[0] = phy0_rx_data;
  assign phy0_tx_data = phy_tx_data[0];
  assign phy_rx_data[1] = phy1_rx_data;
  assign phy1_tx_data = phy_tx_data[1];
  assign phy_rx_data[2] = phy2_rx_data;
  assign phy2_tx_data = phy_tx_data[2];
  assign phy_rx_data[3] = phy3_rx_data;
  assign phy3_tx_data = phy_tx_data[3];

  assign eg0_req_valid = eg_req_valid[0];
  assign eg0_req_first = eg_req_first[0];
  assign eg0_req_last = eg_req_last[0];
  assign eg0_req_err = eg_req_err[0];
  assign eg0_req_link = eg_req_link[0];
  assign eg0_req_hdr = eg_req_hdr[0];
  assign eg0_req_param = eg_req_param[0];
  assign eg0_req_data = eg_req_data[0];
  assign eg0_rsp_gnt = eg_rsp_gnt[0];
  assign eg0_rsp_link_ready = eg_rsp_link_ready[0];
  assign eg0_rsp_ready = eg_rsp_ready[0];
  assign eg_req_ready[0] = eg0_req_ready;
  assign eg_rsp_valid[0] = eg0_rsp_valid;
  assign eg_rsp_first[0] = eg0_rsp_first;
  assign eg_rsp_last[0] = eg0_rsp_last;
  assign eg_rsp_req[0] = eg0_rsp_req;
  assign eg_rsp_beats[0] = eg0_rsp_beats;
  assign eg_rsp_link[0] = eg0_rsp_link;
  assign eg_rsp_hdr[0] = eg0_rsp_hdr;
  assign eg_rsp_data[0] = eg0_rsp_data;

  assign eg1_req_valid = eg_req_valid[1];
  assign eg1_req_first = eg_req_first[1];
  assign eg1_req_last = eg_req_last[1];
  assign eg1_req_err = eg_req_err[1];
  assign eg1_req_link = eg_req_link[1];
  assign eg1_req_hdr = eg_req_hdr[1];
  assign eg1_req_param = eg_req_param[1];
  assign eg1_req_data = eg_req_data[1];
  assign eg1_rsp_gnt = eg_rsp_gnt[1];
  assign eg1_rsp_link_ready = eg_rsp_link_ready[1];
  assign eg1_rsp_ready = eg_rsp_ready[1];
  assign eg_req_ready[1] = eg1_req_ready;
  assign eg_rsp_valid[1] = eg1_rsp_valid;
  assign eg_rsp_first[1] = eg1_rsp_first;
  assign eg_rsp_last[1] = eg1_rsp_last;
  assign eg_rsp_req[1] = eg1_rsp_req;
  assign eg_rsp_beats[1] = eg1_rsp_beats;
  assign eg_rsp_link[1] = eg1_rsp_link;
  assign eg_rsp_hdr[1] = eg1_rsp_hdr;
  assign eg_rsp_data[1] = eg1_rsp_data;

  assign eg2_req_valid = eg_req_valid[2];
  assign eg2_req_first = eg_req_first[2];
  assign eg2_req_last = eg_req_last[2];
  assign eg2_req_err = eg_req_err[2];
  assign eg2_req_link = eg_req_link[2];
  assign eg2_req_hdr = eg_req_hdr[2];
  assign eg2_req_param = eg_req_param[2];
  assign eg2_req_data = eg_req_data[2];
  assign eg2_rsp_gnt = eg_rsp_gnt[2];
  assign eg2_rsp_link_ready = eg_rsp_link_ready[2];
  assign eg2_rsp_ready = eg_rsp_ready[2];
  assign eg_req_ready[2] = eg2_req_ready;
  assign eg_rsp_valid[2] = eg2_rsp_valid;
  assign eg_rsp_first[2] = eg2_rsp_first;
  assign eg_rsp_last[2] = eg2_rsp_last;
  assign eg_rsp_req[2] = eg2_rsp_req;
  assign eg_rsp_beats[2] = eg2_rsp_beats;
  assign eg_rsp_link[2] = eg2_rsp_link;
  assign eg_rsp_hdr[2] = eg2_rsp_hdr;
  assign eg_rsp_data[2] = eg2_rsp_data;

  assign eg3_req_valid = eg_req_valid[3];
  assign eg3_req_first = eg_req_first[3];
  assign eg3_req_last = eg_req_last[3];
  assign eg3_req_err = eg_req_err[3];
  assign eg3_req_link = eg_req_link[3];
  assign eg3_req_hdr = eg_req_hdr[3];
  assign eg3_req_param = eg_req_param[3];
  assign eg3_req_data = eg_req_data[3];
  assign eg3_rsp_gnt = eg_rsp_gnt[3];
  assign eg3_rsp_link_ready = eg_rsp_link_ready[3];
  assign eg3_rsp_ready = eg_rsp_ready[3];
  assign eg_req_ready[3] = eg3_req_ready;
  assign eg_rsp_valid[3] = eg3_rsp_valid;
  assign eg_rsp_first[3] = eg3_rsp_first;
  assign eg_rsp_last[3] = eg3_rsp_last;
  assign eg_rsp_req[3] = eg3_rsp_req;
  assign eg_rsp_beats[3] = eg3_rsp_beats;
  assign eg_rsp_link[3] = eg3_rsp_link;
  assign eg_rsp_hdr[3] = eg3_rsp_hdr;
  assign eg_rsp_data[3] = eg3_rsp_data;

  assign scan_out[19:16] = 4'd0;

  // CLOCKS AND RESETS
  clk_rst u_clk_rst (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (test_mode),
    .clk_cfg       (clk_cfg),
    .cfg_clk       (cfg_clk),
    .cfg_phase     (cfg_phase),
    .core_reset    (core_reset),
    .link_rst_n    (link_rst_n),
    .core_in_reset (core_in_reset),
    .cfg_reset     (cfg_reset),
    .cfg_port_open (cfg_port_open)
  );

  // LINK PARTITIONS
  cfe_link u_link0 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[0]),
    .phy_rx_data       (phy0_rx_data),
    .phy_tx_data       (phy_tx_data[0]),
    .dsp_pending       (dsp_pending[0]),
    .dsp_beats         (dsp_beats[0]),
    .dsp_grant         (dsp_grant[0]),
    .dsp_valid         (dsp_valid[0]),
    .dsp_ready         (dsp_ready[0]),
    .dsp_group         (dsp_group[0]),
    .dsp_first         (dsp_first[0]),
    .dsp_last          (dsp_last[0]),
    .dsp_err           (dsp_err[0]),
    .dsp_hdr           (dsp_hdr[0]),
    .dsp_data          (dsp_data[0]),
    .rsp_credit        (rsp_credit[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_ready         (rsp_ready[0]),
    .rsp_first         (rsp_first[0]),
    .rsp_last          (rsp_last[0]),
    .rsp_hdr           (rsp_hdr[0]),
    .rsp_data          (rsp_data[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_retry_timeout (cfg_retry_timeout[0]),
    .cfg_clear         (cfg_clear[0]),
    .sts_link_up       (link_up[0]),
    .sts_error_abort   (link_error_abort[0]),
    .sts_rx_errors     (link_rx_errors[0]),
    .sts_replays       (link_replays[0]),
    .sts_host_tokens   (link_host_tokens[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  cfe_link u_link1 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[1]),
    .phy_rx_data       (phy1_rx_data),
    .phy_tx_data       (phy_tx_data[1]),
    .dsp_pending       (dsp_pending[1]),
    .dsp_beats         (dsp_beats[1]),
    .dsp_grant         (dsp_grant[1]),
    .dsp_valid         (dsp_valid[1]),
    .dsp_ready         (dsp_ready[1]),
    .dsp_group         (dsp_group[1]),
    .dsp_first         (dsp_first[1]),
    .dsp_last          (dsp_last[1]),
    .dsp_err           (dsp_err[1]),
    .dsp_hdr           (dsp_hdr[1]),
    .dsp_data          (dsp_data[1]),
    .rsp_credit        (rsp_credit[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_ready         (rsp_ready[1]),
    .rsp_first         (rsp_first[1]),
    .rsp_last          (rsp_last[1]),
    .rsp_hdr           (rsp_hdr[1]),
    .rsp_data          (rsp_data[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_retry_timeout (cfg_retry_timeout[1]),
    .cfg_clear         (cfg_clear[1]),
    .sts_link_up       (link_up[1]),
    .sts_error_abort   (link_error_abort[1]),
    .sts_rx_errors     (link_rx_errors[1]),
    .sts_replays       (link_replays[1]),
    .sts_host_tokens   (link_host_tokens[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  cfe_link u_link2 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[2]),
    .phy_rx_data       (phy2_rx_data),
    .phy_tx_data       (phy_tx_data[2]),
    .dsp_pending       (dsp_pending[2]),
    .dsp_beats         (dsp_beats[2]),
    .dsp_grant         (dsp_grant[2]),
    .dsp_valid         (dsp_valid[2]),
    .dsp_ready         (dsp_ready[2]),
    .dsp_group         (dsp_group[2]),
    .dsp_first         (dsp_first[2]),
    .dsp_last          (dsp_last[2]),
    .dsp_err           (dsp_err[2]),
    .dsp_hdr           (dsp_hdr[2]),
    .dsp_data          (dsp_data[2]),
    .rsp_credit        (rsp_credit[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_ready         (rsp_ready[2]),
    .rsp_first         (rsp_first[2]),
    .rsp_last          (rsp_last[2]),
    .rsp_hdr           (rsp_hdr[2]),
    .rsp_data          (rsp_data[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_retry_timeout (cfg_retry_timeout[2]),
    .cfg_clear         (cfg_clear[2]),
    .sts_link_up       (link_up[2]),
    .sts_error_abort   (link_error_abort[2]),
    .sts_rx_errors     (link_rx_errors[2]),
    .sts_replays       (link_replays[2]),
    .sts_host_tokens   (link_host_tokens[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  cfe_link u_link3 (
    .clk_core          (clk_core),
    .rst_core_n        (link_rst_n[3]),
    .phy_rx_data       (phy3_rx_data),
    .phy_tx_data       (phy_tx_data[3]),
    .dsp_pending       (dsp_pending[3]),
    .dsp_beats         (dsp_beats[3]),
    .dsp_grant         (dsp_grant[3]),
    .dsp_valid         (dsp_valid[3]),
    .dsp_ready         (dsp_ready[3]),
    .dsp_group         (dsp_group[3]),
    .dsp_first         (dsp_first[3]),
    .dsp_last          (dsp_last[3]),
    .dsp_err           (dsp_err[3]),
    .dsp_hdr           (dsp_hdr[3]),
    .dsp_data          (dsp_data[3]),
    .rsp_credit        (rsp_credit[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_ready         (rsp_ready[3]),
    .rsp_first         (rsp_first[3]),
    .rsp_last          (rsp_last[3]),
    .rsp_hdr           (rsp_hdr[3]),
    .rsp_data          (rsp_data[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_retry_timeout (cfg_retry_timeout[3]),
    .cfg_clear         (cfg_clear[3]),
    .sts_link_up       (link_up[3]),
    .sts_error_abort   (link_error_abort[3]),
    .sts_rx_errors     (link_rx_errors[3]),
    .sts_replays       (link_replays[3]),
    .sts_host_tokens   (link_host_tokens[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // DISPATCH
  dsp_match u_dsp_match (
    .clk           (clk_core),
    .reset         (core_reset),
    .pending       (dsp_pending),
    .beats         (dsp_beats),
    .link_streamed (link_streamed),
    .link_ended    (link_ended),
    .group_taken   (group_taken),
    .group_ended   (group_ended),
    .grant         (dsp_grant)
  );

  req_xbar u_req_xbar (
    .clk            (clk_core),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_group      (dsp_group),
    .dsp_first      (dsp_first),
    .dsp_last       (dsp_last),
    .dsp_err        (dsp_err),
    .dsp_hdr        (dsp_hdr),
    .dsp_data       (dsp_data),
    .grant          (dsp_grant),
    .link_streamed  (link_streamed),
    .link_ended     (link_ended),
    .group_taken    (group_taken),
    .group_ended    (group_ended),
    .look_prf       (look_prf),
    .look_hit       (look_hit),
    .hit_param      (hit_param),
    .miss           (miss),
    .miss_group     (miss_group),
    .look_busy_next (look_busy_next),
    .res_valid      (res_valid),
    .res_link       (res_link),
    .res_group      (res_group),
    .res_param      (res_param),
    .eg_req_valid   (eg_req_valid),
    .eg_req_ready   (eg_req_ready),
    .eg_req_first   (eg_req_first),
    .eg_req_last    (eg_req_last),
    .eg_req_link    (eg_req_link),
    .eg_req_err     (eg_req_err),
    .eg_req_hdr     (eg_req_hdr),
    .eg_req_param   (eg_req_param),
    .eg_req_data    (eg_req_data)
  );

  profile u_profile (
    .clk            (clk_core),
    .reset          (core_reset),
    .look_prf       (look_prf),
    .look_hit       (look_hit),
    .hit_param      (hit_param),
    .miss           (miss),
    .miss_group     (miss_group),
    .look_busy_next (look_busy_next),
    .res_valid      (res_valid),
    .res_link       (res_link),
    .res_group      (res_group),
    .res_param      (res_param),
    .cmd_start      (cmd_start),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata)
  );

  // RESPONSE RETURN
  rsp_xbar u_rsp_xbar (
    .clk          (clk_core),
    .reset        (core_reset),
    .eg_rsp_req   (eg_rsp_req),
    .eg_rsp_beats (eg_rsp_beats),
    .eg_rsp_gnt   (eg_rsp_gnt),
    .eg_rsp_link_ready (eg_rsp_link_ready),
    .eg_rsp_valid (eg_rsp_valid),
    .eg_rsp_ready (eg_rsp_ready),
    .eg_rsp_link  (eg_rsp_link),
    .eg_rsp_first (eg_rsp_first),
    .eg_rsp_last  (eg_rsp_last),
    .eg_rsp_hdr   (eg_rsp_hdr),
    .eg_rsp_data  (eg_rsp_data),
    .rsp_credit   (rsp_credit),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_first    (rsp_first),
    .rsp_last     (rsp_last),
    .rsp_hdr      (rsp_hdr),
    .rsp_data     (rsp_data)
  );

  // REGISTER PORT
  axi_regs u_axi_regs (
    .clk_cfg         (clk_cfg),
    .cfg_reset       (cfg_reset),
    .port_open       (cfg_port_open),
    .test_mode       (test_mode),
    .core_in_reset   (core_in_reset),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .link_enable     (link_enable),
    .retry_timeout   (retry_timeout),
    .clear_strobe    (clear_strobe),
    .prof_req        (prof_req),
    .prof_write      (prof_write),
    .prof_addr       (prof_addr),
    .prof_data       (prof_data),
    .prof_done       (prof_done),
    .prof_rdata      (prof_rdata),
    .sts_link_up     (sts_link_up),
    .sts_error_abort (sts_error_abort),
    .sts_host_tokens (sts_host_tokens),
    .sts_rx_errors   (sts_rx_errors),
    .sts_replays     (sts_replays)
  );

  cfg_core u_cfg_core (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .cfg_reset         (cfg_reset),
    .cfg_phase         (cfg_phase),
    .link_enable       (link_enable),
    .retry_timeout     (retry_timeout),
    .clear_strobe      (clear_strobe),
    .prof_req          (prof_req),
    .prof_write        (prof_write),
    .prof_addr         (prof_addr),
    .prof_data         (prof_data),
    .prof_done         (prof_done),
    .prof_rdata        (prof_rdata),
    .cmd_start         (cmd_start),
    .cmd_write         (cmd_write),
    .cmd_addr          (cmd_addr),
    .cmd_wdata         (cmd_wdata),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_clear         (cfg_clear),
    .link_up           (link_up),
    .link_error_abort  (link_error_abort),
    .link_host_tokens  (link_host_tokens),
    .link_rx_errors    (link_rx_errors),
    .link_replays      (link_replays),
    .sts_link_up       (sts_link_up),
    .sts_error_abort   (sts_error_abort),
    .sts_host_tokens   (sts_host_tokens),
    .sts_rx_errors     (sts_rx_errors),
    .sts_replays       (sts_replays)
  );

  // TABLE-UPDATE BUS
  tu_pipe u_tu_pipe (
    .clk    (clk_core),
    .tu_in  (tu_in_data),
    .tu_out (tu_out_data)
  );

endmodule
