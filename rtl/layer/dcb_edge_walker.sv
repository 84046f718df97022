// Edge walker

module dcb_edge_walker
  import dcb_pkg::*;
#(
  localparam int MASK_DEPTH_W = SUBSAMPLES + 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // setup words with hop 0
  input  logic                      setup_valid,
  input  logic [SETUP_INDEX_W-1:0]  setup_index,
  input  logic [31:0]               setup_data,

  // write bank header
  output logic                      header_load,
  output logic                      header_load_first,
  output logic                      header_enable,
  output logic [10:0]               header_line,
  output logic [10:0]               header_words,
  input  logic                      swap,

  // mask/depth write bank port
  output logic                      write_valid,
  output logic [9:0]                write_addr,
  output logic [2*MASK_DEPTH_W-1:0] write_data,
  output logic                      depth_done
);

  localparam int EDGES = 4;
  localparam logic [SETUP_INDEX_W-1:0] SETUP_STEP = 6'h20;
  localparam logic [SETUP_INDEX_W-1:0] SETUP_ZLINE = 6'h24;
  localparam logic [SETUP_INDEX_W-1:0] SETUP_ZX = 6'h25;

  logic [EDGES-1:0][SUBSAMPLES-1:0] edge_sign;
  logic [31:0]                      depth_step;
  logic [16:0]                      depth_step_high;
  logic [14:0]                      depth_low;
  logic [16:0]                      depth_high;
  logic                             depth_carry;
  logic                             walking;
  logic                             walk_lead;
  logic [10:0]                      pixel_x;
  logic [MASK_DEPTH_W-1:0]          even_pixel;
  logic [SUBSAMPLES-1:0]            pixel_mask;
  logic [15:0]                      pixel_z;
  logic                             last_pixel;
  logic                             header_clk;
  logic                             depth_clk;
  logic                             depth_step_clk;

  assign header_load = setup_valid && setup_index == SETUP_INDEX_W'(SETUP_HEADER);
  assign header_load_first = setup_data[26:16] == 11'd0;

  // load the header
  dcb_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_load),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_enable <= 1'b0;
      header_line <= 11'd0;
      header_words <= 11'd0;
    end else begin
      header_enable <= setup_data[31];
      header_line <= setup_data[26:16];
      header_words <= setup_data[11:1];
    end
  end

  // Step each 32-bit value as two 16-bit halves with the carry registered
  // between them. The upper half, which holds the sign, then runs one pixel
  // behind, so the walk spends its first cycle on the lower halves alone.
  for (genvar e = 0; e < EDGES; e++) begin : g_edge
    logic        step_clk;
    logic [31:0] step;
    logic [15:0] step_high;

    dcb_clock_gate u_step_gate (
      .clk     (clk),
      .enable  (setup_valid && setup_index == SETUP_STEP + SETUP_INDEX_W'(e)),
      .scan_en (scan_en),
      .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step <= setup_data;
    end

    assign step_high = walk_lead ? 16'd0 : step[31:16];

    for (genvar s = 0; s < SUBSAMPLES; s++) begin : g_sub
      logic        value_clk;
      logic [15:0] value_low;
      logic [15:0] value_high;
      logic        carry;

      dcb_clock_gate u_value_gate (
        .clk     (clk),
        .enable  (walking || (setup_valid && setup_index == SETUP_INDEX_W'(8 * e + s))),
        .scan_en (scan_en),
        .gclk    (value_clk)
      );

      always_ff @(posedge value_clk) begin
        if (setup_valid) begin
          value_low <= setup_data[15:0];
          value_high <= setup_data[31:16];
          carry <= 1'b0;
        end else begin
          {carry, value_low} <= {1'b0, value_low} + {1'b0, step[15:0]};
          value_high <= value_high + step_high + {15'd0, carry};
        end
      end

      assign edge_sign[e][s] = value_high[15];
    end
  end

  // step the depth plane alike, split below the depth field
  dcb_clock_gate u_depth_step_gate (
    .clk     (clk),
    .enable  (setup_valid && setup_index == SETUP_ZX),
    .scan_en (scan_en),
    .gclk    (depth_step_clk)
  );

  always_ff @(posedge depth_step_clk) begin
    depth_step <= setup_data;
  end

  assign depth_step_high = walk_lead ? 17'd0 : depth_step[31:15];

  dcb_clock_gate u_depth_gate (
    .clk     (clk),
    .enable  (walking || (setup_valid && setup_index == SETUP_ZLINE)),
    .scan_en (scan_en),
    .gclk    (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (setup_valid) begin
      depth_low <= setup_data[14:0];
      depth_high <= setup_data[31:15];
      depth_carry <= 1'b0;
    end else begin
      {depth_carry, depth_low} <= {1'b0, depth_low} + {1'b0, depth_step[14:0]};
      depth_high <= depth_high + depth_step_high + {16'd0, depth_carry};
    end
  end

  // test coverage and clip the depth
  always_comb begin
    for (int s = 0; s < SUBSAMPLES; s++) begin
      pixel_mask[s] = 1'b1;
      for (int e = 0; e < EDGES; e++) begin
        pixel_mask[s] = pixel_mask[s] && !edge_sign[e][s];
      end
    end
    pixel_z = depth_high[16] ? 16'd0 : depth_high[15:0];
  end

  // walk one pixel per clock after the lead cycle
  assign last_pixel = pixel_x == {header_words[9:0] - 10'd1, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_lead <= 1'b0;
      pixel_x <= 11'd0;
      depth_done <= 1'b0;
    end else if (header_load) begin
      walking <= setup_data[11:1] != 11'd0;
      walk_lead <= 1'b1;
      pixel_x <= 11'd0;
      depth_done <= setup_data[11:1] == 11'd0;
    end else begin
      if (swap) begin
        depth_done <= 1'b0;
      end
      if (setup_valid) begin
        walking <= 1'b0;
      end else if (walking && walk_lead) begin
        walk_lead <= 1'b0;
      end else if (walking) begin
        pixel_x <= pixel_x + 11'd1;
        if (last_pixel) begin
          walking <= 1'b0;
          depth_done <= 1'b1;
        end
      end
    end
  end

  // pair the pixels into words
  always_ff @(posedge clk) begin
    even_pixel <= {pixel_z, pixel_mask};
  end

  assign write_valid = walking && !walk_lead && pixel_x[0];
  assign write_addr = pixel_x[10:1];
  assign write_data = {pixel_z, pixel_mask, even_pixel};

endmodule
