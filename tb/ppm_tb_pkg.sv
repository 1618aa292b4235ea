`timescale 1ns/1ps

package ppm_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h001;
  localparam logic [11:0] ADDR_MODE        = 12'h002;
  localparam logic [11:0] ADDR_DWELL       = 12'h003;
  localparam logic [11:0] ADDR_LOOP        = 12'h004;
  localparam logic [11:0] ADDR_CORR        = 12'h005;
  localparam logic [11:0] ADDR_SEARCH      = 12'h006;
  localparam logic [11:0] ADDR_LOCK_WAIT   = 12'h007;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_STATUS_CLR  = 12'h009;
  localparam logic [11:0] ADDR_FE_GAPS     = 12'h00A;
  localparam logic [11:0] ADDR_EBUF_DROPS  = 12'h00B;
  localparam logic [11:0] ADDR_TRACK_OFFSET = 12'h00C;
  localparam logic [11:0] ADDR_LOCK_LOSSES = 12'h00D;
  localparam logic [11:0] ADDR_REVISION    = 12'h00E;
  localparam logic [11:0] ADDR_BEST        = 12'h010;
  localparam logic [11:0] ADDR_BEST_OFFSET = 12'h011;
  localparam logic [11:0] ADDR_CW_LEN      = 12'h020;
  localparam logic [11:0] ADDR_COEF        = 12'h040;
  localparam logic [11:0] ADDR_LANE_HYP    = 12'h050;
  localparam logic [11:0] ADDR_HDR         = 12'h080;
  localparam logic [11:0] ADDR_RES         = 12'h100;
  localparam logic [11:0] ADDR_TMPL0       = 12'h400;
  localparam logic [11:0] ADDR_TMPL1       = 12'h500;

  // CTRL AND STATUS BITS
  localparam int CTRL_RX_EN      = 0;
  localparam int CTRL_LOOP_EN    = 1;
  localparam int CTRL_ACQ_EN     = 2;
  localparam int CTRL_AUTO_MODE  = 3;
  localparam int CTRL_MANUAL_HYP = 4;

  localparam int ST_BUSY         = 0;
  localparam int ST_DONE         = 1;
  localparam int ST_LOCKED       = 2;
  localparam int ST_PENDING      = 3;
  localparam int ST_OVERFLOW     = 4;
  localparam int ST_REFUSED      = 5;
  localparam int ST_DROPPED      = 6;
  localparam int ST_AUTO_FAILED  = 7;
  localparam int ST_AUTO_LOCKED  = 8;
  localparam int ST_NO_SIGNAL    = 9;
  localparam int ST_LOCK_LOST    = 14;

  // CASE FILE COMMANDS
  // A command line is {op[7:0], arg[23:0], cycle[31:0], addr[31:0], data[31:0], mask[31:0]}.
  localparam int OP_END        = 0;
  localparam int OP_WRITE      = 1;
  localparam int OP_READ       = 2;
  localparam int OP_POLL       = 3;
  localparam int OP_SEARCH     = 4;
  localparam int OP_FIGURE     = 5;
  localparam int OP_BEATS      = 6;
  localparam int OP_READY      = 7;
  localparam int OP_FBUS       = 8;
  localparam int OP_PROBE      = 9;
  localparam int OP_WAIT       = 10;
  localparam int OP_FEED       = 11;
  localparam int OP_GAP_CHECK  = 13;
  localparam int OP_HOOK       = 14;
  localparam int OP_PROBE_EVAL = 15;
  localparam int OP_LOSS_PROBE = 16;
  localparam int OP_WRITE_AT   = 17;
  localparam int OP_READ_AT    = 18;
  localparam int OP_RESET_AT   = 19;

  // RESETS AT A LOCK LOSS
  localparam int RESET_RECEIVER  = 0;
  localparam int RESET_FRAME_BUS = 1;
  localparam int RESET_PORT      = 2;

  // Address bit of an access at a loss that stays in flight over the reset made next
  localparam int IN_FLIGHT_BIT = 16;

  // SINK READY PATTERNS
  localparam int READY_ALWAYS   = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_ONE_IN_3 = 2;
  localparam int READY_STALL    = 3;
  localparam int READY_BURSTS   = 4;

  // FRAME BUS DRIVE
  localparam int FBUS_IDLE   = 0;
  localparam int FBUS_FULL   = 1;
  localparam int FBUS_RANDOM = 2;

  // CASE SIZES
  localparam int BIN_DEPTH  = 65536;
  localparam int BEAT_DEPTH = 32768;
  localparam int CMD_DEPTH  = 4096;

  // Clock edges from the one that samples a bin at the pins to the first that can accept
  // a beat holding its slot, with the elastic buffer empty
  localparam int BEAT_LATENCY = 11;
  localparam longint LATEST = 64'h7FFF_FFFF_FFFF_FFFF;

  // Clock edges from the launch edge of a register request to its access edge: two synchronizer
  // flops, then the copy into the registers of the clk side
  localparam int ACCESS_EDGES = 3;

  // Launch edges, counted from the edge that samples the bins of a lock loss, over which the
  // bench searches for the first STATUS read that shows the loss
  localparam int LOSS_SEARCH_LOW  = -8;
  localparam int LOSS_SEARCH_HIGH = 56;

  // Register reset values after rst_n
  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr) inside
      ADDR_ID:              return 32'h5050_4D52;
      ADDR_DWELL:           return 32'd8192;
      ADDR_LOOP:            return 32'h0008_6208;
      ADDR_CORR:            return 32'h0000_031C;
      ADDR_LOCK_WAIT:       return 32'h000C_0000;
      ADDR_REVISION:        return 32'h0000_3000;
      12'h020:              return 32'd3812;
      12'h021:              return 32'd3056;
      12'h022:              return 32'd2552;
      12'h023:              return 32'd2192;
      [12'h040:12'h04F]:    return 32'h0000_0010;
      default:              return 32'h0;
    endcase
  endfunction

  // Bits that a read-write register keeps
  function automatic logic [31:0] rw_mask(input logic [11:0] addr);
    case (addr) inside
      ADDR_CTRL:            return 32'h0000_001F;
      ADDR_MODE:            return 32'h0001_FFFF;
      ADDR_DWELL:           return 32'h0000_FFC0;
      ADDR_LOOP:            return 32'h000F_FFFF;
      ADDR_CORR:            return 32'h0000_033F;
      ADDR_LOCK_WAIT:       return 32'h000F_FFFF;
      [12'h020:12'h023]:    return 32'h0000_0FFF;
      [12'h040:12'h04F]:    return 32'h000F_FFFF;
      [12'h050:12'h05F]:    return 32'h0000_000F;
      [12'h080:12'h08F]:    return 32'h7F7F_7F7F;
      default:              return 32'h0;
    endcase
  endfunction

endpackage
