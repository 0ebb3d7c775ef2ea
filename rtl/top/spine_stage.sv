// One column of the spine. Tones and channel beats are registered on their
// way east and are seen by the north (2c) and south (2c+1) partitions of the
// column at this register. LLR words from the west and from the two
// partitions are merged into the east-going LLR register, and credit returns
// are registered on their way west. Valids of partitions west of the column
// are not carried.

module spine_stage
  import rewa_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic [PARTITIONS-1:0] tone_valid_in,
  input  logic                  tone_first_in,
  input  logic [5:0]            tone_block_in,
  input  logic [3:0]            tone_index_in,
  input  logic [127:0]          tone_data_in,
  output logic [PARTITIONS-1:0] tone_valid_out,
  output logic                  tone_first_out,
  output logic [5:0]            tone_block_out,
  output logic [3:0]            tone_index_out,
  output logic [127:0]          tone_data_out,

  input  logic [PARTITIONS-1:0] ch_valid_in,
  input  logic                  ch_half_in,
  input  logic [5:0]            ch_block_in,
  input  logic [3:0]            ch_index_in,
  input  logic [191:0]          ch_data_in,
  output logic [PARTITIONS-1:0] ch_valid_out,
  output logic                  ch_half_out,
  output logic [5:0]            ch_block_out,
  output logic [3:0]            ch_index_out,
  output logic [191:0]          ch_data_out,

  input  logic                  llr_west_valid,
  input  logic                  llr_west_first,
  input  logic [191:0]          llr_west_data,
  input  logic                  llr_north_valid,
  input  logic                  llr_north_first,
  input  logic [191:0]          llr_north_data,
  input  logic                  llr_south_valid,
  input  logic                  llr_south_first,
  input  logic [191:0]          llr_south_data,
  output logic                  llr_valid_out,
  output logic                  llr_first_out,
  output logic [191:0]          llr_data_out,

  input  logic [PARTITIONS-1:0] credit_east,
  input  logic                  credit_north,
  input  logic                  credit_south,
  output logic [PARTITIONS-1:0] credit_west
);

  localparam int NORTH = 2 * COLUMN;
  localparam int SOUTH = 2 * COLUMN + 1;
  localparam logic [PARTITIONS-1:0] SERVED = ~((PARTITIONS'(1) << NORTH) - PARTITIONS'(1));
  localparam logic [PARTITIONS-1:0] EAST = SERVED & ~(PARTITIONS'(3) << NORTH);

  // Valid and credit registers, only for partitions from this column east
  logic [PARTITIONS-1:0] tone_served;
  logic [PARTITIONS-1:0] ch_served;

  assign tone_served = tone_valid_in & SERVED;
  assign ch_served = ch_valid_in & SERVED;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_valid
    if (p >= NORTH) begin : g_served
      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          tone_valid_out[p] <= 1'b0;
          ch_valid_out[p] <= 1'b0;
          credit_west[p] <= 1'b0;
        end else begin
          tone_valid_out[p] <= tone_served[p];
          ch_valid_out[p] <= ch_served[p];
          if (p == NORTH) begin
            credit_west[p] <= credit_north;
          end else if (p == SOUTH) begin
            credit_west[p] <= credit_south;
          end else begin
            credit_west[p] <= credit_east[p];
          end
        end
      end
    end else begin : g_west
      assign tone_valid_out[p] = 1'b0;
      assign ch_valid_out[p] = 1'b0;
      assign credit_west[p] = 1'b0;
    end
  end

  // Tone register
  always_ff @(posedge core_clk) begin
    if (tone_served != '0) begin
      tone_first_out <= tone_first_in;
      tone_block_out <= tone_block_in;
      tone_index_out <= tone_index_in;
      tone_data_out <= tone_data_in;
    end
  end

  // Channel register
  always_ff @(posedge core_clk) begin
    if (ch_served != '0) begin
      ch_half_out <= ch_half_in;
      ch_block_out <= ch_block_in;
      ch_index_out <= ch_index_in;
      ch_data_out <= ch_data_in;
    end
  end

  // LLR merge
  logic         merge_valid;
  logic         merge_first;
  logic [191:0] merge_data;

  assign merge_valid = llr_west_valid || llr_north_valid || llr_south_valid;
  assign merge_first = (llr_west_valid && llr_west_first)
                    || (llr_north_valid && llr_north_first)
                    || (llr_south_valid && llr_south_first);
  assign merge_data = ({192{llr_west_valid}} & llr_west_data)
                    | ({192{llr_north_valid}} & llr_north_data)
                    | ({192{llr_south_valid}} & llr_south_data);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      llr_valid_out <= 1'b0;
    end else begin
      llr_valid_out <= merge_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (merge_valid) begin
      llr_first_out <= merge_first;
      llr_data_out <= merge_data;
    end
  end

  // Valids of west partitions end at the previous stage, and the east stage
  // carries no credit of this column.
  logic [PARTITIONS-1:0] unused_west;

  assign unused_west = ((tone_valid_in | ch_valid_in) & ~SERVED) | (credit_east & ~EAST);

  // Emission check
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert ($onehot0({llr_west_valid, llr_north_valid, llr_south_valid}))
        else $error("two LLR words met at spine column %0d", COLUMN);
    end
  end

endmodule
