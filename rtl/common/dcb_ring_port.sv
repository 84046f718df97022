// Register ring frame port

module dcb_ring_port (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        write_strobe,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data
);

  logic [2:0]  byte_count;
  logic        executing;
  logic        is_write;
  logic [31:0] read_hold;
  logic [7:0]  out_next;
  logic        first_byte;
  logic        take_frame;

  assign first_byte = in_frame && byte_count == 3'd0;
  assign take_frame = first_byte && !in_data[6] && in_data[2:0] == 3'd0;

  // offer the address byte to the register block as it passes
  assign read_addr = in_data;

  // count bytes within a frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= 3'd0;
    end else if (!in_frame || byte_count == 3'd5) begin
      byte_count <= 3'd0;
    end else begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // mark a frame addressed to this node
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      executing <= 1'b0;
      is_write <= 1'b0;
    end else if (first_byte) begin
      executing <= take_frame;
      is_write <= in_data[7];
    end else if (!in_frame) begin
      executing <= 1'b0;
    end
  end

  // rewrite the header, substitute read data
  always_comb begin
    out_next = in_data;
    if (first_byte && !in_data[6]) begin
      if (in_data[2:0] == 3'd0) begin
        out_next[6] = 1'b1;
      end else begin
        out_next[2:0] = in_data[2:0] - 3'd1;
      end
    end else if (executing && !is_write && byte_count >= 3'd2) begin
      out_next = read_hold[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_data <= 8'd0;
      out_frame <= 1'b0;
    end else begin
      out_data <= out_next;
      out_frame <= in_frame;
    end
  end

  // capture the register value and the write data
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_hold <= 32'd0;
      write_addr <= 8'd0;
      write_data <= 32'd0;
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= executing && is_write && in_frame && byte_count == 3'd5;
      if (executing && in_frame && byte_count == 3'd1) begin
        write_addr <= in_data;
        read_hold <= read_data;
      end

      // shift the data bytes through, least significant first
      if (executing && in_frame && byte_count >= 3'd2) begin
        read_hold <= {8'd0, read_hold[31:8]};
      end
      if (executing && is_write && in_frame && byte_count >= 3'd2) begin
        write_data <= {in_data, write_data[31:8]};
      end
    end
  end

endmodule
