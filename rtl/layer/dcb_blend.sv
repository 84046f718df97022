// Key blend stage

module dcb_blend
  import dcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // C1 register
  input  logic [SUBSAMPLES-1:0][15:0]      in_depth,
  input  logic [SUBSAMPLES-1:0][2:0][19:0] in_scaled,
  input  logic [SUBSAMPLES-1:0]            in_select,
  input  logic signed [21:0]               layer_y_base,
  input  logic signed [21:0]               layer_c_base,
  input  logic [9:0]                       layer_k,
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

  // add the layer's part to each selected subsample and clip
  always_comb begin
    logic signed [12:0] y_sum;
    logic signed [12:0] c_sum;
    logic [10:0]        k_sum;

    for (int s = 0; s < SUBSAMPLES; s++) begin
      y_sum = 13'((signed'({3'b000, in_scaled[s][0]}) + (in_select[s] ? 23'(layer_y_base) : 23'sd0)) >>> 10);
      c_sum = 13'((signed'({3'b000, in_scaled[s][1]}) + (in_select[s] ? 23'(layer_c_base) : 23'sd0)) >>> 10);
      k_sum = 11'(({1'b0, in_scaled[s][2]} + (in_select[s] ? {1'b0, layer_k, 10'd512} : 21'd0)) >> 10);
      blended[SUB_W*s + Y_LSB +: 10] = y_sum[12] ? 10'd0 : (y_sum[11:10] != 2'b00) ? 10'd1023 : y_sum[9:0];
      blended[SUB_W*s + C_LSB +: 10] = c_sum[12] ? 10'd0 : (c_sum[11:10] != 2'b00) ? 10'd1023 : c_sum[9:0];
      blended[SUB_W*s + K_LSB +: 10] = k_sum[10] ? 10'd1023 : k_sum[9:0];
      blended[SUB_W*s + Z_LSB +: 16] = in_depth[s];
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
