// Miter of the writer and its mutant whose video_done is never reset

module done_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [59:0] head_data,
  input logic        head_user,
  input logic        head_last,
  input logic [1:0]  head_tag,
  input logic        head_valid,
  input logic        header_load,
  input logic        header_load_first,
  input logic        header_enable,
  input logic [1:0]  header_tag,
  input logic [10:0] header_line,
  input logic [10:0] header_words,
  input logic        swap
);

  logic [88:0] out_a;
  logic [88:0] out_b;
  logic        loaded;
  logic        init = 1'b1;

  dcb_video_writer_orig u_orig (
    .clk, .rst_n, .head_data, .head_user, .head_last, .head_tag, .head_valid,
    .head_ready (out_a[0]), .open (out_a[1]),
    .header_load, .header_load_first, .header_enable, .header_tag, .header_line, .header_words, .swap,
    .write_valid (out_a[2]), .write_addr (out_a[12:3]), .write_data (out_a[72:13]),
    .video_done (out_a[73]), .video_words (out_a[84:74]),
    .short_event (out_a[85]), .long_event (out_a[86]), .tuser_event (out_a[87]), .resync_event (out_a[88]),
    .probe_synced (), .probe_awaiting (), .probe_line (), .probe_bank (), .probe_waited ()
  );

  dcb_video_writer_mutant u_mutant (
    .clk, .rst_n, .head_data, .head_user, .head_last, .head_tag, .head_valid,
    .head_ready (out_b[0]), .open (out_b[1]),
    .header_load, .header_load_first, .header_enable, .header_tag, .header_line, .header_words, .swap,
    .write_valid (out_b[2]), .write_addr (out_b[12:3]), .write_data (out_b[72:13]),
    .video_done (out_b[73]), .video_words (out_b[84:74]),
    .short_event (out_b[85]), .long_event (out_b[86]), .tuser_event (out_b[87]), .resync_event (out_b[88]),
    .probe_synced (), .probe_awaiting (), .probe_line (), .probe_bank (), .probe_waited ()
  );

  // a header has come since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (header_load) begin
      loaded <= 1'b1;
    end
  end

  // start both in reset
  always_ff @(posedge clk) init <= 1'b0;

  always_comb begin
    if (init) assume (!rst_n);
  end

  // Every other output is equal at all times. video_done is equal once a
  // header has come since the reset; without that guard the proof must fail.
  always_comb begin
    if (!init) begin
      others: assert ({out_a[88:74], out_a[72:0]} == {out_b[88:74], out_b[72:0]});
`ifdef UNGUARDED
      done: assert (out_a[73] == out_b[73]);
`else
      done: assert (!loaded || out_a[73] == out_b[73]);
`endif
    end
  end

endmodule

// The edge walker's depth_done stays low from a reset until its first header
// load. The walker is the step-clocked copy of its RTL, with clk high at
// every step; without the guard the proof must fail.
module walker_rule (
  input logic step,
  input logic rst_n
);

  logic header_load;
  logic depth_done;
  logic loaded;
  logic started = 1'b0;

  walker u_walker (
    .step        (step),
    .clk         (1'b1),
    .rst_n       (rst_n),
    .header_load (header_load),
    .depth_done  (depth_done)
  );

  always_ff @(posedge step or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (header_load) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge step) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
`ifdef UNGUARDED
      depth: assert (!depth_done);
`else
      depth: assert (loaded || !depth_done);
`endif
    end
  end

endmodule
