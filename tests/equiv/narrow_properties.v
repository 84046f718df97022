// Proof properties

module narrow_assume (
  input holds
);

  always @* assume (holds);

endmodule

module narrow_assert (
  input holds
);

  always @* assert (holds);

endmodule
