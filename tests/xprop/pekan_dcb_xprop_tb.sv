// Control outputs after reset, four-state

module pekan_dcb_xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ref_sol = 1'b0;
  logic ref_sof = 1'b0;
  logic [1:0] scan_out;
  logic [3:0] tready;
  logic [29:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tuser;
  logic pix_tlast;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  int unknown = 0;

  always #5 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // leave every data input idle at 0
  pekan_dcb dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (2'b00), .scan_out (scan_out),
    .layer0_tdata (64'd0), .layer0_tvalid (1'b0), .layer0_tuser (1'b0), .layer0_tlast (1'b0), .layer0_tready (tready[0]),
    .layer1_tdata (64'd0), .layer1_tvalid (1'b0), .layer1_tuser (1'b0), .layer1_tlast (1'b0), .layer1_tready (tready[1]),
    .layer2_tdata (64'd0), .layer2_tvalid (1'b0), .layer2_tuser (1'b0), .layer2_tlast (1'b0), .layer2_tready (tready[2]),
    .layer3_tdata (64'd0), .layer3_tvalid (1'b0), .layer3_tuser (1'b0), .layer3_tlast (1'b0), .layer3_tready (tready[3]),
    .ref_sol (ref_sol), .ref_sof (ref_sof), .ref_field (1'b0),
    .pix_tdata (pix_tdata), .pix_tvalid (pix_tvalid), .pix_tuser (pix_tuser), .pix_tlast (pix_tlast),
    .ring_in_data (8'd0), .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data), .ring_out_frame (ring_out_frame)
  );

  // release both resets, then raster pulses with the cleared set
  initial begin
    $display("xprop: resets held for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(posedge clk);
      ref_sol <= ($urandom_range(0, 63) == 0);
      ref_sof <= ($urandom_range(0, 255) == 0);
    end
    $display("xprop: watched %0d cycles, %0d unknown control values", WATCH_CYCLES, unknown);
    if (unknown == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

  // check the control outputs from the first edge after release
  always @(negedge clk) begin
    if (rst_n && ring_rst_n) begin
      if ($isunknown({tready, pix_tvalid, pix_tuser, pix_tlast, ring_out_frame, scan_out})) begin
        if (unknown < 10) begin
          $display("xprop: unknown at %0t: tready=%b pix_tvalid=%b pix_tuser=%b pix_tlast=%b ring_out_frame=%b scan_out=%b",
                   $time, tready, pix_tvalid, pix_tuser, pix_tlast, ring_out_frame, scan_out);
        end
        unknown++;
      end
    end
  end

endmodule
