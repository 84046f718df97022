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
  output logic [LINE_TAG_W-1:0]     header_tag,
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
  logic [14:0]                      depth_low;
  logic [16:0]                      depth_high;
  logic                             depth_carry;
  logic [17:0]                      depth_sum_low;
  logic [17:0]                      depth_sum_high;
  logic                             walking;
  logic                             walk_lead;
  logic [10:0]                      pixel_x;
  logic [MASK_DEPTH_W-1:0]          even_pixel;
  logic [SUBSAMPLES-1:0]            pixel_mask;
  logic [15:0]                      pixel_z;
  logic                             last_pixel;
  logic                             header_clk;
  logic                             stepping_high;
  logic                             depth_clk;
  logic                             depth_high_clk;
  logic                             depth_step_clk;

  // Add in two bytes, the upper one for both carries, to keep the carry chain short.
  function automatic logic [17:0] split_add(input logic [16:0] a, input logic [16:0] b, input logic carry_in);
    logic [8:0] low;
    logic [9:0] high_zero;
    logic [9:0] high_one;
    low = {1'b0, a[7:0]} + {1'b0, b[7:0]} + {8'd0, carry_in};
    high_zero = {1'b0, a[16:8]} + {1'b0, b[16:8]};
    high_one = {1'b0, a[16:8]} + {1'b0, b[16:8]} + 10'd1;
    split_add = {low[8] ? high_one : high_zero, low[7:0]};
  endfunction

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
      header_tag <= '0;
      header_line <= 11'd0;
      header_words <= 11'd0;
    end else begin
      header_enable <= setup_data[31];
      header_tag <= setup_data[29:28];
      header_line <= setup_data[26:16];
      header_words <= setup_data[11:1];
    end
  end

  // Step each 32-bit value as two 16-bit halves with the carry registered
  // between them. The upper half, which holds the sign, then runs one pixel
  // behind. It keeps its clock off in the lead cycle, in which it would add
  // nothing, so that walk_lead stays out of the adders.
  assign stepping_high = walking && (!walk_lead || setup_valid);

  for (genvar e = 0; e < EDGES; e++) begin : g_edge
    logic        step_clk;
    logic [31:0] step;

    dcb_clock_gate u_step_gate (
      .clk     (clk),
      .enable  (setup_valid && setup_index == SETUP_STEP + SETUP_INDEX_W'(e)),
      .scan_en (scan_en),
      .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step <= setup_data;
    end

    for (genvar s = 0; s < SUBSAMPLES; s++) begin : g_sub
      logic        load;
      logic        value_clk;
      logic        value_high_clk;
      logic [15:0] value_low;
      logic [15:0] value_high;
      logic        carry;
      logic [17:0] sum_low;
      logic [17:0] sum_high;

      assign load = setup_valid && setup_index == SETUP_INDEX_W'(8 * e + s);

      dcb_clock_gate u_value_gate (
        .clk     (clk),
        .enable  (walking || load),
        .scan_en (scan_en),
        .gclk    (value_clk)
      );

      dcb_clock_gate u_value_high_gate (
        .clk     (clk),
        .enable  (stepping_high || load),
        .scan_en (scan_en),
        .gclk    (value_high_clk)
      );

      assign sum_low = split_add({1'b0, value_low}, {1'b0, step[15:0]}, 1'b0);
      assign sum_high = split_add({1'b0, value_high}, {1'b0, step[31:16]}, carry);

      always_ff @(posedge value_clk) begin
        if (setup_valid) begin
          value_low <= setup_data[15:0];
          carry <= 1'b0;
        end else begin
          {carry, value_low} <= sum_low[16:0];
        end
      end

      always_ff @(posedge value_high_clk) begin
        if (setup_valid) begin
          value_high <= setup_data[31:16];
        end else begin
          value_high <= sum_high[15:0];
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

  dcb_clock_gate u_depth_gate (
    .clk     (clk),
    .enable  (walking || (setup_valid && setup_index == SETUP_ZLINE)),
    .scan_en (scan_en),
    .gclk    (depth_clk)
  );

  dcb_clock_gate u_depth_high_gate (
    .clk     (clk),
    .enable  (stepping_high || (setup_valid && setup_index == SETUP_ZLINE)),
    .scan_en (scan_en),
    .gclk    (depth_high_clk)
  );

  assign depth_sum_low = split_add({2'b00, depth_low}, {2'b00, depth_step[14:0]}, 1'b0);
  assign depth_sum_high = split_add(depth_high, depth_step[31:15], depth_carry);

  always_ff @(posedge depth_clk) begin
    if (setup_valid) begin
      depth_low <= setup_data[14:0];
      depth_carry <= 1'b0;
    end else begin
      {depth_carry, depth_low} <= depth_sum_low[15:0];
    end
  end

  always_ff @(posedge depth_high_clk) begin
    if (setup_valid) begin
      depth_high <= setup_data[31:15];
    end else begin
      depth_high <= depth_sum_high[16:0];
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
