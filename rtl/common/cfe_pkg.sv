// Packet formats and command codes shared by the link and the top.
package cfe_pkg;

  // COMMAND CODES
  localparam logic [5:0] CMD_NULL    = 6'h00;
  localparam logic [5:0] CMD_PRET    = 6'h01;
  localparam logic [5:0] CMD_TRET    = 6'h02;
  localparam logic [5:0] CMD_IRTRY   = 6'h03;
  localparam logic [5:0] CMD_RD32    = 6'h08;
  localparam logic [5:0] CMD_RD64    = 6'h09;
  localparam logic [5:0] CMD_RD128   = 6'h0A;
  localparam logic [5:0] CMD_WR32    = 6'h10;
  localparam logic [5:0] CMD_WR64    = 6'h11;
  localparam logic [5:0] CMD_WR128   = 6'h12;
  localparam logic [5:0] CMD_SRCH32  = 6'h18;
  localparam logic [5:0] CMD_SRCH64  = 6'h19;
  localparam logic [5:0] CMD_RD_RS   = 6'h38;
  localparam logic [5:0] CMD_WR_RS   = 6'h39;
  localparam logic [5:0] CMD_SRCH_RS = 6'h3A;
  localparam logic [5:0] CMD_ERR_RS  = 6'h3E;

  // HEADER FIELDS, bit positions within the first flit
  localparam int HDR_CMD_LSB  = 0;
  localparam int HDR_LNG_LSB  = 6;
  localparam int HDR_TAG_LSB  = 10;
  localparam int HDR_ADRS_LSB = 19;
  localparam int HDR_PRF_LSB  = 53;

  // TAIL FIELDS, bit positions within the last flit
  localparam int TAIL_RRP_LSB = 64;
  localparam int TAIL_FRP_LSB = 72;
  localparam int TAIL_SEQ_LSB = 80;
  localparam int TAIL_RTC_LSB = 83;
  localparam int TAIL_FLG_LSB = 88;
  localparam int TAIL_CRC_LSB = 96;

  // IRTRY FLAGS, bit index within FLG
  localparam int FLG_START_RETRY = 0;
  localparam int FLG_CLEAR_ABORT = 1;
  localparam int FLG_INIT        = 2;
  localparam int FLG_INIT_ACK    = 3;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // sizes
  localparam int FLIT_W       = 128;
  localparam int WORD_W       = 256;
  localparam int RX_FLITS     = 256;
  localparam int RETRY_ROWS   = 256;
  localparam int HOST_GRANT   = 256;

  typedef enum logic [1:0] {
    KIND_CONTROL,
    KIND_REQUEST,
    KIND_RESPONSE,
    KIND_UNKNOWN
  } cmd_kind_e;

  // Length in flits that a request or response command must carry; 0 where
  // the command has no fixed length (read responses) or is unknown.
  function automatic logic [3:0] cmd_length(input logic [5:0] cmd);
    case (cmd)
      CMD_NULL, CMD_PRET, CMD_TRET, CMD_IRTRY: cmd_length = 4'd1;
      CMD_RD32, CMD_RD64, CMD_RD128:           cmd_length = 4'd1;
      CMD_WR32, CMD_SRCH32:                    cmd_length = 4'd3;
      CMD_WR64, CMD_SRCH64:                    cmd_length = 4'd5;
      CMD_WR128:                               cmd_length = 4'd9;
      CMD_WR_RS, CMD_ERR_RS:                   cmd_length = 4'd1;
      CMD_SRCH_RS:                             cmd_length = 4'd3;
      default:                                 cmd_length = 4'd0;
    endcase
  endfunction

  function automatic logic is_request(input logic [5:0] cmd);
    is_request = (cmd == CMD_RD32) || (cmd == CMD_RD64) || (cmd == CMD_RD128) ||
                 (cmd == CMD_WR32) || (cmd == CMD_WR64) || (cmd == CMD_WR128) ||
                 (cmd == CMD_SRCH32) || (cmd == CMD_SRCH64);
  endfunction

  function automatic logic is_sequenced(input logic [5:0] cmd);
    is_sequenced = (cmd != CMD_NULL) && (cmd != CMD_PRET) && (cmd != CMD_IRTRY);
  endfunction

endpackage
