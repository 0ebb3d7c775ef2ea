// Reset and BIST start distribution. Each reset is synchronized once and then
// fanned out through one register chain per consumer, all of the same depth,
// so every unit of a domain enters and leaves reset in the same cycle. A
// partition registers its reset and bist_start at its pin, so its chain is
// one stage shorter here. BIST done and fail come back through equal chains.

module reset_control
  import rewa_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_rst_n,

  // Core domain taps
  output logic                    tone_rst_n,
  output logic                    channel_rst_n,
  output logic                    channel_ready_rst_n,
  output logic [SPINE_COLUMNS-1:0] spine_rst_n,
  output logic                    egress_rst_n,
  output logic                    registers_rst_n,
  output logic                    mbist_rst_n,
  output logic                    node_core_rst_n,
  output logic [PARTITIONS-1:0]   partition_core_rst_n,

  // Ring domain taps
  output logic                    node_ring_rst_n,
  output logic                    ring_out_rst_n,
  output logic [PARTITIONS-1:0]   partition_ring_rst_n,

  // BIST start and results
  input  logic                    bist_start,
  input  logic                    bist_running,
  output logic [PARTITIONS-1:0]   partition_bist_start,
  output logic                    bist_hold,
  input  logic [PARTITIONS-1:0]   partition_bist_done,
  input  logic [9*PARTITIONS-1:0] partition_bist_fail,
  output logic [PARTITIONS-1:0]   bist_done,
  output logic [9*PARTITIONS-1:0] bist_fail
);

  // Every consumer's flops see the synchronized reset four core cycles (three
  // ring cycles) after the synchronizer output, and every partition's start
  // register sees bist_start three cycles after mbist_control.
  localparam int CORE_TAPS = 5 + SPINE_COLUMNS;
  localparam int RING_TAPS = 2;

  // Core wavefront
  logic                 core_sync_n;
  logic                 core_root_n;
  logic [CORE_TAPS-1:0] core_tap_n;

  reset_synchronizer u_core_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_root_n <= core_sync_n;
  end

  for (genvar t = 0; t < CORE_TAPS; t++) begin : g_core_tap
    logic [1:0] chain_n;

    always_ff @(posedge core_clk) begin
      chain_n <= {chain_n[0], core_root_n};
      core_tap_n[t] <= chain_n[1];
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_core_partition
    logic chain_n;

    always_ff @(posedge core_clk) begin
      chain_n <= core_root_n;
      partition_core_rst_n[p] <= chain_n;
    end
  end

  assign tone_rst_n = core_tap_n[0];
  assign egress_rst_n = core_tap_n[1];
  assign registers_rst_n = core_tap_n[2];
  assign mbist_rst_n = core_tap_n[3];
  assign node_core_rst_n = core_tap_n[4];
  assign spine_rst_n = core_tap_n[CORE_TAPS-1:5];

  // The channel ready register takes its reset one stage ahead of the rest
  // of the channel ingress.
  logic [1:0] channel_chain_n;

  always_ff @(posedge core_clk) begin
    channel_chain_n <= {channel_chain_n[0], core_root_n};
    channel_rst_n <= channel_chain_n[1];
  end

  assign channel_ready_rst_n = channel_chain_n[1];

  // Ring wavefront
  logic                 ring_sync_n;
  logic                 ring_root_n;
  logic [RING_TAPS-1:0] ring_tap_n;

  reset_synchronizer u_ring_sync (
    .clock       (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_root_n <= ring_sync_n;
  end

  for (genvar t = 0; t < RING_TAPS; t++) begin : g_ring_tap
    logic chain_n;

    always_ff @(posedge ring_clk) begin
      chain_n <= ring_root_n;
      ring_tap_n[t] <= chain_n;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_ring_partition
    always_ff @(posedge ring_clk) begin
      partition_ring_rst_n[p] <= ring_root_n;
    end
  end

  assign node_ring_rst_n = ring_tap_n[0];
  assign ring_out_rst_n = ring_tap_n[1];

  // BIST start
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_start
    logic chain;

    always_ff @(posedge core_clk) begin
      chain <= bist_start;
      partition_bist_start[p] <= chain;
    end
  end

  // The ports stay closed from the start of BIST until every partition's
  // start register is low again. The replica chain stands for the
  // partitions' own start registers.
  logic [2:0] start_replica;
  logic [1:0] hold_chain;

  always_ff @(posedge core_clk) begin
    start_replica <= {start_replica[1:0], bist_start};
    hold_chain <= {hold_chain[0], bist_running || (start_replica != 3'b000)};
  end

  assign bist_hold = hold_chain[1];

  // BIST results
  logic [PARTITIONS-1:0]   done_stage;
  logic [9*PARTITIONS-1:0] fail_stage;

  always_ff @(posedge core_clk) begin
    done_stage <= partition_bist_done;
    fail_stage <= partition_bist_fail;
    bist_done <= done_stage;
    bist_fail <= fail_stage;
  end

endmodule
