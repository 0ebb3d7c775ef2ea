// Decision-directed refinement of one block's channel. The lanes deliver, antenna by antenna, the
// error e[a] of every tone with the tone's decisions, and the unit sums e[a] times the conjugate
// decision symbol per channel entry. On finish it turns the sums into the update D (times the
// refinement step) and rewrites the block's twelve channel words as h + D, using every other
// cycle of the channel store so that channel loads always find a free cycle.

module refine_unit
  import partition_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         clock_force,
  input  logic         test_enable,
  input  logic         clear,
  input  logic         finish,
  input  logic [15:0]  refine_step,
  input  logic         task_bank,
  input  logic [7:0]   task_word,
  input  logic         error_valid,
  input  logic [1:0]   error_antenna,
  input  logic [35:0]  error_value,
  input  logic [31:0]  error_decision,
  input  logic [383:0] channel_word,
  output logic         channel_request,
  output logic         channel_write,
  output logic         channel_bank,
  output logic [7:0]   channel_address,
  output logic [383:0] channel_write_data
);

  localparam int SUM = 28;
  localparam int FINALIZE = REFINE_FINALIZE;
  localparam int WRITE_BACK = REFINE_WRITE_BACK;

  // Sequence counter: finalize, then write-back
  logic       busy;
  logic [6:0] count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (finish) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 7'd1;
      if (count == 7'(FINALIZE + WRITE_BACK - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  // Gated clock of the sums and updates
  logic collecting;
  logic unit_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      collecting <= 1'b0;
    end else if (clear) begin
      collecting <= 1'b1;
    end else if (finish) begin
      collecting <= 1'b0;
    end
  end

  clock_gate u_gate (
    .clock       (clock),
    .enable      (collecting || busy || clear || finish || clock_force),
    .test_enable (test_enable),
    .gated_clock (unit_clock)
  );

  // Error input
  logic               input_valid;
  logic [1:0]         input_antenna;
  logic signed [17:0] input_i, input_q;
  logic [31:0]        input_decision;

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= error_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (error_valid) begin
      input_antenna <= error_antenna;
      input_i <= error_value[35:18];
      input_q <= error_value[17:0];
      input_decision <= error_decision;
    end
  end

  // Products of e[a] and the odd decision levels s_l of the four layers, summed as e conj(s);
  // the factor 314 of the reference symbol is applied when the sums are finished.
  localparam int PRODUCT = 24;

  logic                      product_valid;
  logic [3:0]                product_antenna;
  logic signed [PRODUCT-1:0] product_ii [4];
  logic signed [PRODUCT-1:0] product_qq [4];
  logic signed [PRODUCT-1:0] product_qi [4];
  logic signed [PRODUCT-1:0] product_iq [4];

  function automatic logic signed [5:0] level(input logic [3:0] m);
    return $signed({1'b0, m, 1'b0}) - 6'sd15;
  endfunction

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (input_valid) begin
      product_antenna <= 4'(1) << input_antenna;
      for (int l = 0; l < 4; l++) begin
        product_ii[l] <= PRODUCT'(input_i * level(input_decision[8*l+4 +: 4]));
        product_qq[l] <= PRODUCT'(input_q * level(input_decision[8*l +: 4]));
        product_qi[l] <= PRODUCT'(input_q * level(input_decision[8*l+4 +: 4]));
        product_iq[l] <= PRODUCT'(input_i * level(input_decision[8*l +: 4]));
      end
    end
  end

  // Sums over the block's twelve tones; one antenna's four entries are updated a cycle. The
  // antenna comes one-hot, so the sums of the antenna are taken by a plain AND-OR select.
  logic signed [SUM-1:0] sum_i [16];
  logic signed [SUM-1:0] sum_q [16];
  logic signed [SUM-1:0] current_i [4];
  logic signed [SUM-1:0] current_q [4];
  logic signed [SUM-1:0] next_i [4];
  logic signed [SUM-1:0] next_q [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      current_i[l] = '0;
      current_q[l] = '0;
      for (int a = 0; a < 4; a++) begin
        current_i[l] |= {SUM{product_antenna[a]}} & sum_i[4*a + l];
        current_q[l] |= {SUM{product_antenna[a]}} & sum_q[4*a + l];
      end
      next_i[l] = current_i[l] + SUM'(product_ii[l]) + SUM'(product_qq[l]);
      next_q[l] = current_q[l] + SUM'(product_qi[l]) - SUM'(product_iq[l]);
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int e = 0; e < 16; e++) begin
      if (clear) begin
        sum_i[e] <= '0;
        sum_q[e] <= '0;
      end else if (product_valid && product_antenna[e / 4]) begin
        sum_i[e] <= next_i[e % 4];
        sum_q[e] <= next_q[e % 4];
      end
    end
  end

  // Finalize: C = 314 S, Cr = sat18(rnd(C, 13)), D = rnd(Cr mu, 16), one entry a cycle
  logic [3:0]            select_entry [4];
  logic                  select_valid [4];
  logic signed [SUM-1:0] selected_i, selected_q;
  logic signed [37:0]    scaled_i, scaled_q;
  logic signed [17:0]    limited_i, limited_q;
  logic signed [21:0]    part_i [4];
  logic signed [21:0]    part_q [4];
  logic signed [17:0]    update_i [16];
  logic signed [17:0]    update_q [16];

  function automatic logic signed [17:0] round_limit(input logic signed [37:0] value);
    logic signed [37:0] rounded;
    rounded = (value + 38'sd4096) >>> 13;
    if (rounded > 38'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -38'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

  always_ff @(posedge unit_clock) begin
    if (!reset_n) begin
      for (int s = 0; s < 4; s++) begin
        select_valid[s] <= 1'b0;
        select_entry[s] <= '0;
      end
    end else begin
      select_valid[0] <= busy && count < 7'd16;
      select_entry[0] <= count[3:0];
      for (int s = 1; s < 4; s++) begin
        select_valid[s] <= select_valid[s-1];
        select_entry[s] <= select_entry[s-1];
      end
    end
  end

  // The step is held from the finish pulse, so the products below start at a local register.
  logic [15:0] step;

  always_ff @(posedge unit_clock) begin
    if (finish) begin
      step <= refine_step;
    end
  end

  always_ff @(posedge unit_clock) begin
    selected_i <= sum_i[count[3:0]];
    selected_q <= sum_q[count[3:0]];
    scaled_i <= 38'(selected_i) * 38'sd314;
    scaled_q <= 38'(selected_q) * 38'sd314;
    limited_i <= round_limit(scaled_i);
    limited_q <= round_limit(scaled_q);
    for (int n = 0; n < 4; n++) begin
      part_i[n] <= 22'(limited_i * $signed({1'b0, step[4*n +: 4]}));
      part_q[n] <= 22'(limited_q * $signed({1'b0, step[4*n +: 4]}));
    end
  end

  // Step products from the four nibble products
  logic signed [35:0] step_product_i, step_product_q;

  always_comb begin
    step_product_i = '0;
    step_product_q = '0;
    for (int n = 0; n < 4; n++) begin
      step_product_i += 36'(part_i[n]) <<< (4 * n);
      step_product_q += 36'(part_q[n]) <<< (4 * n);
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int e = 0; e < 16; e++) begin
      if (select_valid[3] && select_entry[3] == 4'(e)) begin
        update_i[e] <= 18'((step_product_i + 36'sd32768) >>> 16);
        update_q[e] <= 18'((step_product_q + 36'sd32768) >>> 16);
      end
    end
  end

  // Write-back: read tone x at 4x, write it at 4x + 6. The requests and the address are
  // registered from the count of the next cycle, so that the store's port choice starts at flops.
  logic [6:0] next_count;
  logic [6:0] back;
  logic [3:0] read_tone, write_tone;
  logic       read_next, write_next;
  logic       read_now, write_now;

  assign next_count = count + 7'd1;
  assign back = next_count - 7'(FINALIZE);
  assign read_next = next_count >= 7'(FINALIZE) && back[1:0] == 2'd0 && back < 7'd48;
  assign write_next = next_count >= 7'(FINALIZE + 6) && back[1:0] == 2'd2;
  assign read_tone = 4'(back >> 2);
  assign write_tone = 4'((back - 7'd6) >> 2);

  always_ff @(posedge clock) begin
    if (!reset_n || finish || !busy) begin
      read_now <= 1'b0;
      write_now <= 1'b0;
    end else begin
      read_now <= read_next;
      write_now <= write_next;
    end
  end

  always_ff @(posedge clock) begin
    channel_address <= task_word + 8'(write_next ? write_tone : read_tone);
  end

  function automatic logic signed [11:0] add_limit(input logic signed [11:0] h, input logic signed [17:0] d);
    logic signed [18:0] total;
    total = 19'(h) + 19'(d);
    if (total > 19'sd2047) begin
      return 12'sd2047;
    end else if (total < -19'sd2048) begin
      return -12'sd2048;
    end
    return total[11:0];
  endfunction

  logic       word_ready;
  logic [2:0] word_delay;

  // The read word is on the bus three cycles after its request.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      word_delay <= '0;
    end else begin
      word_delay <= {word_delay[1:0], read_now};
    end
  end

  assign word_ready = word_delay[2];

  always_ff @(posedge unit_clock) begin
    if (word_ready) begin
      for (int e = 0; e < 16; e++) begin
        channel_write_data[24*e +: 24] <= {add_limit(channel_word[24*e+12 +: 12], update_i[e]),
                                           add_limit(channel_word[24*e +: 12], update_q[e])};
      end
    end
  end

  assign channel_request = read_now || write_now;
  assign channel_write = write_now;
  assign channel_bank = task_bank;

endmodule
