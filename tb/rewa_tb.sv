// Self-checking top-level testbench of rewa_eq

`timescale 1ns / 1ps

module rewa_tb;

  import rewa_pkg::*;

  // Case files and their records. A stream holds more records than its file once its trains of
  // loads are expanded.
  localparam int FILE_DEPTH = 32768;
  localparam int STIMULUS_DEPTH = 163840;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int SCRIPT_DEPTH = 1024;

  localparam logic [7:0] KIND_TONE = 8'h01;
  localparam logic [7:0] KIND_LOAD = 8'h02;
  localparam logic [7:0] KIND_RESET = 8'h03;
  localparam logic [7:0] KIND_SYNC = 8'h04;
  localparam logic [7:0] KIND_ACTION = 8'h05;
  localparam logic [7:0] KIND_CHECK = 8'h06;
  localparam logic [7:0] KIND_TRAIN = 8'h07;
  localparam logic [7:0] KIND_READY = 8'h08;
  localparam logic [7:0] KIND_END = 8'hFF;

  localparam logic [7:0] ACTION_RING_SCRIPT = 8'h01;
  localparam logic [7:0] ACTION_RING_RESET = 8'h02;
  localparam logic [7:0] ACTION_TAP_RESET = 8'h03;
  localparam logic [7:0] ACTION_BIST_START = 8'h04;

  localparam logic [31:0] END_OF_LIST = 32'hFFFF_FFFF;

  // The resets rise in the middle of a cycle. Counting the next rising edge as edge 1, the ring
  // takes a header at edge 7 and ch_ready is high after edge 6, so 6 cycles after the rise.
  localparam int RING_RELEASE_CYCLES = 6;
  localparam int CORE_RELEASE_CYCLES = 6;
  localparam int RESET_HOLD_CYCLES = 20;

  localparam int READY_TIMEOUT = 2000;

  // Clocks
  real core_period_ns = 0.678;
  real ring_period_ns = 8.0;
  real tck_period_ns = 40.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.1;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #3.7;
    forever #(tck_period_ns / 2.0) tck = ~tck;
  end

  // Design
  logic core_rst_n;
  logic tone_valid;
  logic tone_first;
  logic [127:0] tone_data;
  logic ch_valid;
  logic ch_ready;
  logic [11:0] ch_tone;
  logic ch_half;
  logic [191:0] ch_data;
  logic llr_valid;
  logic llr_first;
  logic [191:0] llr_data;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rewa_eq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tone_valid     (tone_valid),
    .tone_first     (tone_first),
    .tone_data      (tone_data),
    .ch_valid       (ch_valid),
    .ch_ready       (ch_ready),
    .ch_tone        (ch_tone),
    .ch_half        (ch_half),
    .ch_data        (ch_data),
    .llr_valid      (llr_valid),
    .llr_first      (llr_first),
    .llr_data       (llr_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  tap_host u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // Bookkeeping
  string test_name = "workload";
  int errors = 0;
  int printed_errors = 0;
  int error_print_limit = 20;

  function automatic void fail(string message);
    errors++;
    if (printed_errors < error_print_limit) begin
      printed_errors++;
      $display("ERROR: %s: %s (core cycle %0d, time %0t)", test_name, message, cycle, $realtime);
    end
  endfunction

  // Core cycle count
  // Cycle n starts with the n-th rising edge. Inputs change a quarter period after that edge
  // and outputs are taken at the falling edge, so neither meets an edge of the design, whose
  // gated clocks come a delta after core_clk.
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic next_drive_time();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  // Core inputs
  initial begin
    core_rst_n = 1'b0;
    tone_valid = 1'b0;
    tone_first = 1'b0;
    tone_data = '0;
    ch_valid = 1'b0;
    ch_tone = '0;
    ch_half = 1'b0;
    ch_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Output sampling
  // Outputs are taken in the middle of each core cycle, which keeps the bench free of
  // races with the design's edge in RTL and in netlists alike.
  logic ready_seen = 1'b0;
  bit output_check = 1'b0;
  bit ready_must_stay_high = 1'b0;
  bit ready_required = 1'b0;

  always @(negedge core_clk) begin
    ready_seen = ch_ready;
    if (output_check) begin
      if (ch_ready !== 1'b0 && ch_ready !== 1'b1) begin
        fail("ch_ready is unknown");
      end
      if (ready_must_stay_high && ch_ready !== 1'b1) begin
        fail("ch_ready fell although no test is running and no reset is applied");
        ready_must_stay_high = 1'b0;
      end
      if (ready_required && ch_ready !== 1'b1) begin
        fail($sformatf("ch_ready low at stream cycle %0d, by which every held load must have been written",
                       stream_cycle()));
        ready_required = 1'b0;
      end
      check_output();
    end
  end

  // Scoreboard
  logic [287:0] file_records [FILE_DEPTH];
  logic [287:0] stimulus [STIMULUS_DEPTH];
  logic [287:0] expected [EXPECTED_DEPTH];
  logic [63:0] script [SCRIPT_DEPTH];

  int offset = 0;
  bit sync_wait = 1'b0;
  int sync_stream_cycle = 0;
  int expected_index = 0;
  int expected_count = 0;
  int outputs_seen = 0;
  int first_latency = -1;
  real first_output_time = 0.0;
  real last_output_time = 0.0;
  int window_outputs = 0;
  logic [31:0] erased_block = '1;

  function automatic int stream_cycle();
    return sync_wait ? sync_stream_cycle : cycle - offset;
  endfunction

  function automatic string describe_expected(int index);
    return $sformatf("tone %0d of symbol %0d (entered at stream cycle %0d)",
                     expected[index][239:224], expected[index][247:240], expected[index][223:192]);
  endfunction

  // Flag bit 2 of an expected word accepts an erasure in place of the LLRs, but once a tone of a
  // block has left as an erasure the later ones of that block must too. Bit 3 leaves llr_data
  // unchecked, where the values are not defined.
  function automatic bit data_matches(int index);
    logic [31:0] block;
    bit erasure;

    if (expected[index][251]) begin
      return 1'b1;
    end
    if (!expected[index][250]) begin
      return llr_data === expected[index][191:0];
    end
    block = {8'd0, expected[index][247:240], 16'(expected[index][239:224] / TONES_PER_BLOCK)};
    erasure = llr_data === '0;
    if (erasure) begin
      erased_block = block;
      return 1'b1;
    end
    if (block == erased_block) begin
      fail($sformatf("%s left with LLRs after an earlier tone of its block left as an erasure",
                     describe_expected(index)));
    end
    return llr_data === expected[index][191:0];
  endfunction

  function automatic string expected_note(int index);
    if (expected[index][251]) begin
      return " (data not checked)";
    end
    return expected[index][250] ? " or an erasure" : "";
  endfunction

  function automatic void check_output();
    int now;
    int latency;
    bit due;
    bit optional;

    now = stream_cycle();
    due = expected_index < expected_count && int'(expected[expected_index][287:256]) == now;
    optional = due && expected[expected_index][249];
    if (llr_valid !== 1'b0 && llr_valid !== 1'b1) begin
      fail("llr_valid is unknown");
    end else if (llr_valid) begin
      // The figures count every word, matched or not, and take the latency of the first word
      // against the tone that is due first.
      if (window_outputs == 0) begin
        first_output_time = $realtime;
        if (expected_index < expected_count) begin
          first_latency = now - int'(expected[expected_index][223:192]);
        end
      end
      last_output_time = $realtime;
      window_outputs++;
      if (!due) begin
        if (expected_index < expected_count) begin
          fail($sformatf("unexpected LLR word at stream cycle %0d (next expected at %0d for %s), llr_first %b, llr_data %h",
                         now, expected[expected_index][287:256], describe_expected(expected_index), llr_first, llr_data));
        end else begin
          fail($sformatf("unexpected LLR word at stream cycle %0d with no output due, llr_first %b, llr_data %h",
                         now, llr_first, llr_data));
        end
      end else begin
        if (llr_first !== expected[expected_index][248] || !data_matches(expected_index)) begin
          fail($sformatf("LLR mismatch at stream cycle %0d for %s: expected first %b data %h%s, seen first %b data %h",
                         now, describe_expected(expected_index), expected[expected_index][248],
                         expected[expected_index][191:0], expected_note(expected_index), llr_first, llr_data));
        end
        latency = now - int'(expected[expected_index][223:192]);
        if (latency != LATENCY) begin
          fail($sformatf("latency %0d for %s, expected %0d", latency, describe_expected(expected_index), LATENCY));
        end
        outputs_seen++;
        expected_index++;
      end
    end else if (due) begin
      if (!optional) begin
        fail($sformatf("missing LLR word at stream cycle %0d for %s", now, describe_expected(expected_index)));
      end
      expected_index++;
    end
  endfunction

  // Stream player
  // A stream holds core-cycle stamped tones, load beats, reset edges, synchronization points
  // and actions. Tones and resets are applied in their cycle. Load beats go out in order from
  // their cycle on, each held until ch_ready takes it, and must be taken by their limit cycle,
  // because the expected LLRs assume it.
  bit action_done [256];
  int actions_running = 0;
  int released_at = 0;

  function automatic logic [7:0] kind_of(int index);
    return stimulus[index][255:248];
  endfunction

  function automatic int cycle_of(int index);
    return int'(stimulus[index][287:256]);
  endfunction

  // A train record stands for count (aux) repeats of the load whose two beats came last before
  // it, step (flags) cycles apart from its cycle, every beat to be taken by its limit. The repeats
  // are merged into the stream in cycle order.
  task automatic expand_trains(input string name);
    logic [287:0] template [2];
    logic [287:0] pending [$];
    logic [287:0] record;
    logic [287:0] beat;
    int length;

    template[0] = '1;
    template[1] = '1;
    length = 0;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '1;
    end

    for (int i = 0; i < FILE_DEPTH && !$isunknown(file_records[i]) && file_records[i] != '1; i++) begin
      record = file_records[i];
      while (pending.size() > 0 && pending[0][287:256] < record[287:256] && length < STIMULUS_DEPTH) begin
        stimulus[length] = pending.pop_front();
        length++;
      end

      if (record[255:248] == KIND_TRAIN) begin
        if (template[1] == '1) begin
          fail($sformatf("stream %s has a train at record %0d with no load before it", name, i));
        end
        for (int repeat_index = 0; repeat_index < int'(record[239:224]); repeat_index++) begin
          for (int half = 0; half < 2; half++) begin
            beat = template[half];
            beat[287:256] = record[287:256] + 32'(repeat_index) * 32'(record[247:240]) + 32'(half);
            beat[223:192] = record[223:192] - 32'(1 - half);
            pending.push_back(beat);
          end
        end
      end else if (length < STIMULUS_DEPTH) begin
        if (record[255:248] == KIND_LOAD) begin
          template[record[240]] = record;
        end
        stimulus[length] = record;
        length++;
      end
    end

    if (pending.size() > 0 || length == STIMULUS_DEPTH) begin
      fail($sformatf("stream %s does not fit %0d records", name, STIMULUS_DEPTH));
    end
  endtask

  task automatic load_stream(input string name, output bit loaded);
    string path;

    path = $sformatf("tests/cases/%s.stim.hex", name);
    for (int i = 0; i < FILE_DEPTH; i++) begin
      file_records[i] = '1;
    end
    $readmemh(path, file_records);
    expand_trains(name);
    path = $sformatf("tests/cases/%s.expect.hex", name);
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected[i] = '1;
    end
    $readmemh(path, expected);
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count][287:256] != END_OF_LIST) begin
      if ($isunknown(expected[expected_count])) begin
        fail($sformatf("expected file of stream %s has an unreadable record %0d", name, expected_count));
        break;
      end
      expected_count++;
    end
    loaded = !$isunknown(stimulus[0]) && stimulus[0] != '1;
    if (!loaded) begin
      fail($sformatf("stimulus file of stream %s is missing or empty", name));
    end
  endtask

  task automatic play(input string name);
    int stim_index;
    int load_index;
    int now;
    int beat_taken_at;
    bit load_late;
    bit finished;
    bit loaded;

    load_stream(name, loaded);
    if (!loaded) begin
      return;
    end
    $display("stream %s: %0d expected LLR words", name, expected_count);

    next_drive_time();
    offset = cycle;
    expected_index = 0;
    stim_index = 0;
    load_index = 0;
    load_late = 1'b0;
    finished = 1'b0;
    while (load_index < STIMULUS_DEPTH && kind_of(load_index) != KIND_LOAD && kind_of(load_index) != KIND_END) begin
      load_index++;
    end

    while (!finished) begin
      now = cycle - offset;

      // Synchronization point
      // The tone of the point is offered in every cycle until the first cycle with ch_ready
      // high, and that cycle becomes the point's stream cycle.
      if (sync_wait) begin
        if (ready_seen === 1'b1 && core_rst_n === 1'b1) begin
          check_release(cycle - 1);
          offset = cycle - 1 - sync_stream_cycle;
          sync_wait = 1'b0;
          now = cycle - offset;
          stim_index++;
        end else begin
          now = sync_stream_cycle;
        end
      end

      // Load beat taken in the cycle that just ended
      if (ch_valid === 1'b1 && ready_seen === 1'b1) begin
        beat_taken_at = now - 1;
        if (beat_taken_at > int'(stimulus[load_index][223:192])) begin
          fail($sformatf("load beat for tone %0d half %0d taken at stream cycle %0d, after its limit %0d",
                         stimulus[load_index][235:224], stimulus[load_index][240], beat_taken_at,
                         stimulus[load_index][223:192]));
        end
        load_late = 1'b0;
        load_index++;
        while (load_index < STIMULUS_DEPTH && kind_of(load_index) != KIND_LOAD && kind_of(load_index) != KIND_END) begin
          load_index++;
        end
      end

      // Tones, resets and actions of this cycle
      tone_valid = 1'b0;
      tone_first = 1'b0;
      while (!sync_wait && !finished && cycle_of(stim_index) <= now) begin
        case (kind_of(stim_index))
          KIND_TONE: begin
            tone_valid = 1'b1;
            tone_first = stimulus[stim_index][240];
            tone_data = stimulus[stim_index][127:0];
          end
          KIND_LOAD: begin
          end
          KIND_RESET: begin
            drive_core_reset(stimulus[stim_index][240]);
            released_at = cycle;
          end
          KIND_SYNC: begin
            sync_wait = 1'b1;
            sync_stream_cycle = cycle_of(stim_index);
          end
          KIND_ACTION: begin
            start_action(stimulus[stim_index][239:224]);
          end
          KIND_CHECK: begin
            if (!action_done[stimulus[stim_index][231:224]]) begin
              fail($sformatf("action %h of stream %s has not finished by stream cycle %0d",
                             stimulus[stim_index][239:224], name, now));
            end
          end
          KIND_READY: begin
            ready_required = stimulus[stim_index][240];
          end
          KIND_END: begin
            finished = 1'b1;
          end
          default: begin
            fail($sformatf("stream %s has an unknown record %0d: %h", name, stim_index, stimulus[stim_index]));
            finished = 1'b1;
          end
        endcase
        if (!sync_wait) begin
          stim_index++;
        end
      end
      if (sync_wait) begin
        tone_valid = 1'b1;
        tone_first = stimulus[stim_index][240];
        tone_data = stimulus[stim_index][127:0];
      end

      // Load beat of this cycle
      if (kind_of(load_index) == KIND_LOAD && cycle_of(load_index) <= now) begin
        ch_valid = 1'b1;
        ch_tone = stimulus[load_index][235:224];
        ch_half = stimulus[load_index][240];
        ch_data = stimulus[load_index][191:0];
        if (!load_late && now > int'(stimulus[load_index][223:192])) begin
          fail($sformatf("load beat for tone %0d half %0d still waits for ch_ready at stream cycle %0d, after its limit %0d",
                         stimulus[load_index][235:224], stimulus[load_index][240], now, stimulus[load_index][223:192]));
          load_late = 1'b1;
        end
      end else begin
        ch_valid = 1'b0;
      end

      if (!finished) begin
        next_drive_time();
      end
    end

    tone_valid = 1'b0;
    tone_first = 1'b0;
    ch_valid = 1'b0;
    ready_required = 1'b0;
    erased_block = '1;
    @(negedge core_clk);
    if (expected_index != expected_count) begin
      fail($sformatf("stream %s ended with %0d of %0d expected LLR words checked", name, expected_index, expected_count));
    end
    if (kind_of(load_index) == KIND_LOAD) begin
      fail($sformatf("stream %s ended with load beats not taken", name));
    end
    wait (actions_running == 0);
    expected_count = 0;
    expected_index = 0;
  endtask

  // Actions
  task automatic start_action(input logic [15:0] action);
    action_done[action[7:0]] = 1'b0;
    actions_running++;
    fork
      begin
        automatic logic [15:0] this_action = action;
        run_action(this_action);
        action_done[this_action[7:0]] = 1'b1;
        actions_running--;
      end
    join_none
  endtask

  task automatic run_action(input logic [15:0] action);
    logic [127:0] value;

    case (action[15:8])
      ACTION_RING_SCRIPT: begin
        run_script(action[7:0]);
      end
      ACTION_RING_RESET: begin
        // Read partition 7, the longest path, and reset the ring while the frame is in it.
        wait (!u_ring.busy);
        u_ring.send_and_forget(u_ring.READ, 4'd8, 8'h00, 16'h0000);
        repeat (2) @(posedge ring_clk);
        u_ring.assert_reset();
        repeat (RESET_HOLD_CYCLES) @(posedge ring_clk);
        u_ring.release_reset(RING_RELEASE_CYCLES);
        run_script(action[7:0], 1'b1);
      end
      ACTION_TAP_RESET: begin
        u_tap.pulse_trst();
        u_tap.shift_dr(32, '0, value);
        u_tap.expect_idcode(value, "in the first access after trst_n");
      end
      ACTION_BIST_START: begin
        set_mbist_start(1'b1);
      end
      default: begin
        fail($sformatf("unknown action %h", action));
      end
    endcase
  endtask

  // Ring scripts
  // A script record holds step, command, hop, address, expected status, flags, data and mask.
  // Reads with flag bit 0 compare the data under the mask; writes send the data.
  bit script_loaded = 1'b0;
  bit step_ran [256];
  string script_name = "";

  // A run that plays the cases of another run takes that run's ring script from here on
  task automatic use_script(input string name);
    script_name = name;
    script_loaded = 1'b0;
  endtask

  task automatic load_script();
    string path;

    foreach (step_ran[i]) begin
      step_ran[i] = 1'b0;
    end
    path = $sformatf("tests/cases/%s.ring.hex", script_name == "" ? test_name : script_name);
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = '1;
    end
    $readmemh(path, script);
    if ($isunknown(script[0]) || script[0] == '1) begin
      fail($sformatf("ring script %s is missing or empty", path));
    end
    script_loaded = 1'b1;
  endtask

  task automatic run_script(input logic [7:0] step, input bit first_aligned = 1'b0);
    logic [1:0] status;
    logic [15:0] read_data;
    logic [63:0] entry;
    bit aligned;
    int count;

    if (!script_loaded) begin
      load_script();
    end
    aligned = first_aligned;
    count = 0;
    step_ran[step] = 1'b1;
    for (int i = 0; i < SCRIPT_DEPTH && script[i][63:56] != 8'hFF; i++) begin
      entry = script[i];
      if (entry[63:56] == step) begin
        u_ring.access(entry[53:52], entry[51:48], entry[47:40], entry[31:16], status, read_data, aligned);
        aligned = 1'b0;
        count++;
        if (status !== entry[37:36]) begin
          fail($sformatf("ring step %0d: %s of hop %0d address %h returned status %0d, expected %0d",
                         step, command_name(entry[53:52]), entry[51:48], entry[47:40], status, entry[37:36]));
        end else if (entry[32] && (read_data & entry[15:0]) !== (entry[31:16] & entry[15:0])) begin
          fail($sformatf("ring step %0d: %s returned %h, expected %h under mask %h",
                         step, register_name(entry[51:48], entry[47:40]), read_data, entry[31:16], entry[15:0]));
        end
      end
    end
    if (count == 0) begin
      fail($sformatf("ring script step %0d has no records", step));
    end
  endtask

  function automatic void check_script_used();
    for (int i = 0; script_loaded && i < SCRIPT_DEPTH && script[i][63:56] != 8'hFF; i++) begin
      if (!step_ran[script[i][63:56]]) begin
        fail($sformatf("ring script step %0d was never run", script[i][63:56]));
        step_ran[script[i][63:56]] = 1'b1;
      end
    end
  endfunction

  function automatic string command_name(logic [1:0] command);
    case (command)
      2'd0: return "read";
      2'd1: return "write";
      2'd2: return "broadcast";
      default: return "reserved command";
    endcase
  endfunction

  function automatic string register_name(logic [3:0] hop, logic [7:0] address);
    string name;

    if (hop == 0) begin
      case (address)
        8'h00: name = "ID";
        8'h01: name = "LATENCY";
        8'h02: name = "CARRIER_BLOCKS";
        8'h03: name = "STATUS";
        8'h04: name = "SPACING_ERRORS";
        8'h05: name = "FIRST_ERRORS";
        8'h06: name = "CH_ERRORS";
        8'h07: name = "DROPPED_TONES";
        default: name = $sformatf("top register %h", address);
      endcase
    end else begin
      case (address)
        8'h00: name = "NOISE_VAR";
        8'h01: name = "REFINE_STEP";
        8'h02: name = "LLR_SCALE";
        8'h03: name = "ERASURES";
        8'h04: name = "TONES";
        8'h05: name = "HELD_LOADS";
        default: name = $sformatf("register %h", address);
      endcase
      name = $sformatf("partition %0d %s", hop - 1, name);
    end
    return name;
  endfunction

  // The design's own assertions are judged only once the power-on reset has acted. A netlist
  // run starts from any state, so before that its reset registers may read released while the
  // registers they guard still hold random values.
  initial begin
    $assertoff;
  end

  // Resets
  task automatic power_on();
    core_rst_n = 1'b0;
    output_check = 1'b0;
    #(RESET_HOLD_CYCLES * ring_period_ns);
    $asserton;

    // Judged only after the reset has acted, because netlists start from any state.
    @(negedge core_clk);
    if (ch_ready !== 1'b0) begin
      fail($sformatf("ch_ready is %b during core reset", ch_ready));
    end
    if (llr_valid !== 1'b0) begin
      fail($sformatf("llr_valid is %b during core reset", llr_valid));
    end

    u_tap.release_trst();
    fork
      u_ring.release_reset(RING_RELEASE_CYCLES);
      release_core_reset();
    join
    output_check = 1'b1;
  endtask

  // Release and check that ch_ready rises in exactly the stated cycle.
  function automatic void check_release(int ready_cycle);
    if (ready_cycle - released_at != CORE_RELEASE_CYCLES) begin
      fail($sformatf("ch_ready first high %0d cycles after the cycle in which core_rst_n rose, expected %0d",
                     ready_cycle - released_at, CORE_RELEASE_CYCLES));
    end
  endfunction

  // The reset pin changes in the middle of a cycle, so the first edge that samples it is the
  // next rising edge in every simulator.
  task automatic drive_core_reset(input logic level);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = level;
      end
    join_none
  endtask

  task automatic release_core_reset();
    int waited;

    @(negedge core_clk);
    core_rst_n = 1'b1;
    released_at = cycle;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (ch_ready !== 1'b1 && waited < READY_TIMEOUT);
    if (ch_ready !== 1'b1) begin
      fail($sformatf("ch_ready did not rise within %0d cycles of the core reset's end", READY_TIMEOUT));
    end else begin
      check_release(cycle);
    end
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    if (ch_ready !== 1'b0) begin
      fail("ch_ready is high during core reset");
    end
    release_core_reset();
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ready(input int limit, input string what);
    int waited;

    waited = 0;
    while (ready_seen !== 1'b1 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (ready_seen !== 1'b1) begin
      fail($sformatf("ch_ready still low %0d cycles after %s", limit, what));
    end
  endtask

  // TAP helpers
  task automatic read_mbist_status(output logic [79:0] status);
    logic [127:0] value;

    u_tap.read_data_register(u_tap.MBIST_STATUS, 80, value);
    status = value[79:0];
  endtask

  task automatic set_mbist_start(input logic level);
    logic [127:0] previous;

    u_tap.write_data_register(u_tap.MBIST_CTRL, 1, {127'd0, level}, previous);
  endtask

  task automatic set_scan_setup(input logic level, input logic expected_previous, input string when);
    logic [127:0] previous;

    u_tap.write_data_register(u_tap.SCAN_SETUP, 1, {127'd0, level}, previous);
    if (previous[0] !== expected_previous) begin
      fail($sformatf("SCAN_SETUP reads %b %s, expected %b", previous[0], when, expected_previous));
    end
  endtask

  task automatic wait_mbist_done(output logic [79:0] status);
    int polls;

    polls = 0;
    do begin
      read_mbist_status(status);
      polls++;
    end while (status[79:72] !== 8'hFF && polls < 20);
    if (status[79:72] !== 8'hFF) begin
      fail($sformatf("MBIST done bits %b after %0d reads of MBIST_STATUS", status[79:72], polls));
    end
  endtask

  // Runs
  logic [3:0] bypass_codes [2] = '{4'hF, 4'h3};

  task automatic run_workload();
    logic [15:0] value;
    real window_us;

    power_on();
    run_script(0);
    u_ring.expect_register(4'd0, 8'h01, 16'(LATENCY), "LATENCY");
    window_outputs = 0;
    play("workload");
    run_script(1);
    if (window_outputs > 1) begin
      window_us = (last_output_time - first_output_time) / 1000.0;
      $display("FIGURE tones_per_us %0.2f", real'(window_outputs - 1) / window_us);
    end
    $display("FIGURE latency_cycles %0d", first_latency);
  endtask

  task automatic run_resets();
    logic [127:0] value;
    logic [79:0] status;

    power_on();
    run_script(0);
    set_scan_setup(1'b1, 1'b0, "after trst_n");

    // Ring reset and TAP reset, each alone in mid-traffic
    play("resets_ring_tap");
    run_script(2);
    set_scan_setup(1'b0, 1'b0, "after the TAP reset");

    // Core reset alone in mid-symbol, with a tone and a load beat in its first cycle
    play("resets_core");
    run_script(3);

    // TAP reset while BIST runs, which starts with loads held. The march takes about 2,600 core
    // cycles from the start, so done would be set by the time MBIST_STATUS is read had the reset
    // not aborted it.
    play("resets_bist");
    u_tap.idle(2);
    @(negedge core_clk);
    if (ch_ready !== 1'b0) begin
      fail("ch_ready is high while BIST runs");
    end
    u_tap.pulse_trst();
    u_tap.shift_dr(32, '0, value);
    u_tap.expect_idcode(value, "in the first access after trst_n during BIST");
    wait_ready(READY_TIMEOUT, "the TAP reset during BIST");
    wait_core_cycles(2000);
    read_mbist_status(status);
    if (status[79:72] !== 8'h00) begin
      fail($sformatf("MBIST done bits %b after BIST was aborted by the TAP reset, expected 00000000", status[79:72]));
    end
    run_script(4);
    play("resets_after_bist");
    run_script(5);
  endtask

  task automatic run_loads();
    power_on();
    run_script(0);
    play("loads");
    run_script(1);
    play("loads_same_word");
    run_script(2);
  endtask

  task automatic run_registers();
    logic [127:0] value;
    logic [127:0] pattern;
    logic [1:0] status;
    logic [15:0] read_data;

    power_on();

    // TAP: IDCODE after trst_n, by instruction and after five TCK with TMS high
    u_tap.shift_dr(32, '0, value);
    u_tap.expect_idcode(value, "after trst_n");
    u_tap.read_data_register(u_tap.IDCODE, 32, value);
    u_tap.expect_idcode(value, "by instruction");
    u_tap.load_instruction(u_tap.BYPASS);
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, '0, value);
    u_tap.expect_idcode(value, "after five TCK with TMS high");

    // TAP: BYPASS for 4'hF and for an unused code
    pattern = 128'hB5;
    foreach (bypass_codes[i]) begin
      u_tap.load_instruction(bypass_codes[i]);
      u_tap.shift_dr(9, pattern, value);
      if (value[0] !== 1'b0 || value[8:1] !== pattern[7:0]) begin
        fail($sformatf("BYPASS with IR %h shifted out %b, expected %b followed by a captured 0",
                       bypass_codes[i], value[8:0], pattern[7:0]));
      end
    end

    // TAP: SCAN_SETUP read back
    set_scan_setup(1'b1, 1'b0, "after trst_n");
    set_scan_setup(1'b0, 1'b1, "after it was set");
    set_scan_setup(1'b1, 1'b0, "after it was cleared");

    // Ring: identity, defaults, errors, writes by broadcast and per partition
    run_script(0);

    // Ring: a beat that arrives while a frame is in the ring is ignored
    u_ring.access(u_ring.READ, 4'd8, 8'h02, 16'h0000, status, read_data, 1'b0, 1'b1);
    if (status !== u_ring.DONE) begin
      fail($sformatf("read with a second frame sent behind it returned status %0d", status));
    end

    // Counters under traffic with the clock gates forced on
    play("registers");
    run_script(1);
    set_scan_setup(1'b0, 1'b1, "after traffic");
  endtask

  localparam int MARCH_ACCESSES = 10 * 256;

  task automatic run_mbist();
    logic [79:0] status;
    realtime start_time;
    real early_cycles;

    power_on();
    run_script(0);

    // BIST on all macros. The march makes ten passes of 256 accesses, so no done bit can be set
    // within 2,560 core cycles of the start's update; the first read captures well inside that.
    set_mbist_start(1'b1);
    start_time = u_tap.update_time;
    u_tap.idle(2);
    @(negedge core_clk);
    if (ch_ready !== 1'b0) begin
      fail("ch_ready is high while BIST runs");
    end
    read_mbist_status(status);
    early_cycles = (u_tap.capture_time - start_time) / core_period_ns;
    $display("first MBIST_STATUS read captured %0.0f core cycles after the start", early_cycles);
    if (early_cycles >= MARCH_ACCESSES) begin
      fail($sformatf("the first MBIST_STATUS read captured %0.0f core cycles after the start, too late to see the march running",
                     early_cycles));
    end else if (status[79:72] !== 8'h00) begin
      fail($sformatf("MBIST done bits %b %0.0f core cycles after the start, before ten passes of 256 accesses",
                     status[79:72], early_cycles));
    end
    wait_mbist_done(status);
    if (status[71:0] !== 72'd0) begin
      fail($sformatf("MBIST fail bits %h, expected none", status[71:0]));
    end
    run_script(1);

    // Core reset while start is held: no restart, so ch_ready stays high, and the result is kept
    pulse_core_reset(20);
    ready_must_stay_high = 1'b1;
    read_mbist_status(status);
    if (status !== {8'hFF, 72'd0}) begin
      fail($sformatf("MBIST_STATUS %h right after a core reset, expected done on every partition and no fail", status));
    end
    run_script(2);
    ready_must_stay_high = 1'b0;
    play("mbist_after");
    run_script(3);
    set_mbist_start(1'b0);
  endtask

  task automatic run_saturation();
    power_on();
    run_script(0);
    play("saturation");
    run_script(1);
  endtask

  task automatic run_errors();
    power_on();
    run_script(0);
    play("errors");
    run_script(2);
  endtask

  task automatic run_settings();
    power_on();
    run_script(0);
    play("settings");
    run_script(9);
  endtask

  task automatic run_reset_access();
    power_on();
    run_script(0);
    play("reset_access");
    run_script(9);
  endtask

  task automatic run_holds();
    power_on();
    run_script(0);
    play("holds");
    run_script(1);
    play("holds_busy");
    run_script(2);
    play("holds_renewed");
    run_script(3);
  endtask

  // The channel port and ring cases follow the restarts after a core reset, which returns
  // settings, counters and CARRIER_BLOCKS to their reset values, so each case file keeps its own
  // ring script and model timeline.
  task automatic run_restarts();
    power_on();
    run_script(0);
    play("restarts");
    run_script(1);
    play("restarts_waits");
    run_script(2);
    pulse_core_reset(20);
    use_script("port_ring");
    run_script(0);
    play("port_ring");
    run_script(3);
    run_write_across_reset();
  endtask

  task automatic run_overload();
    power_on();
    run_script(0);
    play("overload_slots");
    run_script(1);
    play("overload_release");
    run_script(2);
    play("overload_late");
    run_script(3);
  endtask

  // A write of CARRIER_BLOCKS meets a short core reset that starts 20 to 24 core cycles after the
  // header enters the ring. Either the frame is refused and the register keeps its reset value, or
  // it is done and the register holds the reset value or the written one.
  localparam int WRITE_RESET_TRIALS = 10;
  localparam int WRITE_RESET_CYCLES = 17;

  task automatic run_write_across_reset();
    logic [1:0] status;
    logic [15:0] unused;
    logic [15:0] value;
    logic [15:0] readback;
    int delay;

    for (int trial = 0; trial < WRITE_RESET_TRIALS; trial++) begin
      delay = 20 + trial % 5;
      value = 16'(25 + trial);
      fork
        u_ring.access(u_ring.WRITE, 4'd0, 8'h02, value, status, unused);
        begin
          @(posedge ring_in_valid);
          repeat (delay) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (WRITE_RESET_CYCLES) @(posedge core_clk);
          release_core_reset();
        end
      join
      u_ring.read_register(4'd0, 8'h02, readback);
      if (!((status === u_ring.REFUSED && readback === 16'd273)
            || (status === u_ring.DONE && (readback === 16'd273 || readback === value)))) begin
        fail($sformatf("write of %0d to CARRIER_BLOCKS with a core reset %0d cycles after its header returned status %0d, and CARRIER_BLOCKS then reads %0d",
                       value, delay, status, readback));
      end
      repeat (trial % 3) @(posedge ring_clk);
    end
  endtask

  // The project's own macro fault test compiles the bench with a faulty macro model.
  task automatic run_mbist_fault();
    logic [79:0] status;
    logic [71:0] fail_expected;
    int fault_bit;

    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fail("+fault_bit is not given");
      return;
    end
    fail_expected = 72'd1 << fault_bit;
    power_on();
    set_mbist_start(1'b1);
    wait_mbist_done(status);
    if (status[71:0] !== fail_expected) begin
      fail($sformatf("MBIST fail bits %h, expected %h", status[71:0], fail_expected));
    end
    pulse_core_reset(20);
    read_mbist_status(status);
    if (status !== {8'hFF, fail_expected}) begin
      fail($sformatf("MBIST_STATUS %h right after a core reset, expected %h", status, {8'hFF, fail_expected}));
    end
    set_mbist_start(1'b0);
  endtask

  // Watchdog
  real watchdog_us = 200.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR: %s: watchdog after %0.1f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_print_limit));
    $display("run %s, core clock period %0.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "loads": run_loads();
      "registers": run_registers();
      "mbist": run_mbist();
      "errors": run_errors();
      "settings": run_settings();
      "reset_access": run_reset_access();
      "saturation": run_saturation();
      "holds": run_holds();
      "restarts": run_restarts();
      "overload": run_overload();
      "mbist_fault": run_mbist_fault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Quiet tail: nothing may leave the design after the last expected word.
    wait_core_cycles(64);
    check_script_used();
    errors += u_ring.errors + u_tap.errors;
    $display("run %s: %0d LLR words checked, %0d ring frames, %0d errors, finished at %0.1f us",
             test_name, outputs_seen, u_ring.frames, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
