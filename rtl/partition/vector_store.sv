// The 64x256 vector store: received vectors with their pass-one decisions, then the LLRs. The
// sequencer's bursts always win; the intake's vector writes and the release reads wait for a
// free cycle, which comes within nine cycles because no burst pair is longer than eight.

module vector_store (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         clock_force,
  input  logic         test_enable,
  input  logic         sequencer_request,
  input  logic         sequencer_write,
  input  logic [5:0]   sequencer_address,
  input  logic [255:0] lane_data,
  input  logic         intake_request,
  input  logic [5:0]   intake_address,
  input  logic [255:0] intake_data,
  output logic         intake_accept,
  input  logic         release_request,
  input  logic [5:0]   release_address,
  output logic         release_accept,
  output logic [255:0] vector_word,
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  output logic [255:0] bist_read_data
);

  logic         access;
  logic         access_write;
  logic [5:0]   access_address;
  logic [255:0] access_data;

  always_comb begin
    intake_accept = 1'b0;
    release_accept = 1'b0;
    access = 1'b1;
    access_write = 1'b0;
    access_address = sequencer_address;
    access_data = lane_data;
    if (sequencer_request) begin
      access_write = sequencer_write;
    end else if (intake_request) begin
      intake_accept = 1'b1;
      access_write = 1'b1;
      access_address = intake_address;
      access_data = intake_data;
    end else if (release_request) begin
      release_accept = 1'b1;
      access_address = release_address;
    end else begin
      access = 1'b0;
    end
  end

  // Registers beside the macro
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_data;
  logic         read_pending;
  logic         read_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      macro_enable <= access;
      macro_write <= access_write;
      read_pending <= access && !access_write;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clock) begin
    if (access) begin
      macro_address <= access_address;
    end
    if (access && access_write) begin
      macro_data <= access_data;
    end
  end

  logic         enable;
  logic         write;
  logic [5:0]   address;
  logic [255:0] data;
  logic [255:0] read_data;
  logic         macro_clock;

  assign enable = bist_active ? bist_enable : macro_enable;
  assign write = bist_active ? bist_write : macro_write;
  assign address = bist_active ? bist_address : macro_address;
  assign data = bist_active ? {256{bist_data}} : macro_data;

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
    .read_data  (read_data)
  );

  assign bist_read_data = read_data;

  always_ff @(posedge clock) begin
    if (read_valid) begin
      vector_word <= read_data;
    end
  end

endmodule
