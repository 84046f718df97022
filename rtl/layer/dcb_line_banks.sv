// Line bank memories

module dcb_line_banks
  import dcb_pkg::*;
#(
  localparam int MASK_DEPTH_W = SUBSAMPLES + 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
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

  // read data, taken at the second edge after the read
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
  logic [1:0]                video_request;
  logic [1:0]                depth_request;
  logic [1:0]                read_edge;
  logic [1:0]                read_due;
  logic                      video_wdata_clk;
  logic                      depth_wdata_clk;

  // decode the requests of each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      video_request[b] = (write_bank == b[0] && (video_write || prefetch_read)) || (line_read && line_read_bank == b[0]);
      depth_request[b] = (write_bank == b[0] && (depth_write || prefetch_read)) || (line_read && line_read_bank == b[0]);
    end
  end

  // register the enables at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_cs <= 2'b00;
      video_we <= 2'b00;
      depth_cs <= 2'b00;
      depth_we <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        video_cs[b] <= video_request[b];
        video_we[b] <= write_bank == b[0] && video_write;
        depth_cs[b] <= depth_request[b];
        depth_we[b] <= write_bank == b[0] && depth_write;
      end
    end
  end

  // Load an address only for its own bank's request. Line reads of the write
  // bank come only at the line start, when it is neither written nor
  // prefetched, so the write bank's select needs no line read term.
  for (genvar b = 0; b < 2; b++) begin : g_addr
    logic video_addr_clk;
    logic depth_addr_clk;

    dcb_clock_gate u_video_addr_gate (
      .clk     (clk),
      .enable  (video_request[b]),
      .scan_en (scan_en),
      .gclk    (video_addr_clk)
    );

    dcb_clock_gate u_depth_addr_gate (
      .clk     (clk),
      .enable  (depth_request[b]),
      .scan_en (scan_en),
      .gclk    (depth_addr_clk)
    );

    always_ff @(posedge video_addr_clk) begin
      if (write_bank != b[0] || !(video_write || prefetch_read)) begin
        video_addr[b] <= line_read_addr;
      end else begin
        video_addr[b] <= video_write ? video_write_addr : prefetch_addr;
      end
    end

    always_ff @(posedge depth_addr_clk) begin
      if (write_bank != b[0] || !(depth_write || prefetch_read)) begin
        depth_addr[b] <= line_read_addr;
      end else begin
        depth_addr[b] <= depth_write ? depth_write_addr : prefetch_addr;
      end
    end
  end

  // load the write data only for a write
  dcb_clock_gate u_video_wdata_gate (
    .clk     (clk),
    .enable  (video_write),
    .scan_en (scan_en),
    .gclk    (video_wdata_clk)
  );

  dcb_clock_gate u_depth_wdata_gate (
    .clk     (clk),
    .enable  (depth_write),
    .scan_en (scan_en),
    .gclk    (depth_wdata_clk)
  );

  always_ff @(posedge video_wdata_clk) begin
    video_wdata <= video_write_data;
  end

  always_ff @(posedge depth_wdata_clk) begin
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

  // Video and mask/depth are read together, so one delay line per bank
  // times both captures: the access edge, then the capture edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_edge <= 2'b00;
      read_due <= 2'b00;
    end else begin
      read_edge <= video_cs & ~video_we;
      read_due <= read_edge;
    end
  end

  // The read data are valid only after more than one period at the slow
  // corner. They go straight into these registers at the second edge after
  // the read, and the constraints give exactly these paths two cycles.
  for (genvar b = 0; b < 2; b++) begin : g_capture
    logic capture_clk;

    dcb_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (read_due[b]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      video_rdata[b] <= video_dout[b][59:0];
      depth_rdata[b] <= {depth_dout[b][32 +: MASK_DEPTH_W], depth_dout[b][0 +: MASK_DEPTH_W]};
    end
  end

`ifndef SYNTHESIS
`ifndef DCB_NO_ACCESS_CHECK
  logic [1:0] video_cs_last;
  logic [1:0] depth_cs_last;
  logic       checking = 1'b0;

  // Stop on a macro enabled in two consecutive cycles. The check starts with
  // the first reset, since a run may start from random register values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_cs_last <= 2'b00;
      depth_cs_last <= 2'b00;
      checking <= 1'b1;
    end else if (checking) begin
      video_cs_last <= video_cs;
      depth_cs_last <= depth_cs;
      for (int b = 0; b < 2; b++) begin
        if (video_cs[b] && video_cs_last[b]) begin
          $fatal(1, "%m: u_vbuf%0d accessed in two consecutive cycles at %0t, which the macro's access time forbids", b, $time);
        end
        if (depth_cs[b] && depth_cs_last[b]) begin
          $fatal(1, "%m: u_mdbuf%0d accessed in two consecutive cycles at %0t, which the macro's access time forbids", b, $time);
        end
      end
    end
  end
`endif
`endif

endmodule
