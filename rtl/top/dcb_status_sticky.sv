// Core status sticky bits

module dcb_status_sticky (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       parity_event,
  input  logic       overrun_event,
  input  logic [1:0] clear_mask,
  input  logic       clear_toggle,
  output logic       parity_error,
  output logic       ref_overrun
);

  logic clear_toggle_sync;
  logic clear_toggle_seen;
  logic clear_now;

  // bring the clear request across from the ring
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

  // hold the sticky bits; a new event wins over a clear
  // The mask is held on the ring side for far longer than the toggle takes to cross, so it is read only at clear_now.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
      ref_overrun <= 1'b0;
    end else begin
      parity_error <= parity_event || (parity_error && !(clear_now && clear_mask[0]));
      ref_overrun <= overrun_event || (ref_overrun && !(clear_now && clear_mask[1]));
    end
  end

endmodule
