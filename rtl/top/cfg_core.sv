// Core-side copies of the register block: link controls, strobes, profile commands and status.
module cfg_core (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         cfg_reset,
  input  logic         cfg_phase,

  // FROM THE REGISTER BLOCK
  input  logic [3:0]   link_enable,
  input  logic [7:0]   retry_timeout,
  input  logic [3:0]   clear_strobe,
  input  logic         prof_req,
  input  logic         prof_write,
  input  logic [7:0]   prof_addr,
  input  logic [63:0]  prof_data,
  output logic         prof_done,
  output logic [63:0]  prof_rdata,

  // PROFILE COMMAND PORT
  output logic         cmd_start,
  output logic         cmd_write,
  output logic [7:0]   cmd_addr,
  output logic [63:0]  cmd_wdata,
  input  logic         cmd_done,
  input  logic [63:0]  cmd_rdata,

  // LINK CONTROLS
  output logic [3:0]   cfg_enable,
  output logic [7:0]   cfg_retry_timeout [4],
  output logic [3:0]   cfg_clear,

  // LINK STATUS
  input  logic [3:0]   link_up,
  input  logic [3:0]   link_error_abort,
  input  logic [9:0]   link_host_tokens [4],
  input  logic [15:0]  link_rx_errors   [4],
  input  logic [15:0]  link_replays     [4],
  output logic [3:0]   sts_link_up,
  output logic [3:0]   sts_error_abort,
  output logic [9:0]   sts_host_tokens  [4],
  output logic [15:0]  sts_rx_errors    [4],
  output logic [15:0]  sts_replays      [4]
);

  logic [3:0] enable_q;
  logic [7:0] timeout_q;
  logic       cfg_reset_q;
  logic [3:0] clear_q;
  logic       req_q;
  logic       busy;

  // RETIMED CONTROLS
  // The copies hold their last value while the register block is in reset,
  // so a register-port reset alone leaves the links running as configured.
  always_ff @(posedge clk_core) begin
    cfg_reset_q <= cfg_reset;
    if (!cfg_reset_q) begin
      enable_q  <= link_enable;
      timeout_q <= retry_timeout;
    end else if (core_reset) begin
      enable_q  <= 4'hF;
      timeout_q <= 8'h40;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      clear_q   <= 4'h0;
      cfg_clear <= 4'h0;
    end else begin
      clear_q   <= clear_strobe & {4{cfg_phase & ~cfg_reset_q}};
      cfg_clear <= clear_q;
    end
    cfg_enable <= enable_q;
    for (int link = 0; link < 4; link++) begin
      cfg_retry_timeout[link] <= timeout_q;
    end
  end

  // PROFILE COMMANDS
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      req_q     <= 1'b0;
      busy      <= 1'b0;
      prof_done <= 1'b0;
      cmd_start <= 1'b0;
    end else begin
      req_q     <= prof_req;
      cmd_start <= req_q & ~busy & ~prof_done & ~cmd_start;
      if (cmd_start)
        busy <= 1'b1;
      else if (cmd_done)
        busy <= 1'b0;
      if (cmd_done)
        prof_done <= 1'b1;
      else if (!req_q)
        prof_done <= 1'b0;
    end
    cmd_write <= prof_write;
    cmd_addr  <= prof_addr;
    cmd_wdata <= prof_data;
    if (cmd_done)
      prof_rdata <= cmd_rdata;
  end

  // STATUS CAPTURE
  always_ff @(posedge clk_core) begin
    sts_link_up     <= link_up;
    sts_error_abort <= link_error_abort;
    sts_host_tokens <= link_host_tokens;
    sts_rx_errors   <= link_rx_errors;
    sts_replays     <= link_replays;
  end

endmodule
