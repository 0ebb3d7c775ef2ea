// Lane instruction and the partition's internal constants

package partition_pkg;

  // Operand a
  typedef enum logic [2:0] {
    A_CHANNEL,
    A_MATRIX,
    A_INVERSE,
    A_INVERSE_DIAGONAL,
    A_ESTIMATE,
    A_BIAS,
    A_RELIABILITY,
    A_DISTANCE
  } a_source_t;

  // Operand b
  typedef enum logic [3:0] {
    B_CHANNEL,
    B_RECEIVED,
    B_MATRIX,
    B_PIVOT,
    B_FILTERED,
    B_GAIN,
    B_INVERSE_GAIN,
    B_RELIABILITY,
    B_DECISION,
    B_NOISE,
    B_LLR_SCALE,
    B_CONSTELLATION,
    B_ONE
  } b_source_t;

  // Accumulator start value
  typedef enum logic [2:0] {
    P_ZERO,
    P_MATRIX,
    P_NOISE,
    P_RECEIVED,
    P_BIAS,
    P_ONE
  } preload_t;

  // Rounding shift and output range
  typedef enum logic [2:0] {
    SHIFT_8,
    SHIFT_10,
    SHIFT_11,
    SHIFT_12,
    SHIFT_24
  } shift_t;

  typedef enum logic [1:0] {
    RANGE_18,
    RANGE_24,
    RANGE_6
  } range_t;

  // Result destination
  typedef enum logic [2:0] {
    D_NONE,
    D_MATRIX,
    D_FILTERED,
    D_ESTIMATE,
    D_BIAS,
    D_RELIABILITY,
    D_LLR,
    D_ERROR
  } destination_t;

  typedef enum logic [1:0] {
    CAPTURE_NONE,
    CAPTURE_PIVOT,
    CAPTURE_GAIN,
    CAPTURE_INVERSE_GAIN
  } capture_t;

  typedef enum logic [1:0] {
    T_HOLD,
    T_LOAD,
    T_FOLD
  } distance_t;

  typedef struct packed {
    // multiply-accumulate
    logic         issue;
    a_source_t    a_source;
    logic [3:0]   a_index;
    logic         a_conj;
    b_source_t    b_source;
    logic [3:0]   b_index;
    logic         b_conj;
    logic         negate;
    logic         first;
    logic         last;
    preload_t     preload;
    shift_t       shift;
    range_t       out_range;
    logic         at_least_one;
    destination_t destination;
    logic [3:0]   destination_index;
    logic         mirror;
    logic         recip_request;
    // side actions in the cycle of issue
    logic         load_channel;
    logic         load_vector;
    capture_t     capture;
    logic [1:0]   capture_index;
    logic         pivot_write;
    logic [3:0]   pivot_index;
    distance_t    distance;
    logic [1:0]   distance_layer;
    logic [1:0]   distance_fold;
    logic         slice;
    logic         inverse_write;
    logic         vector_write;
    logic         llr_write;
  } lane_instruction_t;

  // Refinement back end, from the finish pulse: 21 cycles of update, then twelve words read every
  // four cycles and written six cycles after their read; the last write leaves 73 cycles after it.
  localparam int REFINE_FINALIZE = 21;
  localparam int REFINE_WRITE_BACK = 51;
  localparam int REFINE_BACK_END = REFINE_FINALIZE + REFINE_WRITE_BACK + 2;

endpackage
