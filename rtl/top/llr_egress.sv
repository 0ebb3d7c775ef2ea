// LLR output registers

module llr_egress (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         spine_valid,
  input  logic         spine_first,
  input  logic [191:0] spine_data,

  output logic         llr_valid,
  output logic         llr_first,
  output logic [191:0] llr_data
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
    end else begin
      llr_valid <= spine_valid;
      llr_first <= spine_valid && spine_first;
    end
  end

  // Data holds the last word between tones and is cleared by reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      llr_data <= '0;
    end else if (spine_valid) begin
      llr_data <= spine_data;
    end
  end

endmodule
