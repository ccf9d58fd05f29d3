// Clock divider, test bypass, reset synchronizers and reset distribution.
module clk_rst (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       test_mode,
  output logic       clk_cfg,
  output logic       cfg_clk,
  output logic       cfg_phase,
  output logic       core_reset,
  output logic [3:0] link_rst_n,
  output logic       core_in_reset,
  output logic       cfg_reset,
  output logic       cfg_port_open
);

  localparam int PIPE_STAGES = 4;
  localparam int CFG_HOLD_CYCLES = 16;
  localparam int STOP_DELAY = 7;
  localparam int STOP_WIDTH = 4;

  logic       core_sync_n;
  logic       cfg_core_sync_n;
  logic       both_reset;
  logic       div_clear;
  logic       div_clk;
  logic [4:0] hold_count;
  logic       cfg_hold;
  logic       cfg_sync_n;
  logic       port_hold_n;
  logic       port_open_q;

  logic [STOP_WIDTH*STOP_DELAY-1:0] stop_pipe;   // STOP_WIDTH copies a stage
  logic [PIPE_STAGES-1:0] top_pipe_n;
  logic [PIPE_STAGES-1:0] link_pipe_n [4];

  // SYNCHRONIZERS IN CLK_CORE
  cfe_sync u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_sync_n)
  );

  cfe_sync u_cfg_core_sync (
    .clk (clk_core),
    .d   (rst_cfg_n),
    .q   (cfg_core_sync_n)
  );

  always_ff @(posedge clk_core) begin
    both_reset <= ~core_sync_n & ~cfg_core_sync_n;
  end

  // DIVIDER AND PHASE
  // A joint reset clears the divider only after STOP_DELAY cycles. cfg_hold
  // takes up to five clk_core cycles to pass through cfg_reset into the
  // register flops, and a clock stopped sooner would leave them as they were
  // until the release. Seven leave one clk_cfg cycle to spare. The clear is
  // left unregistered, so clk_cfg restarts in the cycle after both_reset
  // falls.
  // The pipe has no reset and powers up at random. The clear therefore waits
  // for every bit of STOP_WIDTH copies, which a joint reset fills together,
  // so a power-up state stops clk_cfg early only if some sixteen of them
  // happen to be set. The register port does not depend on it: rst_cfg_n
  // closes the port without a clk_cfg edge (REGISTER PORT OPENING).
  always_ff @(posedge clk_core) begin
    stop_pipe <= {stop_pipe[STOP_WIDTH*(STOP_DELAY-1)-1:0], {STOP_WIDTH{both_reset}}};
  end

  assign div_clear = both_reset & (&stop_pipe);

  cfe_clk_div u_cfg_div (
    .clk     (clk_core),
    .clear   (div_clear),
    .clk_out (div_clk)
  );

  // Follows the divider flop exactly, so it is high in the clk_core cycle that
  // starts with a clk_cfg rising edge.
  always_ff @(posedge clk_core) begin
    if (div_clear)
      cfg_phase <= 1'b0;
    else
      cfg_phase <= ~cfg_phase;
  end

  cfe_clk_mux u_cfg_clk_mux (
    .clk_func  (div_clk),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_cfg)
  );

  BUFx4_ASAP7_75t_R u_cfg_clk_buf (
    .A (clk_cfg),
    .Y (cfg_clk)
  );

  // CORE RESET PIPELINES
  always_ff @(posedge clk_core) begin
    top_pipe_n <= {top_pipe_n[PIPE_STAGES-2:0], core_sync_n};
  end

  for (genvar link = 0; link < 4; link++) begin : g_link_reset
    always_ff @(posedge clk_core) begin
      link_pipe_n[link] <= {link_pipe_n[link][PIPE_STAGES-2:0], core_sync_n};
    end

    assign link_rst_n[link] = link_pipe_n[link][PIPE_STAGES-1];
  end

  always_ff @(posedge clk_core) begin
    core_reset    <= ~top_pipe_n[PIPE_STAGES-2];
    core_in_reset <= ~core_sync_n | ~top_pipe_n[PIPE_STAGES-2];
  end

  // CFG DOMAIN RESET
  // clk_cfg is stopped during a joint reset, so the hold after it is counted in
  // clk_core.
  always_ff @(posedge clk_core) begin
    if (both_reset)
      hold_count <= 5'(CFG_HOLD_CYCLES);
    else if (hold_count != 5'd0)
      hold_count <= hold_count - 5'd1;
  end

  always_ff @(posedge clk_core) begin
    cfg_hold <= both_reset | (hold_count > 5'd1);
  end

  cfe_sync u_cfg_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (cfg_sync_n)
  );

  always_ff @(posedge clk_cfg) begin
    cfg_reset <= ~cfg_sync_n | cfg_hold;
  end

  // REGISTER PORT OPENING
  // rst_cfg_n resets the first flop and sets the second at once, without a
  // clk_cfg edge, and the second opens the register port two clk_cfg edges
  // after the release. With
  // cfg_reset, which the register flops take at a clk_cfg edge, the readies
  // and response valids stay low from the first instant of rst_cfg_n until
  // those flops have taken the reset, also when clk_cfg has no edge in a joint
  // reset. No scan flop has an asynchronous set or reset, so the two flops are
  // kit cells outside the scan chains.
  DFFASRHQNx1_ASAP7_75t_R u_port_hold (
    .CLK    (clk_cfg),
    .D      (1'b1),
    .RESETN (rst_cfg_n),
    .SETN   (1'b1),
    .QN     (port_hold_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_port_open (
    .CLK    (clk_cfg),
    .D      (port_hold_n),
    .RESETN (1'b1),
    .SETN   (rst_cfg_n),
    .QN     (port_open_q)
  );

  assign cfg_port_open = port_open_q & ~cfg_reset;

endmodule
