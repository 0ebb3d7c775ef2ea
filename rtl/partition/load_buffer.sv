// Channel loads on their way into the channel store. The two halves of a load are joined and
// queued, and each load is written to its channel word in a cycle that the sequencer leaves free.
// A load for a tone that has arrived but whose pass-two read has not happened is held: it is
// parked in a spare word of its bank (216 + entry) and moved to its channel word once the read
// has passed or the block has ended, so pass two always uses the refined channel. The credit of
// a load returns when it reaches its channel word or is replaced by a newer load of its tone.

module load_buffer (
  input  logic         clock,
  input  logic         reset_n,
  // load beats from the port registers
  input  logic         beat_valid,
  input  logic         beat_half,
  input  logic [5:0]   beat_block,
  input  logic [3:0]   beat_index,
  input  logic [191:0] beat_data,
  // block context
  input  logic [47:0]  slot_blocks,
  input  logic [7:0]   slot_valid,
  input  logic [7:0]   slot_aborted,
  input  logic         allocate,
  input  logic [2:0]   allocate_slot,
  input  logic         tone_valid,
  input  logic [2:0]   tone_slot,
  input  logic [3:0]   tone_index,
  input  logic         pass_two_read,
  input  logic [2:0]   pass_two_slot,
  input  logic [3:0]   pass_two_tone,
  // channel store
  output logic         write_request,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [383:0] write_data,
  input  logic         write_accept,
  output logic         move_request,
  output logic         move_bank,
  output logic [7:0]   move_address,
  input  logic         move_accept,
  input  logic [383:0] channel_word,
  // events
  output logic         ch_credit,
  output logic         held_load_event
);

  // One entry per channel credit, so the queue can never overflow whatever the stores do
  localparam int QUEUE_DEPTH = 8;
  localparam int HOLD_ENTRIES = 8;
  localparam logic [7:0] HOLD_BASE = 8'd216;

  // Tone state per slot
  logic [15:0] arrived [5];
  logic [15:0] read_done [5];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int s = 0; s < 5; s++) begin
        arrived[s] <= '0;
        read_done[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 5; s++) begin
        if (allocate && allocate_slot == 3'(s)) begin
          arrived[s] <= '0;
          read_done[s] <= '0;
        end
        if (tone_valid && tone_slot == 3'(s)) begin
          arrived[s][tone_index] <= 1'b1;
        end
        if (pass_two_read && pass_two_slot == 3'(s)) begin
          read_done[s][pass_two_tone] <= 1'b1;
        end
      end
    end
  end

  function automatic logic must_hold(input logic [5:0] block, input logic [3:0] index,
                                     input logic [47:0] blocks, input logic [7:0] valid,
                                     input logic [7:0] aborted, input logic [15:0] tone_arrived [5],
                                     input logic [15:0] tone_read [5]);
    logic hold;
    hold = 1'b0;
    for (int s = 0; s < 5; s++) begin
      if (valid[s] && !aborted[s] && blocks[6*s +: 6] == block
          && tone_arrived[s][index] && !tone_read[s][index]) begin
        hold = 1'b1;
      end
    end
    return hold;
  endfunction

  // Joining the halves
  logic         open_valid;
  logic [5:0]   open_block;
  logic [3:0]   open_index;
  logic [191:0] open_data;
  logic         join_load;

  assign join_load = beat_valid && beat_half && open_valid
                     && beat_block == open_block && beat_index == open_index;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      open_valid <= 1'b0;
    end else if (beat_valid) begin
      open_valid <= !beat_half;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_valid && !beat_half) begin
      open_block <= beat_block;
      open_index <= beat_index;
      open_data <= beat_data;
    end
  end

  // Queue of whole loads
  typedef struct packed {
    logic [5:0]   block;
    logic [3:0]   index;
    logic [383:0] data;
  } load_t;

  load_t      queue [QUEUE_DEPTH];
  logic [3:0] queue_count;
  load_t      head;
  logic       head_held;
  logic       push_load;
  logic       push_move;
  load_t      pushed;
  logic       pop;

  assign head = queue[0];
  assign head_held = must_hold(head.block, head.index, slot_blocks, slot_valid, slot_aborted,
                               arrived, read_done);

  // Hold table
  logic       hold_valid [HOLD_ENTRIES];
  logic [5:0] hold_block [HOLD_ENTRIES];
  logic [3:0] hold_index [HOLD_ENTRIES];
  logic [2:0] hold_target;
  logic       hold_match;
  logic [2:0] free_entry;
  logic       free_found;
  logic [2:0] release_entry;
  logic       release_found;
  logic       entry_held [HOLD_ENTRIES];

  // Hold check of every entry, registered
  always_ff @(posedge clock) begin
    for (int h = 0; h < HOLD_ENTRIES; h++) begin
      entry_held[h] <= must_hold(hold_block[h], hold_index[h], slot_blocks, slot_valid,
                                 slot_aborted, arrived, read_done);
    end
  end

  always_comb begin
    hold_match = 1'b0;
    hold_target = '0;
    free_found = 1'b0;
    free_entry = '0;
    release_found = 1'b0;
    release_entry = '0;
    for (int h = HOLD_ENTRIES - 1; h >= 0; h--) begin
      if (hold_valid[h] && hold_block[h] == head.block && hold_index[h] == head.index) begin
        hold_match = 1'b1;
        hold_target = 3'(h);
      end
      if (!hold_valid[h]) begin
        free_found = 1'b1;
        free_entry = 3'(h);
      end
      if (hold_valid[h] && !entry_held[h]) begin
        release_found = 1'b1;
        release_entry = 3'(h);
      end
    end
    if (!hold_match) begin
      hold_target = free_entry;
    end
  end

  // Head write: to the channel word, or to the hold word of its entry. The choice is registered
  // a cycle after a load reaches the head, which keeps the hold check out of the store's port
  // choice; loads come at most every second cycle, so the extra cycle costs no throughput.
  logic [2:0] credits_due;
  logic       decided;
  logic       decided_held;
  logic       decided_match;
  logic [2:0] decided_target;
  logic [7:0] decided_address;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decided <= 1'b0;
    end else begin
      decided <= queue_count != '0 && !pop && (!head_held || hold_match || free_found);
    end
  end

  always_ff @(posedge clock) begin
    decided_held <= head_held;
    decided_match <= hold_match;
    decided_target <= hold_target;
    decided_address <= head_held ? HOLD_BASE + 8'(hold_target)
                                 : 8'(head.block[5:1]) * 8'd12 + 8'(head.index);
  end

  assign write_request = decided;
  assign write_bank = head.block[0];
  assign write_address = decided_address;
  assign write_data = head.data;
  assign pop = write_request && write_accept;

  // Moves from the hold area, started only with an empty queue so that the word finds a place.
  // The release check is registered twice, per entry and then as a choice, to keep it out of
  // the store's port choice. It is not taken within two cycles of a pop or a move that changed
  // the hold table, so a registered choice never names an entry freed or refilled since.
  logic       move_busy;
  logic [2:0] move_entry;
  logic [2:0] move_wait;
  logic       table_changed;
  logic       release_ready;
  logic [2:0] release_ready_entry;
  logic       release_ready_bank;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      table_changed <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      table_changed <= pop || push_move;
      release_ready <= release_found && !pop && !push_move && !table_changed;
    end
  end

  always_ff @(posedge clock) begin
    release_ready_entry <= release_entry;
    release_ready_bank <= hold_block[release_entry][0];
  end

  assign move_request = !move_busy && queue_count == '0 && release_ready;
  assign move_bank = release_ready_bank;
  assign move_address = HOLD_BASE + 8'(release_ready_entry);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      move_busy <= 1'b0;
      move_wait <= '0;
      move_entry <= '0;
    end else if (move_request && move_accept) begin
      move_busy <= 1'b1;
      move_wait <= 3'd3;
      move_entry <= release_ready_entry;
    end else if (move_busy) begin
      move_wait <= move_wait - 3'd1;
      if (move_wait == 3'd1) begin
        move_busy <= 1'b0;
      end
    end
  end

  assign push_move = move_busy && move_wait == 3'd1;
  assign push_load = join_load;

  always_comb begin
    if (push_move) begin
      pushed = '{block: hold_block[move_entry], index: hold_index[move_entry], data: channel_word};
    end else begin
      pushed = '{block: beat_block, index: beat_index, data: {beat_data, open_data}};
    end
  end

  // A load and a moved word can arrive in the same cycle; the queue then takes both.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 4'(push_load) + 4'(push_move) - 4'(pop);
    end
  end

  always_ff @(posedge clock) begin
    if (pop) begin
      for (int q = 0; q < QUEUE_DEPTH - 1; q++) begin
        queue[q] <= queue[q+1];
      end
    end
    if (push_move && push_load) begin
      queue[3'(queue_count - 4'(pop))] <= pushed;
      queue[3'(queue_count - 4'(pop) + 4'd1)] <= '{block: beat_block, index: beat_index,
                                                   data: {beat_data, open_data}};
    end else if (push_move || push_load) begin
      queue[3'(queue_count - 4'(pop))] <= pushed;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int h = 0; h < HOLD_ENTRIES; h++) begin
        hold_valid[h] <= 1'b0;
      end
    end else begin
      if (push_move) begin
        hold_valid[move_entry] <= 1'b0;
      end
      if (pop && decided_held) begin
        hold_valid[decided_target] <= 1'b1;
      end else if (pop && decided_match) begin
        hold_valid[decided_target] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pop && decided_held) begin
      hold_block[decided_target] <= head.block;
      hold_index[decided_target] <= head.index;
    end
  end

  // Credits: one pulse a cycle
  logic [2:0] credits_now;

  always_comb begin
    credits_now = 3'(beat_valid && open_valid && !join_load);
    if (pop && !decided_held) begin
      credits_now += 3'd1;
    end
    if (pop && decided_match) begin
      credits_now += 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits_due <= '0;
      ch_credit <= 1'b0;
      held_load_event <= 1'b0;
    end else begin
      ch_credit <= credits_due != '0 || credits_now != '0;
      credits_due <= credits_due + credits_now - 3'(credits_due != '0 || credits_now != '0);
      held_load_event <= pop && decided_held;
    end
  end

endmodule
