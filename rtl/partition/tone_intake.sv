// Block context of arriving tones. A tone with index 0, or of another block than the one being
// filled, or after a full block, opens the next of five rolling slots, which captures the block
// number and the settings. Each tone's received vector is written to the vector store when the
// store is free, and a quad becomes ready a fixed QUAD_DELAY cycles after its fourth tone.

module tone_intake #(
  parameter int QUAD_DELAY = 11
) (
  input  logic         clock,
  input  logic         reset_n,
  // tone from the port registers
  input  logic         tone_valid,
  input  logic [5:0]   tone_block,
  input  logic [3:0]   tone_index,
  input  logic [127:0] tone_data,
  // settings
  input  logic [15:0]  noise_var,
  input  logic [15:0]  refine_step,
  input  logic [15:0]  llr_scale,
  // aborts from release
  input  logic         abort_request,
  input  logic [2:0]   abort_slot,
  // vector store write
  output logic         write_request,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,
  input  logic         write_accept,
  // slot table
  output logic         allocate,
  output logic [2:0]   allocate_slot,
  output logic [2:0]   arrival_slot,
  output logic [47:0]  slot_blocks,
  output logic [7:0]   slot_valid,
  output logic [7:0]   slot_aborted,
  input  logic [2:0]   task_slot,
  output logic [15:0]  task_noise_var,
  output logic [15:0]  task_refine_step,
  output logic [15:0]  task_llr_scale,
  // ready quads
  output logic         quad_ready,
  output logic [2:0]   quad_ready_slot,
  output logic [1:0]   quad_ready_quad
);

  // Block being filled
  logic       filling;
  logic [5:0] filling_block;
  logic [3:0] filled_tones;
  logic       new_block;
  logic [2:0] next_slot;
  logic [2:0] current_slot;

  logic       open_next;

  // A flag kept beside the count says that the next tone opens a block whatever its number,
  // which keeps the count's compare out of the slot decode.
  assign new_block = tone_valid && (open_next || tone_index == 4'd0 || tone_block != filling_block);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      open_next <= 1'b1;
    end else if (new_block) begin
      open_next <= 1'b0;
    end else if (tone_valid) begin
      open_next <= filled_tones == 4'd11;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      filling <= 1'b0;
      filling_block <= '0;
      filled_tones <= '0;
      current_slot <= '0;
      next_slot <= '0;
    end else if (new_block) begin
      filling <= 1'b1;
      filling_block <= tone_block;
      filled_tones <= 4'd1;
      current_slot <= next_slot;
      next_slot <= next_slot == 3'd4 ? 3'd0 : next_slot + 3'd1;
    end else if (tone_valid) begin
      filled_tones <= filled_tones + 4'd1;
    end
  end

  assign allocate = new_block;
  assign allocate_slot = next_slot;

  // Slot table
  // Eight entries, of which five are used, so that every slot number reads a defined entry
  logic [5:0]  block_of [8];
  logic [15:0] settings_noise [8];
  logic [15:0] settings_step [8];
  logic [15:0] settings_scale [8];
  logic        cut_short;

  // A block that is left before its twelfth tone is aborted, so its tones leave as erasures.
  assign cut_short = new_block && filling && filled_tones != 4'd12;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_aborted <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (new_block && next_slot == 3'(s)) begin
          slot_valid[s] <= 1'b1;
          slot_aborted[s] <= 1'b0;
        end else if ((abort_request && abort_slot == 3'(s)) || (cut_short && current_slot == 3'(s))) begin
          slot_aborted[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 8; s++) begin
      if (new_block && next_slot == 3'(s)) begin
        block_of[s] <= tone_block;
        settings_noise[s] <= noise_var;
        settings_step[s] <= refine_step;
        settings_scale[s] <= llr_scale;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_blocks[6*s +: 6] = block_of[s];
    end
  end

  // Vector store write, held until the store takes it
  logic [2:0] tone_slot;
  logic [5:0] slot_base;

  assign tone_slot = new_block ? next_slot : current_slot;
  assign arrival_slot = tone_slot;
  assign slot_base = 6'(tone_slot) * 6'd12;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_request <= 1'b0;
    end else if (tone_valid) begin
      write_request <= 1'b1;
    end else if (write_accept) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (tone_valid) begin
      write_address <= slot_base + 6'(tone_index);
      write_data <= {128'd0, tone_data};
    end
  end

  // Quad readiness after a fixed delay, which covers the wait for the vector store. The
  // sequencer registers its choice of task, so the quad's pass one starts two cycles after this.
  logic [4:0] quad_delay;
  logic [2:0] pending_slot;
  logic [1:0] pending_quad;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      quad_delay <= '0;
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= quad_delay == 5'd1;
      if (tone_valid && tone_index[1:0] == 2'd3 && tone_index < 4'd12) begin
        quad_delay <= 5'(QUAD_DELAY - 1);
      end else if (quad_delay != '0) begin
        quad_delay <= quad_delay - 5'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (tone_valid) begin
      pending_slot <= tone_slot;
      pending_quad <= tone_index[3:2];
    end
    if (quad_delay == 5'd1) begin
      quad_ready_slot <= pending_slot;
      quad_ready_quad <= pending_quad;
    end
  end

  // Settings of the slot that the sequencer runs, registered: a task first reads them three
  // steps after it starts, and the last reads of the task before lie far from its end.
  always_ff @(posedge clock) begin
    task_noise_var <= settings_noise[task_slot];
    task_refine_step <= settings_step[task_slot];
    task_llr_scale <= settings_scale[task_slot];
  end

endmodule
