// Writer mutant miter

module miter (
  input logic        clk,
  input logic        rst_n,
  input logic [59:0] head_data,
  input logic        head_user,
  input logic        head_last,
  input logic [1:0]  head_tag,
  input logic        head_valid,
  input logic        header_load,
  input logic        header_load_first,
  input logic        header_enable_in,
  input logic [1:0]  header_tag,
  input logic [10:0] header_line,
  input logic [10:0] header_words,
  input logic        swap
);

  logic [88:0] out_a;
  logic [88:0] out_b;
  logic        synced_a;
  logic        synced_b;
  logic        awaiting_a;
  logic        awaiting_b;
  logic [10:0] line_a;
  logic [10:0] line_b;
  logic        bank_a;
  logic        bank_b;
  logic        waited_a;
  logic        waited_b;
  logic        header_enable;
  logic        init = 1'b1;

  // The enable is the walker's header register. Under the setup bus rule it
  // changes only with a header of line 0, because the setup engine takes a new
  // set only at a line-0 preparation; else every header may carry any enable.
`ifdef SETUP_RULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_enable <= 1'b0;
    end else if (header_load) begin
      header_enable <= header_enable_in;
    end
  end

  always_comb begin
    if (header_load && !header_load_first) assume (header_enable_in == header_enable);
  end
`else
  assign header_enable = header_enable_in;
`endif

  dcb_video_writer_orig u_orig (
    .clk, .rst_n, .head_data, .head_user, .head_last, .head_tag, .head_valid,
    .head_ready (out_a[0]), .open (out_a[1]),
    .header_load, .header_load_first, .header_enable, .header_tag, .header_line, .header_words, .swap,
    .write_valid (out_a[2]), .write_addr (out_a[12:3]), .write_data (out_a[72:13]),
    .video_done (out_a[73]), .video_words (out_a[84:74]),
    .short_event (out_a[85]), .long_event (out_a[86]), .tuser_event (out_a[87]), .resync_event (out_a[88]),
    .probe_synced (synced_a), .probe_awaiting (awaiting_a), .probe_line (line_a), .probe_bank (bank_a),
    .probe_waited (waited_a)
  );

  dcb_video_writer_mutant u_mutant (
    .clk, .rst_n, .head_data, .head_user, .head_last, .head_tag, .head_valid,
    .head_ready (out_b[0]), .open (out_b[1]),
    .header_load, .header_load_first, .header_enable, .header_tag, .header_line, .header_words, .swap,
    .write_valid (out_b[2]), .write_addr (out_b[12:3]), .write_data (out_b[72:13]),
    .video_done (out_b[73]), .video_words (out_b[84:74]),
    .short_event (out_b[85]), .long_event (out_b[86]), .tuser_event (out_b[87]), .resync_event (out_b[88]),
    .probe_synced (synced_b), .probe_awaiting (awaiting_b), .probe_line (line_b), .probe_bank (bank_b),
    .probe_waited (waited_b)
  );

  // start both in reset
  always_ff @(posedge clk) init <= 1'b0;

  always_comb begin
    if (init) assume (!rst_n);
  end

  // compare the outputs, and for a proof the state that induction needs
  always_comb begin
    if (!init) begin
      outputs: assert (out_a == out_b);
`ifndef OUTPUTS_ONLY
      state: assert (awaiting_a == awaiting_b && bank_a == bank_b && waited_a == waited_b);
`ifdef SETUP_RULE
      // The mutant stays synced through a disabled line, which only a
      // line-0 header ends, and that header sets awaiting in both.
      line: assert (line_a == line_b);
      synced: assert (synced_a == synced_b || awaiting_a);
      disabled: assert (header_enable || awaiting_a || !synced_b);
`else
      line: assert (!synced_a || line_a == line_b);
      synced: assert (synced_a == synced_b);
`endif
`endif
    end
  end

endmodule
