// Six 256x128 channel macros as two banks of three slices. The sequencer's lane reads and the
// refine unit's write-back come at fixed steps and always win, and load writes take the other
// cycles. Every access is registered beside the macros, and so is the read word.

module channel_store (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         clock_force,
  input  logic         test_enable,
  // sequencer reads
  input  logic         sequencer_request,
  input  logic         sequencer_bank,
  input  logic [7:0]   sequencer_address,
  // refine write-back
  input  logic         refine_request,
  input  logic         refine_write,
  input  logic         refine_bank,
  input  logic [7:0]   refine_address,
  input  logic [383:0] refine_data,
  // loads
  input  logic         load_request,
  input  logic         load_bank,
  input  logic [7:0]   load_address,
  input  logic [383:0] load_data,
  output logic         load_accept,
  // read word
  output logic [383:0] channel_word,
  // memory test
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  output logic [767:0] bist_read_data
);

  // Port choice
  logic         access;
  logic         access_write;
  logic         access_bank;
  logic [7:0]   access_address;
  logic [383:0] access_data;

  always_comb begin
    load_accept = 1'b0;
    access = 1'b1;
    access_write = 1'b0;
    access_bank = sequencer_bank;
    access_address = sequencer_address;
    access_data = load_data;
    if (sequencer_request) begin
      access_bank = sequencer_bank;
    end else if (refine_request) begin
      access_write = refine_write;
      access_bank = refine_bank;
      access_address = refine_address;
      access_data = refine_data;
    end else if (load_request) begin
      load_accept = 1'b1;
      access_write = 1'b1;
      access_bank = load_bank;
      access_address = load_address;
    end else begin
      access = 1'b0;
    end
  end

  // Registers beside the macros
  logic         macro_enable [2];
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [383:0] macro_data;
  logic         read_pending;
  logic         read_bank;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      macro_enable[0] <= 1'b0;
      macro_enable[1] <= 1'b0;
      macro_write <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      macro_enable[0] <= access && !access_bank;
      macro_enable[1] <= access && access_bank;
      macro_write <= access_write;
      read_pending <= access && !access_write;
    end
  end

  always_ff @(posedge clock) begin
    if (access) begin
      macro_address <= access_address;
      read_bank <= access_bank;
    end
    if (access && access_write) begin
      macro_data <= access_data;
    end
  end

  // Macros, with the memory test in front of their ports
  logic [127:0] read_data [6];
  logic         read_valid;
  logic         read_select;

  for (genvar m = 0; m < 6; m++) begin : g_macro
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] data;
    logic         macro_clock;

    assign enable = bist_active ? bist_enable : macro_enable[m / 3];
    assign write = bist_active ? bist_write : macro_write;
    assign address = bist_active ? bist_address : macro_address;
    assign data = bist_active ? {128{bist_data}} : macro_data[128*(m%3) +: 128];

    clock_gate u_gate (
      .clock       (clock),
      .enable      (enable || clock_force),
      .test_enable (test_enable),
      .gated_clock (macro_clock)
    );

    channel_ram u_ram (
      .clk        (macro_clock),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (data),
      .read_data  (read_data[m])
    );

    assign bist_read_data[128*m +: 128] = read_data[m];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_select <= read_bank;
    end
  end

  // Read word, registered at the macros
  always_ff @(posedge clock) begin
    if (read_valid) begin
      channel_word <= read_select ? {read_data[5], read_data[4], read_data[3]}
                                  : {read_data[2], read_data[1], read_data[0]};
    end
  end

endmodule
