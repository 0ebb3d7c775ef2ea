// One hardened partition of the equalizer: port registers, block context, channel loads, the
// three stores around the MAC array, refinement, fixed-latency release, the partition's
// registers and ring node, and the memory test. BIST owns the macros while it runs and holds
// the datapath in reset, as a core reset does.

module eq_partition
  import rewa_pkg::*;
  import partition_pkg::*;
#(
  parameter int MAC_COLUMNS = 4
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        tone_valid,
  input  logic                        tone_first,
  input  logic [5:0]                  tone_block,
  input  logic [3:0]                  tone_index,
  input  logic [127:0]                tone_data,
  input  logic                        ch_valid,
  input  logic                        ch_half,
  input  logic [5:0]                  ch_block,
  input  logic [3:0]                  ch_index,
  input  logic [191:0]                ch_data,
  output logic                        ch_credit,
  output logic                        llr_valid,
  output logic                        llr_first,
  output logic [191:0]                llr_data,
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [8:0]                  bist_fail,
  input  logic                        scan_cg_force,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  if (MAC_COLUMNS != 2 && MAC_COLUMNS != 4) begin : g_columns_check
    $error("eq_partition supports MAC_COLUMNS of 2 or 4");
  end

  // Reset and test controls at the pins
  logic core_reset_n;
  logic ring_reset_n;
  logic bist_start_pin;
  logic gate_force_pin;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    bist_start_pin <= bist_start;
    gate_force_pin <= scan_cg_force;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Memory test, and the datapath reset that it shares with the core reset
  logic        bist_active;
  logic        bist_channel_enable;
  logic        bist_store_enable;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic [767:0] channel_bist_data;
  logic [255:0] vector_bist_data;
  logic [511:0] inverse_bist_data;

  mbist_engine u_mbist (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .start             (bist_start_pin),
    .active            (bist_active),
    .done              (bist_done),
    .fail              (bist_fail),
    .channel_enable    (bist_channel_enable),
    .store_enable      (bist_store_enable),
    .write             (bist_write),
    .address           (bist_address),
    .data_bit          (bist_data),
    .channel_read_data (channel_bist_data),
    .store_read_data   ({inverse_bist_data, vector_bist_data})
  );

  logic reset_n;
  logic clock_force;

  always_ff @(posedge core_clk) begin
    reset_n <= core_reset_n && !bist_active && !bist_start_pin;
  end

  assign clock_force = !reset_n || bist_active || gate_force_pin;

  // Tone port registers; no tone is taken in reset or while BIST runs
  logic         tone_valid_q;
  logic         tone_first_q;
  logic [5:0]   tone_block_q;
  logic [3:0]   tone_index_q;
  logic [127:0] tone_data_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tone_valid_q <= 1'b0;
    end else begin
      tone_valid_q <= tone_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tone_first_q <= tone_first;
    tone_block_q <= tone_block;
    tone_index_q <= tone_index;
    tone_data_q <= tone_data;
  end

  // Channel port registers
  logic         ch_valid_q;
  logic         ch_half_q;
  logic [5:0]   ch_block_q;
  logic [3:0]   ch_index_q;
  logic [191:0] ch_data_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ch_valid_q <= 1'b0;
    end else begin
      ch_valid_q <= ch_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ch_half_q <= ch_half;
    ch_block_q <= ch_block;
    ch_index_q <= ch_index;
    ch_data_q <= ch_data;
  end

  // Registers and ring node
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        reg_error;
  logic        erasure_event;
  logic        held_load_event;
  logic [15:0] noise_var;
  logic [15:0] refine_step;
  logic [15:0] llr_scale;

  ring_node #(.PARTITION(1'b1)) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_return_valid (1'b0),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_error         (reg_error)
  );

  partition_registers u_registers (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_error       (reg_error),
    .erasure_event   (erasure_event),
    .tone_event      (tone_valid_q),
    .held_load_event (held_load_event),
    .noise_var       (noise_var),
    .refine_step     (refine_step),
    .llr_scale       (llr_scale)
  );

  // Block context
  logic         abort_request;
  logic [2:0]   abort_slot;
  logic         intake_request;
  logic [5:0]   intake_address;
  logic [255:0] intake_data;
  logic         intake_accept;
  logic         allocate;
  logic [2:0]   allocate_slot;
  logic [2:0]   arrival_slot;
  logic [47:0]  slot_blocks;
  logic [7:0]   slot_valid;
  logic [7:0]   slot_aborted;
  logic [2:0]   task_slot;
  logic [15:0]  task_noise_var;
  logic [15:0]  task_refine_step;
  logic [15:0]  task_llr_scale;
  logic         quad_ready;
  logic [2:0]   quad_ready_slot;
  logic [1:0]   quad_ready_quad;

  tone_intake u_intake (
    .clock            (core_clk),
    .reset_n          (reset_n),
    .tone_valid       (tone_valid_q),
    .tone_block       (tone_block_q),
    .tone_index       (tone_index_q),
    .tone_data        (tone_data_q),
    .noise_var        (noise_var),
    .refine_step      (refine_step),
    .llr_scale        (llr_scale),
    .abort_request    (abort_request),
    .abort_slot       (abort_slot),
    .write_request    (intake_request),
    .write_address    (intake_address),
    .write_data       (intake_data),
    .write_accept     (intake_accept),
    .allocate         (allocate),
    .allocate_slot    (allocate_slot),
    .arrival_slot     (arrival_slot),
    .slot_blocks      (slot_blocks),
    .slot_valid       (slot_valid),
    .slot_aborted     (slot_aborted),
    .task_slot        (task_slot),
    .task_noise_var   (task_noise_var),
    .task_refine_step (task_refine_step),
    .task_llr_scale   (task_llr_scale),
    .quad_ready       (quad_ready),
    .quad_ready_slot  (quad_ready_slot),
    .quad_ready_quad  (quad_ready_quad)
  );

  // Sequencer
  lane_instruction_t instruction;
  logic              sequencer_channel_request;
  logic              sequencer_channel_bank;
  logic [7:0]        sequencer_channel_address;
  logic              sequencer_vector_request;
  logic              sequencer_vector_write;
  logic [5:0]        sequencer_vector_address;
  logic              sequencer_inverse_request;
  logic [5:0]        sequencer_inverse_address;
  logic              task_bank;
  logic [7:0]        task_word;
  logic              refine_clear;
  logic              refine_finish;
  logic              lanes_active;
  logic              task_live;
  logic              pass_two_read;
  logic              llr_written;
  logic [2:0]        event_slot;
  logic [3:0]        event_tone;
  logic              loads_waiting;
  logic [14:0]       pass_one_loads;

  tone_sequencer #(.MAC_COLUMNS(MAC_COLUMNS)) u_sequencer (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .quad_ready      (quad_ready),
    .quad_ready_slot (quad_ready_slot),
    .quad_ready_quad (quad_ready_quad),
    .allocate        (allocate),
    .allocate_slot   (allocate_slot),
    .slot_blocks     (slot_blocks),
    .slot_valid      (slot_valid),
    .slot_aborted    (slot_aborted),
    .loads_waiting   (loads_waiting),
    .pass_one_loads  (pass_one_loads),
    .instruction     (instruction),
    .channel_request (sequencer_channel_request),
    .channel_bank    (sequencer_channel_bank),
    .channel_address (sequencer_channel_address),
    .vector_request  (sequencer_vector_request),
    .vector_write    (sequencer_vector_write),
    .vector_address  (sequencer_vector_address),
    .inverse_request (sequencer_inverse_request),
    .inverse_address (sequencer_inverse_address),
    .task_slot       (task_slot),
    .task_bank       (task_bank),
    .task_word       (task_word),
    .refine_clear    (refine_clear),
    .refine_finish   (refine_finish),
    .lanes_active    (lanes_active),
    .task_live       (task_live),
    .pass_two_read   (pass_two_read),
    .llr_written     (llr_written),
    .event_slot      (event_slot),
    .event_tone      (event_tone)
  );

  // MAC array
  logic [383:0] channel_word;
  logic [255:0] vector_word;
  logic         error_valid;
  logic [1:0]   error_antenna;
  logic [35:0]  error_value;
  logic [31:0]  error_decision;
  logic [511:0] lane_inverse_data;
  logic [255:0] lane_vector_data;

  mac_array #(.MAC_COLUMNS(MAC_COLUMNS)) u_array (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .active         (lanes_active),
    .clock_force    (clock_force),
    .test_enable    (scan_en),
    .instruction    (instruction),
    .channel_word   (channel_word),
    .vector_word    (vector_word),
    .noise_var      (task_noise_var),
    .llr_scale      (task_llr_scale),
    .error_valid    (error_valid),
    .error_antenna  (error_antenna),
    .error_value    (error_value),
    .error_decision (error_decision),
    .inverse_data   (lane_inverse_data),
    .vector_data    (lane_vector_data)
  );

  // Refinement. Its store accesses stop when the block of the running refinement is aborted,
  // so that a held load written at the abort is not overwritten by the write-back.
  logic         refine_request;
  logic         refine_live_request;
  logic         refine_write;
  logic         refine_bank;
  logic [7:0]   refine_address;
  logic [383:0] refine_data;

  refine_unit u_refine (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .clock_force        (clock_force),
    .test_enable        (scan_en),
    .clear              (refine_clear),
    .finish             (refine_finish),
    .refine_step        (task_refine_step),
    .task_bank          (task_bank),
    .task_word          (task_word),
    .error_valid        (error_valid),
    .error_antenna      (error_antenna),
    .error_value        (error_value),
    .error_decision     (error_decision),
    .channel_word       (channel_word),
    .channel_request    (refine_request),
    .channel_write      (refine_write),
    .channel_bank       (refine_bank),
    .channel_address    (refine_address),
    .channel_write_data (refine_data)
  );

  assign refine_live_request = refine_request && task_live;

  // Channel loads
  logic         load_request;
  logic         load_bank;
  logic [7:0]   load_address;
  logic [383:0] load_data;
  logic         load_accept;

  load_buffer u_loads (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .beat_valid      (ch_valid_q),
    .beat_half       (ch_half_q),
    .beat_block      (ch_block_q),
    .beat_index      (ch_index_q),
    .beat_data       (ch_data_q),
    .slot_blocks     (slot_blocks),
    .slot_valid      (slot_valid),
    .slot_aborted    (slot_aborted),
    .allocate        (allocate),
    .allocate_slot   (allocate_slot),
    .tone_valid      (tone_valid_q),
    .tone_slot       (arrival_slot),
    .tone_index      (tone_index_q),
    .pass_two_read   (pass_two_read),
    .pass_two_slot   (event_slot),
    .pass_two_tone   (event_tone),
    .write_request   (load_request),
    .write_bank      (load_bank),
    .write_address   (load_address),
    .write_data      (load_data),
    .write_accept    (load_accept),
    .loads_waiting   (loads_waiting),
    .pass_one_blocked (pass_one_loads),
    .ch_credit       (ch_credit),
    .held_load_event (held_load_event)
  );

  // Stores
  channel_store u_channel_store (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .clock_force       (clock_force),
    .test_enable       (scan_en),
    .sequencer_request (sequencer_channel_request),
    .sequencer_bank    (sequencer_channel_bank),
    .sequencer_address (sequencer_channel_address),
    .refine_request    (refine_live_request),
    .refine_write      (refine_write),
    .refine_bank       (refine_bank),
    .refine_address    (refine_address),
    .refine_data       (refine_data),
    .load_request      (load_request),
    .load_bank         (load_bank),
    .load_address      (load_address),
    .load_data         (load_data),
    .load_accept       (load_accept),
    .channel_word      (channel_word),
    .bist_active       (bist_active),
    .bist_enable       (bist_channel_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_read_data    (channel_bist_data)
  );

  logic         release_request;
  logic [5:0]   release_address;
  logic         release_accept;

  vector_store u_vector_store (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .clock_force       (clock_force),
    .test_enable       (scan_en),
    .sequencer_request (sequencer_vector_request),
    .sequencer_write   (sequencer_vector_write),
    .sequencer_address (sequencer_vector_address),
    .lane_data         (lane_vector_data),
    .intake_request    (intake_request),
    .intake_address    (intake_address),
    .intake_data       (intake_data),
    .intake_accept     (intake_accept),
    .release_request   (release_request),
    .release_address   (release_address),
    .release_accept    (release_accept),
    .vector_word       (vector_word),
    .bist_active       (bist_active),
    .bist_enable       (bist_store_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address[5:0]),
    .bist_data         (bist_data),
    .bist_read_data    (vector_bist_data)
  );

  inverse_store u_inverse_store (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .clock_force       (clock_force),
    .test_enable       (scan_en),
    .sequencer_request (sequencer_inverse_request),
    .sequencer_address (sequencer_inverse_address),
    .lane_data         (lane_inverse_data),
    .bist_active       (bist_active),
    .bist_enable       (bist_store_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address[5:0]),
    .bist_data         (bist_data),
    .bist_read_data    (inverse_bist_data)
  );

  // Release
  llr_release #(.PART_LATENCY(PART_LATENCY)) u_release (
    .clock         (core_clk),
    .reset_n       (reset_n),
    .tone_valid    (tone_valid_q),
    .tone_first    (tone_first_q),
    .tone_slot     (arrival_slot),
    .tone_index    (tone_index_q),
    .allocate      (allocate),
    .allocate_slot (allocate_slot),
    .slot_aborted  (slot_aborted),
    .llr_written   (llr_written),
    .llr_slot      (event_slot),
    .llr_tone      (event_tone),
    .read_request  (release_request),
    .read_address  (release_address),
    .read_accept   (release_accept),
    .vector_word   (vector_word[191:0]),
    .llr_valid     (llr_valid),
    .llr_first     (llr_first),
    .llr_data      (llr_data),
    .erasure_event (erasure_event),
    .abort_request (abort_request),
    .abort_slot    (abort_slot)
  );

  // Scan chains are stitched after placement; until then their outputs are tied low.
  logic unused_scan;

  assign unused_scan = ^{scan_in, test_mode};
  assign scan_out = '0;

endmodule
