// Header store for multi-flit requests waiting for dispatch.
module rx_hdrpool #(
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_en,           // write the free entry
  input  logic [8:0]   write_start,
  input  logic [63:0]  write_hdr,
  input  logic         alloc,              // take the free entry
  input  logic [ENTRIES-1:0] drop,         // packet in progress dropped
  input  logic [ENTRIES-1:0] release_mask, // header sent
  output logic         free_any,
  output logic [$clog2(ENTRIES)-1:0] free_idx,
  output logic [ENTRIES-1:0] busy,
  output logic [8:0]   start [ENTRIES],
  output logic [63:0]  header [ENTRIES]
);

  // FREE ENTRY
  always_comb begin
    free_any = 1'b0;
    free_idx = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_any = 1'b1;
        free_idx = e[$clog2(ENTRIES)-1:0];
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc && free_idx == e[$clog2(ENTRIES)-1:0]) begin
          busy[e] <= 1'b1;
        end else if (drop[e] || release_mask[e]) begin
          busy[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_en && free_idx == e[$clog2(ENTRIES)-1:0]) begin
        start[e] <= write_start;
        header[e] <= write_hdr;
      end
    end
  end

endmodule
