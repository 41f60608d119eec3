// Demodulator parameters

package demod_pkg;

  // sizing parameter, set from the first synthesis
  localparam int EQ_TAPS = 17;

  // widths
  localparam int SAMPLE_W = 8;
  localparam int CARRIER_W = 10;
  localparam int SYMBOL_W = 12;
  localparam int ERROR_W = 9;
  localparam int TAP_W = 16;
  localparam int TRIG_W = 10;
  localparam int PHASE_W = 16;
  localparam int SHAPE_TAPS = 8;
  localparam int SHAPE_W = 10;
  localparam int GAIN_W = 12;
  localparam int MBUS_W = 288;

  // equalizer output scale: a centre tap of 1.0 gives eight times the composite
  localparam int EQ_SHIFT = 7;

  // update loop stages, in core_clk cycles
  localparam int STAGES_TAP_MULTIPLY = 2;
  localparam int STAGES_ADDER_TREE = 2;
  localparam int STAGES_DEROTATE = 2;
  localparam int STAGES_SLICE = 1;
  localparam int STAGES_ROTATE_BACK = 2;
  localparam int STAGES_BROADCAST = 1;

  // cycles from the tap multiplier's input to the update product's input
  localparam int LMS_DELAY = STAGES_TAP_MULTIPLY + STAGES_ADDER_TREE + STAGES_DEROTATE
                           + STAGES_SLICE + STAGES_ROTATE_BACK + STAGES_BROADCAST;

  // line positions that a sample moves in LMS_DELAY cycles
  localparam int LMS_OFFSET = 2 * LMS_DELAY;

  // symbols from an error to the first multiply that uses its update
  localparam int LMS_LATENCY = LMS_DELAY + 2;

  // symbols from a phase detector output to the first derotation it turns
  localparam int LOOP_LATENCY = 8;

  // stitcher and calibrator counts
  localparam int STITCH_SETTLE = 12;
  localparam int CAL_SETTLE = 64;
  localparam int CAL_SAMPLES = 1024;
  localparam int CAL_PAIRS = 512;
  localparam int CAL_FIRST = 8;
  localparam int CAL_LAST = 1015;
  localparam int CAL_LAG_MIN = -8;
  localparam int CAL_LAG_MAX = 7;
  localparam int CAL_PHASE_FIRST = 16;
  localparam int CAL_PHASE_LAST = 1007;
  localparam int SYMBOL_CAPTURE = 1024;

  // When the shift record takes pair k, the delay record takes x_d[k + CAL_LEAD],
  // the cycles from the shaping filter's input to the shift's output (shaping 3,
  // gain 3, interpolation 2 and shift 2). The even sample of pair k comes from
  // x_d[k - 2], so the two records' contents lie 12 samples apart.
  localparam int CAL_LEAD = 10;

endpackage
