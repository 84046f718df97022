// Chain register station

module dcb_chain_station
  import dcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [CHAIN_W-1:0] in_data,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic               in_sol,
  input  logic               in_eol,
  output logic [CHAIN_W-1:0] out_data,
  output logic               out_valid,
  output logic               out_sof,
  output logic               out_sol,
  output logic               out_eol
);

  // register the control bits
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

  // register the samples of valid pixels only; out_data is read with out_valid
  logic data_clk;

  dcb_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
