module cfe_axi_master (
  input  logic        aclk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import cfe_scoreboard::*;

  longint write_accepted;   // core cycle of the last write address handshake
  longint write_done;       // core cycle of the last write response
  longint read_accepted;    // core cycle of the last read address handshake

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  // Signals change DRIVE_DELAY after a rising edge of aclk. A handshake is
  // decided from the values held then and takes place at the next edge.
  task automatic step();
    @(posedge aclk);
    #(DRIVE_DELAY);
  endtask

  // Both handshakes of a write are raised together and dropped as each completes.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_now, w_now, b_now;
    logic [1:0] b_resp;
    step();
    awvalid = 1;
    awaddr = addr;
    wvalid = 1;
    wdata = data;
    bready = 1;
    forever begin
      aw_now = awvalid && awready === 1'b1;
      w_now = wvalid && wready === 1'b1;
      b_now = bvalid === 1'b1 && bready;
      b_resp = bresp;
      step();
      if (aw_now) begin
        awvalid = 0;
        aw_done = 1;
        write_accepted = cycle;
      end
      if (w_now) begin
        wvalid = 0;
        w_done = 1;
      end
      if (b_now) begin
        if (!aw_done || !w_done) fail($sformatf("AXI write response to %h before its handshakes", addr));
        resp = b_resp;
        write_done = cycle;
        bready = 0;
        break;
      end
    end
  endtask

  // Two writes to one address, the second raised as soon as the first has
  // passed its handshakes, while the first still waits for its response.
  task automatic write_two(input logic [11:0] addr, input logic [31:0] data0, input logic [31:0] data1,
                           output logic [1:0] resp0, output logic [1:0] resp1);
    int sent = 0;
    int answered = 0;
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_now, w_now, b_now;
    logic [1:0] b_resp;
    step();
    awvalid = 1;
    awaddr = addr;
    wvalid = 1;
    wdata = data0;
    bready = 1;
    while (answered < 2) begin
      aw_now = awvalid && awready === 1'b1;
      w_now = wvalid && wready === 1'b1;
      b_now = bvalid === 1'b1 && bready;
      b_resp = bresp;
      step();
      if (aw_now) begin
        awvalid = 0;
        aw_done = 1;
        write_accepted = cycle;
      end
      if (w_now) begin
        wvalid = 0;
        w_done = 1;
      end
      if (b_now) begin
        if (answered == 0) resp0 = b_resp;
        else resp1 = b_resp;
        answered++;
        write_done = cycle;
      end
      if (aw_done && w_done && sent == 0) begin
        sent = 1;
        aw_done = 0;
        w_done = 0;
        awvalid = 1;
        wvalid = 1;
        wdata = data1;
      end
    end
    bready = 0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done = 0;
    bit ar_now, r_now;
    logic [31:0] r_data;
    logic [1:0] r_resp;
    step();
    arvalid = 1;
    araddr = addr;
    rready = 1;
    forever begin
      ar_now = arvalid && arready === 1'b1;
      r_now = rvalid === 1'b1 && rready;
      r_data = rdata;
      r_resp = rresp;
      step();
      if (ar_now) begin
        arvalid = 0;
        ar_done = 1;
        read_accepted = cycle;
      end
      if (r_now) begin
        if (!ar_done) fail($sformatf("AXI read data from %h before its address", addr));
        data = r_data;
        resp = r_resp;
        rready = 0;
        break;
      end
    end
  endtask

  // Drops every handshake; used while the register port is in reset.
  task automatic idle();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
  endtask

endmodule
