// Video writer gap probe

// Count the cycles in which the bank lacks exactly one word and slot 0 has no
// beat. Release 1.3's writer sets write without write_valid there, and its
// count_after (write ? write_addr + 1 : written) reaches header_words, which
// closes the bank and loses the line's last beat. The probe forms that count
// itself, so that it counts the same cycles in release 1.4's writer.
module writer_gap_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        write,
  input logic        write_valid,
  input logic        bank_open,
  input logic [9:0]  write_addr,
  input logic [10:0] header_words,
  input logic [10:0] header_line
);

  localparam int DETAIL_MAX = 12;

  int edges = 0;
  int hits = 0;

  always @(posedge clk) begin
    if (rst_n && write && !write_valid && bank_open && {1'b0, write_addr} + 11'd1 == header_words) begin
      if (hits < DETAIL_MAX) begin
        $display("probe: %m: cycle %0d: line %0d, bank one word short, no beat", edges, header_line);
      end
      hits = hits + 1;
    end
    edges = edges + 1;
  end

  final begin
    $display("probe: %m: %0d cycles", hits);
  end

endmodule

bind dcb_video_writer writer_gap_probe u_gap_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .write        (write),
  .write_valid  (write_valid),
  .bank_open    (bank_open),
  .write_addr   (write_addr),
  .header_words (header_words),
  .header_line  (header_line)
);
