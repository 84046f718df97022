// Writer mutant miter

module miter (
  input logic clk, input logic rst_n,
  input logic [59:0] head_data, input logic head_user, input logic head_last, input logic head_valid,
  input logic header_load, input logic header_load_first, input logic header_enable,
  input logic [10:0] header_line, input logic [10:0] header_words, input logic swap
);
  logic [90:0] out_a, out_b;
  logic sa, sb, wa, wb, ba, bb;
  logic [10:0] la, lb;
  dcb_video_writer_orig a (.probe_synced(sa), .probe_awaiting(wa), .probe_line(la), .probe_bank(ba), .clk, .rst_n, .head_data, .head_user, .head_last, .head_valid, .head_ready(out_a[0]), .open(out_a[1]),
    .header_load, .header_load_first, .header_enable, .header_line, .header_words, .swap,
    .write_valid(out_a[2]), .write_addr(out_a[12:3]), .write_data(out_a[72:13]), .video_done(out_a[73]), .video_words(out_a[84:74]),
    .short_event(out_a[85]), .long_event(out_a[86]), .tuser_event(out_a[87]), .resync_event(out_a[88]));
  dcb_video_writer_mutant b (.probe_synced(sb), .probe_awaiting(wb), .probe_line(lb), .probe_bank(bb), .clk, .rst_n, .head_data, .head_user, .head_last, .head_valid, .head_ready(out_b[0]), .open(out_b[1]),
    .header_load, .header_load_first, .header_enable, .header_line, .header_words, .swap,
    .write_valid(out_b[2]), .write_addr(out_b[12:3]), .write_data(out_b[72:13]), .video_done(out_b[73]), .video_words(out_b[84:74]),
    .short_event(out_b[85]), .long_event(out_b[86]), .tuser_event(out_b[87]), .resync_event(out_b[88]));
  assign out_a[90:89] = 0; assign out_b[90:89] = 0;
  reg init = 1;
  always @(posedge clk) init <= 0;
  always @(*) if (init) assume (!rst_n);
  always @(*) if (!init) begin
    assert (out_a == out_b);
    assert (sa == sb && wa == wb && ba == bb);
    assert (!sa || la == lb);
  end
endmodule
