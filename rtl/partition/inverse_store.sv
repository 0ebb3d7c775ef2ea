// The two 64x256 inverse macros: W16 of every tone, low half in the first macro

module inverse_store (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         clock_force,
  input  logic         test_enable,
  input  logic         sequencer_request,
  input  logic [5:0]   sequencer_address,
  input  logic [511:0] lane_data,
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  output logic [511:0] bist_read_data
);

  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [511:0] macro_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      macro_enable <= 1'b0;
    end else begin
      macro_enable <= sequencer_request;
    end
  end

  always_ff @(posedge clock) begin
    if (sequencer_request) begin
      macro_address <= sequencer_address;
      macro_data <= lane_data;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [255:0] data;
    logic         macro_clock;

    assign enable = bist_active ? bist_enable : macro_enable;
    assign write = bist_active ? bist_write : macro_enable;
    assign address = bist_active ? bist_address : macro_address;
    assign data = bist_active ? {256{bist_data}} : macro_data[256*m +: 256];

    clock_gate u_gate (
      .clock       (clock),
      .enable      (enable || clock_force),
      .test_enable (test_enable),
      .gated_clock (macro_clock)
    );

    store_ram u_ram (
      .clk        (macro_clock),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (data),
      .read_data  (bist_read_data[256*m +: 256])
    );
  end

endmodule
