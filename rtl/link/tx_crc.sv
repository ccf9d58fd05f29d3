// Transmit CRC: per-word partials, fold across the packet and tail insertion.
module tx_crc (
  input  logic         clk,
  input  logic         rst_n,
  // word of the slot, registered
  input  logic [255:0] word_in,      // RRP and CRC fields are zero
  input  logic         first_in,
  input  logic         last_in,
  input  logic         null_in,
  input  logic [7:0]   rrp_in,
  // PHY port register
  output logic [255:0] phy_tx_data
);

  import cfe_pkg::*;

  // CONTRIBUTION MASKS
  // Bit i of an L-bit message adds the CRC of a one followed by L-1-i zeros,
  // because the CRC starts from zero. Mask k selects the message bits that
  // reach CRC bit k.
  function automatic logic [31:0] zero_shift(input logic [31:0] crc, input int count);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < count; i++) begin
      c = c[31] ? ({c[30:0], 1'b0} ^ CRC_POLY) : {c[30:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [255:0] message_mask(input int len, input int k);
    logic [255:0] m;
    logic [31:0]  unit;
    m    = '0;
    unit = CRC_POLY;
    for (int i = len - 1; i >= 0; i--) begin
      m[i] = unit[k];
      unit = zero_shift(unit, 1);
    end
    return m;
  endfunction

  function automatic logic [31:0] advance_mask(input int len, input int k);
    logic [31:0] m;
    logic [31:0] col;
    for (int j = 0; j < 32; j++) begin
      col  = zero_shift(32'd1 << j, len);
      m[j] = col[k];
    end
    return m;
  endfunction

  // STAGE A: PARTIALS
  logic [31:0]  part_full;
  logic [31:0]  part_body;
  logic [31:0]  part_tail;
  logic [255:0] word_a;
  logic [31:0]  part_a;
  logic         first_a;
  logic         last_a;
  logic [7:0]   rrp_a;

  for (genvar k = 0; k < 32; k++) begin : g_part
    localparam logic [255:0] MaskFull = message_mask(256, k);
    localparam logic [255:0] MaskLast = message_mask(128, k);
    assign part_full[k] = ^(word_in & MaskFull);
    assign part_body[k] = ^(word_in[63:0] & MaskLast[63:0]);
    assign part_tail[k] = ^(word_in[95:72] & MaskLast[95:72]);
  end

  always_ff @(posedge clk) begin
    word_a  <= word_in;
    part_a  <= last_in ? (part_body ^ part_tail) : part_full;
    first_a <= first_in;
    last_a  <= last_in;
    rrp_a   <= null_in ? 8'd0 : rrp_in;
  end

  // STAGE B: FOLD AND INSERT
  logic [31:0] run;
  logic [31:0] base;
  logic [31:0] adv_full;
  logic [31:0] adv_last;
  logic [31:0] part_rrp;
  logic [31:0] crc;

  assign base = first_a ? 32'd0 : run;

  for (genvar k = 0; k < 32; k++) begin : g_fold
    localparam logic [31:0]  AdvFull  = advance_mask(256, k);
    localparam logic [31:0]  AdvLast  = advance_mask(128, k);
    localparam logic [255:0] MaskLast = message_mask(128, k);
    assign adv_full[k] = ^(base & AdvFull);
    assign adv_last[k] = ^(base & AdvLast);
    assign part_rrp[k] = ^(rrp_a & MaskLast[71:64]);
  end

  assign crc = adv_last ^ part_a ^ part_rrp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= '0;
    end else if (!last_a) begin
      run <= adv_full ^ part_a;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_data <= '0;
    end else if (last_a) begin
      phy_tx_data <= {128'd0, crc, word_a[95:72], rrp_a, word_a[63:0]};
    end else begin
      phy_tx_data <= word_a;
    end
  end

endmodule
