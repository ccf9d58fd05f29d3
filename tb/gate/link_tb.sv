module link_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;        // released while shifting
  logic [255:0] phy_rx_data = '0;
  wire  [255:0] phy_tx_data;
  wire  [7:0]   dsp_pending;
  wire  [23:0]  dsp_beats;
  logic [3:0]   dsp_grant = '0;
  wire          dsp_valid;
  logic         dsp_ready = 1'b1;
  wire  [1:0]   dsp_group;
  wire          dsp_first;
  wire          dsp_last;
  wire          dsp_err;
  wire  [63:0]  dsp_hdr;
  wire  [255:0] dsp_data;
  wire          rsp_credit;
  logic         rsp_valid = 1'b0;
  wire          rsp_ready;
  logic         rsp_first = 1'b0;
  logic         rsp_last = 1'b0;
  logic [63:0]  rsp_hdr = '0;
  logic [127:0] rsp_data = '0;
  logic         cfg_enable = 1'b1;        // LINK_CTRL reset value
  logic [7:0]   cfg_retry_timeout = 8'h40; // RETRY_TIMEOUT reset value
  logic         cfg_clear = 1'b0;
  wire          sts_link_up;
  wire          sts_error_abort;
  wire  [15:0]  sts_rx_errors;
  wire  [15:0]  sts_replays;
  wire  [9:0]   sts_host_tokens;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  cfe_link dut (.*);

  always #5 clk_core = ~clk_core;

  `include "gate_tasks.svh"

  // RESET CONTROL
  function automatic void hold_reset();
    rst_core_n = 1'b0;
  endfunction

  function automatic void release_reset();
    rst_core_n = 1'b1;
  endfunction

  // CHECKED OUTPUTS
  // Every output that the top samples without a qualifier: handshakes, the
  // credit pulse, the queue counts and lengths that it reads each cycle, the
  // status and error counters, and the PHY word, which carries no valid and
  // must hold NULL or IRTRY flits. The beat fields (dsp_group, dsp_first,
  // dsp_last, dsp_err, dsp_hdr, dsp_data) count only with dsp_valid, so they
  // may stay unknown while it is low.
  function automatic int check_outputs(input verbosity_e verbosity);
    int unknown = 0;
    unknown += report("dsp_valid", dsp_valid, 1, verbosity);
    unknown += report("dsp_pending", dsp_pending, 8, verbosity);
    unknown += report("dsp_beats", dsp_beats, 24, verbosity);
    unknown += report("rsp_credit", rsp_credit, 1, verbosity);
    unknown += report("rsp_ready", rsp_ready, 1, verbosity);
    unknown += report("sts_link_up", sts_link_up, 1, verbosity);
    unknown += report("sts_error_abort", sts_error_abort, 1, verbosity);
    unknown += report("sts_rx_errors", sts_rx_errors, 16, verbosity);
    unknown += report("sts_replays", sts_replays, 16, verbosity);
    unknown += report("sts_host_tokens", sts_host_tokens, 10, verbosity);
    unknown += report("phy_tx_data", phy_tx_data, 256, verbosity);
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
