// Rewa-EQ top level. Tones and channel loads enter on the west edge, are
// dealt by resource block to the eight partitions and travel east along four
// spine stages. LLR words travel east from the emitting partition's column to
// the output, so every tone passes the same number of stages. The ring, TAP,
// BIST control and reset distribution sit beside the spine.

module rewa_eq
  import rewa_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   tone_valid,
  input  logic                   tone_first,
  input  logic [127:0]           tone_data,

  input  logic                   ch_valid,
  output logic                   ch_ready,
  input  logic [11:0]            ch_tone,
  input  logic                   ch_half,
  input  logic [191:0]           ch_data,

  output logic                   llr_valid,
  output logic                   llr_first,
  output logic [191:0]           llr_data,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  input  logic                   tck,
  // The TAP takes trst_n as an asynchronous reset and the BIST result flags
  // as a synchronous one in TCK, both on purpose.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   trst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int FAIL_BITS = 9 * PARTITIONS;

  // Reset and BIST distribution
  logic                     tone_rst_n;
  logic                     channel_rst_n;
  logic                     channel_ready_rst_n;
  logic [SPINE_COLUMNS-1:0] spine_rst_n;
  logic                     egress_rst_n;
  logic                     registers_rst_n;
  logic                     mbist_rst_n;
  logic                     node_core_rst_n;
  logic [PARTITIONS-1:0]    partition_core_rst_n;
  logic                     node_ring_rst_n;
  logic                     ring_out_rst_n;
  logic [PARTITIONS-1:0]    partition_ring_rst_n;

  logic                     bist_start;
  logic                     bist_running;
  logic                     bist_hold;
  logic [PARTITIONS-1:0]    partition_bist_start;
  logic [PARTITIONS-1:0]    partition_bist_done;
  logic [FAIL_BITS-1:0]     partition_bist_fail;
  logic [PARTITIONS-1:0]    bist_done;
  logic [FAIL_BITS-1:0]     bist_fail;

  reset_control u_reset_control (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .tone_rst_n           (tone_rst_n),
    .channel_rst_n        (channel_rst_n),
    .channel_ready_rst_n  (channel_ready_rst_n),
    .spine_rst_n          (spine_rst_n),
    .egress_rst_n         (egress_rst_n),
    .registers_rst_n      (registers_rst_n),
    .mbist_rst_n          (mbist_rst_n),
    .node_core_rst_n      (node_core_rst_n),
    .partition_core_rst_n (partition_core_rst_n),
    .node_ring_rst_n      (node_ring_rst_n),
    .ring_out_rst_n       (ring_out_rst_n),
    .partition_ring_rst_n (partition_ring_rst_n),
    .bist_start           (bist_start),
    .bist_running         (bist_running),
    .partition_bist_start (partition_bist_start),
    .bist_hold            (bist_hold),
    .partition_bist_done  (partition_bist_done),
    .partition_bist_fail  (partition_bist_fail),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // Top registers and ring node
  logic        reg_request;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        reg_error;

  logic        spacing_error_event;
  logic        first_error_event;
  logic        ch_error_event;
  logic        dropped_tone_event;
  logic        waiting_for_first;
  logic [8:0]  carrier_blocks;

  logic [PARTITIONS:0] ring_valid;
  logic [15:0]         ring_data [PARTITIONS+1];

  ring_node #(
    .PARTITION (1'b0)
  ) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (node_ring_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (node_core_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_data     (ring_data[0]),
    .ring_return_valid (ring_out_valid),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_error         (reg_error)
  );

  top_registers u_top_registers (
    .core_clk            (core_clk),
    .core_rst_n          (registers_rst_n),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_data       (reg_read_data),
    .reg_error           (reg_error),
    .spacing_error_event (spacing_error_event),
    .first_error_event   (first_error_event),
    .ch_error_event      (ch_error_event),
    .dropped_tone_event  (dropped_tone_event),
    .bist_running        (bist_running),
    .waiting_for_first   (waiting_for_first),
    .carrier_blocks      (carrier_blocks)
  );

  // Ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_out_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_valid[PARTITIONS];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data[PARTITIONS];
  end

  // TAP and BIST control
  logic        mbist_start;
  logic        scan_cg_force;
  logic [79:0] mbist_status;

  tap_controller u_tap_controller (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_start   (mbist_start),
    .scan_cg_force (scan_cg_force),
    .mbist_status  (mbist_status)
  );

  mbist_control u_mbist_control (
    .core_clk     (core_clk),
    .core_rst_n   (mbist_rst_n),
    .tck          (tck),
    .trst_n       (trst_n),
    .mbist_start  (mbist_start),
    .bist_start   (bist_start),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .mbist_status (mbist_status)
  );

  // Ingress
  logic [PARTITIONS-1:0] tone_deal_valid;
  logic                  tone_deal_first;
  logic [5:0]            tone_deal_block;
  logic [3:0]            tone_deal_index;
  logic [127:0]          tone_deal_data;

  logic [PARTITIONS-1:0] ch_deal_valid;
  logic                  ch_deal_half;
  logic [5:0]            ch_deal_block;
  logic [3:0]            ch_deal_index;
  logic [191:0]          ch_deal_data;

  logic [PARTITIONS-1:0] credit_return;

  tone_ingress u_tone_ingress (
    .core_clk            (core_clk),
    .core_rst_n          (tone_rst_n),
    .bist_hold           (bist_hold),
    .carrier_blocks      (carrier_blocks),
    .tone_valid          (tone_valid),
    .tone_first          (tone_first),
    .tone_data           (tone_data),
    .deal_valid          (tone_deal_valid),
    .deal_first          (tone_deal_first),
    .deal_block          (tone_deal_block),
    .deal_index          (tone_deal_index),
    .deal_data           (tone_deal_data),
    .spacing_error_event (spacing_error_event),
    .first_error_event   (first_error_event),
    .dropped_tone_event  (dropped_tone_event),
    .waiting_for_first   (waiting_for_first)
  );

  channel_ingress u_channel_ingress (
    .core_clk       (core_clk),
    .core_rst_n     (channel_rst_n),
    .ready_rst_n    (channel_ready_rst_n),
    .bist_hold      (bist_hold),
    .carrier_blocks (carrier_blocks),
    .ch_valid       (ch_valid),
    .ch_ready       (ch_ready),
    .ch_tone        (ch_tone),
    .ch_half        (ch_half),
    .ch_data        (ch_data),
    .credit_return  (credit_return),
    .deal_valid     (ch_deal_valid),
    .deal_half      (ch_deal_half),
    .deal_block     (ch_deal_block),
    .deal_index     (ch_deal_index),
    .deal_data      (ch_deal_data),
    .ch_error_event (ch_error_event)
  );

  // Spine buses, index c is the input of stage c and c + 1 its output
  logic [PARTITIONS-1:0] spine_tone_valid [SPINE_COLUMNS+1];
  logic                  spine_tone_first [SPINE_COLUMNS+1];
  logic [5:0]            spine_tone_block [SPINE_COLUMNS+1];
  logic [3:0]            spine_tone_index [SPINE_COLUMNS+1];
  logic [127:0]          spine_tone_data  [SPINE_COLUMNS+1];

  logic [PARTITIONS-1:0] spine_ch_valid [SPINE_COLUMNS+1];
  logic                  spine_ch_half  [SPINE_COLUMNS+1];
  logic [5:0]            spine_ch_block [SPINE_COLUMNS+1];
  logic [3:0]            spine_ch_index [SPINE_COLUMNS+1];
  logic [191:0]          spine_ch_data  [SPINE_COLUMNS+1];

  logic                  spine_llr_valid [SPINE_COLUMNS+1];
  logic                  spine_llr_first [SPINE_COLUMNS+1];
  logic [191:0]          spine_llr_data  [SPINE_COLUMNS+1];

  // Index c is the output of stage c towards the west
  logic [PARTITIONS-1:0] spine_credit [SPINE_COLUMNS+1];

  assign spine_tone_valid[0] = tone_deal_valid;
  assign spine_tone_first[0] = tone_deal_first;
  assign spine_tone_block[0] = tone_deal_block;
  assign spine_tone_index[0] = tone_deal_index;
  assign spine_tone_data[0] = tone_deal_data;

  assign spine_ch_valid[0] = ch_deal_valid;
  assign spine_ch_half[0] = ch_deal_half;
  assign spine_ch_block[0] = ch_deal_block;
  assign spine_ch_index[0] = ch_deal_index;
  assign spine_ch_data[0] = ch_deal_data;

  assign spine_llr_valid[0] = 1'b0;
  assign spine_llr_first[0] = 1'b0;
  assign spine_llr_data[0] = '0;

  assign spine_credit[SPINE_COLUMNS] = '0;
  assign credit_return = spine_credit[0];

  // Partition outputs
  logic [PARTITIONS-1:0] part_llr_valid;
  logic [PARTITIONS-1:0] part_llr_first;
  logic [191:0]          part_llr_data [PARTITIONS];
  logic [PARTITIONS-1:0] part_ch_credit;

  // Spine stages
  spine_stage #(
    .COLUMN (0)
  ) u_spine_stage_0 (
    .core_clk        (core_clk),
    .core_rst_n      (spine_rst_n[0]),
    .tone_valid_in   (spine_tone_valid[0]),
    .tone_first_in   (spine_tone_first[0]),
    .tone_block_in   (spine_tone_block[0]),
    .tone_index_in   (spine_tone_index[0]),
    .tone_data_in    (spine_tone_data[0]),
    .tone_valid_out  (spine_tone_valid[1]),
    .tone_first_out  (spine_tone_first[1]),
    .tone_block_out  (spine_tone_block[1]),
    .tone_index_out  (spine_tone_index[1]),
    .tone_data_out   (spine_tone_data[1]),
    .ch_valid_in     (spine_ch_valid[0]),
    .ch_half_in      (spine_ch_half[0]),
    .ch_block_in     (spine_ch_block[0]),
    .ch_index_in     (spine_ch_index[0]),
    .ch_data_in      (spine_ch_data[0]),
    .ch_valid_out    (spine_ch_valid[1]),
    .ch_half_out     (spine_ch_half[1]),
    .ch_block_out    (spine_ch_block[1]),
    .ch_index_out    (spine_ch_index[1]),
    .ch_data_out     (spine_ch_data[1]),
    .llr_west_valid  (spine_llr_valid[0]),
    .llr_west_first  (spine_llr_first[0]),
    .llr_west_data   (spine_llr_data[0]),
    .llr_north_valid (part_llr_valid[0]),
    .llr_north_first (part_llr_first[0]),
    .llr_north_data  (part_llr_data[0]),
    .llr_south_valid (part_llr_valid[1]),
    .llr_south_first (part_llr_first[1]),
    .llr_south_data  (part_llr_data[1]),
    .llr_valid_out   (spine_llr_valid[1]),
    .llr_first_out   (spine_llr_first[1]),
    .llr_data_out    (spine_llr_data[1]),
    .credit_east     (spine_credit[1]),
    .credit_north    (part_ch_credit[0]),
    .credit_south    (part_ch_credit[1]),
    .credit_west     (spine_credit[0])
  );

  spine_stage #(
    .COLUMN (1)
  ) u_spine_stage_1 (
    .core_clk        (core_clk),
    .core_rst_n      (spine_rst_n[1]),
    .tone_valid_in   (spine_tone_valid[1]),
    .tone_first_in   (spine_tone_first[1]),
    .tone_block_in   (spine_tone_block[1]),
    .tone_index_in   (spine_tone_index[1]),
    .tone_data_in    (spine_tone_data[1]),
    .tone_valid_out  (spine_tone_valid[2]),
    .tone_first_out  (spine_tone_first[2]),
    .tone_block_out  (spine_tone_block[2]),
    .tone_index_out  (spine_tone_index[2]),
    .tone_data_out   (spine_tone_data[2]),
    .ch_valid_in     (spine_ch_valid[1]),
    .ch_half_in      (spine_ch_half[1]),
    .ch_block_in     (spine_ch_block[1]),
    .ch_index_in     (spine_ch_index[1]),
    .ch_data_in      (spine_ch_data[1]),
    .ch_valid_out    (spine_ch_valid[2]),
    .ch_half_out     (spine_ch_half[2]),
    .ch_block_out    (spine_ch_block[2]),
    .ch_index_out    (spine_ch_index[2]),
    .ch_data_out     (spine_ch_data[2]),
    .llr_west_valid  (spine_llr_valid[1]),
    .llr_west_first  (spine_llr_first[1]),
    .llr_west_data   (spine_llr_data[1]),
    .llr_north_valid (part_llr_valid[2]),
    .llr_north_first (part_llr_first[2]),
    .llr_north_data  (part_llr_data[2]),
    .llr_south_valid (part_llr_valid[3]),
    .llr_south_first (part_llr_first[3]),
    .llr_south_data  (part_llr_data[3]),
    .llr_valid_out   (spine_llr_valid[2]),
    .llr_first_out   (spine_llr_first[2]),
    .llr_data_out    (spine_llr_data[2]),
    .credit_east     (spine_credit[2]),
    .credit_north    (part_ch_credit[2]),
    .credit_south    (part_ch_credit[3]),
    .credit_west     (spine_credit[1])
  );

  spine_stage #(
    .COLUMN (2)
  ) u_spine_stage_2 (
    .core_clk        (core_clk),
    .core_rst_n      (spine_rst_n[2]),
    .tone_valid_in   (spine_tone_valid[2]),
    .tone_first_in   (spine_tone_first[2]),
    .tone_block_in   (spine_tone_block[2]),
    .tone_index_in   (spine_tone_index[2]),
    .tone_data_in    (spine_tone_data[2]),
    .tone_valid_out  (spine_tone_valid[3]),
    .tone_first_out  (spine_tone_first[3]),
    .tone_block_out  (spine_tone_block[3]),
    .tone_index_out  (spine_tone_index[3]),
    .tone_data_out   (spine_tone_data[3]),
    .ch_valid_in     (spine_ch_valid[2]),
    .ch_half_in      (spine_ch_half[2]),
    .ch_block_in     (spine_ch_block[2]),
    .ch_index_in     (spine_ch_index[2]),
    .ch_data_in      (spine_ch_data[2]),
    .ch_valid_out    (spine_ch_valid[3]),
    .ch_half_out     (spine_ch_half[3]),
    .ch_block_out    (spine_ch_block[3]),
    .ch_index_out    (spine_ch_index[3]),
    .ch_data_out     (spine_ch_data[3]),
    .llr_west_valid  (spine_llr_valid[2]),
    .llr_west_first  (spine_llr_first[2]),
    .llr_west_data   (spine_llr_data[2]),
    .llr_north_valid (part_llr_valid[4]),
    .llr_north_first (part_llr_first[4]),
    .llr_north_data  (part_llr_data[4]),
    .llr_south_valid (part_llr_valid[5]),
    .llr_south_first (part_llr_first[5]),
    .llr_south_data  (part_llr_data[5]),
    .llr_valid_out   (spine_llr_valid[3]),
    .llr_first_out   (spine_llr_first[3]),
    .llr_data_out    (spine_llr_data[3]),
    .credit_east     (spine_credit[3]),
    .credit_north    (part_ch_credit[4]),
    .credit_south    (part_ch_credit[5]),
    .credit_west     (spine_credit[2])
  );

  spine_stage #(
    .COLUMN (3)
  ) u_spine_stage_3 (
    .core_clk        (core_clk),
    .core_rst_n      (spine_rst_n[3]),
    .tone_valid_in   (spine_tone_valid[3]),
    .tone_first_in   (spine_tone_first[3]),
    .tone_block_in   (spine_tone_block[3]),
    .tone_index_in   (spine_tone_index[3]),
    .tone_data_in    (spine_tone_data[3]),
    .tone_valid_out  (spine_tone_valid[4]),
    .tone_first_out  (spine_tone_first[4]),
    .tone_block_out  (spine_tone_block[4]),
    .tone_index_out  (spine_tone_index[4]),
    .tone_data_out   (spine_tone_data[4]),
    .ch_valid_in     (spine_ch_valid[3]),
    .ch_half_in      (spine_ch_half[3]),
    .ch_block_in     (spine_ch_block[3]),
    .ch_index_in     (spine_ch_index[3]),
    .ch_data_in      (spine_ch_data[3]),
    .ch_valid_out    (spine_ch_valid[4]),
    .ch_half_out     (spine_ch_half[4]),
    .ch_block_out    (spine_ch_block[4]),
    .ch_index_out    (spine_ch_index[4]),
    .ch_data_out     (spine_ch_data[4]),
    .llr_west_valid  (spine_llr_valid[3]),
    .llr_west_first  (spine_llr_first[3]),
    .llr_west_data   (spine_llr_data[3]),
    .llr_north_valid (part_llr_valid[6]),
    .llr_north_first (part_llr_first[6]),
    .llr_north_data  (part_llr_data[6]),
    .llr_south_valid (part_llr_valid[7]),
    .llr_south_first (part_llr_first[7]),
    .llr_south_data  (part_llr_data[7]),
    .llr_valid_out   (spine_llr_valid[4]),
    .llr_first_out   (spine_llr_first[4]),
    .llr_data_out    (spine_llr_data[4]),
    .credit_east     (spine_credit[4]),
    .credit_north    (part_ch_credit[6]),
    .credit_south    (part_ch_credit[7]),
    .credit_west     (spine_credit[3])
  );

  // Egress
  llr_egress u_llr_egress (
    .core_clk    (core_clk),
    .core_rst_n  (egress_rst_n),
    .spine_valid (spine_llr_valid[SPINE_COLUMNS]),
    .spine_first (spine_llr_first[SPINE_COLUMNS]),
    .spine_data  (spine_llr_data[SPINE_COLUMNS]),
    .llr_valid   (llr_valid),
    .llr_first   (llr_first),
    .llr_data    (llr_data)
  );

  // Partitions
  logic [PART_SCAN_CHAINS-1:0] part_scan_out [PARTITIONS];

  eq_partition u_partition_0 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_core_rst_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n[0]),
    .tone_valid     (spine_tone_valid[1][0]),
    .tone_first     (spine_tone_first[1]),
    .tone_block     (spine_tone_block[1]),
    .tone_index     (spine_tone_index[1]),
    .tone_data      (spine_tone_data[1]),
    .ch_valid       (spine_ch_valid[1][0]),
    .ch_half        (spine_ch_half[1]),
    .ch_block       (spine_ch_block[1]),
    .ch_index       (spine_ch_index[1]),
    .ch_data        (spine_ch_data[1]),
    .ch_credit      (part_ch_credit[0]),
    .llr_valid      (part_llr_valid[0]),
    .llr_first      (part_llr_first[0]),
    .llr_data       (part_llr_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .bist_start     (partition_bist_start[0]),
    .bist_done      (partition_bist_done[0]),
    .bist_fail      (partition_bist_fail[8:0]),
    .scan_cg_force  (scan_cg_force),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_SCAN_CHAINS*0+:PART_SCAN_CHAINS]),
    .scan_out       (part_scan_out[0])
  );

  eq_partition u_partition_1 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_core_rst_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n[1]),
    .tone_valid     (spine_tone_valid[1][1]),
    .tone_first     (spine_tone_first[1]),
    .tone_block     (spine_tone_block[1]),
    .tone_index     (spine_tone_index[1]),
    .tone_data      (spine_tone_data[1]),
    .ch_valid       (spine_ch_valid[1][1]),
    .ch_half        (spine_ch_half[1]),
    .ch_block       (spine_ch_block[1]),
    .ch_index       (spine_ch_index[1]),
    .ch_data        (spine_ch_data[1]),
    .ch_credit      (part_ch_credit[1]),
    .llr_valid      (part_llr_valid[1]),
    .llr_first      (part_llr_first[1]),
    .llr_data       (part_llr_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .bist_start     (partition_bist_start[1]),
    .bist_done      (partition_bist_done[1]),
    .bist_fail      (partition_bist_fail[17:9]),
    .scan_cg_force  (scan_cg_force),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_SCAN_CHAINS*1+:PART_SCAN_CHAINS]),
    .scan_out       (part_scan_out[1])
  );

  eq_partition u_partition_2 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_core_rst_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n[2]),
    .tone_valid     (spine_tone_valid[2][2]),
    .tone_first     (spine_tone_first[2]),
    .tone_block     (spine_tone_block[2]),
    .tone_index     (spine_tone_index[2]),
    .tone_data      (spine_tone_data[2]),
    .ch_valid       (spine_ch_valid[2][2]),
    .ch_half        (spine_ch_half[2]),
    .ch_block       (spine_ch_block[2]),
    .ch_index       (spine_ch_index[2]),
    .ch_data        (spine_ch_data[2]),
    .ch_credit      (part_ch_credit[2]),
    .llr_valid      (part_llr_valid[2]),
    .llr_first      (part_llr_first[2]),
    .llr_data       (part_llr_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .bist_start     (partition_bist_start[2]),
    .bist_done      (partition_bist_done[2]),
    .bist_fail      (partition_bist_fail[26:18]),
    .scan_cg_force  (scan_cg_force),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_SCAN_CHAINS*2+:PART_SCAN_CHAINS]),
    .scan_out       (part_scan_out[2])
  );

  eq_partition u_partition_3 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_core_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n[3]),
    .tone_valid     (spine_tone_valid[2][3]),
    .tone_first     (spine_tone_first[2]),
    .tone_block     (spine_tone_block[2]),
    .tone_index     (spine_tone_index[2]),
    .tone_data      (spine_tone_data[2]),
    .ch_valid       (spine_ch_valid[2][3]),
    .ch_half        (spine_ch_half[2]),
    .ch_block       (spine_ch_block[2]),
    .ch_index       (spine_ch_index[2]),
    .ch_data        (spine_ch_data[2]),
    .ch_credit      (part_ch_credit[3]),
    .llr_valid      (part_llr_valid[3]),
    .llr_first      (part_llr_first[3]),
    .llr_data       (part_llr_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .bist_start     (partition_bist_start[3]),
    .bist_done      (partition_bist_done[3]),
    .bist_fail      (partition_bist_fail[35:27]),
    .scan_cg_force  (scan_cg_force),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_SCAN_CHAINS*3+:PART_SCAN_CHAINS]),
    .scan_out       (part_scan_out[3])
  );

  eq_partition u_partition_4 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_core_rst_n[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n[4]),
    .tone_valid     (spine_tone_valid[3][4]),
    .tone_first     (spine_tone_first[3]),
    .tone_block     (spine_tone_block[3]),
    .tone_index     (spine_tone_index[3]),
    .tone_data      (spine_tone_data[3]),
    .ch_valid       (spine_ch_valid[3][4]),
    .ch_half        (spine_ch_half[3]),
    .ch_block       (spine_ch_block[3]),
    .ch_index       (spine_ch_index[3]),
    .ch_data        (spine_ch_data[3]),
    .ch_credit      (part_ch_credit[4]),
    .llr_valid      (part_llr_valid[4]),
    .llr_first      (part_llr_first[4]),
    .llr_data       (part_llr_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .bist_start     (partition_bist_start[4]),
    .bist_done      (partition_bist_done[4]),
    .bist_fail      (partition_bist_fail[44:36]),
    .scan_cg_force  (scan_cg_force),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_SCAN_CHAINS*4+:PART_SCAN_CHAINS]),
    .scan_out       (part_scan_out[4])
  );

  eq_partition u_partition_5 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_core_rst_n[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n[5]),
    .tone_valid     (spine_tone_valid[3][5]),
    .tone_first     (spine_tone_first[3]),
    .tone_block     (spine_tone_block[3]),
    .tone_index     (spine_tone_index[3]),
    .tone_data      (spine_tone_data[3]),
    .ch_valid       (spine_ch_valid[3][5]),
    .ch_half        (spine_ch_half[3]),
    .ch_block       (spine_ch_block[3]),
    .ch_index       (spine_ch_index[3]),
    .ch_data        (spine_ch_data[3]),
    .ch_credit      (part_ch_credit[5]),
    .llr_valid      (part_llr_valid[5]),
    .llr_first      (part_llr_first[5]),
    .llr_data       (part_llr_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .bist_start     (partition_bist_start[5]),
    .bist_done      (partition_bist_done[5]),
    .bist_fail      (partition_bist_fail[53:45]),
    .scan_cg_force  (scan_cg_force),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_SCAN_CHAINS*5+:PART_SCAN_CHAINS]),
    .scan_out       (part_scan_out[5])
  );

  eq_partition u_partition_6 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_core_rst_n[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n[6]),
    .tone_valid     (spine_tone_valid[4][6]),
    .tone_first     (spine_tone_first[4]),
    .tone_block     (spine_tone_block[4]),
    .tone_index     (spine_tone_index[4]),
    .tone_data      (spine_tone_data[4]),
    .ch_valid       (spine_ch_valid[4][6]),
    .ch_half        (spine_ch_half[4]),
    .ch_block       (spine_ch_block[4]),
    .ch_index       (spine_ch_index[4]),
    .ch_data        (spine_ch_data[4]),
    .ch_credit      (part_ch_credit[6]),
    .llr_valid      (part_llr_valid[6]),
    .llr_first      (part_llr_first[6]),
    .llr_data       (part_llr_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .bist_start     (partition_bist_start[6]),
    .bist_done      (partition_bist_done[6]),
    .bist_fail      (partition_bist_fail[62:54]),
    .scan_cg_force  (scan_cg_force),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_SCAN_CHAINS*6+:PART_SCAN_CHAINS]),
    .scan_out       (part_scan_out[6])
  );

  eq_partition u_partition_7 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_core_rst_n[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (partition_ring_rst_n[7]),
    .tone_valid     (spine_tone_valid[4][7]),
    .tone_first     (spine_tone_first[4]),
    .tone_block     (spine_tone_block[4]),
    .tone_index     (spine_tone_index[4]),
    .tone_data      (spine_tone_data[4]),
    .ch_valid       (spine_ch_valid[4][7]),
    .ch_half        (spine_ch_half[4]),
    .ch_block       (spine_ch_block[4]),
    .ch_index       (spine_ch_index[4]),
    .ch_data        (spine_ch_data[4]),
    .ch_credit      (part_ch_credit[7]),
    .llr_valid      (part_llr_valid[7]),
    .llr_first      (part_llr_first[7]),
    .llr_data       (part_llr_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .bist_start     (partition_bist_start[7]),
    .bist_done      (partition_bist_done[7]),
    .bist_fail      (partition_bist_fail[71:63]),
    .scan_cg_force  (scan_cg_force),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_SCAN_CHAINS*7+:PART_SCAN_CHAINS]),
    .scan_out       (part_scan_out[7])
  );

  // Scan chains are stitched after placement. Until then the top's own
  // chain inputs and the partitions' chain outputs end here.
  logic [TOP_SCAN_CHAINS-1:0]  unused_top_scan_in;
  logic [PART_SCAN_CHAINS-1:0] unused_part_scan_out;

  assign unused_top_scan_in = scan_in[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS];

  always_comb begin
    unused_part_scan_out = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      unused_part_scan_out = unused_part_scan_out | part_scan_out[p];
    end
  end

  assign scan_out = '0;

endmodule
