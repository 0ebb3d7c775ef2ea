// Fixed-latency release. Every arriving tone is written into a delay line that shifts once every
// 16 cycles, together with its cycle within those 16, so that it is taken exactly sixteen cycles
// before its LLRs must leave. Tones are at least 16 cycles apart, so a stage never holds more than
// one, and every tone in flight has its stage however many there are. At the take, a tone whose
// pass two has written its LLRs is read from the vector store, else it leaves as an erasure and
// its block is aborted.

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

  // Delay line size
  // A tone is written one cycle after it arrives and compared one cycle before its take, which is
  // PART_LATENCY - 1 - LEAD cycles after its arrival.
  localparam int COMPARE_DELAY = PART_LATENCY - LEAD - 3;
  localparam int STAGES = COMPARE_DELAY / 16 + 2;
  localparam int SWITCH_PHASE = COMPARE_DELAY % 16;
  localparam int FILL_BITS = $clog2(STAGES);
  localparam logic [5:0] EMPTY = 6'd63;

  if (SWITCH_PHASE == 0) begin : g_latency_check
    $error("llr_release needs PART_LATENCY - LEAD - 3 to be no multiple of 16");
  end

  typedef struct packed {
    logic [3:0] phase;
    logic       first;
    logic [5:0] address;
  } entry_t;

  // Cycle within the stage
  logic [3:0] phase;
  logic       shift;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign shift = phase == 4'd15;

  // Arrival register
  logic       arrival_valid;
  logic       arrival_first;
  logic [2:0] arrival_slot;
  logic [3:0] arrival_tone;
  entry_t     arrival;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= tone_valid;
    end
  end

  always_ff @(posedge clock) begin
    arrival_first <= tone_first;
    arrival_slot <= tone_slot;
    arrival_tone <= tone_index;
  end

  assign arrival = '{phase: phase, first: arrival_first,
                     address: 6'(arrival_slot) * 6'd12 + 6'(arrival_tone)};

  // Delay line
  // A tone written in the shift cycle goes straight to stage 1, because stage 0 moves on then.
  entry_t delay_line [STAGES];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      delay_line[0] <= '{phase: 4'd0, first: 1'b0, address: EMPTY};
    end else if (shift) begin
      delay_line[0] <= '{phase: 4'd0, first: 1'b0, address: EMPTY};
      delay_line[1] <= arrival_valid ? arrival : delay_line[0];
      for (int i = 2; i < STAGES; i++) begin
        delay_line[i] <= delay_line[i-1];
      end
    end else if (arrival_valid) begin
      delay_line[0] <= arrival;
    end
  end

  // The later stages are not reset, so the compare waits until stage 0 of the reset has reached
  // the stage it reads.
  logic [FILL_BITS-1:0] fill;
  logic                 armed;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fill <= '0;
      armed <= 1'b0;
    end else begin
      if (shift && fill != FILL_BITS'(STAGES - 2)) begin
        fill <= fill + 1'b1;
      end
      if (fill == FILL_BITS'(STAGES - 2) && phase == 4'(SWITCH_PHASE - 1)) begin
        armed <= 1'b1;
      end
    end
  end

  // Take compare
  // The compare reads the next to last stage from SWITCH_PHASE to the shift and the last stage
  // before. That stage is registered a cycle ahead, with its slot and tone decoded, so that the
  // compare and the table lookups start from flops.
  entry_t     upcoming;
  entry_t     candidate;
  logic [2:0] candidate_slot;
  logic [3:0] candidate_tone;
  logic       match;

  assign upcoming = shift || phase >= 4'(SWITCH_PHASE - 1) ? delay_line[STAGES-2]
                                                             : delay_line[STAGES-1];

  always_ff @(posedge clock) begin
    candidate <= upcoming;
    candidate_slot <= 3'(upcoming.address / 6'd12);
    candidate_tone <= 4'(upcoming.address % 6'd12);
  end

  assign match = armed && candidate.address != EMPTY && candidate.phase == phase - 4'(SWITCH_PHASE);

  // LLRs written, per vector store word
  logic [59:0] ready;
  logic [63:0] ready_word;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready <= '0;
    end else begin
      for (int i = 0; i < 60; i++) begin
        if (allocate && allocate_slot == 3'(i / 12)) begin
          ready[i] <= 1'b0;
        end else if (llr_written && llr_slot == 3'(i / 12) && llr_tone == 4'(i % 12)) begin
          ready[i] <= 1'b1;
        end
      end
    end
  end

  assign ready_word = {4'd0, ready};

  // Whether the candidate's LLRs are written is registered, with the write of this cycle let
  // through, so that the table select stays out of the take.
  logic written;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      written <= 1'b0;
    end else if (allocate && allocate_slot == candidate_slot) begin
      written <= 1'b0;
    end else begin
      written <= ready_word[candidate.address]
                 || (llr_written && llr_slot == candidate_slot && llr_tone == candidate_tone);
    end
  end

  // Take register
  logic       take;
  logic       take_first;
  logic [5:0] take_address;
  logic [2:0] take_slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      take <= 1'b0;
    end else begin
      take <= match;
    end
  end

  always_ff @(posedge clock) begin
    if (match) begin
      take_first <= candidate.first;
      take_address <= candidate.address;
      take_slot <= candidate_slot;
    end
  end

  // Tone about to leave
  localparam int LEAD_BITS = $clog2(LEAD);

  logic                 pending;
  logic [LEAD_BITS-1:0] remaining;
  logic                 pending_ready;
  logic                 pending_first;
  logic                 leave;
  logic                 taken_ready;
  logic [2:0]           read_delay;
  logic [191:0]         llr_buffer;

  assign taken_ready = written && !slot_aborted[take_slot];
  assign leave = pending && remaining == '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending <= 1'b0;
      remaining <= '0;
      read_request <= 1'b0;
      read_delay <= '0;
      erasure_event <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      erasure_event <= 1'b0;
      abort_request <= 1'b0;
      if (take) begin
        pending <= 1'b1;
        remaining <= LEAD_BITS'(LEAD - 1);
        read_request <= taken_ready;
        erasure_event <= !taken_ready;
        abort_request <= !taken_ready;
      end else begin
        if (leave) begin
          pending <= 1'b0;
        end else if (pending) begin
          remaining <= remaining - 1'b1;
        end
        if (read_accept) begin
          read_request <= 1'b0;
        end
      end
      read_delay <= {read_delay[1:0], read_request && read_accept};
    end
  end

  // The take fields hold until the next match, at least fifteen cycles on, which outlasts the read.
  assign read_address = take_address;
  assign abort_slot = take_slot;

  always_ff @(posedge clock) begin
    if (take) begin
      pending_ready <= taken_ready;
      pending_first <= take_first;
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
