// Reset synchronizer, asynchronous assertion and synchronous release

module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic [1:0] stage;

  // These two flops are the only asynchronous-reset flops outside the TAP.
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign reset_n_out = stage[1];

endmodule
