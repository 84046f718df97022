// Raster reference and chain source

module dcb_chain_source
  import dcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ref_sol,
  input  logic               ref_sof,
  input  logic               ref_field,
  input  logic [10:0]        active_pairs,
  input  logic [9:0]         active_y,
  input  logic [9:0]         active_cb,
  input  logic [9:0]         active_cr,
  input  logic [9:0]         active_k,
  output logic [CHAIN_W-1:0] chain_data,
  output logic               chain_valid,
  output logic               chain_sof,
  output logic               chain_sol,
  output logic               chain_eol,
  output logic               line_start,
  output logic               line_sof,
  output logic               line_field,
  output logic [10:0]        line_number,
  output logic               start,
  output logic               start_sof,
  output logic               overrun_event
);

  logic        ref_sol_q;
  logic        ref_sof_q;
  logic        ref_field_q;
  logic        emitting;
  logic [10:0] pixel_x;
  logic [10:0] line_pairs;
  logic [9:0]  matte_y;
  logic [9:0]  matte_cb;
  logic [9:0]  matte_cr;
  logic [9:0]  matte_k;
  logic [9:0]  matte_c;
  logic        start_line;
  logic [10:0] start_pairs;
  logic [9:0]  last_pair;
  logic        last_pixel;
  logic        copy_clk;

  // register the raster reference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sol_q <= 1'b0;
      ref_sof_q <= 1'b0;
      ref_field_q <= 1'b0;
    end else begin
      ref_sol_q <= ref_sol;
      ref_sof_q <= ref_sof;
      ref_field_q <= ref_field;
    end
  end

  // start a line only when the previous one is out
  assign start = ref_sol_q && !emitting;
  assign start_sof = start && ref_sof_q;
  assign overrun_event = ref_sol_q && emitting;

  // load the active length and matte at a field start
  dcb_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (start_sof),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pairs <= 11'd0;
      matte_y <= 10'd0;
      matte_cb <= 10'd0;
      matte_cr <= 10'd0;
      matte_k <= 10'd0;
    end else begin
      line_pairs <= active_pairs;
      matte_y <= active_y;
      matte_cb <= active_cb;
      matte_cr <= active_cr;
      matte_k <= active_k;
    end
  end

  // find the line length and the last pixel
  assign start_pairs = start_sof ? active_pairs : line_pairs;
  assign start_line = start && start_pairs != 11'd0;
  assign last_pair = line_pairs[9:0] - 10'd1;
  assign last_pixel = pixel_x[0] && pixel_x[10:1] == last_pair;

  // count pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      pixel_x <= 11'd0;
    end else if (start) begin
      emitting <= start_pairs != 11'd0;
      pixel_x <= 11'd1;
    end else if (emitting) begin
      emitting <= !last_pixel;
      pixel_x <= pixel_x + 11'd1;
    end
  end

  // emit one matte pixel per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_sof <= 1'b0;
      chain_sol <= 1'b0;
      chain_eol <= 1'b0;
    end else begin
      chain_valid <= emitting || start_line;
      chain_sof <= start_line && start_sof;
      chain_sol <= start_line;
      chain_eol <= emitting && last_pixel;
    end
  end

  // alternate Cb and Cr, starting with Cb at every line
  always_ff @(posedge clk) begin
    if (start_sof) begin
      matte_c <= active_cb;
    end else if (emitting && pixel_x[0]) begin
      matte_c <= matte_cr;
    end else begin
      matte_c <= matte_cb;
    end
  end

  // replicate the matte into every subsample at the far depth
  // Y and K are the held copies themselves, since they stay constant over a field.
  always_comb begin
    for (int s = 0; s < SUBSAMPLES; s++) begin
      chain_data[SUB_W*s+Y_LSB +: 10] = matte_y;
      chain_data[SUB_W*s+C_LSB +: 10] = matte_c;
      chain_data[SUB_W*s+K_LSB +: 10] = matte_k;
      chain_data[SUB_W*s+Z_LSB +: 16] = 16'hffff;
    end
  end

  // count lines, restarting at a field start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
      line_sof <= 1'b0;
      line_field <= 1'b0;
      line_number <= 11'd0;
    end else begin
      line_start <= start;
      line_sof <= start_sof;
      line_field <= ref_field_q;
      if (start_sof) begin
        line_number <= 11'd0;
      end else if (start && line_number != 11'h7ff) begin
        line_number <= line_number + 11'd1;
      end
    end
  end

endmodule
