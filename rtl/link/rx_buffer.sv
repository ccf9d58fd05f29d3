// Receive buffer: four regfile lanes of 64-bit quarters, each with its own row address.
module rx_buffer (
  input  logic         clk,
  input  logic         rst_n,
  // write, one or two flits of the word
  input  logic [255:0] word,
  input  logic [8:0]   write_ptr,          // flit position of the first stored flit
  input  logic [1:0]   store,              // position i is stored
  input  logic [1:0]   write_en,           // position i is written
  // read of up to four consecutive quarters
  input  logic [8:0]   read_quarter,
  input  logic [3:0]   read_lanes,
  output logic [63:0]  read_data [4]       // lane l, three cycles after the request
);

  // Flit f takes quarters 2f and 2f+1, so an even flit fills lanes 0 and 1
  // and an odd flit lanes 2 and 3, both in row f/2.
  logic [127:0] pair_flit [2];
  logic [7:0]   pair_pos  [2];
  logic         pair_en   [2];

  // WRITE PLACEMENT
  for (genvar x = 0; x < 2; x++) begin : g_pair
    logic take0;
    logic take1;

    assign take0 = store[0] && write_ptr[0] == x[0];
    assign take1 = store[1] && (write_ptr[0] ^ store[0]) == x[0];
    assign pair_flit[x] = take0 ? word[127:0] : word[255:128];
    assign pair_pos[x] = take0 ? write_ptr[7:0] : write_ptr[7:0] + {7'd0, store[0]};
    assign pair_en[x] = (take0 && write_en[0]) || (take1 && write_en[1]);
  end

  // LANES
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [1:0] offset;
    logic [8:0] lane_quarter;

    assign offset = l[1:0] - read_quarter[1:0];
    assign lane_quarter = read_quarter + {7'd0, offset};

    cfe_regfile_128x64 u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_en   (pair_en[l / 2]),
      .write_row  (pair_pos[l / 2][7:1]),
      .write_data (pair_flit[l / 2][64*(l%2) +: 64]),
      .read_en    (read_lanes[l]),
      .read_row   (lane_quarter[8:2]),
      .read_data  (read_data[l])
    );
  end

endmodule
