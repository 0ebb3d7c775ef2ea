// Memory BIST through the TAP on the routed netlist of rewa_eq

`timescale 1ns / 1ps

module mbist_gate_tb;

  localparam int PARTITIONS = 8;
  localparam int MACROS = 9;
  localparam int STATUS_BITS = PARTITIONS * (MACROS + 1);
  localparam int RESET_RING_CYCLES = 40;
  localparam int POLL_LIMIT = 20;

  // Clocks at their functional periods, offset so that no two share an edge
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

  // Design, with every data port idle and scan off
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic ch_ready;
  logic llr_valid;
  logic ring_out_valid;

  rewa_eq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tone_valid     (1'b0),
    .tone_first     (1'b0),
    .tone_data      ('0),
    .ch_valid       (1'b0),
    .ch_ready       (ch_ready),
    .ch_tone        ('0),
    .ch_half        (1'b0),
    .ch_data        ('0),
    .llr_valid      (llr_valid),
    .llr_first      (),
    .llr_data       (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  tap_host u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: mbist: %s (time %0t)", message, $realtime);
  endfunction

  task automatic set_start(input logic level);
    logic [127:0] previous;

    u_tap.write_data_register(u_tap.MBIST_CTRL, 1, {127'd0, level}, previous);
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [127:0] value;

    u_tap.read_data_register(u_tap.MBIST_STATUS, STATUS_BITS, value);
    status = value[STATUS_BITS-1:0];
  endtask

  // Watchdog
  real watchdog_us = 400.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR: mbist: watchdog after %0.1f us", watchdog_us);
    $display("MBIST GATE FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    logic [127:0] value;
    logic [STATUS_BITS-1:0] status;
    logic [PARTITIONS*MACROS-1:0] fails;
    logic [PARTITIONS-1:0] done;
    int polls;
    real started_at;

    // Power-on reset of all three domains, trst_n released with TMS high
    #(RESET_RING_CYCLES * ring_period_ns);
    u_tap.release_trst();
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    repeat (64) @(negedge core_clk);
    if (ch_ready !== 1'b1) begin
      fail($sformatf("ch_ready is %b after the core reset", ch_ready));
    end

    // The TAP answers before BIST starts
    u_tap.shift_dr(32, '0, value);
    u_tap.expect_idcode(value, "after trst_n");

    // Start on all macros, then poll until every partition is done
    set_start(1'b0);
    set_start(1'b1);
    started_at = $realtime;
    u_tap.idle(2);
    @(negedge core_clk);
    if (ch_ready !== 1'b0) begin
      fail($sformatf("ch_ready is %b while BIST runs", ch_ready));
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
      $display("mbist: read %0d of MBIST_STATUS at %0.2f us after the start: done %b", polls,
               ($realtime - started_at) / 1000.0, status[STATUS_BITS-1 -: PARTITIONS]);
    end while (status[STATUS_BITS-1 -: PARTITIONS] !== {PARTITIONS{1'b1}} && polls < POLL_LIMIT);
    done = status[STATUS_BITS-1 -: PARTITIONS];
    fails = status[PARTITIONS*MACROS-1:0];
    $display("mbist: MBIST_STATUS %h", status);
    set_start(1'b0);

    // Result per partition and macro
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      $display("MBIST PARTITION %0d: done %b, fail bits of macros 8 to 0 %b", partition, done[partition],
               fails[partition*MACROS +: MACROS]);
    end
    if (done !== {PARTITIONS{1'b1}}) begin
      fail($sformatf("done bits %b after %0d reads of MBIST_STATUS", done, polls));
    end
    for (int bit_index = 0; bit_index < PARTITIONS * MACROS; bit_index++) begin
      if (fails[bit_index] !== 1'b0) begin
        fail($sformatf("fail bit %0d (partition %0d, macro %0d) is %b", bit_index, bit_index / MACROS,
                       bit_index % MACROS, fails[bit_index]));
      end
    end

    errors += u_tap.errors;
    if (errors == 0) begin
      $display("MBIST GATE PASS: %0d macros in %0d partitions, every fail bit clear", PARTITIONS * MACROS,
               PARTITIONS);
    end else begin
      $display("MBIST GATE FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
