// West ring node and register set

module dcb_west_node
  import dcb_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame,
  input  logic                   commit_ack,
  input  logic                   parity_error,
  input  logic                   ref_overrun,
  output logic                   commit_req,
  output logic [1:0]             clear_mask,
  output logic                   clear_toggle,
  output logic                   shadow_interlace,
  output logic [10:0]            shadow_count,
  output logic [10:0]            shadow_pairs,
  output logic [9:0]             shadow_matte_y,
  output logic [9:0]             shadow_matte_k,
  output logic [9:0]             shadow_matte_cb,
  output logic [9:0]             shadow_matte_cr,
  output logic [3:0]             shadow_enable,
  output logic [3:0][15:1][31:0] shadow_coef
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h03;
  localparam logic [7:0] ADDR_RASTER = 8'h04;
  localparam logic [7:0] ADDR_MATTE_YK = 8'h05;
  localparam logic [7:0] ADDR_MATTE_C = 8'h06;
  localparam logic [7:0] ADDR_SCRATCH = 8'h07;
  localparam logic [31:0] NODE_ID = 32'h0dcb_0000 + 32'(SUBSAMPLES);

  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        write_strobe;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        ack_sync;
  logic        parity_sync;
  logic        overrun_sync;
  logic        pending;
  logic [7:0]  refused_count;
  logic [31:0] scratch;
  logic        scratch_clk;
  logic        read_layer_hit;
  logic [1:0]  read_layer;
  logic        write_layer_hit;
  logic [1:0]  write_layer;
  logic        write_shadow;
  logic        write_allowed;
  logic        raster_clk;
  logic        matte_yk_clk;
  logic        matte_c_clk;
  logic [31:0] coef [4][16];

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

  // bring core status across
  dcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (commit_ack),
    .q     (ack_sync)
  );

  dcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_parity_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (parity_error),
    .q     (parity_sync)
  );

  dcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_overrun_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ref_overrun),
    .q     (overrun_sync)
  );

  assign pending = commit_req || ack_sync;

  // decode layer addresses 0x10 to 0x4f
  assign read_layer_hit = !read_addr[7] && read_addr[6:4] != 3'd0 && read_addr[6:4] <= 3'd4;
  assign read_layer = 2'(read_addr[6:4] - 3'd1);
  assign write_layer_hit = !write_addr[7] && write_addr[6:4] != 3'd0 && write_addr[6:4] <= 3'd4;
  assign write_layer = 2'(write_addr[6:4] - 3'd1);

  // refuse shadow and commit writes while a commit is pending
  assign write_shadow = write_layer_hit || write_addr == ADDR_RASTER || write_addr == ADDR_MATTE_YK || write_addr == ADDR_MATTE_C;
  assign write_allowed = write_strobe && !pending;

  // read registers as the address byte passes
  always_comb begin
    read_data = 32'd0;
    if (read_layer_hit) begin
      read_data = coef[read_layer][read_addr[3:0]];
    end else begin
      case (read_addr)
        ADDR_ID: read_data = NODE_ID;
        ADDR_COMMIT: read_data[0] = pending;
        ADDR_STATUS: read_data = {16'd0, refused_count, 5'd0, overrun_sync, parity_sync, pending};
        ADDR_RASTER: read_data = {shadow_interlace, 4'd0, shadow_count, 4'd0, shadow_pairs, 1'b0};
        ADDR_MATTE_YK: read_data = {6'd0, shadow_matte_k, 6'd0, shadow_matte_y};
        ADDR_MATTE_C: read_data = {6'd0, shadow_matte_cr, 6'd0, shadow_matte_cb};
        ADDR_SCRATCH: read_data = scratch;
        default: read_data = 32'd0;
      endcase
    end
  end

  // request a commit, release it when the core acknowledges
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_req <= 1'b0;
    end else if (commit_req && ack_sync) begin
      commit_req <= 1'b0;
    end else if (write_allowed && write_addr == ADDR_COMMIT && write_data[0]) begin
      commit_req <= 1'b1;
    end
  end

  // count refused writes, saturating
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      refused_count <= 8'd0;
    end else if (write_strobe && pending && (write_shadow || write_addr == ADDR_COMMIT)) begin
      if (refused_count != 8'hff) begin
        refused_count <= refused_count + 8'd1;
      end
    end else if (write_strobe && write_addr == ADDR_STATUS_CLEAR && write_data[8]) begin
      refused_count <= 8'd0;
    end
  end

  // post sticky clears to the core
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_mask <= 2'd0;
      clear_toggle <= 1'b0;
    end else if (write_strobe && write_addr == ADDR_STATUS_CLEAR) begin
      clear_mask <= write_data[2:1];
      clear_toggle <= !clear_toggle;
    end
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

  // write the raster and matte shadows through their own gates
  dcb_clock_gate u_raster_gate (
    .clk     (ring_clk),
    .enable  (write_allowed && write_addr == ADDR_RASTER),
    .scan_en (scan_en),
    .gclk    (raster_clk)
  );

  dcb_clock_gate u_matte_yk_gate (
    .clk     (ring_clk),
    .enable  (write_allowed && write_addr == ADDR_MATTE_YK),
    .scan_en (scan_en),
    .gclk    (matte_yk_clk)
  );

  dcb_clock_gate u_matte_c_gate (
    .clk     (ring_clk),
    .enable  (write_allowed && write_addr == ADDR_MATTE_C),
    .scan_en (scan_en),
    .gclk    (matte_c_clk)
  );

  // hold shadows through a ring reset, so they take no reset
  always_ff @(posedge raster_clk) begin
    shadow_interlace <= write_data[31];
    shadow_count <= write_data[26:16];
    shadow_pairs <= write_data[11:1];
  end

  always_ff @(posedge matte_yk_clk) begin
    shadow_matte_y <= write_data[9:0];
    shadow_matte_k <= write_data[25:16];
  end

  always_ff @(posedge matte_c_clk) begin
    shadow_matte_cb <= write_data[9:0];
    shadow_matte_cr <= write_data[25:16];
  end

  // write the layer shadows, one gate per register
  for (genvar n = 0; n < 4; n++) begin : gen_layer
    always_ff @(posedge ring_clk) begin
      if (write_allowed && write_layer_hit && write_layer == 2'(n) && write_addr[3:0] == 4'd0) begin
        shadow_enable[n] <= write_data[0];
      end
    end

    assign coef[n][0] = {31'd0, shadow_enable[n]};

    for (genvar i = 1; i < 16; i++) begin : gen_word
      logic        word_clk;
      logic [31:0] word;

      dcb_clock_gate u_gate (
        .clk     (ring_clk),
        .enable  (write_allowed && write_layer_hit && write_layer == 2'(n) && write_addr[3:0] == 4'(i)),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_data;
      end

      assign coef[n][i] = word;
      assign shadow_coef[n][i] = word;
    end
  end

endmodule
