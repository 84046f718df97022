// SRAM macro model with two-cycle reads

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [9:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic [63:0] merged;
  logic [63:0] memory [1024];
  logic [63:0] word;
  logic        settling = 1'b0;
  logic        corrupt = 1'b0;
  logic        warned = 1'b0;
  logic        unused_delay;

  // select the BIST port
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign merged = (memory[address] & ~mask) | (data & mask);
  assign unused_delay = A_DLY;

  // Access the array as the kit's model does. An access on the edge right
  // after another one fails: a write stores the inverted word, and a read
  // leaves the inverted word on A_DOUT until the next access.
  always_ff @(posedge clock) begin
    settling <= enable;
    if (enable) begin
      corrupt <= settling;
      if (write) begin
        memory[address] <= settling ? ~merged : merged;
      end
      if (write && read) begin
        word <= merged;
      end else if (read) begin
        word <= memory[address];
      end
      if (settling && !warned) begin
        $display("%m: WARNING accessed on two consecutive clock edges at %0t", $time);
        warned <= 1'b1;
      end
    end
  end

  // Show the inverted word until the edge after an access, because the
  // macro's data are valid only that late at the slow corner.
  assign A_DOUT = (settling || corrupt) ? ~word : word;

endmodule
