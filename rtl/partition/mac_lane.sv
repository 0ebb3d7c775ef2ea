// One column of the array: a pipelined complex multiply-accumulate with the working registers
// of one tone (channel, received vector, matrix under inversion, filtered and estimated vectors,
// gains and LLRs). An instruction selects the operands in the cycle it arrives, the four real
// products are formed in the next, the accumulator adds them in the third, and in the fourth the
// rounded and limited result is written back, so a result can be used four cycles after its op.
// The LLRs of pass two are assembled in the matrix registers, which are dead by then.

module mac_lane
  import partition_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,
  input  lane_instruction_t  instruction_in,
  output lane_instruction_t  instruction_out,
  input  logic [383:0]       channel_word,
  input  logic [255:0]       vector_word,
  input  logic [17:0]        recip_result,
  input  logic [15:0]        noise_var,
  input  logic [15:0]        llr_scale,
  output logic [23:0]        recip_request_value,
  output logic               error_valid,
  output logic [1:0]         error_antenna,
  output logic [35:0]        error_value,
  output logic [31:0]        error_decision,
  output logic               inverse_write,
  output logic [575:0]       matrix_word,
  output logic               vector_write,
  output logic [255:0]       vector_data
);

  localparam logic signed [17:0] MAX18 = 18'sd131071;

  // Local copy of the instruction, so that its decode starts at a register inside the lane. Its
  // operand fields are read through the one-hot copies below. The copy is also the next lane's
  // instruction, one cycle later.
  lane_instruction_t instruction;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      instruction <= '0;
    end else begin
      instruction <= instruction_in;
    end
  end

  assign instruction_out = instruction;
  localparam logic signed [17:0] MIN18 = -18'sd131072;

  // Working registers
  logic signed [11:0] channel_i [16];
  logic signed [11:0] channel_q [16];
  logic signed [15:0] received_i [4];
  logic signed [15:0] received_q [4];
  logic signed [17:0] matrix_i [16];
  logic signed [17:0] matrix_q [16];
  logic signed [17:0] filtered_i [4];
  logic signed [17:0] filtered_q [4];
  logic signed [17:0] estimate_i [4];
  logic signed [17:0] estimate_q [4];
  logic signed [23:0] bias [4];
  logic signed [17:0] reliability [4];
  logic        [17:0] gain [4];
  logic        [17:0] inverse_gain [4];
  logic        [17:0] pivot;
  logic signed [17:0] distance_i;
  logic signed [17:0] distance_q;
  logic [31:0]        decision;
  logic [31:0]        previous_decision;
  logic               tone_parity;

  // Inverse in 16-bit form. The matrix leaves whole, and the array forms the store word once
  // for all lanes.
  function automatic logic signed [15:0] to_inverse(input logic signed [17:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((19'(value) + 19'sd2) >>> 2);
    if (rounded > 17'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -17'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      matrix_word[36*e +: 36] = {matrix_i[e], matrix_q[e]};
    end
  end

  // Reference symbols of the pass-one decisions
  function automatic logic signed [13:0] symbol(input logic [3:0] level);
    logic signed [5:0] odd;
    odd = $signed({1'b0, level, 1'b0}) - 6'sd15;
    return 14'(odd * 14'sd314);
  endfunction

  // Operand selection
  // Every candidate has its own select register, decoded from the incoming instruction, so each
  // select drives only the bits of one candidate and the multiplexers are plain AND-OR trees.
  typedef struct packed {
    logic [15:0] channel;
    logic [15:0] matrix;
    logic        inverse;
    logic        inverse_quadrature;
    logic [3:0]  estimate;
    logic [3:0]  bias;
    logic [3:0]  reliability;
    logic        distance;
  } a_select_t;

  typedef struct packed {
    logic [15:0] channel;
    logic [3:0]  received;
    logic [15:0] matrix;
    logic        pivot;
    logic [3:0]  filtered;
    logic [3:0]  gain;
    logic [3:0]  inverse_gain;
    logic [3:0]  reliability;
    logic [3:0]  decision;
    logic        noise;
    logic        llr_scale;
    logic        constellation;
    logic        one;
  } b_select_t;

  typedef struct packed {
    logic [15:0] matrix;
    logic        noise;
    logic [3:0]  received;
  } c_select_t;

  a_select_t a_select;
  b_select_t b_select;
  c_select_t c_select;

  function automatic logic [15:0] one_hot16(input logic enable, input logic [3:0] index);
    return enable ? 16'(1) << index : '0;
  endfunction

  function automatic logic [3:0] one_hot4(input logic enable, input logic [1:0] index);
    return enable ? 4'(1) << index : '0;
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      a_select <= '0;
      b_select <= '0;
      c_select <= '0;
    end else begin
      a_select.channel <= one_hot16(instruction_in.a_source == A_CHANNEL, instruction_in.a_index);
      a_select.matrix <= one_hot16(instruction_in.a_source == A_MATRIX, instruction_in.a_index);
      a_select.inverse <= instruction_in.a_source == A_INVERSE || instruction_in.a_source == A_INVERSE_DIAGONAL;
      a_select.inverse_quadrature <= instruction_in.a_source == A_INVERSE;
      a_select.estimate <= one_hot4(instruction_in.a_source == A_ESTIMATE, instruction_in.a_index[1:0]);
      a_select.bias <= one_hot4(instruction_in.a_source == A_BIAS, instruction_in.a_index[1:0]);
      a_select.reliability <= one_hot4(instruction_in.a_source == A_RELIABILITY, instruction_in.a_index[1:0]);
      a_select.distance <= instruction_in.a_source == A_DISTANCE;
      b_select.channel <= one_hot16(instruction_in.b_source == B_CHANNEL, instruction_in.b_index);
      b_select.received <= one_hot4(instruction_in.b_source == B_RECEIVED, instruction_in.b_index[1:0]);
      b_select.matrix <= one_hot16(instruction_in.b_source == B_MATRIX, instruction_in.b_index);
      b_select.pivot <= instruction_in.b_source == B_PIVOT;
      b_select.filtered <= one_hot4(instruction_in.b_source == B_FILTERED, instruction_in.b_index[1:0]);
      b_select.gain <= one_hot4(instruction_in.b_source == B_GAIN, instruction_in.b_index[1:0]);
      b_select.inverse_gain <= one_hot4(instruction_in.b_source == B_INVERSE_GAIN, instruction_in.b_index[1:0]);
      b_select.reliability <= one_hot4(instruction_in.b_source == B_RELIABILITY, instruction_in.b_index[1:0]);
      b_select.decision <= one_hot4(instruction_in.b_source == B_DECISION, instruction_in.b_index[1:0]);
      b_select.noise <= instruction_in.b_source == B_NOISE;
      b_select.llr_scale <= instruction_in.b_source == B_LLR_SCALE;
      b_select.constellation <= instruction_in.b_source == B_CONSTELLATION;
      b_select.one <= instruction_in.b_source == B_ONE;
      c_select.matrix <= one_hot16(instruction_in.preload == P_MATRIX, instruction_in.destination_index);
      c_select.noise <= instruction_in.preload == P_NOISE;
      c_select.received <= one_hot4(instruction_in.preload == P_RECEIVED, instruction_in.destination_index[1:0]);
    end
  end

  // Inverse operand, picked a cycle ahead from the incoming instruction so that the 16-bit form
  // stays out of the operand select. The inverse is only read in the tail, at least six cycles
  // after its last matrix write, so the early read sees the same value.
  logic signed [15:0] inverse_operand_i, inverse_operand_q;

  always_ff @(posedge clock) begin
    inverse_operand_i <= to_inverse(matrix_i[instruction_in.a_index]);
    inverse_operand_q <= to_inverse(matrix_q[instruction_in.a_index]);
  end

  logic signed [17:0] a_i, a_q, b_i, b_q, c_i, c_q;
  logic signed [17:0] limited_bias [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      // Above 4096 the reliability saturates, so the bias is limited to keep the product in range.
      limited_bias[l] = bias[l] > 24'sd4096 ? 18'sd4096 : bias[l][17:0];
    end

    a_i = ({18{a_select.distance}} & distance_i)
        | ({18{a_select.inverse}} & 18'(inverse_operand_i));
    a_q = ({18{a_select.distance}} & distance_q)
        | ({18{a_select.inverse_quadrature}} & 18'(inverse_operand_q));
    b_i = ({18{b_select.pivot}} & pivot)
        | ({18{b_select.noise}} & {2'b00, noise_var})
        | ({18{b_select.llr_scale}} & {2'b00, llr_scale})
        | ({18{b_select.constellation}} & 18'sd53405)
        | ({18{b_select.one}} & 18'sd4096);
    b_q = '0;
    c_i = {18{c_select.noise}} & {2'b00, noise_var};
    c_q = '0;
    for (int e = 0; e < 16; e++) begin
      a_i |= ({18{a_select.channel[e]}} & 18'(channel_i[e]))
           | ({18{a_select.matrix[e]}} & matrix_i[e]);
      a_q |= ({18{a_select.channel[e]}} & 18'(channel_q[e]))
           | ({18{a_select.matrix[e]}} & matrix_q[e]);
      b_i |= ({18{b_select.channel[e]}} & 18'(channel_i[e]))
           | ({18{b_select.matrix[e]}} & matrix_i[e]);
      b_q |= ({18{b_select.channel[e]}} & 18'(channel_q[e]))
           | ({18{b_select.matrix[e]}} & matrix_q[e]);
      c_i |= {18{c_select.matrix[e]}} & matrix_i[e];
      c_q |= {18{c_select.matrix[e]}} & matrix_q[e];
    end
    for (int l = 0; l < 4; l++) begin
      a_i |= ({18{a_select.estimate[l]}} & estimate_i[l])
           | ({18{a_select.bias[l]}} & limited_bias[l])
           | ({18{a_select.reliability[l]}} & reliability[l]);
      a_q |= {18{a_select.estimate[l]}} & estimate_q[l];
      b_i |= ({18{b_select.received[l]}} & 18'(received_i[l]))
           | ({18{b_select.filtered[l]}} & filtered_i[l])
           | ({18{b_select.gain[l]}} & gain[l])
           | ({18{b_select.inverse_gain[l]}} & inverse_gain[l])
           | ({18{b_select.reliability[l]}} & reliability[l])
           | ({18{b_select.decision[l]}} & 18'(symbol(decision[8*l+4 +: 4])));
      b_q |= ({18{b_select.received[l]}} & 18'(received_q[l]))
           | ({18{b_select.filtered[l]}} & filtered_q[l])
           | ({18{b_select.decision[l]}} & 18'(symbol(decision[8*l +: 4])));
      c_i |= {18{c_select.received[l]}} & 18'(received_i[l]);
      c_q |= {18{c_select.received[l]}} & 18'(received_q[l]);
    end
  end

  // Operand stage
  typedef struct packed {
    logic         valid;
    logic         first;
    logic         last;
    logic         negate_ii;
    logic         negate_qq;
    logic         negate_iq;
    logic         negate_qi;
    preload_t     preload;
    shift_t       shift;
    range_t       out_range;
    logic         at_least_one;
    destination_t destination;
    logic [3:0]   destination_index;
    logic         mirror;
    logic         recip_request;
    logic         tone_parity;
  } stage_t;

  stage_t stage1, stage2, stage3;
  logic signed [17:0] op_a_i, op_a_q, op_b_i, op_b_q, op_c_i, op_c_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage1 <= '0;
    end else begin
      stage1.valid <= instruction.issue;
      stage1.first <= instruction.first;
      stage1.last <= instruction.last;
      stage1.negate_ii <= instruction.negate;
      stage1.negate_qq <= instruction.negate ^ ~(instruction.a_conj ^ instruction.b_conj);
      stage1.negate_iq <= instruction.negate ^ instruction.b_conj;
      stage1.negate_qi <= instruction.negate ^ instruction.a_conj;
      stage1.preload <= instruction.preload;
      stage1.shift <= instruction.shift;
      stage1.out_range <= instruction.out_range;
      stage1.at_least_one <= instruction.at_least_one;
      stage1.destination <= instruction.destination;
      stage1.destination_index <= instruction.destination_index;
      stage1.mirror <= instruction.mirror;
      stage1.recip_request <= instruction.recip_request;
      stage1.tone_parity <= tone_parity;
    end
  end

  always_ff @(posedge clock) begin
    if (instruction.issue) begin
      op_a_i <= a_i;
      op_a_q <= a_q;
      op_b_i <= b_i;
      op_b_q <= b_q;
      op_c_i <= c_i;
      op_c_q <= c_q;
    end
  end

  // Product stages
  // Each real product is reduced from its 18 Baugh-Wooley rows (no row needs sign extension) to
  // four rows by full adders in the first stage. The rows are one bit wider than the product, so
  // their exact sum is the product plus 2^36 and they can be summed in the accumulator's width.
  // The second stage reduces the eight rows of I (or Q), inverted where the product is
  // subtracted, to two carry-save rows; the accumulate stage then adds two rows and one carry
  // propagate sum.
  localparam int ACC = 40;
  localparam int ROW = 37;

  typedef logic [ROW-1:0] row_t;
  typedef logic [ACC-1:0] wide_t;

  function automatic row_t [3:0] product_rows(input logic [17:0] a, input logic [17:0] b);
    row_t rows [18];
    row_t sum_row, carry_row;
    int count;
    for (int j = 0; j < 18; j++) begin
      rows[j] = '0;
    end
    for (int j = 0; j < 17; j++) begin
      for (int i = 0; i < 17; i++) begin
        rows[j][i+j] = a[i] & b[j];
      end
      rows[j][j+17] = ~(a[17] & b[j]);
    end
    for (int i = 0; i < 17; i++) begin
      rows[17][i+17] = ~(a[i] & b[17]);
    end
    rows[17][34] = a[17] & b[17];
    // Constants that complete the inverted terms
    rows[0][18] = 1'b1;
    rows[17][35] = 1'b1;
    count = 18;
    while (count > 4) begin
      int groups;
      int out_count;
      groups = count / 3;
      out_count = 0;
      for (int g = 0; g < groups; g++) begin
        sum_row = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        carry_row = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
        rows[out_count] = sum_row;
        rows[out_count+1] = carry_row;
        out_count += 2;
      end
      for (int r = 3 * groups; r < count; r++) begin
        rows[out_count] = rows[r];
        out_count += 1;
      end
      count = out_count;
    end
    return {rows[3], rows[2], rows[1], rows[0]};
  endfunction

  // Sum of two products, each given as four rows, the second negated where asked, as two
  // carry-save rows. The offset 2^36 of every product and the ones of the inverted rows are
  // added as a constant row.
  function automatic wide_t [1:0] product_pair(input row_t [3:0] first_rows, input logic first_negate,
                                               input row_t [3:0] second_rows, input logic second_negate);
    wide_t rows [9];
    wide_t sum_row, carry_row;
    wide_t offset;
    int count;
    offset = '0;
    for (int r = 0; r < 4; r++) begin
      rows[r] = ACC'(first_rows[r]) ^ {ACC{first_negate}};
      rows[4+r] = ACC'(second_rows[r]) ^ {ACC{second_negate}};
    end
    offset += first_negate ? (wide_t'(1) << 36) + wide_t'(4) : -(wide_t'(1) << 36);
    offset += second_negate ? (wide_t'(1) << 36) + wide_t'(4) : -(wide_t'(1) << 36);
    rows[8] = offset;
    count = 9;
    while (count > 2) begin
      int groups;
      int out_count;
      groups = count / 3;
      out_count = 0;
      for (int g = 0; g < groups; g++) begin
        sum_row = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        carry_row = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
        rows[out_count] = sum_row;
        rows[out_count+1] = carry_row;
        out_count += 2;
      end
      for (int r = 3 * groups; r < count; r++) begin
        rows[out_count] = rows[r];
        out_count += 1;
      end
      count = out_count;
    end
    return {rows[1], rows[0]};
  endfunction

  row_t [3:0] rows_ii, rows_qq, rows_iq, rows_qi;
  logic signed [17:0] middle_c_i, middle_c_q;
  // The result stage reads only the destination fields of the stage record.
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t stage4;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
    end
  end

  // The product and term registers load in every cycle, so no valid fans out to their enables;
  // the operands hold between ops, and only valid terms reach the accumulator.
  always_ff @(posedge clock) begin
    rows_ii <= product_rows(op_a_i, op_b_i);
    rows_qq <= product_rows(op_a_q, op_b_q);
    rows_iq <= product_rows(op_a_i, op_b_q);
    rows_qi <= product_rows(op_a_q, op_b_i);
    middle_c_i <= op_c_i;
    middle_c_q <= op_c_q;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage3 <= '0;
    end else begin
      stage3 <= stage2;
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // Start value of the accumulator, formed here to keep the accumulate stage to one sum
  logic signed [ACC-1:0] round_constant;
  logic signed [ACC-1:0] base_i, base_q;
  logic signed [ACC-1:0] start_i, start_q;
  wide_t [1:0]           pair_i, pair_q;
  wide_t [1:0]           term_i, term_q;
  logic signed [ACC-1:0] accumulator_i, accumulator_q;

  assign pair_i = product_pair(rows_ii, stage2.negate_ii, rows_qq, stage2.negate_qq);
  assign pair_q = product_pair(rows_iq, stage2.negate_iq, rows_qi, stage2.negate_qi);

  always_ff @(posedge clock) begin
    term_i <= pair_i;
    term_q <= pair_q;
    start_i <= base_i;
    start_q <= base_q;
  end

  always_comb begin
    unique case (stage2.shift)
      SHIFT_8: round_constant = ACC'(1) <<< 7;
      SHIFT_10: round_constant = ACC'(1) <<< 9;
      SHIFT_11: round_constant = ACC'(1) <<< 10;
      SHIFT_12: round_constant = ACC'(1) <<< 11;
      default: round_constant = ACC'(1) <<< 23;
    endcase

    // The start value and the rounding constant occupy separate bits, so they are joined by OR.
    unique case (stage2.preload)
      P_MATRIX: begin
        base_i = (ACC'(middle_c_i) <<< 12) | round_constant;
        base_q = (ACC'(middle_c_q) <<< 12) | round_constant;
      end
      P_NOISE: begin
        base_i = (ACC'(middle_c_i) <<< 10) | round_constant;
        base_q = round_constant;
      end
      P_RECEIVED: begin
        base_i = (ACC'(middle_c_i) <<< 11) | round_constant;
        base_q = (ACC'(middle_c_q) <<< 11) | round_constant;
      end
      P_BIAS: begin
        base_i = (ACC'(1) <<< 22) | round_constant;
        base_q = round_constant;
      end
      P_ONE: begin
        base_i = (ACC'(1) <<< 24) | round_constant;
        base_q = round_constant;
      end
      default: begin
        base_i = round_constant;
        base_q = round_constant;
      end
    endcase

  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage4 <= '0;
    end else begin
      stage4 <= stage3;
    end
  end

  // Valid and first of the accumulate stage, one copy for each half, to split their fan-out
  logic [1:0] accumulate_valid;
  logic [1:0] accumulate_first;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      accumulate_valid <= '0;
      accumulate_first <= '0;
    end else begin
      accumulate_valid <= {2{stage2.valid}};
      accumulate_first <= {2{stage2.first}};
    end
  end

  always_ff @(posedge clock) begin
    if (accumulate_valid[0]) begin
      accumulator_i <= (accumulate_first[0] ? start_i : accumulator_i) + term_i[0] + term_i[1];
    end
    if (accumulate_valid[1]) begin
      accumulator_q <= (accumulate_first[1] ? start_q : accumulator_q) + term_q[0] + term_q[1];
    end
  end

  // Result stage
  // The rounding shift and the output range come as one of six modes, decoded a stage early, and
  // every mode limits the accumulator in parallel so that only a final select follows.
  localparam int MODES = 6;

  logic [MODES-1:0] limit_mode;

  function automatic logic [MODES-1:0] mode_of(input shift_t shift, input range_t out_range);
    unique case (shift)
      SHIFT_8: return 6'b000001;
      SHIFT_10: return out_range == RANGE_24 ? 6'b000100 : 6'b000010;
      SHIFT_11: return 6'b001000;
      SHIFT_12: return 6'b010000;
      default: return 6'b100000;
    endcase
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      limit_mode <= '0;
    end else begin
      limit_mode <= mode_of(stage3.shift, stage3.out_range);
    end
  end

  // Shift right by SHIFT and limit to WIDTH bits, as a 24-bit value
  function automatic logic [23:0] shift_limit(input logic signed [ACC-1:0] value, input int shift,
                                              input int width);
    logic [23:0] shifted;
    logic        fits;
    shifted = 24'(value >>> shift);
    fits = 1'b1;
    for (int b = shift + width - 1; b < ACC; b++) begin
      if (value[b] != value[ACC-1]) begin
        fits = 1'b0;
      end
    end
    if (fits) begin
      return shifted;
    end else if (value[ACC-1]) begin
      return 24'(-(64'sd1 <<< (width - 1)));
    end
    return 24'((64'sd1 <<< (width - 1)) - 64'sd1);
  endfunction

  function automatic logic [23:0] limit_all(input logic signed [ACC-1:0] value, input logic [MODES-1:0] mode);
    return ({24{mode[0]}} & shift_limit(value, 8, 18))
         | ({24{mode[1]}} & shift_limit(value, 10, 18))
         | ({24{mode[2]}} & shift_limit(value, 10, 24))
         | ({24{mode[3]}} & shift_limit(value, 11, 18))
         | ({24{mode[4]}} & shift_limit(value, 12, 18))
         | ({24{mode[5]}} & shift_limit(value, 24, 6));
  endfunction

  logic signed [23:0]    result_i;
  logic signed [17:0]    result_q;

  always_comb begin
    result_i = limit_all(accumulator_i, limit_mode);
    result_q = 18'(limit_all(accumulator_q, limit_mode));
    if (stage4.at_least_one && (result_i[23] || result_i == '0)) begin
      result_i = 24'sd1;
    end
  end

  logic write_result;

  assign write_result = stage4.valid && stage4.last;

  // Matrix under inversion. The conjugate of a Gram entry is written to its mirror a cycle later,
  // which no read needs earlier, to keep the negation out of the result stage.
  logic               mirror_pending;
  logic [3:0]         mirror_index;
  logic signed [17:0] mirror_i, mirror_q;
  logic signed [17:0] mirror_conj_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      mirror_pending <= 1'b0;
    end else begin
      mirror_pending <= write_result && stage4.destination == D_MATRIX && stage4.mirror;
    end
  end

  always_ff @(posedge clock) begin
    if (write_result && stage4.mirror) begin
      mirror_index <= {stage4.destination_index[1:0], stage4.destination_index[3:2]};
      mirror_i <= result_i[17:0];
      mirror_q <= result_q;
    end
  end

  assign mirror_conj_q = (mirror_q == MIN18) ? MAX18 : -mirror_q;

  always_ff @(posedge clock) begin
    for (int e = 0; e < 16; e++) begin
      if (write_result && (stage4.destination == D_MATRIX || stage4.destination == D_LLR)
          && stage4.destination_index == 4'(e)) begin
        matrix_i[e] <= result_i[17:0];
        matrix_q[e] <= result_q;
      end else if (mirror_pending && mirror_index == 4'(e)) begin
        matrix_i[e] <= mirror_i;
        matrix_q[e] <= mirror_conj_q;
      end else if (instruction.pivot_write && instruction.pivot_index == 4'(e)) begin
        matrix_i[e] <= pivot;
        matrix_q[e] <= '0;
      end
    end
  end

  // Vectors, biases and reliabilities
  always_ff @(posedge clock) begin
    for (int l = 0; l < 4; l++) begin
      if (write_result && stage4.destination_index[1:0] == 2'(l)) begin
        if (stage4.destination == D_FILTERED) begin
          filtered_i[l] <= result_i[17:0];
          filtered_q[l] <= result_q;
        end
        if (stage4.destination == D_ESTIMATE) begin
          estimate_i[l] <= result_i[17:0];
          estimate_q[l] <= result_q;
        end
        if (stage4.destination == D_BIAS) begin
          bias[l] <= result_i;
        end
        if (stage4.destination == D_RELIABILITY) begin
          reliability[l] <= result_i[17:0];
        end
      end
    end
  end

  // Reciprocal requests and results
  // The value is zero without a request, so the array merges the lanes' requests by OR alone.
  always_ff @(posedge clock) begin
    recip_request_value <= write_result && stage4.recip_request ? result_i : '0;
  end

  always_ff @(posedge clock) begin
    unique case (instruction.capture)
      CAPTURE_PIVOT: pivot <= recip_result;
      CAPTURE_GAIN: gain[instruction.capture_index] <= recip_result;
      CAPTURE_INVERSE_GAIN: inverse_gain[instruction.capture_index] <= recip_result;
      default: ;
    endcase
  end

  // Refinement errors
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= write_result && stage4.destination == D_ERROR;
    end
  end

  // A refinement error leaves after the next tone's vector may have been loaded, so the decisions
  // of the tone before are kept, and each op carries the parity of the tone it was issued for.
  always_ff @(posedge clock) begin
    if (write_result && stage4.destination == D_ERROR) begin
      error_antenna <= stage4.destination_index[1:0];
      error_value <= {result_i[17:0], result_q};
      error_decision <= stage4.tone_parity == tone_parity ? decision : previous_decision;
    end
  end

  // Distances for the demapper
  logic signed [17:0] fold_i, fold_q;

  slicer_demapper u_slicer (
    .distance_i (distance_i),
    .distance_q (distance_q),
    .fold       (instruction.distance_fold),
    .fold_i     (fold_i),
    .fold_q     (fold_q)
  );

  always_ff @(posedge clock) begin
    unique case (instruction.distance)
      T_LOAD: begin
        distance_i <= estimate_i[instruction.distance_layer];
        distance_q <= estimate_q[instruction.distance_layer];
      end
      T_FOLD: begin
        distance_i <= fold_i;
        distance_q <= fold_q;
      end
      default: ;
    endcase
  end

  // Hard decisions
  function automatic logic [3:0] slice(input logic signed [17:0] value);
    logic signed [5:0] level;
    level = 6'(value >>> 13) + 6'sd8;
    if (level < 6'sd0) begin
      return 4'd0;
    end else if (level > 6'sd15) begin
      return 4'd15;
    end
    return level[3:0];
  endfunction

  // Tone loads
  always_ff @(posedge clock) begin
    if (instruction.load_channel) begin
      for (int e = 0; e < 16; e++) begin
        channel_i[e] <= channel_word[24*e+12 +: 12];
        channel_q[e] <= channel_word[24*e +: 12];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (instruction.load_vector) begin
      for (int a = 0; a < 4; a++) begin
        received_i[a] <= vector_word[32*a+16 +: 16];
        received_q[a] <= vector_word[32*a +: 16];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tone_parity <= 1'b0;
    end else if (instruction.load_vector) begin
      tone_parity <= ~tone_parity;
    end
  end

  always_ff @(posedge clock) begin
    if (instruction.load_vector) begin
      previous_decision <= decision;
    end
  end

  always_ff @(posedge clock) begin
    if (instruction.load_vector) begin
      decision <= vector_word[159:128];
    end else if (instruction.slice) begin
      for (int l = 0; l < 4; l++) begin
        decision[8*l +: 8] <= {slice(estimate_i[l]), slice(estimate_q[l])};
      end
    end
  end

  // Store words. The LLR pair of fold n in layer l sits in the low bits of matrix entry 4l + n,
  // and bit b of layer l goes to 48l + 6b, with I giving the even bits.
  logic [127:0] received_word;
  logic [191:0] llr;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      received_word[32*a +: 32] = {received_i[a], received_q[a]};
    end
    for (int e = 0; e < 16; e++) begin
      llr[12*e +: 12] = {matrix_q[e][5:0], matrix_i[e][5:0]};
    end
  end

  assign inverse_write = instruction.inverse_write;
  assign vector_write = instruction.vector_write;
  assign vector_data = instruction.llr_write ? {64'd0, llr} : {96'd0, decision, received_word};

endmodule
