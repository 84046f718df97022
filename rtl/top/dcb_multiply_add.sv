// Pipelined multiply-add

module dcb_multiply_add (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [15:0] y,
  input  logic [31:0] addend,
  input  logic [31:0] scaled,
  input  logic [2:0]  scale,
  output logic [31:0] result
);

  logic [31:0] low_product;
  logic [23:0] high_product;
  logic [31:0] offset;

  // form the partial products and the offset, modulo 2^32
  always_ff @(posedge clk) begin
    low_product <= x * {24'd0, y[7:0]};
    high_product <= x[23:0] * {16'd0, y[15:8]};
    offset <= addend + scaled * {29'd0, scale};
  end

  // add them up
  always_ff @(posedge clk) begin
    result <= low_product + {high_product, 8'd0} + offset;
  end

endmodule
