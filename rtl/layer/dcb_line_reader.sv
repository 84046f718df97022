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
  logic [1:0]                prefetch_step;
  logic                      prefetch_done;
  logic                      prefetch_clk;
  logic [59:0]               prefetch_video;
  logic [2*MASK_DEPTH_W-1:0] prefetch_depth;
  logic                      primed;
  logic                      prime_load;
  logic                      running;
  logic [11:0]               feed;
  logic                      feed_live;
  logic [11:0]               next_word;
  logic [10:0]               read_words;
  logic                      read_words_clk;
  logic                      live;
  logic                      pixel_load;
  logic                      pixel_clk;
  logic [59:0]               source_video;
  logic [2*MASK_DEPTH_W-1:0] source_depth;
  logic                      half;
  logic [29:0]               pixel;
  logic [MASK_DEPTH_W-1:0]   pixel_depth;
  logic [9:0]                pixel_y;
  logic [9:0]                pixel_c;
  logic [9:0]                pixel_k;
  logic signed [10:0]        y_offset;
  logic signed [10:0]        c_offset;
  logic signed [10:0]        key;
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

  // read the first two words of a complete write bank
  assign prefetch_read = !header_load && !start && video_done && depth_done && !prefetch_done && prefetch_step <= 2'd1;
  assign prefetch_addr = {9'd0, prefetch_step[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_step <= 2'd0;
      prefetch_done <= 1'b0;
    end else if (header_load || start) begin
      prefetch_step <= 2'd0;
      prefetch_done <= 1'b0;
    end else if (prefetch_step == 2'd3) begin
      prefetch_step <= 2'd0;
      prefetch_done <= 1'b1;
    end else if (prefetch_step != 2'd0 || prefetch_read) begin
      prefetch_step <= prefetch_step + 2'd1;
    end
  end

  // keep word 0, while word 1 waits in the bank's read register
  dcb_clock_gate u_prefetch_gate (
    .clk     (clk),
    .enable  (prefetch_step == 2'd3),
    .scan_en (scan_en),
    .gclk    (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_video <= video_rdata[write_bank];
    prefetch_depth <= depth_rdata[write_bank];
  end

  // shape pixel 0 ahead of the line
  assign prime_load = prefetch_done && !primed && !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (header_load || start) begin
      primed <= 1'b0;
    end else if (prime_load) begin
      primed <= 1'b1;
    end
  end

  // feed one pixel per clock while the line runs
  assign feed_live = feed[11:1] < read_words;
  assign next_word = {1'b0, feed[11:1]} + 12'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      live <= 1'b0;
      feed <= 12'd0;
    end else if (line_start) begin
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

  // read the next word every other pixel, two pixels ahead of its use
  always_comb begin
    if (start) begin
      line_read = video_words > 11'd2;
      line_read_bank = write_bank;
      line_read_addr = 10'd2;
    end else begin
      line_read = running && feed[0] && next_word < {1'b0, read_words};
      line_read_bank = !write_bank;
      line_read_addr = next_word[9:0];
    end
  end

  // select the pixel for the shaper
  assign source_video = running ? video_rdata[!write_bank] : prefetch_video;
  assign source_depth = running ? depth_rdata[!write_bank] : prefetch_depth;
  assign half = running ? feed[0] : primed;
  assign pixel = source_video[30 * half +: 30];
  assign pixel_depth = source_depth[MASK_DEPTH_W * half +: MASK_DEPTH_W];
  assign pixel_y = pixel[9:0];
  assign pixel_c = pixel[19:10];
  assign pixel_k = pixel[29:20];

  // Shape fill by key, with kk(K) = K + K[9] folded into the product and
  // the offset and rounding added as one constant.
  assign key = signed'({1'b0, pixel_k});
  assign y_offset = signed'({1'b0, pixel_y}) - 11'sd64;
  assign c_offset = signed'({1'b0, pixel_c}) - 11'sd512;
  assign shaped_y = 10'((y_offset * key + (pixel_k[9] ? 22'(y_offset) : 22'sd0) + 22'sd66048) >>> 10);
  assign shaped_c = 10'((c_offset * key + (pixel_k[9] ? 22'(c_offset) : 22'sd0) + 22'sd524800) >>> 10);

  // register the shaped pixel
  assign pixel_load = start || prime_load || (running && feed_live);

  dcb_clock_gate u_pixel_gate (
    .clk     (clk),
    .enable  (pixel_load),
    .scan_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    layer_y <= shaped_y;
    layer_c <= shaped_c;
    layer_k <= pixel_k;
    layer_inv <= pixel_k[9] ? ~pixel_k : 10'd0 - pixel_k;
    layer_mask <= pixel_depth[SUBSAMPLES-1:0] & {SUBSAMPLES{pixel_k != 10'd0}};
    layer_z <= pixel_depth[SUBSAMPLES +: 16];
  end

endmodule
