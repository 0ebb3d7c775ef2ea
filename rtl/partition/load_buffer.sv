// Channel loads on their way into the channel store. Each joined load takes one of eight entries,
// one per channel credit, and is held there while any block slot whose tone arrived before it (or
// in the same cycle) still has to read that tone for pass two. The slots are recorded per entry
// when the load joins and drop out at their pass-two read, abort or reuse, so a later instance of
// the tone never extends a hold. Loads that are not held are written in the cycles that the
// sequencer and the refine unit leave free, older loads of a word first, and one that has waited
// three cycles holds back the start of the next task so that it lands before any later read.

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
  // sequencer
  output logic         loads_waiting,
  output logic [14:0]  pass_one_blocked,
  // events
  output logic         ch_credit,
  output logic         held_load_event
);

  localparam int ENTRIES = 8;
  localparam int SLOTS = 5;

  // Tone state per slot
  logic [15:0] arrived [SLOTS];
  logic [15:0] read_done [SLOTS];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        arrived[s] <= '0;
        read_done[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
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

  // Slots whose hold on a tone ends in this cycle
  function automatic logic [SLOTS-1:0] hold_end(input logic [3:0] index, input logic [7:0] valid,
                                                input logic [7:0] aborted, input logic reuse,
                                                input logic [2:0] reuse_slot, input logic read,
                                                input logic [2:0] read_slot,
                                                input logic [3:0] read_tone);
    logic [SLOTS-1:0] ended;
    for (int s = 0; s < SLOTS; s++) begin
      ended[s] = !valid[s] || aborted[s] || (reuse && reuse_slot == 3'(s))
                 || (read && read_slot == 3'(s) && read_tone == index);
    end
    return ended;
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

  // Entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_settled;
  logic [ENTRIES-1:0] entry_newest;
  logic [ENTRIES-1:0] entry_earlier [ENTRIES];
  logic [SLOTS-1:0]   entry_waits [ENTRIES];
  logic [1:0]         entry_age [ENTRIES];
  logic [5:0]         entry_block [ENTRIES];
  logic [3:0]         entry_index [ENTRIES];
  logic [7:0]         entry_address [ENTRIES];
  logic [383:0]       entry_data [ENTRIES];

  logic [ENTRIES-1:0] same_word;
  logic [2:0]         free_entry;

  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      same_word[e] = entry_valid[e] && entry_block[e] == beat_block && entry_index[e] == beat_index;
      if (!entry_valid[e]) begin
        free_entry = 3'(e);
      end
    end
  end

  // The hold of a joined load is found in the next cycle from the registered tone state, which
  // then includes a tone of the same cycle, and whether it replaces the previous load of its word
  // a cycle later. Loads join at most every second cycle, so each step holds one load at a time.
  logic               check_pending;
  logic [2:0]         check_entry;
  logic [5:0]         check_block;
  logic [3:0]         check_index;
  logic [ENTRIES-1:0] check_previous;
  logic [SLOTS-1:0]   check_found;
  logic [SLOTS-1:0]   check_waits;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= join_load;
    end
  end

  always_ff @(posedge clock) begin
    if (join_load) begin
      check_entry <= free_entry;
      check_block <= beat_block;
      check_index <= beat_index;
      check_previous <= same_word & entry_newest;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      check_found[s] = slot_valid[s] && !slot_aborted[s] && slot_blocks[6*s +: 6] == check_block
                       && arrived[s][check_index] && !read_done[s][check_index];
    end
    check_waits = check_found & ~hold_end(check_index, slot_valid, slot_aborted, allocate,
                                          allocate_slot, pass_two_read, pass_two_slot,
                                          pass_two_tone);
  end

  logic               resolve_pending;
  logic [2:0]         resolve_entry;
  logic [ENTRIES-1:0] resolve_previous;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      resolve_pending <= 1'b0;
      held_load_event <= 1'b0;
    end else begin
      resolve_pending <= check_pending;
      held_load_event <= check_pending && check_found != '0;
    end
  end

  always_ff @(posedge clock) begin
    if (check_pending) begin
      resolve_entry <= check_entry;
      resolve_previous <= check_previous;
    end
  end

  // The previous load of the word is replaced when the new one waits for exactly the same slots.
  // A slot that only the new one waits for took its tone between the two, so it needs the older.
  logic               write_pending;
  logic [2:0]         write_entry;
  logic [ENTRIES-1:0] requested;
  logic [SLOTS-1:0]   previous_waits;
  logic               replace;

  assign requested = write_pending ? ENTRIES'(1) << write_entry : '0;

  always_comb begin
    previous_waits = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (resolve_previous[e]) begin
        previous_waits |= entry_waits[e];
      end
    end
  end

  assign replace = resolve_pending && (resolve_previous & entry_valid & ~requested) != '0
                   && previous_waits == entry_waits[resolve_entry];

  // Entry state
  logic pop;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_settled <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (pop && write_entry == 3'(e)) begin
          entry_valid[e] <= 1'b0;
        end
        if (replace && resolve_previous[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (check_pending && check_entry == 3'(e)) begin
          entry_settled[e] <= 1'b1;
        end
        if (join_load && free_entry == 3'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_settled[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_waits[e] <= entry_waits[e] & ~hold_end(entry_index[e], slot_valid, slot_aborted,
                                                   allocate, allocate_slot, pass_two_read,
                                                   pass_two_slot, pass_two_tone);
      if (entry_age[e] != 2'd3) begin
        entry_age[e] <= entry_age[e] + 2'd1;
      end
      if (check_pending && check_entry == 3'(e)) begin
        entry_waits[e] <= check_waits;
      end
      if (join_load && same_word[e]) begin
        entry_newest[e] <= 1'b0;
      end
      if (join_load) begin
        entry_earlier[e][free_entry] <= 1'b0;
      end
      if (join_load && free_entry == 3'(e)) begin
        entry_newest[e] <= 1'b1;
        entry_earlier[e] <= same_word;
        entry_age[e] <= '0;
        entry_block[e] <= beat_block;
        entry_index[e] <= beat_index;
        entry_address[e] <= 8'(beat_block[5:1]) * 8'd12 + 8'(beat_index);
        entry_data[e] <= {beat_data, open_data};
      end
    end
  end

  // Write choice, registered. Loads that have waited three cycles go first, and a load waits for
  // every older entry of its word. The requested entry stays until the store takes it.
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] overdue;
  logic [ENTRIES-1:0] due;
  logic [2:0]         next_entry;
  logic               next_found;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      due[e] = entry_valid[e] && entry_settled[e] && entry_waits[e] == '0;
      overdue[e] = due[e] && entry_age[e] == 2'd3;
      ready[e] = due[e] && (entry_earlier[e] & entry_valid) == '0 && !requested[e]
                 && !(resolve_pending && resolve_previous[e]);
    end
    next_found = ready != '0;
    next_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (ready[e]) begin
        next_entry = 3'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (ready[e] && overdue[e]) begin
        next_entry = 3'(e);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      write_entry <= '0;
    end else if (!write_pending || pop) begin
      write_pending <= next_found;
      write_entry <= next_entry;
    end
  end

  assign write_request = write_pending;
  assign write_bank = entry_block[write_entry][0];
  assign write_address = entry_address[write_entry];
  assign write_data = entry_data[write_entry];
  assign pop = write_pending && write_accept;

  // Task starts wait while an overdue load is not yet written
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loads_waiting <= 1'b0;
    end else begin
      loads_waiting <= (overdue & ~(pop ? requested : '0)) != '0;
    end
  end

  // Pass one of quad q in slot s must read every load that reached the partition before the
  // slot's tone, so it waits while such a load is not written. That covers a load kept back for
  // an older block of the same local block until that block's pass-two read. An entry counts
  // before its hold is found, which only delays a start by a cycle or two.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pass_one_blocked <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int q = 0; q < 3; q++) begin
          pass_one_blocked[3*s + q] <= 1'b0;
          for (int e = 0; e < ENTRIES; e++) begin
            if (entry_valid[e] && entry_block[e] == slot_blocks[6*s +: 6]
                && entry_index[e][3:2] == 2'(q) && !(entry_settled[e] && entry_waits[e][s])) begin
              pass_one_blocked[3*s + q] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Credits: one pulse a cycle
  logic [3:0] credits_due;
  logic [1:0] credits_now;

  assign credits_now = 2'(beat_valid && open_valid && !join_load) + 2'(pop) + 2'(replace);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits_due <= '0;
      ch_credit <= 1'b0;
    end else begin
      ch_credit <= credits_due != '0 || credits_now != '0;
      credits_due <= credits_due + 4'(credits_now) - 4'(credits_due != '0 || credits_now != '0);
    end
  end

endmodule
