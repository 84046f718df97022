// Two-entry skid buffer

module dcb_skid_buffer #(
  parameter int WIDTH = 66,
  parameter bit GATED = 1'b1,
  // top bits of out_data that load on every free slot, as without a gate, for
  // a receiver that reads them while out_valid is low
  parameter int FREE_MSBS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             accept;
  logic             load_out;
  logic             skid_valid_next;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  assign accept = in_valid & in_ready;
  assign load_out = out_ready | ~out_valid;

  // decide the skid entry's next state
  always_comb begin
    skid_valid_next = skid_valid;
    if (load_out) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // hold valids and a registered ready; ready stays low in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // Clock the data only on a beat: out_data is read only while out_valid is
  // high, except its FREE_MSBS top bits, and skid_data only while skid_valid
  // is high.
  assign out_load = load_out && (skid_valid || accept);
  assign skid_load = !skid_valid && accept;

  if (GATED) begin : g_gated
    dcb_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (out_load),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    dcb_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    if (FREE_MSBS == 0) begin : g_all_gated
      always_ff @(posedge out_clk) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end else begin : g_msbs_free
      localparam int LOW_W = WIDTH - FREE_MSBS;

      always_ff @(posedge out_clk) begin
        out_data[LOW_W-1:0] <= skid_valid ? skid_data[LOW_W-1:0] : in_data[LOW_W-1:0];
      end

      always_ff @(posedge clk) begin
        if (load_out) begin
          out_data[WIDTH-1:LOW_W] <= skid_valid ? skid_data[WIDTH-1:LOW_W] : in_data[WIDTH-1:LOW_W];
        end
      end
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end else begin : g_free
    assign out_clk = clk;
    assign skid_clk = clk;

    // move data on every clock, without reset
    always_ff @(posedge clk) begin
      if (load_out) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
