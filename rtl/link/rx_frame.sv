// Port register, per-flit header decode and framing of up to two packets a word.
module rx_frame
  import cfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] phy_rx_data,
  output logic [255:0] port_word,          // stage 1
  output logic [255:0] word,               // stage 2
  output logic [1:0]   f_null,             // each flit decoded as a header
  output logic [1:0]   f_ctrl,
  output logic [1:0]   f_lngbad,
  output logic [1:0]   f_ctrl_lenbad,
  output logic [1:0]   f_seqd,
  output logic [1:0]   f_pret,
  output logic [1:0]   f_irtry,
  output logic [1:0]   f_cea,
  output logic [1:0]   f_err,
  output logic [1:0]   f_search,
  output logic [3:0]   f_len   [2],
  output logic [1:0]   f_ahash [2],
  output logic [1:0]   f_klo   [2],
  output logic [1:0]   f_khi   [2],
  input  logic         single_mode,        // every flit is a one-flit packet
  input  logic         exit0,              // error abort ends after position 0
  input  logic         frame_clear,        // next word starts with a header
  output logic [1:0]   hdr,
  output logic [1:0]   tail,
  output logic         cont                // the packet at position 1 goes on
);

  logic [1:0]  d_null;
  logic [1:0]  d_ctrl;
  logic [1:0]  d_lngbad;
  logic [1:0]  d_ctrl_lenbad;
  logic [1:0]  d_seqd;
  logic [1:0]  d_pret;
  logic [1:0]  d_irtry;
  logic [1:0]  d_cea;
  logic [1:0]  d_err;
  logic [1:0]  d_search;
  logic [3:0]  d_len   [2];
  logic [1:0]  d_ahash [2];
  logic [1:0]  d_klo   [2];
  logic [1:0]  d_khi   [2];
  logic [3:0]  remain;
  logic [3:0]  remain0;
  logic [3:0]  remain1;

  function automatic logic [1:0] fold64(input logic [63:0] bits);
    logic [1:0] acc;
    acc = 2'b00;
    for (int k = 0; k < 32; k++) begin
      acc = acc ^ bits[2*k +: 2];
    end
    return acc;
  endfunction

  // PORT REGISTER
  always_ff @(posedge clk) begin
    port_word <= phy_rx_data;
  end

  // HEADER DECODE
  for (genvar i = 0; i < 2; i++) begin : g_decode
    logic [127:0] flit;
    logic [5:0]   cmd;
    logic [3:0]   lng;

    assign flit = port_word[128*i +: 128];
    assign cmd = flit[5:0];
    assign lng = flit[9:6];

    assign d_null[i] = cmd == CMD_NULL;
    assign d_ctrl[i] = cmd[5:2] == 4'd0;
    assign d_lngbad[i] = !d_null[i] && (lng == 4'd0 || lng > 4'd9);
    assign d_ctrl_lenbad[i] = d_ctrl[i] && !d_null[i] && lng != 4'd1;
    assign d_seqd[i] = is_sequenced(cmd);
    assign d_pret[i] = cmd == CMD_PRET;
    assign d_irtry[i] = cmd == CMD_IRTRY && lng == 4'd1;
    assign d_cea[i] = flit[TAIL_FLG_LSB + FLG_CLEAR_ABORT];
    rx_req_check u_req_check (
      .header (flit[63:0]),
      .err    (d_err[i])
    );

    assign d_search[i] = cmd == CMD_SRCH32 || cmd == CMD_SRCH64;
    assign d_len[i] = (d_null[i] || d_lngbad[i]) ? 4'd1 : lng;
    assign d_ahash[i] = fold64({37'd0, flit[52:26]});
    assign d_klo[i] = fold64(flit[63:0]);
    assign d_khi[i] = fold64(flit[127:64]);
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    word <= port_word;
    f_null <= d_null;
    f_ctrl <= d_ctrl;
    f_lngbad <= d_lngbad;
    f_ctrl_lenbad <= d_ctrl_lenbad;
    f_seqd <= d_seqd;
    f_pret <= d_pret;
    f_irtry <= d_irtry;
    f_cea <= d_cea;
    f_err <= d_err;
    f_search <= d_search;
    f_len <= d_len;
    f_ahash <= d_ahash;
    f_klo <= d_klo;
    f_khi <= d_khi;
  end

  // FRAMING
  // In single mode each flit stands alone, except that a flit following the
  // end of error abort at position 0 is a normal header.
  always_comb begin
    if (single_mode) begin
      hdr = 2'b11;
      tail[0] = 1'b1;
      remain0 = 4'd0;
      tail[1] = exit0 ? (f_len[1] == 4'd1) : 1'b1;
      remain1 = exit0 ? f_len[1] - 4'd1 : 4'd0;
    end else begin
      hdr[0] = remain == 4'd0;
      tail[0] = hdr[0] ? (f_len[0] == 4'd1) : (remain == 4'd1);
      remain0 = hdr[0] ? f_len[0] - 4'd1 : remain - 4'd1;
      hdr[1] = remain0 == 4'd0;
      tail[1] = hdr[1] ? (f_len[1] == 4'd1) : (remain0 == 4'd1);
      remain1 = hdr[1] ? f_len[1] - 4'd1 : remain0 - 4'd1;
    end
  end

  assign cont = remain1 != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remain <= 4'd0;
    end else if (frame_clear) begin
      remain <= 4'd0;
    end else begin
      remain <= remain1;
    end
  end

endmodule
