// AXI4-Lite register block on the divided clock.
module axi_regs (
  input  logic         clk_cfg,
  input  logic         cfg_reset,
  input  logic         port_open,
  input  logic         test_mode,
  input  logic         core_in_reset,

  // AXI4-LITE SLAVE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // CONFIGURATION TOWARDS THE CORE
  output logic [3:0]   link_enable,
  output logic [7:0]   retry_timeout,
  output logic [3:0]   clear_strobe,
  output logic         prof_req,
  output logic         prof_write,
  output logic [7:0]   prof_addr,
  output logic [63:0]  prof_data,
  input  logic         prof_done,
  input  logic [63:0]  prof_rdata,

  // STATUS FROM THE CORE
  input  logic [3:0]   sts_link_up,
  input  logic [3:0]   sts_error_abort,
  input  logic [9:0]   sts_host_tokens [4],
  input  logic [15:0]  sts_rx_errors   [4],
  input  logic [15:0]  sts_replays     [4]
);

  localparam logic [31:0] ID_VALUE = 32'h43464531;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  logic        awvalid_q;
  logic [11:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic        arvalid_q;
  logic [11:0] araddr_q;
  logic        awready_seen;
  logic        wready_seen;
  logic        arready_seen;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [11:0] read_addr;
  logic        core_reset_seen;
  logic        done_seen;
  logic        accept;

  logic        b_prod;
  logic        b_cons;
  logic [1:0]  bresp_next;
  logic        r_prod;
  logic        r_cons;
  logic [1:0]  rresp_next;
  logic [31:0] rdata_next;
  logic        b_idle;
  logic        r_idle;
  logic        do_write;
  logic        do_read;
  logic        write_mapped;
  logic        prof_start;
  logic [1:0]  prof_cmd;

  logic [3:0]  snap_link_up;
  logic [3:0]  snap_error_abort;
  logic [9:0]  snap_host_tokens [4];
  logic [15:0] snap_rx_errors   [4];
  logic [15:0] snap_replays     [4];

  logic [31:0] read_value;
  logic        read_mapped;
  logic        gclk_b;
  logic        gclk_r;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;

  // PIN REGISTERS
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q  <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
    awaddr_q <= s_axi_awaddr;
    wdata_q  <= s_axi_wdata;
    araddr_q <= s_axi_araddr;
  end

  // PORT OPENING
  // The readies and response valids reach the pins only while the clock and
  // reset logic opens the port, so they are low from the first instant of
  // rst_cfg_n, whatever values their flops hold before a clk_cfg edge.
  assign s_axi_awready = awready_q & port_open;
  assign s_axi_wready  = wready_q & port_open;
  assign s_axi_arready = arready_q & port_open;
  assign s_axi_bvalid  = bvalid_q & port_open;
  assign s_axi_rvalid  = rvalid_q & port_open;

  // ADDRESS AND DATA CHANNELS
  // Each ready is raised for single cycles, because the registered valid only
  // tells one cycle later whether a transfer took place.
  assign aw_take = awvalid_q & awready_seen;
  assign w_take  = wvalid_q & wready_seen;
  assign ar_take = arvalid_q & arready_seen;
  assign accept  = ~core_reset_seen;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      awready_q       <= 1'b0;
      wready_q        <= 1'b0;
      arready_q       <= 1'b0;
      awready_seen    <= 1'b0;
      wready_seen     <= 1'b0;
      arready_seen    <= 1'b0;
      aw_have         <= 1'b0;
      w_have          <= 1'b0;
      ar_have         <= 1'b0;
      core_reset_seen <= 1'b1;
      done_seen       <= 1'b0;
    end else begin
      awready_q       <= accept & ~aw_have & ~aw_take & ~awready_q;
      wready_q        <= accept & ~w_have & ~w_take & ~wready_q;
      arready_q       <= accept & ~ar_have & ~ar_take & ~arready_q;
      awready_seen    <= awready_q;
      wready_seen     <= wready_q;
      arready_seen    <= arready_q;
      aw_have         <= (aw_have & ~do_write) | aw_take;
      w_have          <= (w_have & ~do_write) | w_take;
      ar_have         <= (ar_have & ~do_read) | ar_take;
      core_reset_seen <= core_in_reset;
      done_seen       <= prof_done;
    end
    if (aw_take)
      write_addr <= awaddr_q;
    if (w_take)
      write_data <= wdata_q;
    if (ar_take)
      read_addr <= araddr_q;
  end

  // ACCESS ORDER
  // A write and a read ready together are served write first.
  assign b_idle   = b_prod == b_cons;
  assign r_idle   = r_prod == r_cons;
  assign do_write = aw_have & w_have & b_idle & ~prof_req & ~done_seen;
  assign do_read  = ar_have & r_idle & ~(aw_have & w_have);

  // REGISTER WRITES
  always_comb begin
    write_mapped = 1'b1;
    case (write_addr)
      12'h000, 12'h004, 12'h008, 12'h00C: write_mapped = 1'b1;
      12'h010, 12'h014, 12'h018, 12'h01C: write_mapped = 1'b1;
      default: write_mapped = (write_addr[11:8] == 4'h1) && (write_addr[7] == 1'b0) &&
                              (write_addr[4:0] <= 5'h08) && (write_addr[1:0] == 2'b00);
    endcase
  end

  assign prof_start = do_write & (write_addr == 12'h01C) &
                      ((write_data[1:0] == 2'd1) | (write_data[1:0] == 2'd2)) & (write_data[31:2] == '0);

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      link_enable   <= 4'hF;
      retry_timeout <= 8'h40;
      clear_strobe  <= 4'h0;
      prof_addr     <= 8'h00;
      prof_data     <= 64'd0;
      prof_cmd      <= 2'd0;
      prof_req      <= 1'b0;
      prof_write    <= 1'b0;
      b_prod        <= 1'b0;
      bresp_next    <= RESP_OKAY;
    end else begin
      clear_strobe <= 4'h0;
      if (do_write) begin
        case (write_addr)
          12'h004: link_enable <= write_data[3:0];
          12'h008: retry_timeout <= write_data[7:0];
          12'h00C: clear_strobe <= write_data[3:0];
          12'h010: prof_addr <= write_data[7:0];
          12'h014: prof_data[31:0] <= write_data;
          12'h018: prof_data[63:32] <= write_data;
          12'h01C: prof_cmd <= write_data[1:0];
          default: ;
        endcase
      end

      // a profile command answers after the core side reports it finished
      if (prof_start & ~core_reset_seen) begin
        prof_req   <= 1'b1;
        prof_write <= write_data[1:0] == 2'd1;
      end else if (prof_req & core_reset_seen) begin
        prof_req   <= 1'b0;
        b_prod     <= ~b_prod;
        bresp_next <= RESP_SLVERR;
      end else if (prof_req & done_seen) begin
        prof_req   <= 1'b0;
        b_prod     <= ~b_prod;
        bresp_next <= RESP_OKAY;
        if (~prof_write)
          prof_data <= prof_rdata;
      end

      if (do_write & ~(prof_start & ~core_reset_seen)) begin
        b_prod     <= ~b_prod;
        bresp_next <= (write_mapped & ~(prof_start & core_reset_seen)) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // STATUS SNAPSHOT
  always_ff @(posedge clk_cfg) begin
    snap_link_up     <= sts_link_up;
    snap_error_abort <= sts_error_abort;
    snap_host_tokens <= sts_host_tokens;
    snap_rx_errors   <= sts_rx_errors;
    snap_replays     <= sts_replays;
  end

  // REGISTER READS
  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (read_addr)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = {28'd0, link_enable};
      12'h008: read_value = {24'd0, retry_timeout};
      12'h00C: read_value = 32'd0;
      12'h010: read_value = {24'd0, prof_addr};
      12'h014: read_value = prof_data[31:0];
      12'h018: read_value = prof_data[63:32];
      12'h01C: read_value = {prof_req, 29'd0, prof_cmd};
      default: begin
        read_mapped = 1'b0;
        for (int link = 0; link < 4; link++) begin
          if (read_addr == 12'h100 + 12'(32 * link)) begin
            read_value  = {6'd0, snap_host_tokens[link], 14'd0, snap_error_abort[link], snap_link_up[link]};
            read_mapped = 1'b1;
          end
          if (read_addr == 12'h104 + 12'(32 * link)) begin
            read_value  = {16'd0, snap_rx_errors[link]};
            read_mapped = 1'b1;
          end
          if (read_addr == 12'h108 + 12'(32 * link)) begin
            read_value  = {16'd0, snap_replays[link]};
            read_mapped = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      r_prod     <= 1'b0;
      rresp_next <= RESP_OKAY;
      rdata_next <= 32'd0;
    end else if (do_read) begin
      r_prod     <= ~r_prod;
      rresp_next <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      rdata_next <= read_value;
    end
  end

  // RESPONSE OUTPUT REGISTERS
  // Clocked only while empty or when the master takes the response, so the
  // ready pins go straight into the gates' latches.
  cfe_clock_gate u_b_gate (
    .clk     (clk_cfg),
    .enable  (s_axi_bready),
    .test_en (~bvalid_q | test_mode | cfg_reset),
    .gclk    (gclk_b)
  );

  always_ff @(posedge gclk_b) begin
    if (cfg_reset) begin
      bvalid_q     <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
      b_cons       <= 1'b0;
    end else begin
      bvalid_q     <= b_prod != (b_cons ^ bvalid_q);
      s_axi_bresp  <= bresp_next;
      b_cons       <= b_cons ^ bvalid_q;
    end
  end

  cfe_clock_gate u_r_gate (
    .clk     (clk_cfg),
    .enable  (s_axi_rready),
    .test_en (~rvalid_q | test_mode | cfg_reset),
    .gclk    (gclk_r)
  );

  always_ff @(posedge gclk_r) begin
    if (cfg_reset) begin
      rvalid_q     <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= 32'd0;
      r_cons       <= 1'b0;
    end else begin
      rvalid_q     <= r_prod != (r_cons ^ rvalid_q);
      s_axi_rresp  <= rresp_next;
      s_axi_rdata  <= rdata_next;
      r_cons       <= r_cons ^ rvalid_q;
    end
  end

endmodule
