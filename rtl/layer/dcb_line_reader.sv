// Line reader

module dcb_line_reader
  import dcb_pkg::*;
#(
  localparam int MASK_DEPTH_W = SUBSAMPLES + 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // chain control at C0
  input  logic                           chain_valid,
  input  logic                           chain_sof,
  input  logic                           chain_sol,

  // write bank state
  input  logic                           header_load,
  input  logic                           header_enable,
  input  logic [10:0]                    header_line,
  input  logic                           video_done,
  input  logic                           depth_done,
  input  logic [10:0]                    video_words,

  // bank control and read requests
  output logic                           write_bank,
  output logic                           swap,
  output logic                           prefetch_read,
  output logic [9:0]                     prefetch_addr,
  output logic                           line_read,
  output logic                           line_read_bank,
  output logic [9:0]                     line_read_addr,
  input  logic [1:0][59:0]               video_rdata,
  input  logic [1:0][2*MASK_DEPTH_W-1:0] depth_rdata,

  // shaped layer pixel, aligned with the chain pixel at C0
  output logic [9:0]                     layer_y,
  output logic [9:0]                     layer_c,
  output logic [9:0]                     layer_k,
  output logic [9:0]                     layer_inv,
  output logic [SUBSAMPLES-1:0]          layer_mask,
  output logic [15:0]                    layer_z,
  output logic                           layer_live,
  output logic                           late_event
);

  logic                      line_start;
  logic                      start;
  logic [10:0]               due_line;
  logic                      ready_first;
  logic                      ready_next;
  logic                      complete;
  logic                      complete_seen;
  logic [2:0]                prefetch_step;
  logic                      prefetch_done;
  logic                      prefetch_first_clk;
  logic                      prefetch_second_clk;
  logic [59:0]               first_video;
  logic [2*MASK_DEPTH_W-1:0] first_depth;
  logic [59:0]               second_video;
  logic [2*MASK_DEPTH_W-1:0] second_depth;
  logic                      priming;
  logic                      primed;
  logic                      prime_fetch;
  logic                      after_start;
  logic                      running;
  logic [11:0]               feed;
  logic                      feed_live;
  logic [11:0]               next_word;
  logic [10:0]               read_words;
  logic                      read_words_clk;
  logic                      live;
  logic                      pixel_load;
  logic                      pixel_clk;
  logic                      fetch_load;
  logic                      fetch_clk;
  logic [59:0]               source_video;
  logic [2*MASK_DEPTH_W-1:0] source_depth;
  logic                      half;
  logic [29:0]               pixel;
  logic [9:0]                pixel_y;
  logic [9:0]                pixel_c;
  logic [9:0]                pixel_k;
  logic signed [10:0]        y_offset;
  logic signed [10:0]        c_offset;
  logic signed [6:0]         key_low;
  logic signed [6:0]         key_high;
  logic signed [16:0]        next_y_low;
  logic signed [16:0]        next_y_high;
  logic signed [16:0]        next_c_low;
  logic signed [16:0]        next_c_high;
  logic [9:0]                next_k;
  logic [MASK_DEPTH_W-1:0]   next_depth;
  logic [9:0]                shaped_y;
  logic [9:0]                shaped_c;

  // decide at the chain's sol whether the write bank's line is merged
  assign line_start = chain_valid && chain_sol;
  assign start = line_start && !header_load && (chain_sof ? ready_first : ready_next);
  assign swap = start;
  assign late_event = line_start && !start && header_enable;
  assign layer_live = line_start ? start && video_words != 11'd0 : live;

  // count the due line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_line <= 11'd0;
    end else if (line_start) begin
      due_line <= chain_sof ? 11'd0 : due_line + 11'd1;
    end
  end

  // Precompute readiness for both kinds of sol, so that the start decision
  // at C0 is two gates deep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_first <= 1'b0;
      ready_next <= 1'b0;
    end else begin
      ready_first <= primed && header_enable && !start && !header_load && header_line == 11'd0;
      ready_next <= primed && header_enable && !start && !header_load && header_line == due_line + 11'd1;
    end
  end

  // swap the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else if (start) begin
      write_bank <= !write_bank;
    end
  end

  dcb_clock_gate u_read_words_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (read_words_clk)
  );

  always_ff @(posedge read_words_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_words <= 11'd0;
    end else begin
      read_words <= video_words;
    end
  end

  // The last write request of a bank comes one edge before its done flag, so
  // the prefetch waits one more cycle to leave the macros a cycle idle.
  assign complete = video_done && depth_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_seen <= 1'b0;
    end else begin
      complete_seen <= complete;
    end
  end

  // Read words 0, 1 and 2 of a complete write bank, two cycles apart. A
  // header or a start clears the prefetch, and neither meets a read in
  // flight: the writers rest after a header, and a start needs the prefetch
  // done. The prefetch counts as done once word 0 is kept, because priming
  // and the ready flags take longer than words 1 and 2 to arrive.
  assign prefetch_read = (prefetch_step == 3'd0 && complete && complete_seen && !prefetch_done)
                         || prefetch_step == 3'd2 || prefetch_step == 3'd4;
  assign prefetch_addr = {8'd0, prefetch_step[2:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_step <= 3'd0;
      prefetch_done <= 1'b0;
    end else if (header_load || start) begin
      prefetch_step <= 3'd0;
      prefetch_done <= 1'b0;
    end else begin
      if (prefetch_step != 3'd0 || prefetch_read) begin
        prefetch_step <= prefetch_step + 3'd1;
      end
      if (prefetch_step == 3'd4) begin
        prefetch_done <= 1'b1;
      end
    end
  end

  // keep words 0 and 1, while word 2 waits in the bank's capture register
  dcb_clock_gate u_prefetch_first_gate (
    .clk     (clk),
    .enable  (prefetch_step == 3'd4),
    .scan_en (scan_en),
    .gclk    (prefetch_first_clk)
  );

  dcb_clock_gate u_prefetch_second_gate (
    .clk     (clk),
    .enable  (prefetch_step == 3'd6),
    .scan_en (scan_en),
    .gclk    (prefetch_second_clk)
  );

  always_ff @(posedge prefetch_first_clk) begin
    first_video <= video_rdata[write_bank];
    first_depth <= depth_rdata[write_bank];
  end

  always_ff @(posedge prefetch_second_clk) begin
    second_video <= video_rdata[write_bank];
    second_depth <= depth_rdata[write_bank];
  end

  // Prime pixels 0 and 1 ahead of the line in two steps, since the shaper
  // reads only the fetch register.
  assign prime_fetch = prefetch_done && !primed && !priming && !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priming <= 1'b0;
      primed <= 1'b0;
    end else if (header_load || start) begin
      priming <= 1'b0;
      primed <= 1'b0;
    end else if (prime_fetch) begin
      priming <= 1'b1;
    end else if (priming) begin
      priming <= 1'b0;
      primed <= 1'b1;
    end
  end

  // feed one pixel per clock while the line runs
  assign feed_live = feed[11:1] < read_words;
  assign next_word = {1'b0, feed[11:1]} + 12'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      after_start <= 1'b0;
      live <= 1'b0;
      feed <= 12'd0;
    end else begin
      after_start <= start;
      if (line_start) begin
        running <= start;
        live <= start && video_words != 11'd0;
        feed <= 12'd2;
      end else if (running && feed_live) begin
        live <= 1'b1;
        feed <= feed + 12'd1;
      end else begin
        running <= 1'b0;
        live <= 1'b0;
      end
    end
  end

  // Read word 3 at the start and each later word two pixels before the
  // fetch register needs it, since a read takes two cycles to arrive.
  assign line_read_bank = line_start ? write_bank : !write_bank;
  assign line_read_addr = line_start ? 10'd3 : next_word[9:0];
  assign line_read = line_start ? start && video_words > 11'd3
                                : running && feed[0] && next_word < {1'b0, read_words};

  // Fetch the pixel after the one that is shaped. The select comes from
  // registers alone: a primed reader loads only at the start, from word 1.
  always_comb begin
    if (after_start) begin
      source_video = second_video;
      source_depth = second_depth;
      half = 1'b1;
    end else if (running) begin
      source_video = video_rdata[!write_bank];
      source_depth = depth_rdata[!write_bank];
      half = !feed[0];
    end else if (primed) begin
      source_video = second_video;
      source_depth = second_depth;
      half = 1'b0;
    end else begin
      source_video = first_video;
      source_depth = first_depth;
      half = priming;
    end
  end

  assign pixel = source_video[30 * half +: 30];
  assign pixel_y = pixel[9:0];
  assign pixel_c = pixel[19:10];
  assign pixel_k = pixel[29:20];

  assign pixel_load = start || priming || (running && feed_live);
  assign fetch_load = pixel_load || prime_fetch;

  dcb_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (fetch_load),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  // Shape fill by key, with kk(K) = K + K[9] split into its five low bits
  // plus K[9] and its five high bits. The fetch register takes the two
  // partial products, so that the shaper's cycle holds only their sum.
  assign y_offset = signed'({1'b0, pixel_y}) - 11'sd64;
  assign c_offset = signed'({1'b0, pixel_c}) - 11'sd512;
  assign key_low = signed'({2'b0, pixel_k[4:0]} + {6'd0, pixel_k[9]});
  assign key_high = signed'({2'b0, pixel_k[9:5]});

  always_ff @(posedge fetch_clk) begin
    next_y_low <= y_offset * key_low;
    next_y_high <= y_offset * key_high;
    next_c_low <= c_offset * key_low;
    next_c_high <= c_offset * key_high;
    next_k <= pixel_k;
    next_depth <= source_depth[MASK_DEPTH_W * half +: MASK_DEPTH_W];
  end

  // add the offset and rounding as one constant
  assign shaped_y = 10'((22'(next_y_low) + (22'(next_y_high) <<< 5) + 22'sd66048) >>> 10);
  assign shaped_c = 10'((22'(next_c_low) + (22'(next_c_high) <<< 5) + 22'sd524800) >>> 10);

  // register the shaped pixel
  dcb_clock_gate u_pixel_gate (
    .clk     (clk),
    .enable  (pixel_load),
    .scan_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    layer_y <= shaped_y;
    layer_c <= shaped_c;
    layer_k <= next_k;
    layer_inv <= next_k[9] ? ~next_k : 10'd0 - next_k;
    layer_mask <= next_depth[SUBSAMPLES-1:0] & {SUBSAMPLES{next_k != 10'd0}};
    layer_z <= next_depth[SUBSAMPLES +: 16];
  end

endmodule
