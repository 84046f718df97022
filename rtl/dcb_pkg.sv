// Pekan-DCB package

package dcb_pkg;

  // subsample count and chain widths
  localparam int SUBSAMPLES = 3;
  localparam int SUB_W = 46;
  localparam int CHAIN_W = SUB_W * SUBSAMPLES;
  // scan chains, the ring_clk ones first
  localparam int SCAN_RING_CHAINS = 2;
  localparam int SCAN_CORE_CHAINS = 9;
  localparam int SCAN_CHAINS = SCAN_RING_CHAINS + SCAN_CORE_CHAINS;

  // subsample slice fields
  localparam int Y_LSB = 0;
  localparam int C_LSB = 10;
  localparam int K_LSB = 20;
  localparam int Z_LSB = 30;

  // video and setup buses
  localparam int BEAT_W = 64;
  localparam int IN_SLOTS = 4;
  localparam int OUT_SLOTS = 3;
  localparam int SETUP_INDEX_W = 6;
  localparam int SETUP_HEADER = 38;
  localparam int LINE_TAG_W = 2;

  // subsample offsets in eighths of a pixel, row-major
  function automatic logic [2:0] sub_dx(input int s);
    case (SUBSAMPLES)
      2: sub_dx = (s == 0) ? 3'd2 : 3'd6;
      3: sub_dx = (s == 0) ? 3'd1 : (s == 1) ? 3'd5 : 3'd3;
      5: sub_dx = (s == 0) ? 3'd2 : (s == 1) ? 3'd6 : (s == 2) ? 3'd4 : (s == 3) ? 3'd2 : 3'd6;
      6: sub_dx = (s == 0) ? 3'd1 : (s == 1) ? 3'd4 : (s == 2) ? 3'd7 : (s == 3) ? 3'd1 : (s == 4) ? 3'd4 : 3'd7;
      default: sub_dx = (s == 0 || s == 2) ? 3'd2 : 3'd6;
    endcase
  endfunction

  function automatic logic [2:0] sub_dy(input int s);
    case (SUBSAMPLES)
      2: sub_dy = (s == 0) ? 3'd2 : 3'd6;
      3: sub_dy = (s == 0) ? 3'd2 : (s == 1) ? 3'd1 : 3'd6;
      5: sub_dy = (s == 0 || s == 1) ? 3'd2 : (s == 2) ? 3'd4 : 3'd6;
      6: sub_dy = (s == 0) ? 3'd2 : (s == 1) ? 3'd1 : (s == 2) ? 3'd2 : (s == 3) ? 3'd6 : (s == 4) ? 3'd7 : 3'd6;
      default: sub_dy = (s < 2) ? 3'd2 : 3'd6;
    endcase
  endfunction

endpackage
