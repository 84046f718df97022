// Subsample resolve

module dcb_resolve
  import dcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [CHAIN_W-1:0] chain_data,
  input  logic               chain_valid,
  input  logic               chain_sof,
  input  logic               chain_eol,
  output logic [29:0]        pix_tdata,
  output logic               pix_tvalid,
  output logic               pix_tuser,
  output logic               pix_tlast
);

  localparam int SUM_W = 10 + $clog2(SUBSAMPLES);
  localparam logic [SUM_W-1:0] ROUNDING = SUM_W'(SUBSAMPLES / 2);

  logic [SUBSAMPLES-1:0][9:0] station_y;
  logic [SUBSAMPLES-1:0][9:0] station_c;
  logic [SUBSAMPLES-1:0][9:0] station_k;
  logic                       station_valid;
  logic                       station_sof;
  logic                       station_eol;
  logic [SUM_W-1:0]           sum_y;
  logic [SUM_W-1:0]           sum_c;
  logic [SUM_W-1:0]           sum_k;
  logic                       sum_valid;
  logic                       sum_sof;
  logic                       sum_eol;
  logic [SUM_W-1:0]           total_y;
  logic [SUM_W-1:0]           total_c;
  logic [SUM_W-1:0]           total_k;
  logic [9:0]                 mean_y;
  logic [9:0]                 mean_c;
  logic [9:0]                 mean_k;

  // register the chain at the east edge (R0)
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBSAMPLES; s++) begin
      station_y[s] <= chain_data[SUB_W*s+Y_LSB +: 10];
      station_c[s] <= chain_data[SUB_W*s+C_LSB +: 10];
      station_k[s] <= chain_data[SUB_W*s+K_LSB +: 10];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
      station_sof <= 1'b0;
      station_eol <= 1'b0;
    end else begin
      station_valid <= chain_valid;
      station_sof <= chain_sof;
      station_eol <= chain_eol;
    end
  end

  // add the subsamples with the rounding term (R1)
  always_comb begin
    total_y = ROUNDING;
    total_c = ROUNDING;
    total_k = ROUNDING;
    for (int s = 0; s < SUBSAMPLES; s++) begin
      total_y = total_y + SUM_W'(station_y[s]);
      total_c = total_c + SUM_W'(station_c[s]);
      total_k = total_k + SUM_W'(station_k[s]);
    end
  end

  always_ff @(posedge clk) begin
    sum_y <= total_y;
    sum_c <= total_c;
    sum_k <= total_k;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_sof <= 1'b0;
      sum_eol <= 1'b0;
    end else begin
      sum_valid <= station_valid;
      sum_sof <= station_sof;
      sum_eol <= station_eol;
    end
  end

  // divide into the output pixel (R2)
  assign mean_y = 10'(sum_y / SUM_W'(SUBSAMPLES));
  assign mean_c = 10'(sum_c / SUM_W'(SUBSAMPLES));
  assign mean_k = 10'(sum_k / SUM_W'(SUBSAMPLES));

  always_ff @(posedge clk) begin
    pix_tdata <= {mean_k, mean_c, mean_y};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tvalid <= 1'b0;
      pix_tuser <= 1'b0;
      pix_tlast <= 1'b0;
    end else begin
      pix_tvalid <= sum_valid;
      pix_tuser <= sum_sof;
      pix_tlast <= sum_eol;
    end
  end

endmodule
