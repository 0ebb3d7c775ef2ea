// Memory BIST start and result crossings between TCK and core_clk. The start level from the
// TAP is passed to the partitions only after it has been seen low since the core reset ended,
// so a start left high never restarts a test. Each partition's done bit is synchronized into
// TCK, and its fail bits are taken once, when done is first seen high after the start that
// began the test. A partition counts as done only after its done was seen low following that
// start, so a stale done never reports a pass.

module mbist_control #(
  parameter int RUNNING_TAIL = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        mbist_start,
  output logic        bist_start,
  output logic        bist_running,
  input  logic [7:0]  bist_done,
  input  logic [71:0] bist_fail,
  output logic [79:0] mbist_status
);

  localparam int PARTITIONS = 8;
  localparam int MACROS = 9;
  localparam int TAIL_BITS = $clog2(RUNNING_TAIL + 1);

  logic                  start_core;
  logic                  start_seen_low;
  logic [TAIL_BITS-1:0]  tail_count;

  logic [PARTITIONS-1:0] done_tck;
  logic                  start_previous;
  logic [PARTITIONS-1:0] done_cleared;
  logic [PARTITIONS-1:0] result_valid;
  logic [PARTITIONS-1:0] result_take;
  logic [71:0]           fail_tck;
  logic [71:0]           fail_mask;

  // Start into core_clk

  // No reset on this synchronizer: a reset value of zero would look like a low start and let
  // a start held across a core reset through.
  bit_synchronizer #(
    .USE_RESET (1'b0)
  ) u_start_sync (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (mbist_start),
    .data_out (start_core)
  );

  // bist_running stays high for RUNNING_TAIL cycles after the start falls, to cover the start's
  // pipeline to the partitions and the macros returning to the datapath.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_seen_low <= 1'b0;
      bist_start <= 1'b0;
      tail_count <= '0;
    end else begin
      if (!start_core) begin
        start_seen_low <= 1'b1;
      end
      bist_start <= start_core && start_seen_low;
      if (bist_start) begin
        tail_count <= TAIL_BITS'(RUNNING_TAIL);
      end else if (tail_count != '0) begin
        tail_count <= tail_count - 1'b1;
      end
    end
  end

  assign bist_running = bist_start || tail_count != '0;

  // Done into TCK

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_done_sync
    bit_synchronizer #(
      .USE_RESET (1'b0)
    ) u_done_sync (
      .clock    (tck),
      .reset_n  (1'b1),
      .data_in  (bist_done[p]),
      .data_out (done_tck[p])
    );
  end

  // Result qualification

  // trst_n is used here as a synchronous reset in TCK, which the tester clocks while it holds
  // trst_n low. The flops reset are the result flags, so no power-up value can read as a pass.
  always_ff @(posedge tck) begin
    if (!trst_n) begin
      start_previous <= 1'b0;
      done_cleared <= '0;
      result_valid <= '0;
    end else begin
      start_previous <= mbist_start;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (mbist_start && !start_previous) begin
          done_cleared[p] <= 1'b0;
          result_valid[p] <= 1'b0;
        end else if (mbist_start && !done_tck[p]) begin
          done_cleared[p] <= 1'b1;
        end else if (result_take[p]) begin
          result_valid[p] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      result_take[p] = done_cleared[p] && done_tck[p] && !result_valid[p]
                    && !(mbist_start && !start_previous);
    end
  end

  // Fail bits are stable in the core domain once done is high, so they are sampled as data.
  always_ff @(posedge tck) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (result_take[p]) begin
        fail_tck[MACROS*p +: MACROS] <= bist_fail[MACROS*p +: MACROS];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      fail_mask[MACROS*p +: MACROS] = {MACROS{result_valid[p]}};
    end
  end

  assign mbist_status = {result_valid, fail_tck & fail_mask};

endmodule
