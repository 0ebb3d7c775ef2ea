// Scan lockup latch, transparent while the clock is low

module lockup_latch (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  DLLx1_ASAP7_75t_R u_cell (
    .CLK (clock),
    .D   (data_in),
    .Q   (data_out)
  );

endmodule
