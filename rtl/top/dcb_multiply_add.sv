// Pipelined multiply-add

module dcb_multiply_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] x,
  input  logic [15:0] y,
  input  logic [31:0] addend,
  input  logic [31:0] scaled,
  input  logic [2:0]  scale,
  output logic [31:0] result
);

  logic        product_valid;
  logic        sum_valid;
  logic        low_valid;
  logic [31:0] product_0;
  logic [27:0] product_1;
  logic [23:0] product_2;
  logic [19:0] product_3;
  logic [31:0] offset;
  logic [31:0] sum_low;
  logic [23:0] sum_high;
  logic [31:0] sum_offset;
  logic [17:0] result_low;
  logic [15:0] upper_low;
  logic [15:0] upper_high;
  logic [15:0] upper_offset;
  logic        product_clk;
  logic        sum_clk;
  logic        low_clk;
  logic        result_clk;

  // follow each word through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      low_valid <= 1'b0;
    end else begin
      product_valid <= valid;
      sum_valid <= product_valid;
      low_valid <= sum_valid;
    end
  end

  dcb_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  dcb_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  dcb_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  dcb_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (low_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // form a partial product for each digit of y and the offset, modulo 2^32
  always_ff @(posedge product_clk) begin
    product_0 <= x * {28'd0, y[3:0]};
    product_1 <= x[27:0] * {24'd0, y[7:4]};
    product_2 <= x[23:0] * {20'd0, y[11:8]};
    product_3 <= x[19:0] * {16'd0, y[15:12]};
    offset <= addend + scaled * {29'd0, scale};
  end

  // add them in pairs
  always_ff @(posedge sum_clk) begin
    sum_low <= product_0 + {product_1, 4'd0};
    sum_high <= product_2 + {product_3, 4'd0};
    sum_offset <= offset;
  end

  // Add the lower halves first and the upper ones a cycle later, with the two
  // carry bits between them, so that no stage carries across 32 bits.
  always_ff @(posedge low_clk) begin
    result_low <= {2'd0, sum_low[15:0]} + {2'd0, sum_high[7:0], 8'd0} + {2'd0, sum_offset[15:0]};
    upper_low <= sum_low[31:16];
    upper_high <= sum_high[23:8];
    upper_offset <= sum_offset[31:16];
  end

  always_ff @(posedge result_clk) begin
    result <= {upper_low + upper_high + upper_offset + {14'd0, result_low[17:16]}, result_low[15:0]};
  end

endmodule
