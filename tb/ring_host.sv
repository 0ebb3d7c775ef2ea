// Register ring host: sends frames, collects them at ring_out and flags stray beats

`timescale 1ns / 1ps

module ring_host (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int RETURN_TIMEOUT = 4000;

  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] BROADCAST = 2'd2;

  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  int errors = 0;
  int frames = 0;
  bit monitor_enable = 1'b0;
  bit busy = 1'b0;
  bit collecting = 1'b0;
  bit idle_since_reset = 1'b0;
  logic [15:0] returned [2];
  int returned_count = 0;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR: ring: %s (time %0t)", message, $realtime);
  endfunction

  // Return path
  // Beats are sampled in the middle of the ring cycle. A beat that arrives while no frame
  // is expected is an error once the ring has left reset.
  always @(negedge ring_clk) begin
    if (monitor_enable) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid) begin
        idle_since_reset = 1'b0;
        if (collecting && returned_count < 2) begin
          returned[returned_count] = ring_out_data;
          returned_count++;
        end else begin
          fail($sformatf("stray beat %h at ring_out", ring_out_data));
        end
      end else if (idle_since_reset && ring_out_data !== 16'h0000) begin
        // The last node clears its data at reset and changes it only with a beat, so the
        // data output reads zero from the reset to the first beat.
        fail($sformatf("ring_out_data is %h before the first beat after reset", ring_out_data));
        idle_since_reset = 1'b0;
      end else if (collecting && returned_count == 1) begin
        fail("returned frame has no data beat in the cycle after its header");
        returned_count = 2;
        returned[1] = 'x;
      end
    end
  end

  // Reset
  // The reset pin changes in the middle of a ring cycle, away from the edges that sample it.
  task automatic assert_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    monitor_enable = 1'b0;
    idle_since_reset = 1'b0;
    collecting = 1'b0;
    busy = 1'b0;
  endtask

  // Returns at the start of the first ring cycle in which the ring accepts a beat. Counting the
  // first edge that samples the reset high as edge 1, a read of ID is offered at edge 5. The ring
  // must ignore it, so a ring that opens early returns a stray frame or garbles the next one.
  localparam logic [15:0] EARLY_HEADER = {READ, 4'd0, 2'd0, 8'h00};
  localparam int EARLY_EDGE = 5;

  task automatic release_reset(input int release_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= release_cycles; edge_count++) begin
      if (edge_count == EARLY_EDGE) begin
        ring_in_valid = 1'b1;
        ring_in_data = EARLY_HEADER;
      end
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
    idle_since_reset = 1'b1;
    monitor_enable = 1'b1;
  endtask

  // Frames
  function automatic logic [15:0] header(logic [1:0] command, logic [3:0] hop, logic [7:0] address);
    return {command, hop, 2'd0, address};
  endfunction

  // Drives the two beats from the current ring cycle on; call it right after a rising edge.
  // The beats change 2 ns after the edge, away from the edges that sample them.
  task automatic send_beats(input logic [15:0] first_beat, input logic [15:0] second_beat);
    #2;
    ring_in_valid = 1'b1;
    ring_in_data = first_beat;
    @(posedge ring_clk);
    #2;
    ring_in_data = second_beat;
    @(posedge ring_clk);
    #2;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic access(input logic [1:0] command, input logic [3:0] hop, input logic [7:0] address,
                        input logic [15:0] write_data, output logic [1:0] status,
                        output logic [15:0] read_data, input bit aligned = 1'b0,
                        input bit intrude = 1'b0);
    int waited;
    logic [15:0] sent;

    wait (!busy);
    busy = 1'b1;
    sent = header(command, hop, address);
    if (!aligned) begin
      @(posedge ring_clk);
    end
    returned_count = 0;
    collecting = 1'b1;
    send_beats(sent, write_data);
    if (intrude) begin
      send_beats(header(READ, 4'd1, 8'h00), 16'h0000);
    end
    waited = 0;
    while (returned_count < 2 && waited < RETURN_TIMEOUT && ring_rst_n) begin
      @(posedge ring_clk);
      waited++;
    end
    collecting = 1'b0;
    frames++;
    if (returned_count < 2) begin
      fail($sformatf("frame %h did not return within %0d ring cycles", sent, RETURN_TIMEOUT));
      status = 2'bxx;
      read_data = 'x;
    end else begin
      status = returned[0][9:8];
      read_data = returned[1];
      if (returned[0][15:14] !== command || returned[0][7:0] !== address) begin
        fail($sformatf("frame %h returned as %h", sent, returned[0]));
      end
      if (status === DONE && command != BROADCAST && returned[0][13:10] !== 4'd0) begin
        fail($sformatf("served frame %h returned with hop count %0d", sent, returned[0][13:10]));
      end
      if ((command != READ || status !== DONE) && read_data !== write_data) begin
        fail($sformatf("frame %h returned status %0d with data %h, sent %h", sent, status, read_data, write_data));
      end
    end
    busy = 1'b0;
  endtask

  // Starts a frame and returns at once; used to have a frame in flight during a ring reset.
  task automatic send_and_forget(input logic [1:0] command, input logic [3:0] hop,
                                 input logic [7:0] address, input logic [15:0] write_data);
    @(posedge ring_clk);
    send_beats(header(command, hop, address), write_data);
  endtask

  // Register helpers
  task automatic read_register(input logic [3:0] hop, input logic [7:0] address, output logic [15:0] value);
    logic [1:0] status;
    access(READ, hop, address, 16'h0000, status, value);
    if (status !== DONE) begin
      fail($sformatf("read of hop %0d address %h returned status %0d", hop, address, status));
    end
  endtask

  task automatic expect_register(input logic [3:0] hop, input logic [7:0] address, input logic [15:0] expected,
                                 input string name);
    logic [15:0] value;
    read_register(hop, address, value);
    if (value !== expected) begin
      fail($sformatf("%s (hop %0d address %h) reads %h, expected %h", name, hop, address, value, expected));
    end
  endtask

  task automatic write_register(input logic [3:0] hop, input logic [7:0] address, input logic [15:0] value);
    logic [1:0] status;
    logic [15:0] unused;
    access(WRITE, hop, address, value, status, unused);
    if (status !== DONE) begin
      fail($sformatf("write of hop %0d address %h returned status %0d", hop, address, status));
    end
  endtask

  task automatic broadcast_register(input logic [7:0] address, input logic [15:0] value);
    logic [1:0] status;
    logic [15:0] unused;
    access(BROADCAST, 4'd1, address, value, status, unused);
    if (status !== DONE) begin
      fail($sformatf("broadcast of address %h returned status %0d", address, status));
    end
  endtask

endmodule
