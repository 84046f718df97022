// Key blend stage

module dcb_blend
  import dcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // C1 register
  input  logic [CHAIN_W-1:0]    in_data,
  input  logic [SUBSAMPLES-1:0] in_select,
  input  logic signed [21:0]    layer_y_base,
  input  logic signed [21:0]    layer_c_base,
  input  logic [9:0]            layer_k,
  input  logic [9:0]            layer_inv,
  input  logic                  in_valid,
  input  logic                  in_sof,
  input  logic                  in_sol,
  input  logic                  in_eol,

  // C2 register
  output logic [CHAIN_W-1:0]    out_data,
  output logic                  out_valid,
  output logic                  out_sof,
  output logic                  out_sol,
  output logic                  out_eol
);

  logic [CHAIN_W-1:0] blended;

  // put the shaped layer over each selected subsample
  always_comb begin
    logic [19:0]        y_product;
    logic [19:0]        c_product;
    logic [19:0]        k_product;
    logic signed [12:0] y_sum;
    logic signed [12:0] c_sum;
    logic [10:0]        k_sum;

    blended = in_data;
    for (int s = 0; s < SUBSAMPLES; s++) begin
      y_product = in_data[SUB_W*s + Y_LSB +: 10] * layer_inv;
      c_product = in_data[SUB_W*s + C_LSB +: 10] * layer_inv;
      k_product = in_data[SUB_W*s + K_LSB +: 10] * layer_inv;
      y_sum = 13'((signed'({3'b000, y_product}) + 23'(layer_y_base)) >>> 10);
      c_sum = 13'((signed'({3'b000, c_product}) + 23'(layer_c_base)) >>> 10);
      k_sum = 11'(({1'b0, k_product} + {1'b0, layer_k, 10'd512}) >> 10);
      if (in_select[s]) begin
        blended[SUB_W*s + Y_LSB +: 10] = y_sum[12] ? 10'd0 : (y_sum[11:10] != 2'b00) ? 10'd1023 : y_sum[9:0];
        blended[SUB_W*s + C_LSB +: 10] = c_sum[12] ? 10'd0 : (c_sum[11:10] != 2'b00) ? 10'd1023 : c_sum[9:0];
        blended[SUB_W*s + K_LSB +: 10] = k_sum[10] ? 10'd1023 : k_sum[9:0];
      end
    end
  end

  // register C2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_sol <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_sof <= in_sof;
      out_sol <= in_sol;
      out_eol <= in_eol;
    end
  end

  // the C2 data of valid pixels only, read with out_valid
  logic data_clk;

  dcb_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= blended;
  end

endmodule
