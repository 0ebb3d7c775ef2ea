// Flop chain that brings one level into the clock domain

module bit_synchronizer #(
  parameter int STAGES = 2,
  parameter bit USE_RESET = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  if (USE_RESET) begin : g_reset
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        stage <= {STAGES{RESET_VALUE}};
      end else begin
        stage <= {stage[STAGES-2:0], data_in};
      end
    end
  end else begin : g_no_reset
    logic unused_reset;

    assign unused_reset = reset_n;

    always_ff @(posedge clock) begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage[STAGES-1];

  if (STAGES < 2) begin : g_stages_check
    $error("bit_synchronizer needs at least two stages");
  end

endmodule
