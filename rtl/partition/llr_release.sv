// Fixed-latency release. Every tone is stamped on arrival with the cycle in which its LLRs must
// leave, so that llr_valid rises exactly PART_LATENCY cycles after the tone port register holds
// the tone. Sixteen cycles before that, the tone is taken from the queue: if its pass two has
// written its LLRs they are read from the vector store, else it leaves as an erasure and its
// block is aborted.

module llr_release #(
  parameter int PART_LATENCY = 2594,
  parameter int LEAD = 16
) (
  input  logic         clock,
  input  logic         reset_n,
  // arrivals
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic [2:0]   tone_slot,
  input  logic [3:0]   tone_index,
  input  logic         allocate,
  input  logic [2:0]   allocate_slot,
  input  logic [7:0]   slot_aborted,
  // pass-two results
  input  logic         llr_written,
  input  logic [2:0]   llr_slot,
  input  logic [3:0]   llr_tone,
  // vector store
  output logic         read_request,
  output logic [5:0]   read_address,
  input  logic         read_accept,
  input  logic [191:0] vector_word,
  // output port
  output logic         llr_valid,
  output logic         llr_first,
  output logic [191:0] llr_data,
  output logic         erasure_event,
  output logic         abort_request,
  output logic [2:0]   abort_slot
);

  localparam int DEPTH = 48;

  // Cycle count; the output register adds one cycle and the port register one more.
  logic [11:0] now;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      now <= '0;
    end else begin
      now <= now + 12'd1;
    end
  end

  // LLRs written, per slot and tone
  logic [15:0] ready [8];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int s = 0; s < 8; s++) begin
        ready[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (allocate && allocate_slot == 3'(s)) begin
          ready[s] <= '0;
        end else if (llr_written && llr_slot == 3'(s)) begin
          ready[s][llr_tone] <= 1'b1;
        end
      end
    end
  end

  // Queue of tones in flight
  typedef struct packed {
    logic [11:0] due;
    logic        first;
    logic [2:0]  slot;
    logic [3:0]  tone;
  } tone_t;

  tone_t      queue [DEPTH];
  logic [5:0] head_pointer;
  logic [5:0] tail_pointer;
  logic [5:0] count;
  tone_t      head;
  tone_t      head_entry;
  logic [11:0] head_take;
  logic       take;

  assign head_entry = head_pointer < 6'(DEPTH) ? queue[head_pointer] : '0;

  // The head entry is registered, and its take time a cycle later, to keep the queue's select
  // out of the take compare. They lag the pointer by up to two cycles, which is harmless because
  // takes are at least sixteen cycles apart and an entry is due thousands of cycles after it is
  // written.
  always_ff @(posedge clock) begin
    head <= head_entry;
    head_take <= head.due - 12'(LEAD);
  end

  // The head and its take time settle two cycles after a take or after a tone enters an empty
  // queue. Until then head_take still holds an old entry's time, which could match by chance, so
  // the compare waits for it to settle.
  logic [1:0] head_age;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_age <= '0;
    end else if (take || count == '0) begin
      head_age <= '0;
    end else if (head_age != 2'd3) begin
      head_age <= head_age + 2'd1;
    end
  end

  // The take is registered from the compare of the cycle before. The head and its take time
  // stay unchanged for a cycle around every take, so the registered take fires in the same cycle
  // as the direct compare would.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      take <= 1'b0;
    end else begin
      take <= count != '0 && head_age >= 2'd2 && now + 12'd1 == head_take;
    end
  end

  function automatic logic [5:0] advance(input logic [5:0] pointer);
    return pointer == 6'(DEPTH - 1) ? 6'd0 : pointer + 6'd1;
  endfunction

  // A tone that finds the queue full is never released; five slots of twelve tones cannot fill it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count <= '0;
    end else begin
      if (tone_valid && count != 6'(DEPTH)) begin
        tail_pointer <= advance(tail_pointer);
      end
      if (take) begin
        head_pointer <= advance(head_pointer);
      end
      count <= count + 6'(tone_valid && count != 6'(DEPTH)) - 6'(take);
    end
  end

  always_ff @(posedge clock) begin
    if (tone_valid && count != 6'(DEPTH)) begin
      queue[tail_pointer] <= '{due: now + 12'(PART_LATENCY - 1), first: tone_first,
                               slot: tone_slot, tone: tone_index};
    end
  end

  // Tone about to leave
  logic         pending;
  logic         pending_ready;
  logic         pending_first;
  logic [11:0]  pending_due;
  logic         leave;
  logic         taken_ready;
  logic [2:0]   read_delay;
  logic [191:0] llr_buffer;

  // Whether the head tone's LLRs are written is also registered, with the write of this cycle
  // let through, so that the table select stays out of the take.
  logic head_written;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_written <= 1'b0;
    end else if (allocate && allocate_slot == head.slot) begin
      head_written <= 1'b0;
    end else begin
      head_written <= ready[head.slot][head.tone]
                      || (llr_written && llr_slot == head.slot && llr_tone == head.tone);
    end
  end

  assign taken_ready = head_written && !slot_aborted[head.slot];
  assign leave = pending && now == pending_due;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending <= 1'b0;
      read_request <= 1'b0;
      read_delay <= '0;
      erasure_event <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      erasure_event <= 1'b0;
      abort_request <= 1'b0;
      if (take) begin
        pending <= 1'b1;
        read_request <= taken_ready;
        erasure_event <= !taken_ready;
        abort_request <= !taken_ready;
      end else begin
        if (leave) begin
          pending <= 1'b0;
        end
        if (read_accept) begin
          read_request <= 1'b0;
        end
      end
      read_delay <= {read_delay[1:0], read_request && read_accept};
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      pending_ready <= taken_ready;
      pending_first <= head.first;
      pending_due <= head.due;
      read_address <= 6'(head.slot) * 6'd12 + 6'(head.tone);
      abort_slot <= head.slot;
    end
    if (read_delay[2]) begin
      llr_buffer <= vector_word;
    end
  end

  // Output registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      llr_data <= '0;
    end else begin
      llr_valid <= leave;
      llr_first <= leave && pending_first;
      llr_data <= leave && pending_ready ? llr_buffer : '0;
    end
  end

endmodule
