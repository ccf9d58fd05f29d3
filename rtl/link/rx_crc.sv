// CRC-32 partials of each PHY word, fold across words and tail checks.
module rx_crc
  import cfe_pkg::*;
(
  input  logic         clk,
  input  logic [255:0] port_word,          // stage 1
  input  logic [1:0]   hdr,                // stage 2 framing
  output logic [1:0]   single_ok,          // stage 2: each flit alone carries a good CRC
  output logic         ok0,                // the packet ending at position 0 checks good
  output logic         ok1                 // the packet ending at position 1 checks good
);

  // MATRICES
  // Column b of a matrix is the CRC that message bit b alone leaves, so each
  // CRC bit is the parity of the message under one mask.
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[31] ^ bit_in;
    return {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'd0);
  endfunction

  // masks over a 128-bit flit fed alone from a zero CRC
  function automatic logic [32*128-1:0] flit_masks();
    logic [32*128-1:0] masks;
    logic [31:0]       crc;
    masks = '0;
    for (int b = 0; b < 128; b++) begin
      crc = 32'd0;
      for (int k = 0; k < 128; k++) begin
        crc = crc_step(crc, k == b);
      end
      for (int j = 0; j < 32; j++) begin
        masks[128*j + b] = crc[j];
      end
    end
    return masks;
  endfunction

  // masks that advance a CRC state over a number of zero bits
  function automatic logic [32*32-1:0] advance_masks(input int bits);
    logic [32*32-1:0] masks;
    logic [31:0]      crc;
    masks = '0;
    for (int b = 0; b < 32; b++) begin
      crc = 32'd1 << b;
      for (int k = 0; k < bits; k++) begin
        crc = crc_step(crc, 1'b0);
      end
      for (int j = 0; j < 32; j++) begin
        masks[32*j + b] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam logic [32*128-1:0] FLIT_M = flit_masks();
  localparam logic [32*32-1:0]  ADV128_M = advance_masks(128);
  localparam logic [32*32-1:0]  ADV256_M = advance_masks(256);

  function automatic logic [31:0] flit_crc(input logic [127:0] flit);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(flit & FLIT_M[128*j +: 128]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] advance128(input logic [31:0] state);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(state & ADV128_M[32*j +: 32]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] advance256(input logic [31:0] state);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(state & ADV256_M[32*j +: 32]);
    end
    return crc;
  endfunction

  logic [127:0] flit0;
  logic [127:0] flit1;
  logic [31:0]  low0;                      // flit 0 with its CRC field as zeros
  logic [31:0]  low1;
  logic [31:0]  high0;                     // flit 0 bits [127:96] alone
  logic [31:0]  high1;
  logic [31:0]  pair;                      // flit 0 whole, then flit 1 with its CRC field as zeros
  logic [31:0]  syndrome0_d;
  logic [31:0]  pair_syndrome_d;
  logic [31:0]  pair_full_d;
  logic [31:0]  flit1_full_d;
  logic [1:0]   single_ok_d;
  logic [31:0]  syndrome0;
  logic [31:0]  pair_syndrome;
  logic [31:0]  pair_full;
  logic [31:0]  flit1_full;
  logic [31:0]  running;
  logic [31:0]  running128;
  logic [31:0]  running256;

  // STAGE 1 PARTIALS
  assign flit0 = port_word[127:0];
  assign flit1 = port_word[255:128];
  assign low0 = flit_crc({32'd0, flit0[95:0]});
  assign low1 = flit_crc({32'd0, flit1[95:0]});
  assign high0 = flit_crc({flit0[127:96], 96'd0});
  assign high1 = flit_crc({flit1[127:96], 96'd0});
  assign pair = advance128(low0 ^ high0) ^ low1;

  assign syndrome0_d = low0 ^ flit0[127:96];
  assign pair_syndrome_d = pair ^ flit1[127:96];
  assign pair_full_d = pair ^ high1;
  assign flit1_full_d = low1 ^ high1;
  assign single_ok_d[0] = syndrome0_d == 32'd0;
  assign single_ok_d[1] = (low1 ^ flit1[127:96]) == 32'd0;

  always_ff @(posedge clk) begin
    syndrome0 <= syndrome0_d;
    pair_syndrome <= pair_syndrome_d;
    pair_full <= pair_full_d;
    flit1_full <= flit1_full_d;
    single_ok <= single_ok_d;
  end

  // STAGE 2 FOLD AND COMPARE
  assign running128 = advance128(running);
  assign running256 = advance256(running);

  assign ok0 = hdr[0] ? single_ok[0] : (running128 ^ syndrome0) == 32'd0;
  assign ok1 = hdr[1] ? single_ok[1] : hdr[0] ? pair_syndrome == 32'd0 : (running256 ^ pair_syndrome) == 32'd0;

  // The running CRC is only read after a header has set it, so it needs no reset.
  always_ff @(posedge clk) begin
    if (hdr[1]) begin
      running <= flit1_full;
    end else if (hdr[0]) begin
      running <= pair_full;
    end else begin
      running <= running256 ^ pair_full;
    end
  end

endmodule
