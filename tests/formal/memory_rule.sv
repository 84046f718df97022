// Memory access rule of the partition

module memory_rule (
  input logic step,
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic scan_en
);

  logic [3:0] enable;
  logic [3:0] enable_last = 4'd0;
  logic       started = 1'b0;

  // The partition's registers advance on step, a clk edge where clk is high.
  // Every input that is not named here is left open, and the proof's script
  // makes it free in every step.
  partition u_layer (
    .step                               (step),
    .clk                                (clk),
    .ring_clk                           (ring_clk),
    .rst_n                              (rst_n),
    .ring_rst_n                         (ring_rst_n),
    .scan_en                            (scan_en),
    .\box:u_banks.u_vbuf0.u_sram:A_MEN  (enable[0]),
    .\box:u_banks.u_vbuf1.u_sram:A_MEN  (enable[1]),
    .\box:u_banks.u_mdbuf0.u_sram:A_MEN (enable[2]),
    .\box:u_banks.u_mdbuf1.u_sram:A_MEN (enable[3])
  );

  // keep each macro's enable of the last clk edge
  always_ff @(posedge step) begin
    started <= 1'b1;
    if (clk) begin
      enable_last <= enable;
    end
  end

  // start in reset, then no macro enabled on two clk edges running
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else if (clk) begin
      assert ((enable & enable_last) == 4'd0);
    end
  end

endmodule
