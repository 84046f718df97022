// Workload activity dump

module power_activity_dump;

  string file;

  // Dump every net from the start to the bench's end
  initial begin
    if (!$value$plusargs("saif=%s", file)) begin
      file = "activity.saif";
    end
    $dumpfile(file);
    $dumpvars(0, pekan_dcb_tb.dut);
  end

endmodule

// Clock edges of one SRAM in each state of its enables (MEN, WEN, REN)
module power_sram_count (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  longint unsigned edges [8];

  initial begin
    foreach (edges[state]) begin
      edges[state] = 0;
    end
  end

  always @(posedge A_CLK) begin
    if (!$isunknown({A_MEN, A_WEN, A_REN})) begin
      edges[{A_MEN, A_WEN, A_REN}]++;
    end
  end

  final begin
    $display("power: sram %m states %0d %0d %0d %0d %0d %0d %0d %0d", edges[0], edges[1], edges[2],
             edges[3], edges[4], edges[5], edges[6], edges[7]);
  end

endmodule

bind pekan_dcb_tb power_activity_dump u_activity_dump ();
bind RM_IHPSG13_1P_1024x64_c2_bm_bist power_sram_count u_power_count (.A_CLK, .A_MEN, .A_WEN, .A_REN);
