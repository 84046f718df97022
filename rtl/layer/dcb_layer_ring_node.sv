// Partition ring node

module dcb_layer_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_en,

  // ring
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,

  // sticky events in the clk domain
  input  logic [4:0] status_event
);

  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_STATUS = 8'h02;
  localparam logic [7:0]  ADDR_STATUS_CLEAR = 8'h03;
  localparam logic [7:0]  ADDR_SCRATCH = 8'h07;
  localparam logic [31:0] LAYER_ID = 32'h0DCB_2000;

  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        write_strobe;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] scratch;
  logic        scratch_clk;
  logic [4:0]  clear_mask;
  logic        clear_toggle;
  logic        clear_toggle_sync;
  logic        clear_toggle_seen;
  logic        clear_now;
  logic [4:0]  sticky;
  logic [4:0]  status;

  dcb_ring_port u_port (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_data      (ring_in_data),
    .in_frame     (ring_in_frame),
    .out_data     (ring_out_data),
    .out_frame    (ring_out_frame),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_strobe (write_strobe),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // decode reads
  always_comb begin
    case (read_addr)
      ADDR_ID:      read_data = LAYER_ID;
      ADDR_STATUS:  read_data = {27'd0, status};
      ADDR_SCRATCH: read_data = scratch;
      default:      read_data = 32'd0;
    endcase
  end

  // take writes
  dcb_clock_gate u_scratch_gate (
    .clk     (ring_clk),
    .enable  (write_strobe && write_addr == ADDR_SCRATCH),
    .scan_en (scan_en),
    .gclk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= write_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_mask <= 5'd0;
      clear_toggle <= 1'b0;
    end else if (write_strobe && write_addr == ADDR_STATUS_CLEAR) begin
      clear_mask <= write_data[4:0];
      clear_toggle <= !clear_toggle;
    end
  end

  // bring the clear toggle into clk
  dcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_toggle),
    .q     (clear_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_toggle_seen <= 1'b0;
    end else begin
      clear_toggle_seen <= clear_toggle_sync;
    end
  end

  assign clear_now = clear_toggle_sync ^ clear_toggle_seen;

  // The mask is held for a whole frame on the ring side, far longer than the
  // toggle takes to cross, so it is read only at clear_now.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else begin
      sticky <= status_event | (sticky & ~(clear_now ? clear_mask : 5'd0));
    end
  end

  // bring each sticky bit into ring_clk
  for (genvar i = 0; i < 5; i++) begin : g_status
    dcb_sync #(
      .RESET_VALUE (1'b0)
    ) u_status_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (sticky[i]),
      .q     (status[i])
    );
  end

endmodule
