// Reset synchronizer and distribution

module dcb_reset_control #(
  parameter int BRANCHES = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  output logic [BRANCHES-1:0] branch_rst_n
);

  logic                synced_rst_n;
  logic [BRANCHES-1:0] stage_rst_n;

  // release the port reset on this clock
  dcb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (synced_rst_n)
  );

  // give every branch one register stage of equal depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_rst_n <= '0;
    end else begin
      stage_rst_n <= {BRANCHES{synced_rst_n}};
    end
  end

  // select the port reset in test mode, last before every use
  assign branch_rst_n = test_mode ? {BRANCHES{rst_n}} : stage_rst_n;

endmodule
