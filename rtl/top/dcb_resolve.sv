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

  localparam int PART_W = $clog2(1023 / SUBSAMPLES + 1);
  localparam int REST_W = $clog2(SUBSAMPLES);
  localparam int RESTS_W = REST_W + $clog2(SUBSAMPLES) + 1;
  localparam logic [RESTS_W-1:0] ROUNDING = RESTS_W'(SUBSAMPLES / 2);

  logic [SUBSAMPLES-1:0][9:0] station_y;
  logic [SUBSAMPLES-1:0][9:0] station_c;
  logic [SUBSAMPLES-1:0][9:0] station_k;
  logic                       station_valid;
  logic                       station_sof;
  logic                       station_eol;
  logic [SUBSAMPLES-1:0][PART_W-1:0] part_y;
  logic [SUBSAMPLES-1:0][PART_W-1:0] part_c;
  logic [SUBSAMPLES-1:0][PART_W-1:0] part_k;
  logic [SUBSAMPLES-1:0][REST_W-1:0] rest_y;
  logic [SUBSAMPLES-1:0][REST_W-1:0] rest_c;
  logic [SUBSAMPLES-1:0][REST_W-1:0] rest_k;
  logic                       sum_valid;
  logic                       sum_sof;
  logic                       sum_eol;
  logic [RESTS_W-1:0]         rests_y;
  logic [RESTS_W-1:0]         rests_c;
  logic [RESTS_W-1:0]         rests_k;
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

  // divide each subsample apart, keeping quotient and remainder (R1)
  // A divider of the whole sum is one long chain. The mean is the sum of the
  // subsamples' quotients plus the quotient of their remainders with the rounding
  // term, so each subsample is divided here on its own, on a shorter word.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBSAMPLES; s++) begin
      part_y[s] <= PART_W'(station_y[s] / 10'(SUBSAMPLES));
      part_c[s] <= PART_W'(station_c[s] / 10'(SUBSAMPLES));
      part_k[s] <= PART_W'(station_k[s] / 10'(SUBSAMPLES));
      rest_y[s] <= REST_W'(station_y[s] % 10'(SUBSAMPLES));
      rest_c[s] <= REST_W'(station_c[s] % 10'(SUBSAMPLES));
      rest_k[s] <= REST_W'(station_k[s] % 10'(SUBSAMPLES));
    end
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

  // add the quotients and the remainders' share into the output pixel (R2)
  always_comb begin
    rests_y = ROUNDING;
    rests_c = ROUNDING;
    rests_k = ROUNDING;
    mean_y = 10'(0);
    mean_c = 10'(0);
    mean_k = 10'(0);
    for (int s = 0; s < SUBSAMPLES; s++) begin
      rests_y = rests_y + RESTS_W'(rest_y[s]);
      rests_c = rests_c + RESTS_W'(rest_c[s]);
      rests_k = rests_k + RESTS_W'(rest_k[s]);
      mean_y = mean_y + 10'(part_y[s]);
      mean_c = mean_c + 10'(part_c[s]);
      mean_k = mean_k + 10'(part_k[s]);
    end
    mean_y = mean_y + 10'(rests_y / RESTS_W'(SUBSAMPLES));
    mean_c = mean_c + 10'(rests_c / RESTS_W'(SUBSAMPLES));
    mean_k = mean_k + 10'(rests_k / RESTS_W'(SUBSAMPLES));
  end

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
