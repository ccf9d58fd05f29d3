module cfe_booking_probe (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [23:0] dsp_beats,
  input  logic [3:0]  dsp_grant
);

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_scoreboard::*;

  int          link;
  logic [23:0] beats_before;
  logic [3:0]  grant_before;

  // The probe is bound into every partition, so its link number is read from
  // the instance name (u_link0 to u_link3).
  initial begin
    string path;
    path = $sformatf("%m");
    link = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_link") link = int'(path.getc(i + 6)) - 48;
    if (link < 0 || link > 3) begin
      $display("ERROR: booking probe at %s names no link", path);
      $finish;
    end
    booking_seen[link] = 1;
    booking_grants[link] = 0;
    beats_before = '0;
    grant_before = '0;
  end

  // A choice made in cycle t-1 is driven on dsp_grant in t. It saw dsp_beats
  // of t-1, which lacks the grant driven in t-1, so a queue granted in t-1
  // gives the second packet shown and any other the first.
  always @(posedge clk_core) begin
    #(2 * DRIVE_DELAY);
    if (rst_core_n !== 1'b1) begin
      booking_clear();
      grant_before = '0;
    end else begin
      if ($countones(dsp_grant) > 1)
        fail($sformatf("link %0d: dsp_grant %b has more than one bit set", link, dsp_grant));
      for (int group = 0; group < 4; group++) begin
        if (dsp_grant[group] === 1'b1) begin
          logic [2:0] shown;
          shown = grant_before[group] ? beats_before[6*group+3 +: 3] : beats_before[6*group +: 3];
          booking_grant(link, group, int'(shown[1:0]) + 1 + int'(shown[2]));
        end
      end
      grant_before = dsp_grant;
    end
    beats_before = dsp_beats;
  end

endmodule
