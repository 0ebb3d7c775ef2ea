// Tone port and dealer. The port register takes the pins, the accept stage
// applies the spacing rule and the wait for tone_first, and the deal stage
// counts tones within the symbol and assigns each one to a partition and a
// local block. A tone at the pins in cycle 0 leaves the deal register in cycle 3.

module tone_ingress
  import rewa_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  bist_hold,
  input  logic [8:0]            carrier_blocks,

  input  logic                  tone_valid,
  input  logic                  tone_first,
  input  logic [127:0]          tone_data,

  output logic [PARTITIONS-1:0] deal_valid,
  output logic                  deal_first,
  output logic [5:0]            deal_block,
  output logic [3:0]            deal_index,
  output logic [127:0]          deal_data,

  output logic                  spacing_error_event,
  output logic                  first_error_event,
  output logic                  dropped_tone_event,
  output logic                  waiting_for_first
);

  // Port registers
  logic         port_valid;
  logic         port_first;
  logic [127:0] port_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tone_valid;
    end
  end

  // The data registers load every cycle, so each pin meets one flop
  always_ff @(posedge core_clk) begin
    port_first <= tone_first;
    port_data <= tone_data;
  end

  // Spacing and wait for tone_first
  logic [3:0] gap_count;
  logic       spacing_ok;
  logic       accept;
  logic       pass;

  assign spacing_ok = (gap_count == 4'd0);
  assign accept = port_valid && !bist_hold && spacing_ok;
  assign pass = accept && (port_first || !waiting_for_first);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gap_count <= 4'd0;
    end else if (accept) begin
      gap_count <= 4'(TONE_SPACING - 1);
    end else if (!spacing_ok) begin
      gap_count <= gap_count - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiting_for_first <= 1'b1;
    end else if (bist_hold) begin
      waiting_for_first <= 1'b1;
    end else if (accept && port_first) begin
      waiting_for_first <= 1'b0;
    end
  end

  // Accept register
  logic         accept_valid;
  logic         accept_first;
  logic [127:0] accept_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accept_valid <= 1'b0;
      spacing_error_event <= 1'b0;
      dropped_tone_event <= 1'b0;
    end else begin
      accept_valid <= pass;
      spacing_error_event <= port_valid && !bist_hold && !spacing_ok;
      dropped_tone_event <= accept && waiting_for_first && !port_first;
    end
  end

  // The data registers load in every cycle, so that neither the accept logic
  // nor the port valid reaches their enables; every use is qualified by
  // accept_valid.
  always_ff @(posedge core_clk) begin
    accept_first <= port_first;
    accept_data <= port_data;
  end

  // Carrier size, sampled at tone_first
  // The last block number is kept rather than the size, so the wrap test
  // needs no adder.
  logic [8:0] carrier_last;
  logic [8:0] symbol_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      carrier_last <= 9'(MAX_BLOCKS - 1);
      symbol_last <= 9'(MAX_BLOCKS - 1);
    end else begin
      carrier_last <= (carrier_blocks == 9'd0) ? 9'd0 : carrier_blocks - 9'd1;
      if (accept_valid && accept_first) begin
        symbol_last <= carrier_last;
      end
    end
  end

  // Tone count within the symbol
  logic [3:0] count_index;
  logic [8:0] count_block;
  logic [3:0] tone_index;
  logic [8:0] tone_block;
  logic       index_at_last;
  logic       block_at_last;
  logic       last_index;

  logic [8:0] next_block;

  // The wrap tests and the next block number are registered from the count.
  // That is safe because the count changes only with a tone and the next tone
  // comes 16 cycles later. A tone with tone_first has index 0 and never ends a
  // block.
  always_ff @(posedge core_clk) begin
    index_at_last <= (count_index == 4'(TONES_PER_BLOCK - 1));
    block_at_last <= (count_block >= symbol_last);
    next_block <= count_block + 9'd1;
  end

  assign tone_index = accept_first ? 4'd0 : count_index;
  assign tone_block = accept_first ? 9'd0 : count_block;
  assign last_index = !accept_first && index_at_last;

  // The count is cleared while BIST holds the ports, so the tone_first that
  // follows is never taken for a misplaced one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_index <= 4'd0;
      count_block <= 9'd0;
    end else if (bist_hold) begin
      count_index <= 4'd0;
      count_block <= 9'd0;
    end else if (accept_valid) begin
      if (!last_index) begin
        count_index <= tone_index + 4'd1;
        count_block <= tone_block;
      end else if (!block_at_last) begin
        count_index <= 4'd0;
        count_block <= next_block;
      end else begin
        count_index <= 4'd0;
        count_block <= 9'd0;
      end
    end
  end

  // Deal register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deal_valid <= '0;
      first_error_event <= 1'b0;
    end else begin
      deal_valid <= accept_valid ? PARTITIONS'(1) << tone_block[2:0] : '0;
      first_error_event <= accept_valid && accept_first && ((count_index != 4'd0) || (count_block != 9'd0));
    end
  end

  // The spine takes these only with a deal valid, so they load in every cycle
  // and accept_valid does not reach their enables.
  always_ff @(posedge core_clk) begin
    deal_first <= accept_first;
    deal_block <= tone_block[8:3];
    deal_index <= tone_index;
    deal_data <= accept_data;
  end

endmodule
