// Video writer

module dcb_video_writer (
  input  logic        clk,
  input  logic        rst_n,

  // slot 0 beat after the input station
  input  logic [59:0] head_data,
  input  logic        head_user,
  input  logic        head_last,
  input  logic [1:0]  head_tag,
  input  logic        head_valid,
  output logic        head_ready,
  output logic        open,

  // header of the write bank
  input  logic        header_load,
  input  logic        header_load_first,
  input  logic        header_enable,
  input  logic [1:0]  header_tag,
  input  logic [10:0] header_line,
  input  logic [10:0] header_words,
  input  logic        swap,

  // write bank port
  output logic        write_valid,
  output logic [9:0]  write_addr,
  output logic [59:0] write_data,
  output logic        video_done,
  output logic [10:0] video_words,

  // sticky status events, a cycle after the beat
  output logic        short_event,
  output logic        long_event,
  output logic        tuser_event,
  output logic        resync_event
);

  logic        synced;
  logic        awaiting_first;
  logic        waited;
  logic        early;
  logic        bank_open;
  logic [10:0] stream_line;
  logic [10:0] written;
  logic        rest;
  logic        line_equal;
  logic        line_above;
  logic        words_left;
  logic        tracking;
  logic        ahead;
  logic        room;
  logic        hold;
  logic        write;
  logic        first_beat;
  logic        take;
  logic        line_end;
  logic [10:0] count_after;
  logic        short_now;
  logic        long_now;
  logic        tuser_now;
  logic        resync_now;

  // Compare the counts a cycle ahead. They are stale only in the cycle after
  // a write, a line change or a header, and the writer rests in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest <= 1'b0;
      line_equal <= 1'b0;
      line_above <= 1'b0;
      words_left <= 1'b0;
    end else begin
      rest <= write_valid || header_load || (take && (first_beat || head_last));
      line_equal <= stream_line == header_line;
      line_above <= stream_line > header_line;
      words_left <= written < header_words;
    end
  end

  // A beat that follows a line-0 preparation after its header's comes early.
  // One that has waited at slot 0 through a header is never early, however
  // far its tag has wrapped.
  assign early = !waited && head_tag == header_tag + 1'b1;

  assign tracking = synced && !awaiting_first;
  assign ahead = tracking && line_above;
  assign room = bank_open && !video_done && words_left;

  // classify the beat at the head of slot 0
  always_comb begin
    hold = 1'b0;
    write = 1'b0;
    first_beat = 1'b0;
    tuser_now = 1'b0;
    resync_now = 1'b0;
    long_now = 1'b0;
    if (!open || rest) begin
      hold = 1'b1;
    end else if (head_user && header_line != 11'd0) begin
      hold = 1'b1;
      tuser_now = head_valid && header_enable && !ahead;
    end else if (!header_enable) begin
      // drop every beat of a disabled line
    end else if (head_user && (!bank_open || video_done)) begin
      // hold a field start until a fresh line-0 bank is open
      hold = 1'b1;
    end else if (head_user && early) begin
      // hold a field start that follows a later line-0 preparation until its header
      hold = 1'b1;
    end else if (head_user) begin
      first_beat = 1'b1;
      write = bank_open && !video_done && header_words != 11'd0;
    end else if (!tracking) begin
      resync_now = head_valid;
    end else if (line_equal) begin
      write = room;
      long_now = head_valid && !words_left;
    end else if (ahead) begin
      hold = 1'b1;
    end
  end

  assign head_ready = !hold;
  assign take = head_valid && !hold;

  // pass the beat to the write bank
  assign write_valid = take && write;
  assign write_addr = first_beat ? 10'd0 : written[9:0];
  assign write_data = head_data;

  // close the line at TLAST and flag it when short
  assign line_end = take && head_last && header_enable && (first_beat || (tracking && line_equal));
  assign count_after = write_valid ? {1'b0, write_addr} + 11'd1 : written;
  assign short_now = line_end && room && count_after < header_words;

  // register the status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_event <= 1'b0;
      long_event <= 1'b0;
      tuser_event <= 1'b0;
      resync_event <= 1'b0;
    end else begin
      short_event <= short_now;
      long_event <= long_now;
      tuser_event <= tuser_now;
      resync_event <= resync_now;
    end
  end

  // note a beat that waits at slot 0 through a header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= 1'b0;
    end else if (take || !head_valid) begin
      waited <= 1'b0;
    end else if (header_load) begin
      waited <= 1'b1;
    end
  end

  // open the input after the first header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (header_load) begin
      open <= 1'b1;
    end
  end

  // track the stream's line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      awaiting_first <= 1'b0;
      stream_line <= 11'd0;
    end else begin
      if (take && !header_enable) begin
        synced <= 1'b0;
      end else if (take && first_beat) begin
        synced <= 1'b1;
        awaiting_first <= 1'b0;
        stream_line <= {10'd0, head_last};
      end else if (take && head_last && tracking) begin
        stream_line <= stream_line + 11'd1;
      end
      if (header_load && header_load_first) begin
        awaiting_first <= 1'b1;
      end
    end
  end

  // count the words of the write bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= 1'b0;
      written <= 11'd0;
      video_done <= 1'b0;
    end else if (header_load) begin
      bank_open <= 1'b1;
      written <= 11'd0;
      video_done <= 1'b0;
    end else if (swap) begin
      bank_open <= 1'b0;
      video_done <= 1'b0;
    end else begin
      if (write_valid) begin
        written <= count_after;
      end
      if (bank_open && (count_after == header_words || line_end)) begin
        video_done <= 1'b1;
      end
    end
  end

  assign video_words = written;

endmodule
