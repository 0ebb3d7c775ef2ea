// MAC lanes and the shared reciprocal. Lane n takes the sequencer's instruction n cycles after
// lane 0, from the instruction register of lane n - 1, so the lanes' store words and reciprocal
// requests come one lane a cycle and are merged here without arbitration.

module mac_array
  import partition_pkg::*;
#(
  parameter int MAC_COLUMNS = 4
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              active,
  input  logic              clock_force,
  input  logic              test_enable,
  input  lane_instruction_t instruction,
  input  logic [383:0]      channel_word,
  input  logic [255:0]      vector_word,
  input  logic [15:0]       noise_var,
  input  logic [15:0]       llr_scale,
  output logic              error_valid,
  output logic [1:0]        error_antenna,
  output logic [35:0]       error_value,
  output logic [31:0]       error_decision,
  output logic [511:0]      inverse_data,
  output logic [255:0]      vector_data
);

  // Lane clock, kept running until the last instruction has left every lane
  localparam int DRAIN = MAC_COLUMNS + 12;

  logic [4:0] drain_count;
  logic       lane_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drain_count <= '0;
    end else if (active) begin
      drain_count <= 5'(DRAIN);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  clock_gate u_lane_gate (
    .clock       (clock),
    .enable      (active || drain_count != '0 || clock_force),
    .test_enable (test_enable),
    .gated_clock (lane_clock)
  );

  // Instruction of each lane; lane n + 1 takes lane n's own copy
  /* verilator lint_off UNUSEDSIGNAL */
  lane_instruction_t lane_instruction [MAC_COLUMNS + 1];
  /* verilator lint_on UNUSEDSIGNAL */

  assign lane_instruction[0] = instruction;

  // Lanes
  logic [17:0]  recip_result;
  logic [23:0]  lane_recip_value [MAC_COLUMNS];
  logic         lane_error_valid [MAC_COLUMNS];
  logic [1:0]   lane_error_antenna [MAC_COLUMNS];
  logic [35:0]  lane_error_value [MAC_COLUMNS];
  logic [31:0]  lane_decision [MAC_COLUMNS];
  logic         lane_inverse_write [MAC_COLUMNS];
  logic [575:0] lane_matrix_word [MAC_COLUMNS];
  logic         lane_vector_write [MAC_COLUMNS];
  logic [255:0] lane_vector_data [MAC_COLUMNS];

  for (genvar n = 0; n < MAC_COLUMNS; n++) begin : g_lane
    mac_lane u_lane (
      .clock               (lane_clock),
      .reset_n             (reset_n),
      .instruction_in      (lane_instruction[n]),
      .instruction_out     (lane_instruction[n+1]),
      .channel_word        (channel_word),
      .vector_word         (vector_word),
      .recip_result        (recip_result),
      .noise_var           (noise_var),
      .llr_scale           (llr_scale),
      .recip_request_value (lane_recip_value[n]),
      .error_valid         (lane_error_valid[n]),
      .error_antenna       (lane_error_antenna[n]),
      .error_value         (lane_error_value[n]),
      .error_decision      (lane_decision[n]),
      .inverse_write       (lane_inverse_write[n]),
      .matrix_word         (lane_matrix_word[n]),
      .vector_write        (lane_vector_write[n]),
      .vector_data         (lane_vector_data[n])
    );
  end

  // Merge of the lanes' outputs; at most one lane drives each in a cycle
  logic [23:0]  recip_value;
  logic [575:0] matrix_word;

  always_comb begin
    recip_value = '0;
    error_valid = 1'b0;
    error_antenna = '0;
    error_value = '0;
    error_decision = '0;
    matrix_word = '0;
    vector_data = '0;
    for (int n = 0; n < MAC_COLUMNS; n++) begin
      recip_value |= lane_recip_value[n];
      error_valid |= lane_error_valid[n];
      error_antenna |= lane_error_valid[n] ? lane_error_antenna[n] : '0;
      error_value |= lane_error_valid[n] ? lane_error_value[n] : '0;
      error_decision |= lane_error_valid[n] ? lane_decision[n] : '0;
      matrix_word |= lane_inverse_write[n] ? lane_matrix_word[n] : '0;
      vector_data |= lane_vector_write[n] ? lane_vector_data[n] : '0;
    end
  end

  // Inverse word. The merged matrix is registered here, between the lanes and the store, and
  // rounded to its 16-bit form after the register, so the store takes it a cycle after the
  // lane's write step.
  logic [575:0] inverse_matrix;

  function automatic logic [15:0] to_inverse(input logic signed [17:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((19'(value) + 19'sd2) >>> 2);
    if (rounded > 17'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -17'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge lane_clock) begin
    inverse_matrix <= matrix_word;
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      inverse_data[32*e +: 32] = {to_inverse(inverse_matrix[36*e+18 +: 18]),
                                  to_inverse(inverse_matrix[36*e +: 18])};
    end
  end

  reciprocal u_reciprocal (
    .clock         (lane_clock),
    .request_value (recip_value),
    .result        (recip_result)
  );

endmodule
