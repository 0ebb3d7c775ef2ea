// Schedule of the partition's tasks and the program of the MAC lanes. Tasks (pass one of a quad,
// refinement of a block, pass two of a block's three quads) run one at a time, oldest ready first,
// except that a block's pass one waits for the refinement of an earlier block of the same local
// block, and its refinement for that block's pass two. For each task the sequencer decodes, step
// by step, the instruction of lane 0 and the store accesses that feed it; lane n runs the same
// instruction n cycles later, so every store burst and reciprocal request of a task falls in
// successive cycles.

module tone_sequencer
  import partition_pkg::*;
#(
  parameter int MAC_COLUMNS = 4
) (
  input  logic              clock,
  input  logic              reset_n,
  // ready quads from intake
  input  logic              quad_ready,
  input  logic [2:0]        quad_ready_slot,
  input  logic [1:0]        quad_ready_quad,
  // block context
  input  logic              allocate,
  input  logic [2:0]        allocate_slot,
  input  logic [47:0]       slot_blocks,
  input  logic [7:0]        slot_valid,
  input  logic [7:0]        slot_aborted,
  // channel loads
  input  logic              loads_waiting,
  input  logic [14:0]       pass_one_loads,
  // lane 0 instruction
  output lane_instruction_t instruction,
  // store accesses
  output logic              channel_request,
  output logic              channel_bank,
  output logic [7:0]        channel_address,
  output logic              vector_request,
  output logic              vector_write,
  output logic [5:0]        vector_address,
  output logic              inverse_request,
  output logic [5:0]        inverse_address,
  // task context
  output logic [2:0]        task_slot,
  output logic              task_bank,
  output logic [7:0]        task_word,
  output logic              refine_clear,
  output logic              refine_finish,
  output logic              lanes_active,
  output logic              task_live,
  // per-tone events
  output logic              pass_two_read,
  output logic              llr_written,
  output logic [2:0]        event_slot,
  output logic [3:0]        event_tone
);

  localparam int TURNS = 4 / MAC_COLUMNS;
  localparam int GROUPS = 12 / MAC_COLUMNS;

  // Task lengths (steps of lane 0)
  localparam int INVERT_START = 43;
  localparam int STEP_LENGTH = 17;
  localparam int TAIL_START = INVERT_START + 4 * STEP_LENGTH;
  localparam int PASS_ONE_LENGTH = TAIL_START + 57;
  localparam int PASS_TWO_LENGTH = TAIL_START + 81;
  localparam int REFINE_FINISH = 16 * GROUPS + 10 + MAC_COLUMNS;
  localparam int REFINE_LENGTH = REFINE_FINISH + REFINE_BACK_END;

  typedef enum logic [1:0] {
    TASK_PASS_ONE,
    TASK_REFINE,
    TASK_PASS_TWO
  } task_type_t;

  typedef struct packed {
    task_type_t kind;
    logic [2:0] slot;
    logic [1:0] quad;
  } task_t;

  // Slots that lose their block in this cycle, to an abort or to a new block
  logic [7:0] slot_kill;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_kill[s] = slot_aborted[s] || (allocate && allocate_slot == 3'(s));
    end
  end

  // Ready queue, oldest entry first. An entry is marked dead when its slot is aborted or given to
  // a new block, so a task always belongs to the block instance that made it ready. Live entries
  // are at most three per slot and dead ones leave first, so sixteen entries never fill.
  localparam int QUEUE_DEPTH = 16;

  task_t                  queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_dead;
  logic [QUEUE_DEPTH-1:0] dead_next;
  logic [4:0]             queue_count;
  logic                   push_intake;
  task_t                  intake_task;
  logic                   intake_dead;
  logic                   push_internal;
  task_t                  internal_task;
  logic                   internal_dead;

  // Chosen entry, registered from the queue of the cycle before
  logic       chosen_valid;
  logic       chosen_drop;
  logic [3:0] chosen_index;
  task_t      chosen;
  logic       start;
  logic       drop;
  logic       remove;
  logic       start_live;

  // Running task
  logic       running;
  task_t      current;
  logic [7:0] step;
  logic [1:0] turn;
  logic [1:0] invert_k;
  logic [4:0] invert_j;
  logic [3:0] five_group;
  logic [2:0] five_slot;
  logic [2:0] pass_one_done [8];
  logic       last_step;
  logic       task_end;
  logic [7:0] task_length;

  assign push_intake = quad_ready;
  assign intake_task = '{kind: TASK_PASS_ONE, slot: quad_ready_slot, quad: quad_ready_quad};
  assign intake_dead = slot_kill[quad_ready_slot];

  always_comb begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      dead_next[q] = queue_dead[q] || slot_kill[queue[q].slot];
    end
  end

  // An entry taken out of the queue closes the gap above it. A task made ready by the task that
  // ends is older than a quad of the same cycle, so it goes in first.
  logic [4:0] push_base;

  assign push_base = queue_count - 5'(remove);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_valid <= '0;
      queue_count <= '0;
    end else begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (push_internal && push_base == 5'(q)) begin
          queue_valid[q] <= 1'b1;
        end else if (push_intake && push_base + 5'(push_internal) == 5'(q)) begin
          queue_valid[q] <= 1'b1;
        end else if (remove && 4'(q) >= chosen_index) begin
          queue_valid[q] <= q < QUEUE_DEPTH - 1 ? queue_valid[(q+1)%QUEUE_DEPTH] : 1'b0;
        end
      end
      queue_count <= push_base + 5'(push_internal) + 5'(push_intake);
    end
  end

  always_ff @(posedge clock) begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (push_internal && push_base == 5'(q)) begin
        queue[q] <= internal_task;
        queue_dead[q] <= internal_dead;
      end else if (push_intake && push_base + 5'(push_internal) == 5'(q)) begin
        queue[q] <= intake_task;
        queue_dead[q] <= intake_dead;
      end else if (remove && 4'(q) >= chosen_index && q < QUEUE_DEPTH - 1) begin
        queue[q] <= queue[(q+1)%QUEUE_DEPTH];
        queue_dead[q] <= dead_next[(q+1)%QUEUE_DEPTH];
      end else begin
        queue_dead[q] <= dead_next[q];
      end
    end
  end

  // Waits between two blocks of one local block, per slot, registered
  logic [4:0] pass_one_wait;
  logic [4:0] refine_wait;
  logic [7:0] slot_pass_one_wait;
  logic [7:0] slot_refine_wait;

  assign slot_pass_one_wait = {3'b000, pass_one_wait};
  assign slot_refine_wait = {3'b000, refine_wait};

  // Choice: the oldest dead entry, which is dropped without the lanes, else the oldest entry that
  // is ready and not waiting. Pairs are compared in a tree, the lower index winning, to keep the
  // choice to four levels of selects. The queue changes under a removal, so the next choice is
  // taken a cycle later.
  typedef struct packed {
    logic       found;
    logic [3:0] index;
    task_t      entry;
  } pick_t;

  function automatic pick_t oldest(input logic [QUEUE_DEPTH-1:0] candidates, input task_t entries [QUEUE_DEPTH]);
    pick_t nodes [QUEUE_DEPTH];
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      nodes[q] = '{found: candidates[q], index: 4'(q), entry: entries[q]};
    end
    for (int width = QUEUE_DEPTH / 2; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        nodes[n] = nodes[2*n].found ? nodes[2*n] : nodes[2*n+1];
      end
    end
    return nodes[0];
  endfunction

  // Quads whose pass one waits for a load to be written, per slot and quad
  logic [31:0] quad_load_wait;

  assign quad_load_wait = 32'(pass_one_loads);

  logic [QUEUE_DEPTH-1:0] waiting;
  pick_t                  dead_pick;
  pick_t                  live_pick;

  always_comb begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      waiting[q] = (queue[q].kind == TASK_PASS_ONE && slot_pass_one_wait[queue[q].slot])
                   || (queue[q].kind == TASK_PASS_ONE
                       && quad_load_wait[5'(queue[q].slot) * 5'd3 + 5'(queue[q].quad)])
                   || (queue[q].kind == TASK_REFINE && slot_refine_wait[queue[q].slot]);
    end
    dead_pick = oldest(queue_valid & queue_dead, queue);
    live_pick = oldest(queue_valid & ~queue_dead & ~waiting, queue);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= (dead_pick.found || live_pick.found) && !remove;
    end
  end

  always_ff @(posedge clock) begin
    chosen_drop <= dead_pick.found;
    chosen_index <= dead_pick.found ? dead_pick.index : live_pick.index;
    chosen <= live_pick.entry;
  end

  // The chosen task can have lost its block since the choice. It is then dropped as it starts.
  logic       allocated;
  logic [2:0] allocated_slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
    allocated_slot <= allocate_slot;
  end

  assign start_live = !slot_kill[chosen.slot] && !(allocated && allocated_slot == chosen.slot);

  always_comb begin
    unique case (current.kind)
      TASK_PASS_ONE: task_length = 8'(PASS_ONE_LENGTH);
      TASK_PASS_TWO: task_length = 8'(PASS_TWO_LENGTH);
      default: task_length = 8'(REFINE_LENGTH);
    endcase
  end

  // A task whose block is gone stops at the end of its current turn, which the lanes see as an
  // ordinary end.
  assign last_step = running && step == task_length - 8'd1;
  assign task_end = last_step && (current.kind == TASK_REFINE
                                  || (turn == 2'(TURNS - 1)
                                      && (current.kind == TASK_PASS_ONE || current.quad == 2'd2))
                                  || !task_live);
  // A task does not start while a load that is not held waits for the channel store, because the
  // task's first channel read may be for that load's word.
  assign start = chosen_valid && !chosen_drop && (!running || task_end) && !loads_waiting;
  assign drop = chosen_valid && chosen_drop;
  assign remove = start || drop;

  // Step counters of the inversion (k, j) and of the tail in groups of five, kept beside the
  // step so that the decode needs no division.
  always_ff @(posedge clock) begin
    if (step == 8'(INVERT_START - 1)) begin
      invert_k <= '0;
      invert_j <= '0;
    end else if (invert_j == 5'(STEP_LENGTH - 1)) begin
      invert_k <= invert_k + 2'd1;
      invert_j <= '0;
    end else begin
      invert_j <= invert_j + 5'd1;
    end
    if (step == 8'(TAIL_START - 1)) begin
      five_group <= '0;
      five_slot <= '0;
    end else if (five_slot == 3'd4) begin
      five_group <= five_group + 4'd1;
      five_slot <= '0;
    end else begin
      five_slot <= five_slot + 3'd1;
    end
  end

  logic [7:0] next_step;

  always_comb begin
    next_step = step;
    if (start || (!task_end && last_step)) begin
      next_step = '0;
    end else if (!task_end && running) begin
      next_step = step + 8'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running <= 1'b0;
      step <= '0;
      turn <= '0;
      current <= '0;
      task_live <= 1'b1;
    end else begin
      step <= next_step;
      if (start) begin
        running <= start_live;
        current <= chosen;
        turn <= '0;
        task_live <= start_live;
      end else begin
        task_live <= task_live && !slot_kill[current.slot];
        if (task_end) begin
          running <= 1'b0;
        end else if (last_step) begin
          if (turn == 2'(TURNS - 1)) begin
            turn <= '0;
            current.quad <= current.quad + 2'd1;
          end else begin
            turn <= turn + 2'd1;
          end
        end
      end
    end
  end

  // Phases of the program and the tail step, registered from the next step so that the decode
  // starts at flops rather than at compares of the step.
  logic       gram_phase;
  logic       invert_phase;
  logic       tail_phase;
  logic [7:0] tail;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gram_phase <= 1'b0;
      invert_phase <= 1'b0;
      tail_phase <= 1'b0;
      tail <= 8'(-TAIL_START);
    end else begin
      gram_phase <= next_step >= 8'd3 && next_step < 8'(INVERT_START);
      invert_phase <= next_step >= 8'(INVERT_START) && next_step < 8'(TAIL_START);
      tail_phase <= next_step >= 8'(TAIL_START);
      tail <= next_step - 8'(TAIL_START);
    end
  end


  // Completed tasks make the next ones ready
  assign push_internal = task_end && task_live
                         && (current.kind == TASK_REFINE
                             || (current.kind == TASK_PASS_ONE && pass_one_done[current.slot] == 3'd2));
  assign internal_task = '{kind: current.kind == TASK_REFINE ? TASK_PASS_TWO : TASK_REFINE,
                           slot: current.slot, quad: 2'd0};
  assign internal_dead = slot_kill[current.slot];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int s = 0; s < 8; s++) begin
        pass_one_done[s] <= '0;
      end
    end else begin
      if (quad_ready && quad_ready_quad == 2'd0) begin
        pass_one_done[quad_ready_slot] <= '0;
      end
      if (task_end && task_live && !slot_kill[current.slot] && current.kind == TASK_PASS_ONE) begin
        pass_one_done[current.slot] <= pass_one_done[current.slot] + 3'd1;
      end
    end
  end

  // Blocks of one local block share their channel words. When a block gets a slot, older[s] marks
  // the earlier blocks in flight with the same local block whose pass two has not started, one bit
  // for each other slot in slot order. Its pass one waits while one of them has not started
  // refinement, and its refinement while one has not started pass two. Tasks run one at a time,
  // so a start is only decided once the earlier task has ended, and by then its write-back or
  // last channel read is done.
  function automatic logic [3:0] others(input logic [4:0] bits, input int slot);
    logic [3:0] result;
    for (int k = 0; k < 4; k++) begin
      result[k] = k < slot ? bits[k] : bits[k+1];
    end
    return result;
  endfunction

  logic [3:0] older [5];
  logic [4:0] refined;
  logic [4:0] passed_two;
  logic [4:0] same_block [5];
  logic [4:0] in_flight;
  logic [4:0] gone;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      for (int p = 0; p < 5; p++) begin
        same_block[s][p] = slot_blocks[6*p +: 6] == slot_blocks[6*s +: 6];
      end
    end
    in_flight = slot_valid[4:0] & ~slot_kill[4:0] & ~passed_two;
    gone = slot_kill[4:0] | passed_two;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      refined <= '0;
      passed_two <= '0;
    end else begin
      for (int s = 0; s < 5; s++) begin
        if (allocate && allocate_slot == 3'(s)) begin
          refined[s] <= 1'b0;
          passed_two[s] <= 1'b0;
        end else if (start && start_live && chosen.slot == 3'(s)) begin
          if (chosen.kind == TASK_REFINE) begin
            refined[s] <= 1'b1;
          end
          if (chosen.kind == TASK_PASS_TWO) begin
            passed_two[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int s = 0; s < 5; s++) begin
        older[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 5; s++) begin
        if (allocated && allocated_slot == 3'(s)) begin
          older[s] <= others(same_block[s] & in_flight, s);
        end else begin
          older[s] <= older[s] & ~others(gone, s);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pass_one_wait <= '0;
      refine_wait <= '0;
    end else begin
      for (int s = 0; s < 5; s++) begin
        pass_one_wait[s] <= |(older[s] & ~others(refined, s));
        refine_wait[s] <= |older[s];
      end
    end
  end

  // Block context of the running task, taken as it starts
  logic [5:0] block;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      block <= '0;
    end else if (start) begin
      block <= slot_blocks[6*chosen.slot +: 6];
    end
  end

  assign task_slot = current.slot;
  assign task_bank = block[0];
  assign task_word = 8'(block[5:1]) * 8'd12;

  // Lane operations
  function automatic lane_instruction_t op_base(input shift_t shift, input destination_t destination,
                                                input logic [3:0] index);
    lane_instruction_t op;
    op = '0;
    op.issue = 1'b1;
    op.first = 1'b1;
    op.last = 1'b1;
    op.shift = shift;
    op.out_range = RANGE_18;
    op.destination = destination;
    op.destination_index = index;
    return op;
  endfunction

  function automatic logic [3:0] entry(input logic [1:0] row, input logic [1:0] column);
    return {row, column};
  endfunction

  // Gram entry (row, column) of the upper triangle, term of antenna a
  function automatic lane_instruction_t op_gram(input logic [1:0] row, input logic [1:0] column,
                                                input logic [1:0] a);
    lane_instruction_t op;
    op = op_base(SHIFT_10, D_MATRIX, entry(row, column));
    op.a_source = A_CHANNEL;
    op.a_index = entry(a, row);
    op.a_conj = 1'b1;
    op.b_source = B_CHANNEL;
    op.b_index = entry(a, column);
    op.first = a == 2'd0;
    op.last = a == 2'd3;
    op.preload = row == column ? P_NOISE : P_ZERO;
    op.mirror = row != column;
    return op;
  endfunction

  // Matched filter z[l], term of antenna a
  function automatic lane_instruction_t op_filter(input logic [1:0] l, input logic [1:0] a);
    lane_instruction_t op;
    op = op_base(SHIFT_11, D_FILTERED, {2'b00, l});
    op.a_source = A_CHANNEL;
    op.a_index = entry(a, l);
    op.a_conj = 1'b1;
    op.b_source = B_RECEIVED;
    op.b_index = {2'b00, a};
    op.first = a == 2'd0;
    op.last = a == 2'd3;
    return op;
  endfunction

  // Gauss-Jordan: pivot row scale, column update and elimination of step k
  function automatic lane_instruction_t op_row(input logic [1:0] k, input logic [1:0] j);
    lane_instruction_t op;
    op = op_base(SHIFT_12, D_MATRIX, entry(k, j));
    op.a_source = A_MATRIX;
    op.a_index = entry(k, j);
    op.b_source = B_PIVOT;
    return op;
  endfunction

  function automatic lane_instruction_t op_column(input logic [1:0] k, input logic [1:0] i);
    lane_instruction_t op;
    op = op_base(SHIFT_12, D_MATRIX, entry(i, k));
    op.a_source = A_MATRIX;
    op.a_index = entry(i, k);
    op.b_source = B_PIVOT;
    op.negate = 1'b1;
    return op;
  endfunction

  function automatic lane_instruction_t op_eliminate(input logic [1:0] k, input logic [1:0] i,
                                                     input logic [1:0] j);
    lane_instruction_t op;
    op = op_base(SHIFT_12, D_MATRIX, entry(i, j));
    op.a_source = A_MATRIX;
    op.a_index = entry(i, k);
    op.b_source = B_MATRIX;
    op.b_index = entry(k, j);
    op.negate = 1'b1;
    op.preload = P_MATRIX;
    return op;
  endfunction

  // Bias mu_l = 2^22 - nv * W[l][l], and nu_l = 4096 - mu_l
  function automatic lane_instruction_t op_bias(input logic [1:0] l);
    lane_instruction_t op;
    op = op_base(SHIFT_10, D_BIAS, {2'b00, l});
    op.a_source = A_INVERSE_DIAGONAL;
    op.a_index = entry(l, l);
    op.b_source = B_NOISE;
    op.negate = 1'b1;
    op.preload = P_BIAS;
    op.out_range = RANGE_24;
    op.at_least_one = 1'b1;
    op.recip_request = 1'b1;
    return op;
  endfunction

  function automatic lane_instruction_t op_complement(input logic [1:0] l);
    lane_instruction_t op;
    op = op_base(SHIFT_12, D_NONE, {2'b00, l});
    op.a_source = A_BIAS;
    op.a_index = {2'b00, l};
    op.b_source = B_ONE;
    op.negate = 1'b1;
    op.preload = P_ONE;
    op.at_least_one = 1'b1;
    op.recip_request = 1'b1;
    return op;
  endfunction

  // Equalizer xh[l], term of column c
  function automatic lane_instruction_t op_equalize(input logic [1:0] l, input logic [1:0] c);
    lane_instruction_t op;
    op = op_base(SHIFT_10, D_ESTIMATE, {2'b00, l});
    op.a_source = A_INVERSE;
    op.a_index = entry(l, c);
    op.b_source = B_FILTERED;
    op.b_index = {2'b00, c};
    op.first = c == 2'd0;
    op.last = c == 2'd3;
    return op;
  endfunction

  // Estimate times a real factor: gain (unbiased) or constellation scale
  function automatic lane_instruction_t op_estimate(input logic [1:0] l, input b_source_t factor);
    lane_instruction_t op;
    op = op_base(SHIFT_12, D_ESTIMATE, {2'b00, l});
    op.a_source = A_ESTIMATE;
    op.a_index = {2'b00, l};
    op.b_source = factor;
    op.b_index = {2'b00, l};
    return op;
  endfunction

  // Reliability rho_l = mu_l q_l and its LLR factor kappa_l = rho_l ls
  function automatic lane_instruction_t op_reliability(input logic [1:0] l);
    lane_instruction_t op;
    op = op_base(SHIFT_12, D_RELIABILITY, {2'b00, l});
    op.a_source = A_BIAS;
    op.a_index = {2'b00, l};
    op.b_source = B_INVERSE_GAIN;
    op.b_index = {2'b00, l};
    return op;
  endfunction

  function automatic lane_instruction_t op_kappa(input logic [1:0] l);
    lane_instruction_t op;
    op = op_base(SHIFT_8, D_RELIABILITY, {2'b00, l});
    op.a_source = A_RELIABILITY;
    op.a_index = {2'b00, l};
    op.b_source = B_LLR_SCALE;
    return op;
  endfunction

  // LLR pair of fold n in layer l
  function automatic lane_instruction_t op_llr(input logic [1:0] l, input logic [1:0] n);
    lane_instruction_t op;
    op = op_base(SHIFT_24, D_LLR, {l, n});
    op.a_source = A_DISTANCE;
    op.b_source = B_RELIABILITY;
    op.b_index = {2'b00, l};
    op.out_range = RANGE_6;
    return op;
  endfunction

  // Refinement error e[a], term of layer l
  function automatic lane_instruction_t op_error(input logic [1:0] a, input logic [1:0] l);
    lane_instruction_t op;
    op = op_base(SHIFT_11, D_ERROR, {2'b00, a});
    op.a_source = A_CHANNEL;
    op.a_index = entry(a, l);
    op.b_source = B_DECISION;
    op.b_index = {2'b00, l};
    op.negate = 1'b1;
    op.preload = P_RECEIVED;
    op.first = l == 2'd0;
    op.last = l == 2'd3;
    return op;
  endfunction

  // Program decode
  lane_instruction_t next;
  logic              read_burst;
  logic              vector_write_burst;
  logic              inverse_write_burst;
  logic [3:0]        burst_tone;
  logic [5:0]        gram_step;
  logic [3:0]        equalize_step;
  logic [3:0]        llr_step;
  logic [1:0]        n1, n2, n3;
  logic [3:0]        error_step;

  always_comb begin
    next = '0;
    read_burst = 1'b0;
    vector_write_burst = 1'b0;
    inverse_write_burst = 1'b0;
    burst_tone = 4'(current.quad * 4) + 4'(turn * MAC_COLUMNS);
    gram_step = 6'(step - 8'd3);
    n1 = invert_k + 2'd1;
    n2 = invert_k + 2'd2;
    n3 = invert_k + 2'd3;
    equalize_step = 4'(tail - 8'd21);
    llr_step = 4'(tail - 8'd56);
    error_step = 4'(step - 8'd3);

    if (running && current.kind != TASK_REFINE) begin
      // Loads and Gram matrix
      if (step == 8'd0) begin
        read_burst = 1'b1;
      end
      if (step == 8'd2) begin
        next.load_channel = 1'b1;
        next.load_vector = 1'b1;
      end
      if (gram_phase) begin
        unique case (gram_step[5:2])
          4'd0: next = op_gram(2'd0, 2'd0, gram_step[1:0]);
          4'd1: next = op_gram(2'd0, 2'd1, gram_step[1:0]);
          4'd2: next = op_gram(2'd0, 2'd2, gram_step[1:0]);
          4'd3: next = op_gram(2'd0, 2'd3, gram_step[1:0]);
          4'd4: next = op_gram(2'd1, 2'd1, gram_step[1:0]);
          4'd5: next = op_gram(2'd1, 2'd2, gram_step[1:0]);
          4'd6: next = op_gram(2'd1, 2'd3, gram_step[1:0]);
          4'd7: next = op_gram(2'd2, 2'd2, gram_step[1:0]);
          4'd8: next = op_gram(2'd2, 2'd3, gram_step[1:0]);
          default: next = op_gram(2'd3, 2'd3, gram_step[1:0]);
        endcase
        if (step == 8'd6) begin
          next.recip_request = 1'b1;
        end
      end
      if (step == 8'd17) begin
        next.capture = CAPTURE_PIVOT;
      end

      // Inversion, four steps of 17 with the next pivot computed first
      if (invert_phase) begin
        unique case (invert_j)
          5'd0: next = op_row(invert_k, n1);
          5'd1: next = op_row(invert_k, n2);
          5'd2: next = op_row(invert_k, n3);
          5'd3: next = op_column(invert_k, n1);
          5'd5: begin
            next = op_eliminate(invert_k, n1, n1);
            next.recip_request = invert_k != 2'd3;
          end
          5'd6: next = op_eliminate(invert_k, n1, n2);
          5'd7: next = op_eliminate(invert_k, n1, n3);
          5'd8: next = op_eliminate(invert_k, n2, n1);
          5'd9: next = op_eliminate(invert_k, n2, n2);
          5'd10: next = op_eliminate(invert_k, n2, n3);
          5'd11: next = op_column(invert_k, n2);
          5'd12: next = op_eliminate(invert_k, n3, n1);
          5'd13: next = op_eliminate(invert_k, n3, n2);
          5'd14: next = op_eliminate(invert_k, n3, n3);
          5'd15: next = op_column(invert_k, n3);
          default: ;
        endcase
        if (invert_j == 5'd0) begin
          next.pivot_write = 1'b1;
          next.pivot_index = entry(invert_k, invert_k);
        end
        if (invert_j == 5'd16 && invert_k != 2'd3) begin
          next.capture = CAPTURE_PIVOT;
        end
      end
    end

    // Pass one tail
    if (running && current.kind == TASK_PASS_ONE && tail_phase) begin
      unique case (tail)
        8'd0: next = op_bias(2'd0);
        8'd5: next = op_bias(2'd1);
        8'd10: next = op_bias(2'd2);
        8'd15: next = op_bias(2'd3);
        8'd37: next = op_estimate(2'd0, B_GAIN);
        8'd38: next = op_estimate(2'd1, B_GAIN);
        8'd39: next = op_estimate(2'd2, B_GAIN);
        8'd41: next = op_estimate(2'd3, B_GAIN);
        8'd42: next = op_estimate(2'd0, B_CONSTELLATION);
        8'd43: next = op_estimate(2'd1, B_CONSTELLATION);
        8'd44: next = op_estimate(2'd2, B_CONSTELLATION);
        8'd46: next = op_estimate(2'd3, B_CONSTELLATION);
        default: ;
      endcase
      if (tail < 8'd20 && five_slot != 3'd0) begin
        next = op_filter(five_group[1:0], 2'(five_slot - 3'd1));
      end
      if (tail >= 8'd21 && tail < 8'd37) begin
        next = op_equalize(equalize_step[3:2], equalize_step[1:0]);
      end
      if (tail == 8'd3) begin
        next.inverse_write = 1'b1;
      end
      if (tail >= 8'd11 && tail < 8'd27 && five_slot == 3'd1) begin
        next.capture = CAPTURE_GAIN;
        next.capture_index = 2'(five_group - 4'd2);
      end
      if (tail == 8'd51) begin
        next.slice = 1'b1;
      end
      if (tail == 8'd52) begin
        next.vector_write = 1'b1;
      end
      if (tail == 8'd53) begin
        vector_write_burst = 1'b1;
      end
      if (tail == 8'd5) begin
        inverse_write_burst = 1'b1;
      end
    end

    // Pass two tail
    if (running && current.kind == TASK_PASS_TWO && tail_phase) begin
      unique case (tail)
        8'd0: next = op_bias(2'd0);
        8'd5: next = op_bias(2'd1);
        8'd10: next = op_bias(2'd2);
        8'd15: next = op_bias(2'd3);
        8'd20: next = op_complement(2'd0);
        8'd25: next = op_complement(2'd1);
        8'd30: next = op_complement(2'd2);
        8'd35: next = op_complement(2'd3);
        8'd40: next = op_estimate(2'd0, B_GAIN);
        8'd41: next = op_estimate(2'd1, B_GAIN);
        8'd42: next = op_reliability(2'd0);
        8'd43: next = op_reliability(2'd1);
        8'd44: next = op_estimate(2'd2, B_GAIN);
        8'd45: next = op_estimate(2'd3, B_GAIN);
        8'd46: next = op_reliability(2'd2);
        8'd47: next = op_reliability(2'd3);
        8'd48: next = op_kappa(2'd0);
        8'd49: next = op_kappa(2'd1);
        8'd50: next = op_estimate(2'd0, B_CONSTELLATION);
        8'd51: next = op_estimate(2'd1, B_CONSTELLATION);
        8'd52: next = op_estimate(2'd2, B_CONSTELLATION);
        8'd53: next = op_estimate(2'd3, B_CONSTELLATION);
        8'd54: next = op_kappa(2'd2);
        8'd55: next = op_kappa(2'd3);
        default: ;
      endcase
      if (tail < 8'd20 && five_slot != 3'd0) begin
        next = op_filter(five_group[1:0], 2'(five_slot - 3'd1));
      end
      if (tail >= 8'd21 && tail < 8'd40 && five_slot != 3'd0) begin
        next = op_equalize(2'(five_group - 4'd4), 2'(five_slot - 3'd1));
      end
      // LLR pairs from tail step 56 (layer in bits 3:2 of tail - 56), the distance loaded a step ahead
      if (tail >= 8'd56 && tail < 8'd72) begin
        next = op_llr(llr_step[3:2], llr_step[1:0]);
        next.distance = llr_step[1:0] == 2'd3 ? T_LOAD : T_FOLD;
        next.distance_layer = llr_step[3:2] + 2'd1;
        next.distance_fold = llr_step[1:0] + 2'd1;
      end
      if (tail == 8'd55) begin
        next.distance = T_LOAD;
        next.distance_layer = 2'd0;
      end
      if (tail == 8'd3) begin
        next.inverse_write = 1'b1;
      end
      if (tail >= 8'd11 && tail < 8'd27 && five_slot == 3'd1) begin
        next.capture = CAPTURE_GAIN;
        next.capture_index = 2'(five_group - 4'd2);
      end
      if (tail >= 8'd31 && tail < 8'd47 && five_slot == 3'd1) begin
        next.capture = CAPTURE_INVERSE_GAIN;
        next.capture_index = 2'(five_group - 4'd6);
      end
      if (tail == 8'd76) begin
        next.vector_write = 1'b1;
        next.llr_write = 1'b1;
      end
      if (tail == 8'd77) begin
        vector_write_burst = 1'b1;
      end
      if (tail == 8'd5) begin
        inverse_write_burst = 1'b1;
      end
    end

    // Refinement: errors of every tone, then the refine unit finishes the block
    if (running && current.kind == TASK_REFINE) begin
      burst_tone = 4'(step[7:4] * 8'(MAC_COLUMNS));
      if (step[3:0] == 4'd0 && step[7:4] < 4'(GROUPS)) begin
        read_burst = 1'b1;
      end
      if (step >= 8'd3 && step < 8'(16 * GROUPS + 3)) begin
        next = op_error(error_step[3:2], error_step[1:0]);
      end
      if (step[3:0] == 4'd2 && step[7:4] < 4'(GROUPS)) begin
        next.load_channel = 1'b1;
        next.load_vector = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      instruction <= '0;
      refine_clear <= 1'b0;
      refine_finish <= 1'b0;
    end else begin
      instruction <= next;
      refine_clear <= start && chosen.kind == TASK_REFINE;
      refine_finish <= running && current.kind == TASK_REFINE && step == 8'(REFINE_FINISH);
    end
  end

  // Store bursts, one access per lane in successive cycles. A burst keeps its own address and
  // slot, because the last writes of a task leave after the next task has started.
  logic [2:0] read_count, vector_write_count, inverse_write_count;
  logic [7:0] read_channel_address;
  logic [5:0] read_vector_address, vector_write_address, inverse_write_address;
  logic [3:0] read_tone, vector_write_tone;
  logic [2:0] read_slot, vector_write_slot, inverse_write_slot;
  logic       read_pass_two, vector_write_pass_two;
  logic       read_live, vector_write_live, inverse_write_live;
  logic [5:0] slot_base;

  assign slot_base = 6'(current.slot) * 6'd12;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_count <= '0;
      vector_write_count <= '0;
      inverse_write_count <= '0;
    end else begin
      if (read_burst) begin
        read_count <= 3'(MAC_COLUMNS);
      end else if (read_count != '0) begin
        read_count <= read_count - 3'd1;
      end
      if (vector_write_burst) begin
        vector_write_count <= 3'(MAC_COLUMNS);
      end else if (vector_write_count != '0) begin
        vector_write_count <= vector_write_count - 3'd1;
      end
      if (inverse_write_burst) begin
        inverse_write_count <= 3'(MAC_COLUMNS);
      end else if (inverse_write_count != '0) begin
        inverse_write_count <= inverse_write_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_burst) begin
      read_channel_address <= task_word + 8'(burst_tone);
      read_vector_address <= slot_base + 6'(burst_tone);
      read_tone <= burst_tone;
      read_slot <= current.slot;
      read_pass_two <= current.kind == TASK_PASS_TWO;
    end else if (read_count != '0) begin
      read_channel_address <= read_channel_address + 8'd1;
      read_vector_address <= read_vector_address + 6'd1;
      read_tone <= read_tone + 4'd1;
    end
    if (vector_write_burst) begin
      vector_write_address <= slot_base + 6'(burst_tone);
      vector_write_tone <= burst_tone;
      vector_write_slot <= current.slot;
      vector_write_pass_two <= current.kind == TASK_PASS_TWO;
    end else if (vector_write_count != '0) begin
      vector_write_address <= vector_write_address + 6'd1;
      vector_write_tone <= vector_write_tone + 4'd1;
    end
    if (inverse_write_burst) begin
      inverse_write_address <= slot_base + 6'(burst_tone);
      inverse_write_slot <= current.slot;
    end else if (inverse_write_count != '0) begin
      inverse_write_address <= inverse_write_address + 6'd1;
    end
  end

  // A burst whose block is gone makes no access and no event, so that a task left running by an
  // abort never touches a new block that has taken the slot.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_live <= 1'b0;
      vector_write_live <= 1'b0;
      inverse_write_live <= 1'b0;
    end else begin
      read_live <= read_burst ? task_live && !slot_kill[current.slot]
                              : read_live && !slot_kill[read_slot];
      vector_write_live <= vector_write_burst ? task_live && !slot_kill[current.slot]
                                              : vector_write_live && !slot_kill[vector_write_slot];
      inverse_write_live <= inverse_write_burst ? task_live && !slot_kill[current.slot]
                                                : inverse_write_live && !slot_kill[inverse_write_slot];
    end
  end

  assign channel_request = read_count != '0 && read_live;
  assign channel_bank = task_bank;
  assign channel_address = read_channel_address;
  assign vector_write = vector_write_count != '0 && vector_write_live;
  assign vector_request = channel_request || vector_write;
  assign vector_address = vector_write ? vector_write_address : read_vector_address;
  assign inverse_request = inverse_write_count != '0 && inverse_write_live;
  assign inverse_address = inverse_write_address;

  // Events for held loads and release
  assign pass_two_read = channel_request && read_pass_two;
  assign llr_written = vector_write && vector_write_pass_two;
  assign event_slot = vector_write ? vector_write_slot : read_slot;
  assign event_tone = vector_write ? vector_write_tone : read_tone;

  assign lanes_active = running || read_count != '0 || vector_write_count != '0;

endmodule
