// Setup bus station

module dcb_setup_station
  import dcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [1:0]               in_hop,
  input  logic [SETUP_INDEX_W-1:0] in_index,
  input  logic [31:0]              in_data,
  output logic                     out_valid,
  output logic [1:0]               out_hop,
  output logic [SETUP_INDEX_W-1:0] out_index,
  output logic [31:0]              out_data,
  output logic                     local_valid,
  output logic [SETUP_INDEX_W-1:0] local_index,
  output logic [31:0]              local_data
);

  logic                     word_local;
  logic                     word_pass;
  logic [1:0]               word_hop;
  logic [SETUP_INDEX_W-1:0] word_index;
  logic [31:0]              word_data;
  logic                     word_clk;
  logic                     out_clk;

  // clock each word register only for a valid word
  dcb_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  dcb_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (word_pass),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // register the word at the west pins, with its hop decoded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_local <= 1'b0;
      word_pass <= 1'b0;
    end else begin
      word_local <= in_valid && in_hop == 2'd0;
      word_pass <= in_valid && in_hop != 2'd0;
    end
  end

  always_ff @(posedge word_clk) begin
    word_hop <= in_hop;
    word_index <= in_index;
    word_data <= in_data;
  end

  // take words with hop 0
  assign local_valid = word_local;
  assign local_index = word_index;
  assign local_data = word_data;

  // pass the others east with one hop less
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_pass;
    end
  end

  always_ff @(posedge out_clk) begin
    out_hop <= word_hop - 2'd1;
    out_index <= word_index;
    out_data <= word_data;
  end

endmodule
