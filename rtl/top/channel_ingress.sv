// Channel load port. The check stage applies the pairing rule of the two
// halves and the tone range of half 0, and the check and deal stages split
// the tone number into partition, local block and tone index. Every half 0
// takes a credit of its partition as it leaves the deal register, and
// ch_ready is only high while every partition has at least two free credits,
// so no accepted beat ever waits here. A beat at the pins in cycle 0 leaves
// the deal register in cycle 3, as a tone does.

module channel_ingress
  import rewa_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ready_rst_n,
  input  logic                  bist_hold,
  input  logic [8:0]            carrier_blocks,

  input  logic                  ch_valid,
  output logic                  ch_ready,
  input  logic [11:0]           ch_tone,
  input  logic                  ch_half,
  input  logic [191:0]          ch_data,

  input  logic [PARTITIONS-1:0] credit_return,

  output logic [PARTITIONS-1:0] deal_valid,
  output logic                  deal_half,
  output logic [5:0]            deal_block,
  output logic [3:0]            deal_index,
  output logic [191:0]          deal_data,

  output logic                  ch_error_event
);

  // Port registers
  logic         port_valid;
  logic         port_half;
  logic [11:0]  port_tone;
  logic [191:0] port_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ch_valid && ch_ready;
    end
  end

  // The data registers load every cycle, so each pin meets one flop
  always_ff @(posedge core_clk) begin
    port_half <= ch_half;
    port_tone <= ch_tone;
    port_data <= ch_data;
  end

  // Tone range
  logic [8:0]  carrier_blocks_q;
  logic [12:0] tone_limit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      carrier_blocks_q <= 9'(MAX_BLOCKS);
      tone_limit <= 13'(MAX_BLOCKS * TONES_PER_BLOCK);
    end else begin
      carrier_blocks_q <= carrier_blocks;
      tone_limit <= 13'({carrier_blocks_q, 3'b000}) + 13'({carrier_blocks_q, 2'b00});
    end
  end

  // Pairing of halves
  logic        load_open;
  logic [11:0] open_tone;
  logic        in_range;
  logic        half0_ok;
  logic        half1_ok;
  logic        pass;

  // Only a half 0 is checked against the range. A half 1 that matches the
  // open load is taken even after CARRIER_BLOCKS has dropped below its tone,
  // so that the load ends and its credit returns.
  assign in_range = ({1'b0, port_tone} < tone_limit);
  assign half0_ok = !port_half && in_range && !load_open;
  assign half1_ok = port_half && load_open && (port_tone == open_tone);
  assign pass = port_valid && !bist_hold && (half0_ok || half1_ok);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_open <= 1'b0;
    end else if (bist_hold) begin
      load_open <= 1'b0;
    end else if (pass) begin
      load_open <= !port_half;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pass && !port_half) begin
      open_tone <= port_tone;
    end
  end

  // Block, first part
  // With u = tone div 4 = 16h + l, the block u div 3 is 5h + (h + l) div 3 and
  // u mod 3 is (h + l) mod 3. The division is done here, and the deal stage
  // only adds 5h. 43 / 128 gives div 3 exactly for every sum below 128.
  logic [5:0]  quad_high;
  logic [6:0]  quad_sum;
  logic [13:0] sum_product;
  logic [4:0]  sum_third;
  logic [1:0]  sum_remainder;
  logic [8:0]  block_base;

  assign quad_high = port_tone[11:6];
  assign quad_sum = 7'(quad_high) + 7'(port_tone[5:2]);
  assign sum_product = 14'(quad_sum) * 14'd43;
  assign sum_third = 5'(sum_product >> 7);
  assign sum_remainder = 2'(quad_sum - 7'(3 * sum_third));
  assign block_base = 9'({quad_high, 2'b00}) + 9'(quad_high);

  // Check register
  logic         check_valid;
  logic         check_half;
  logic [8:0]   check_base;
  logic [4:0]   check_third;
  logic [1:0]   check_remainder;
  logic [1:0]   check_low;
  logic [191:0] check_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_valid <= 1'b0;
      ch_error_event <= 1'b0;
    end else begin
      check_valid <= pass;
      ch_error_event <= port_valid && !bist_hold && !half0_ok && !half1_ok;
    end
  end

  // The data registers load in every cycle, like the port registers, so
  // that neither the pairing logic nor the port valid reaches their enables.
  // The deal register takes them in the cycle after the port.
  always_ff @(posedge core_clk) begin
    check_half <= port_half;
    check_base <= block_base;
    check_third <= sum_third;
    check_remainder <= sum_remainder;
    check_low <= port_tone[1:0];
    check_data <= port_data;
  end

  // Block and tone index
  logic [8:0]  tone_block;
  logic [3:0]  tone_index;

  assign tone_block = check_base + 9'(check_third);
  assign tone_index = {check_remainder, check_low};

  // Deal register
  // deal_half has a reset because the credit take reads it beside deal_valid.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deal_valid <= '0;
      deal_half <= 1'b0;
    end else begin
      deal_valid <= check_valid ? PARTITIONS'(1) << tone_block[2:0] : '0;
      if (check_valid) begin
        deal_half <= check_half;
      end
    end
  end

  // The spine takes these only with a deal valid, so they load in every cycle
  // and check_valid does not reach their enables.
  always_ff @(posedge core_clk) begin
    deal_block <= tone_block[8:3];
    deal_index <= tone_index;
    deal_data <= check_data;
  end

  // Credit counters
  // A counter is kept as a thermometer code, bit k set while more than k
  // credits are free, so that a take and a return are shifts with no carry.
  // A half 0 takes its credit as it leaves the deal register.
  logic [PARTITIONS-1:0] credit_take;
  logic [CH_CREDITS-1:0] credits [PARTITIONS];
  logic [PARTITIONS-1:0] credits_low;

  assign credit_take = deal_half ? '0 : deal_valid;

  // Returns that arrive while BIST holds the ports are dropped, because the
  // partitions empty their load buffers when BIST starts.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || bist_hold) begin
        credits[p] <= '1;
      end else if (credit_take[p] && !credit_return[p]) begin
        credits[p] <= credits[p] >> 1;
      end else if (credit_return[p] && !credit_take[p]) begin
        credits[p] <= {credits[p][CH_CREDITS-2:0], 1'b1};
      end
    end

    assign credits_low[p] = credit_take[p] ? !credits[p][2] : !credits[p][1];
  end

  // Ready
  // Every partition must keep two free credits after the take now leaving,
  // because up to two more half 0 beats can be between the pins and the deal
  // register when ch_ready falls. The ready register takes the reset tap one
  // stage ahead of the rest of the ingress, so ch_ready rises in the first
  // cycle after the reset ends.
  always_ff @(posedge core_clk) begin
    ch_ready <= ready_rst_n && !bist_hold && (credits_low == '0);
  end

  // Credit bounds
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit_check
    always_ff @(posedge core_clk) begin
      if (core_rst_n && !bist_hold) begin
        assert (!(credit_take[p] && !credits[p][0]))
          else $error("channel credit of partition %0d taken while none is free", p);
        assert (!(credit_return[p] && !credit_take[p] && credits[p][CH_CREDITS-1]))
          else $error("channel credit of partition %0d returned above the limit", p);
      end
    end
  end

endmodule
