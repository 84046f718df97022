// Line bank memories

module dcb_line_banks
  import dcb_pkg::*;
#(
  localparam int MASK_DEPTH_W = SUBSAMPLES + 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           write_bank,

  // write bank requests
  input  logic                           video_write,
  input  logic [9:0]                     video_write_addr,
  input  logic [59:0]                    video_write_data,
  input  logic                           depth_write,
  input  logic [9:0]                     depth_write_addr,
  input  logic [2*MASK_DEPTH_W-1:0]      depth_write_data,
  input  logic                           prefetch_read,
  input  logic [9:0]                     prefetch_addr,

  // line read requests
  input  logic                           line_read,
  input  logic                           line_read_bank,
  input  logic [9:0]                     line_read_addr,

  // read data, registered at the pins
  output logic [1:0][59:0]               video_rdata,
  output logic [1:0][2*MASK_DEPTH_W-1:0] depth_rdata
);

  logic [1:0]                video_cs;
  logic [1:0]                video_we;
  logic [1:0][9:0]           video_addr;
  logic [59:0]               video_wdata;
  logic [1:0]                depth_cs;
  logic [1:0]                depth_we;
  logic [1:0][9:0]           depth_addr;
  logic [2*MASK_DEPTH_W-1:0] depth_wdata;
  logic [1:0][63:0]          video_dout;
  logic [1:0][63:0]          depth_dout;

  // register every memory input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_cs <= 2'b00;
      video_we <= 2'b00;
      depth_cs <= 2'b00;
      depth_we <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        video_cs[b] <= (write_bank == b[0] && (video_write || prefetch_read)) || (line_read && line_read_bank == b[0]);
        video_we[b] <= write_bank == b[0] && video_write;
        depth_cs[b] <= (write_bank == b[0] && (depth_write || prefetch_read)) || (line_read && line_read_bank == b[0]);
        depth_we[b] <= write_bank == b[0] && depth_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (line_read && line_read_bank == b[0]) begin
        video_addr[b] <= line_read_addr;
        depth_addr[b] <= line_read_addr;
      end else begin
        video_addr[b] <= video_write ? video_write_addr : prefetch_addr;
        depth_addr[b] <= depth_write ? depth_write_addr : prefetch_addr;
      end
    end
    video_wdata <= video_write_data;
    depth_wdata <= depth_write_data;
  end

  // video and mask/depth memories
  dcb_sram_1024x64 u_vbuf0 (
    .clk   (clk),
    .cs    (video_cs[0]),
    .we    (video_we[0]),
    .addr  (video_addr[0]),
    .wdata ({4'd0, video_wdata}),
    .rdata (video_dout[0])
  );

  dcb_sram_1024x64 u_vbuf1 (
    .clk   (clk),
    .cs    (video_cs[1]),
    .we    (video_we[1]),
    .addr  (video_addr[1]),
    .wdata ({4'd0, video_wdata}),
    .rdata (video_dout[1])
  );

  dcb_sram_1024x64 u_mdbuf0 (
    .clk   (clk),
    .cs    (depth_cs[0]),
    .we    (depth_we[0]),
    .addr  (depth_addr[0]),
    .wdata ({{(32 - MASK_DEPTH_W){1'b0}}, depth_wdata[MASK_DEPTH_W +: MASK_DEPTH_W], {(32 - MASK_DEPTH_W){1'b0}}, depth_wdata[0 +: MASK_DEPTH_W]}),
    .rdata (depth_dout[0])
  );

  dcb_sram_1024x64 u_mdbuf1 (
    .clk   (clk),
    .cs    (depth_cs[1]),
    .we    (depth_we[1]),
    .addr  (depth_addr[1]),
    .wdata ({{(32 - MASK_DEPTH_W){1'b0}}, depth_wdata[MASK_DEPTH_W +: MASK_DEPTH_W], {(32 - MASK_DEPTH_W){1'b0}}, depth_wdata[0 +: MASK_DEPTH_W]}),
    .rdata (depth_dout[1])
  );

  // The read data arrive late in the cycle at the slow corner, so they go
  // straight into these registers.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      video_rdata[b] <= video_dout[b][59:0];
      depth_rdata[b] <= {depth_dout[b][32 +: MASK_DEPTH_W], depth_dout[b][0 +: MASK_DEPTH_W]};
    end
  end

endmodule
