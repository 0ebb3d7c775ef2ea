// Scan shift through every chain of a routed netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int FLUSH_CYCLES = LONGEST + 8;
  localparam int RANDOM_CYCLES = 2 * LONGEST + 8;
  localparam int TOTAL_CYCLES = 2 * FLUSH_CYCLES + RANDOM_CYCLES;
  localparam int PRINT_LIMIT = 20;

  // One tester clock drives core_clk and ring_clk. tck takes it too where the
  // chain map puts tck flops on a chain, since such a chain can't shift otherwise.
  logic shift_clock = 1'b0;
  wire tck = TCK_SHIFTS ? shift_clock : 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in_bits = '0;
  wire [SCAN_WIDTH-1:0] scan_out_bits;

  always #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  `include "scan_dut.svh"

  // Bit taken by every chain at each edge
  bit history [CHAINS][TOTAL_CYCLES + 1];
  bit [31:0] random_state [CHAINS];

  int first_change [CHAINS];
  bit change_known [CHAINS];
  logic flush_value [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int printed = 0;

  function automatic bit next_random(int chain);
    bit [31:0] state;

    state = random_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[chain] = state;
    return state[0];
  endfunction

  function automatic bit input_bit(int chain, int edge_index);
    if (edge_index <= FLUSH_CYCLES) begin
      return 1'b0;
    end
    if (edge_index <= 2 * FLUSH_CYCLES) begin
      return 1'b1;
    end
    return next_random(chain);
  endfunction

  task automatic check_edge(int edge_index);
    logic out;
    logic expected;
    int length;

    for (int chain = 0; chain < CHAINS; chain++) begin
      out = scan_out_bits[CHAIN_OUT[chain]];
      length = CHAIN_LENGTH[chain];

      // Length: the first bit after the flush of zeros
      if (edge_index == FLUSH_CYCLES) begin
        flush_value[chain] = out;
      end
      if (edge_index > FLUSH_CYCLES && edge_index <= 2 * FLUSH_CYCLES && first_change[chain] == 0
          && out !== flush_value[chain]) begin
        first_change[chain] = edge_index - FLUSH_CYCLES;
        change_known[chain] = (out === !flush_value[chain]);
      end

      // Data: every bit out against the bit taken length edges before
      if (edge_index >= length) begin
        expected = history[chain][edge_index - length + 1] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (out !== expected) begin
          wrong[chain]++;
          if (printed < PRINT_LIMIT) begin
            printed++;
            $display("ERROR: chain %0d: scan_out[%0d] is %b after edge %0d, expected %b", chain,
                     CHAIN_OUT[chain], out, edge_index, expected);
          end
        end
      end
    end
  endtask

  initial begin
    int failed;
    bit pass;
    string polarity;
    string length_seen;
    string flush_seen;
    logic [SCAN_WIDTH-1:0] drive;

    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
      first_change[chain] = 0;
      change_known[chain] = 1'b0;
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    $display("scan shift: %0d chains, longest %0d, %0d edges at %0.1f ns, tck %s", CHAINS, LONGEST,
             TOTAL_CYCLES, PERIOD_NS, TCK_SHIFTS ? "with the shift clock" : "held low");

    // Inputs change a quarter period ahead of each edge and outputs are taken
    // a quarter period after the falling edge, when the lockup latches have passed their bit.
    #(PERIOD_NS / 4.0);
    for (int edge_index = 1; edge_index <= TOTAL_CYCLES; edge_index++) begin
      drive = scan_in_bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][edge_index] = input_bit(chain, edge_index);
        drive[CHAIN_IN[chain]] = history[chain][edge_index];
      end
      scan_in_bits = drive;
      @(posedge shift_clock);
      #(PERIOD_NS * 0.75);
      check_edge(edge_index);
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = wrong[chain] == 0 && first_change[chain] == CHAIN_LENGTH[chain] && change_known[chain]
             && flush_value[chain] === CHAIN_INVERTS[chain];
      if (!pass) begin
        failed++;
      end
      polarity = CHAIN_INVERTS[chain] ? "inverting" : "not inverting";
      if (first_change[chain] == 0) begin
        length_seen = "no new bit after the flush";
      end else begin
        length_seen = $sformatf("first new bit after %0d edges", first_change[chain]);
        if (!change_known[chain]) begin
          length_seen = {length_seen, " (unknown)"};
        end
      end
      if (flush_value[chain] === 1'b1) begin
        flush_seen = "zeros come out inverted";
      end else if (flush_value[chain] === 1'b0) begin
        flush_seen = "zeros come out as zeros";
      end else begin
        flush_seen = "zeros come out unknown";
      end
      $display("SCAN CHAIN %0d scan_in[%0d] to scan_out[%0d] (%s): mapped %0d flops %s, %s, %s, %0d of %0d bits wrong: %s",
               chain, CHAIN_IN[chain], CHAIN_OUT[chain], chain_name(chain), CHAIN_LENGTH[chain], polarity,
               length_seen, flush_seen, wrong[chain], compared[chain], pass ? "PASS" : "FAIL");
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, TOTAL_CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("%0d chains failed", failed);
    end
    $finish;
  end

endmodule
