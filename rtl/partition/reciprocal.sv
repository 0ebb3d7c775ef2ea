// Pipelined reciprocal, floor(2^24 / d) limited to 2^17 - 1, with d <= 128 giving the limit.
// One request a cycle is taken and the quotient is built three bits a stage by restoring
// division against the multiples 1d to 7d, which the first stage forms. The last stage is
// left unregistered: its result is taken by the lane that asked, at the end of the cycle in
// which it leaves, so a request made at the end of cycle c is usable in cycle c + 8.

module reciprocal (
  input  logic        clock,
  input  logic [23:0] request_value,
  output logic [17:0] result
);

  localparam int STAGES = 6;
  localparam int WIDTH = 26;
  localparam int GROUPS = 2;
  localparam logic [17:0] LIMIT = 18'd131071;

  // Divisor and its odd multiples; the even ones are shifts of these. A limited request keeps
  // its raw divisor: its quotient is replaced by the limit at the end, so the first stage needs
  // no select before its adders. The stage loads in every cycle, so the request valid does not
  // fan out to its enables. Any divisor that is not limited lies below 2^23, so the remainder
  // fits 23 bits and the shifted remainder and the multiples fit 26.
  logic             limited;
  logic [22:0]      divisor;

  assign limited = $signed(request_value) <= 24'sd128;
  assign divisor = request_value[22:0];

  logic [22:0]      times_one [STAGES];
  logic [24:0]      times_three [STAGES];
  logic [WIDTH-1:0] times_five [STAGES];
  logic [WIDTH-1:0] times_seven [STAGES];
  logic [17:0]      quotient [STAGES];
  logic             stage_limited [STAGES];

  // The remainder is kept once for the compares against 1d to 3d and once for 4d to 7d, which
  // halves the load on each copy.
  logic [22:0]      remainder [STAGES][GROUPS];

  always_ff @(posedge clock) begin
    times_one[0] <= divisor;
    times_three[0] <= 25'(divisor) + 25'({divisor, 1'b0});
    times_five[0] <= 26'(divisor) + 26'({divisor, 2'b00});
    times_seven[0] <= 26'({divisor, 3'b000}) - 26'(divisor);
    for (int g = 0; g < GROUPS; g++) begin
      remainder[0][g] <= 23'd64;
    end
    quotient[0] <= '0;
    stage_limited[0] <= limited;
  end

  // Radix-8 restoring steps. The eight differences 8R - kd are formed at once; the largest k
  // whose difference is not negative gives the digit, and its difference is the next remainder.
  logic [2:0]       digit [STAGES];
  logic [22:0]      difference [STAGES][8];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [WIDTH-1:0] multiple [8];
    logic [WIDTH:0]   trial [8];

    always_comb begin
      multiple[0] = '0;
      multiple[1] = WIDTH'(times_one[s]);
      multiple[2] = WIDTH'({times_one[s], 1'b0});
      multiple[3] = WIDTH'(times_three[s]);
      multiple[4] = WIDTH'({times_one[s], 2'b00});
      multiple[5] = times_five[s];
      multiple[6] = WIDTH'({times_three[s], 1'b0});
      multiple[7] = times_seven[s];
      digit[s] = 3'd0;
      for (int k = 0; k < 8; k++) begin
        trial[k] = {1'b0, remainder[s][k / 4], 3'b000} - {1'b0, multiple[k]};
        difference[s][k] = trial[k][22:0];
      end
      for (int k = 1; k < 8; k++) begin
        if (!trial[k][WIDTH]) begin
          digit[s] = 3'(k);
        end
      end
    end

    if (s < STAGES - 1) begin : g_register
      always_ff @(posedge clock) begin
        times_one[s+1] <= times_one[s];
        times_three[s+1] <= times_three[s];
        times_five[s+1] <= times_five[s];
        times_seven[s+1] <= times_seven[s];
        for (int g = 0; g < GROUPS; g++) begin
          remainder[s+1][g] <= difference[s][digit[s]];
        end
        quotient[s+1] <= {quotient[s][14:0], digit[s]};
        stage_limited[s+1] <= stage_limited[s];
      end
    end
  end

  assign result = stage_limited[STAGES-1] ? LIMIT : {quotient[STAGES-1][14:0], digit[STAGES-1]};

endmodule
