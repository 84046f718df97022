// East ring node

module dcb_east_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_en,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h07;
  localparam logic [31:0] NODE_ID = 32'h0dcb_5000;

  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        write_strobe;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] scratch;
  logic        scratch_clk;

  // frame handling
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

  // read registers as the address byte passes
  always_comb begin
    case (read_addr)
      ADDR_ID: read_data = NODE_ID;
      ADDR_SCRATCH: read_data = scratch;
      default: read_data = 32'd0;
    endcase
  end

  // keep the scratch register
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

endmodule
