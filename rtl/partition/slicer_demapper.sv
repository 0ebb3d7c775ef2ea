// Folded distance of the max-log 256-QAM demapper, one fold a cycle

module slicer_demapper (
  input  logic signed [17:0] distance_i,
  input  logic signed [17:0] distance_q,
  input  logic [1:0]         fold,
  output logic signed [17:0] fold_i,
  output logic signed [17:0] fold_q
);

  // Fold n gives 2^(16-n) - |t|, so the three folds use 8, 4 and 2 constellation units.
  function automatic logic signed [17:0] fold_once(input logic signed [17:0] value, input logic [1:0] step);
    logic signed [18:0] magnitude;
    logic signed [18:0] offset;
    magnitude = value < 0 ? -19'(value) : 19'(value);
    unique case (step)
      2'd1: offset = 19'sd32768;
      2'd2: offset = 19'sd16384;
      default: offset = 19'sd8192;
    endcase
    return 18'(offset - magnitude);
  endfunction

  assign fold_i = fold_once(distance_i, fold);
  assign fold_q = fold_once(distance_q, fold);

endmodule
