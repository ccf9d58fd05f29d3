// Wavefront allocator for a 4x4 request matrix with a rotating priority diagonal.
module alloc4 (
  input  logic [3:0] request [4],
  input  logic [1:0] priority_diag,
  output logic [3:0] grant [4]
);

  logic [3:0] wave_grant [4][4];
  logic [3:0] row_free   [4][5];
  logic [3:0] col_free   [4][5];

  // ONE WAVEFRONT PER STARTING DIAGONAL
  for (genvar start = 0; start < 4; start++) begin : g_start
    assign row_free[start][0] = 4'hF;
    assign col_free[start][0] = 4'hF;

    for (genvar step = 0; step < 4; step++) begin : g_step
      logic [3:0] row_take;
      logic [3:0] col_take;

      for (genvar row = 0; row < 4; row++) begin : g_row
        localparam int COL = (start + step - row + 8) % 4;

        assign row_take[row] = request[row][COL] & row_free[start][step][row] & col_free[start][step][COL];
        assign col_take[COL] = row_take[row];
        assign wave_grant[start][row][COL] = row_take[row];
      end

      assign row_free[start][step+1] = row_free[start][step] & ~row_take;
      assign col_free[start][step+1] = col_free[start][step] & ~col_take;
    end
  end

  // SELECT THE CURRENT DIAGONAL
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      grant[row] = wave_grant[priority_diag][row];
    end
  end

endmodule
