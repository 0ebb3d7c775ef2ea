// March C- over the partition's nine macros at once, on whole words of all zeros or all ones.
// The channel macros see 256 words and the store macros the first 64 of the same address
// sequence. Each read is checked in three registered steps (16-bit group compare, macro OR,
// sticky fail), so the macro read path only reaches the group compare. done and fail are
// cleared by a rising start and kept through a core reset; a falling start aborts the march.

module mbist_engine (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             start,
  output logic             active,
  output logic             done,
  output logic [8:0]       fail,
  output logic             channel_enable,
  output logic             store_enable,
  output logic             write,
  output logic [7:0]       address,
  output logic             data_bit,
  input  logic [6*128-1:0] channel_read_data,
  input  logic [3*256-1:0] store_read_data
);

  localparam int CHANNEL_MACROS = 6;
  localparam int STORE_MACROS = 3;
  localparam int CHANNEL_BITS = 128;
  localparam int STORE_BITS = 256;
  localparam int GROUP_BITS = 16;
  localparam int CHANNEL_GROUPS = CHANNEL_BITS / GROUP_BITS;
  localparam int STORE_GROUPS = STORE_BITS / GROUP_BITS;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic       start_previous;
  logic       start_rise;
  logic       running;
  logic [2:0] element;
  logic       step;
  logic [7:0] march_address;
  logic [2:0] drain_count;

  logic       two_steps;
  logic       descending;
  logic       access_write;
  logic       access_value;
  logic [7:0] element_last_address;
  logic       last_access;

  logic       channel_check;
  logic       store_check;
  logic       expected_bit;
  logic [CHANNEL_MACROS-1:0][CHANNEL_GROUPS-1:0] channel_group_mismatch;
  logic [STORE_MACROS-1:0][STORE_GROUPS-1:0]     store_group_mismatch;
  logic [8:0] macro_mismatch;

  // The reset value of start_previous is one, so a start that is already high when a core
  // reset ends is not taken as a rising edge.
  assign start_rise = start && !start_previous;

  // Element table

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  always_comb begin
    two_steps = element != 3'd0 && element != LAST_ELEMENT;
    descending = element == 3'd3 || element == 3'd4;
    access_write = element == 3'd0 || step;
    case (element)
      3'd1, 3'd3: access_value = step;
      3'd2, 3'd4: access_value = !step;
      default:    access_value = 1'b0;
    endcase
    element_last_address = descending ? 8'd0 : 8'd255;
    last_access = element == LAST_ELEMENT && march_address == element_last_address;
  end

  // Sequencer

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_previous <= 1'b1;
      running <= 1'b0;
      active <= 1'b0;
      drain_count <= 3'd0;
      element <= 3'd0;
      step <= 1'b0;
      march_address <= 8'd0;
    end else begin
      start_previous <= start;
      if (!start) begin
        running <= 1'b0;
        active <= 1'b0;
        drain_count <= 3'd0;
      end else if (start_rise) begin
        running <= 1'b1;
        active <= 1'b1;
        drain_count <= 3'd0;
        element <= 3'd0;
        step <= 1'b0;
        march_address <= 8'd0;
      end else if (running) begin
        if (two_steps && !step) begin
          step <= 1'b1;
        end else begin
          step <= 1'b0;
          if (last_access) begin
            running <= 1'b0;
            drain_count <= 3'd1;
          end else if (march_address == element_last_address) begin
            element <= element + 3'd1;
            march_address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else if (descending) begin
            march_address <= march_address - 8'd1;
          end else begin
            march_address <= march_address + 8'd1;
          end
        end
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count == DRAIN_CYCLES ? 3'd0 : drain_count + 3'd1;
      end
    end
  end

  // Macro access

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      channel_enable <= 1'b0;
      store_enable <= 1'b0;
      write <= 1'b0;
    end else begin
      channel_enable <= running && start;
      store_enable <= running && start && march_address[7:6] == 2'd0;
      write <= running && start && access_write;
    end
    address <= march_address;
    data_bit <= access_value;
  end

  // Read check

  // Read data arrives in the cycle after the access, so the check flags are delayed by one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !start) begin
      channel_check <= 1'b0;
      store_check <= 1'b0;
    end else begin
      channel_check <= channel_enable && !write;
      store_check <= store_enable && !write;
    end
    expected_bit <= data_bit;
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < CHANNEL_MACROS; m++) begin
      for (int g = 0; g < CHANNEL_GROUPS; g++) begin
        channel_group_mismatch[m][g] <= channel_check
          && |(channel_read_data[CHANNEL_BITS*m + GROUP_BITS*g +: GROUP_BITS] ^ {GROUP_BITS{expected_bit}});
      end
    end
    for (int m = 0; m < STORE_MACROS; m++) begin
      for (int g = 0; g < STORE_GROUPS; g++) begin
        store_group_mismatch[m][g] <= store_check
          && |(store_read_data[STORE_BITS*m + GROUP_BITS*g +: GROUP_BITS] ^ {GROUP_BITS{expected_bit}});
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !start) begin
      macro_mismatch <= '0;
    end else begin
      for (int m = 0; m < CHANNEL_MACROS; m++) begin
        macro_mismatch[m] <= |channel_group_mismatch[m];
      end
      for (int m = 0; m < STORE_MACROS; m++) begin
        macro_mismatch[CHANNEL_MACROS + m] <= |store_group_mismatch[m];
      end
    end
  end

  // Result

  // done and fail have no reset, because a core reset must keep them. A rising start clears them.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && start_rise) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (core_rst_n && drain_count == DRAIN_CYCLES) begin
        done <= 1'b1;
      end
      fail <= fail | macro_mismatch;
    end
  end

endmodule
