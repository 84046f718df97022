// Depth merge stage

module dcb_merge
  import dcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // chain pixel at C0
  input  logic [CHAIN_W-1:0]    in_data,
  input  logic                  in_valid,
  input  logic                  in_sof,
  input  logic                  in_sol,
  input  logic                  in_eol,

  // shaped layer pixel
  input  logic [9:0]            layer_y,
  input  logic [9:0]            layer_c,
  input  logic [9:0]            layer_k,
  input  logic [9:0]            layer_inv,
  input  logic [SUBSAMPLES-1:0] layer_mask,
  input  logic [15:0]           layer_z,
  input  logic                  layer_live,

  // C1 register
  output logic [SUBSAMPLES-1:0][15:0]     out_depth,
  output logic [SUBSAMPLES-1:0][2:0][19:0] out_scaled,
  output logic [SUBSAMPLES-1:0]           out_select,
  output logic signed [21:0]              out_y_base,
  output logic signed [21:0]              out_c_base,
  output logic [9:0]                      out_k,
  output logic                  out_valid,
  output logic                  out_sof,
  output logic                  out_sol,
  output logic                  out_eol
);

  logic [SUBSAMPLES-1:0]            select;
  logic [SUBSAMPLES-1:0][15:0]      depth;
  logic [SUBSAMPLES-1:0][2:0][19:0] scaled;
  logic signed [21:0]               y_base;
  logic signed [21:0]               c_base;

  // select the subsamples where the layer is not behind, and take its depth there
  always_comb begin
    for (int s = 0; s < SUBSAMPLES; s++) begin
      select[s] = layer_live && layer_mask[s] && layer_z <= in_data[SUB_W*s + Z_LSB +: 16];
      depth[s] = select[s] ? layer_z : in_data[SUB_W*s + Z_LSB +: 16];
    end
  end

  // Scale Y, C and K of each selected subsample by the layer's inverse key here,
  // beside the depth compare, so that C2 only adds the layer's part and clips.
  // A subsample that keeps the chain's value passes as value * 1024.
  always_comb begin
    for (int s = 0; s < SUBSAMPLES; s++) begin
      for (int f = 0; f < 3; f++) begin
        scaled[s][f] = select[s] ? in_data[SUB_W*s + 10*f +: 10] * layer_inv
                                 : {in_data[SUB_W*s + 10*f +: 10], 10'd0};
      end
    end
  end

  // Fold the input offsets and the rounding into the layer's part of the
  // blend, so that C2 multiplies unsigned samples:
  // Ys + (inY - 64) * inv / 1024 = (inY * inv + Ys * 1024 - 64 * inv) / 1024.
  assign y_base = signed'({2'b00, layer_y, 10'd512}) - signed'({6'd0, layer_inv, 6'd0});
  assign c_base = signed'({2'b00, layer_c, 10'd512}) - signed'({3'd0, layer_inv, 9'd0});

  // register C1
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

  // the C1 data of valid pixels only, read with out_valid
  logic data_clk;

  dcb_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_depth <= depth;
    out_scaled <= scaled;
    out_select <= select;
    out_y_base <= y_base;
    out_c_base <= c_base;
    out_k <= layer_k;
  end

endmodule
