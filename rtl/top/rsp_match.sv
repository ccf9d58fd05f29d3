// Response grant matcher between engine-group requests and link credits.
module rsp_match (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] eg_rsp_req [4],
  output logic [3:0] eg_rsp_gnt [4],
  input  logic [3:0] rsp_credit,
  output logic [3:0] order_push,
  output logic [1:0] order_group [4]
);

  logic [3:0] request_q [4];
  logic [1:0] hold      [4][4];
  logic [3:0] granted   [4];
  logic [3:0] request   [4];
  logic [3:0] choice    [4];
  logic [3:0] credit_q;
  logic [3:0] credit_any;
  logic [2:0] credits   [4];
  logic [3:0] link_taken;
  logic [1:0] diag;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 4'd0;
      for (int group = 0; group < 4; group++) begin
        request_q[group] <= 4'd0;
      end
    end else begin
      credit_q <= rsp_credit;
      for (int group = 0; group < 4; group++) begin
        request_q[group] <= eg_rsp_req[group];
      end
    end
  end

  // ELIGIBILITY
  // The grant reaches the pin one cycle after it is chosen and the group's
  // answer reaches request_q two cycles later, so a granted pair is held off
  // for three cycles. A credit counts from its pin register on, which takes
  // a cycle out of the credit loop.
  for (genvar link = 0; link < 4; link++) begin : g_credit
    assign credit_any[link] = (credits[link] != 3'd0) | credit_q[link];
  end

  for (genvar group = 0; group < 4; group++) begin : g_request
    for (genvar link = 0; link < 4; link++) begin : g_link
      assign request[group][link] = request_q[group][link] & (hold[group][link] == 2'd0) &
                                    credit_any[link];
      assign granted[group][link] = hold[group][link] == 2'd3;
    end
  end

  alloc4 u_alloc (
    .request       (request),
    .priority_diag (diag),
    .grant         (choice)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      diag <= 2'd0;
      for (int group = 0; group < 4; group++) begin
        for (int link = 0; link < 4; link++) begin
          hold[group][link] <= 2'd0;
        end
      end
    end else begin
      diag <= diag + 2'd1;
      for (int group = 0; group < 4; group++) begin
        for (int link = 0; link < 4; link++) begin
          if (choice[group][link])
            hold[group][link] <= 2'd3;
          else if (hold[group][link] != 2'd0)
            hold[group][link] <= hold[group][link] - 2'd1;
        end
      end
    end
  end

  // GRANT PINS
  // These flops drive only the pins, so they are placed beside them.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int group = 0; group < 4; group++) begin
        eg_rsp_gnt[group] <= 4'd0;
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        eg_rsp_gnt[group] <= granted[group];
      end
    end
  end

  // CREDITS
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_taken[link] = choice[0][link] | choice[1][link] | choice[2][link] | choice[3][link];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int link = 0; link < 4; link++) begin
        credits[link] <= 3'd0;
      end
    end else begin
      for (int link = 0; link < 4; link++) begin
        credits[link] <= credits[link] + 3'(credit_q[link]) - 3'(link_taken[link]);
      end
    end
  end

  // GRANT ORDER TOWARDS THE LINK STAGES
  for (genvar link = 0; link < 4; link++) begin : g_order
    assign order_push[link]  = granted[0][link] | granted[1][link] | granted[2][link] | granted[3][link];
    assign order_group[link] = {granted[2][link] | granted[3][link], granted[1][link] | granted[3][link]};
  end

endmodule
