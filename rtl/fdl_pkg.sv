// Sizes, number formats and schedule constants of the line unit.
package fdl_pkg;

  // NUMBER FORMATS
  localparam int SAMPLE_WIDTH = 24;
  localparam int TAP_WIDTH = 18;
  localparam int PRODUCT_WIDTH = 42;
  localparam int ACC_WIDTH = 48;
  localparam int SUM_WIDTH = 50;

  // LINE
  localparam int CONDUCTORS = 6;
  localparam int ENDS = 2;
  localparam int LANES = CONDUCTORS * ENDS;
  localparam int GROUPS_DEFAULT = 2;

  // SCHEDULE
  localparam int PROPAGATION_TAPS = 144;
  localparam int ADMITTANCE_TAPS = 24;
  localparam int WORDS_PER_SOURCE = PROPAGATION_TAPS + ADMITTANCE_TAPS;
  localparam int PIPELINE_DRAIN = 7;  // issue to accumulate, in cycles
  localparam int PARTIAL_BEATS = 3;
  localparam int BEAT_LANES = LANES / PARTIAL_BEATS;

  // MEMORIES
  localparam int ADDRESS_WIDTH = 9;
  localparam int MEMORY_DEPTH = 512;
  localparam int MEMORY_WIDTH = 64;
  localparam int HISTORY_WIDTH = ENDS * SAMPLE_WIDTH;
  localparam int COEF_FIELDS = 3;
  localparam int COEF_WIDTH = COEF_FIELDS * TAP_WIDTH;
  localparam int VOLTAGE_RING = 32;
  localparam int WAVE_RING = 480;

  // HOST REGISTERS
  localparam int TAU_WIDTH = 9;
  localparam int TAU_MIN = 2;
  localparam int TAU_MAX = 320;
  localparam int TAU_RESET = 2;
  localparam int STEP_WIDTH = 32;
  localparam int COEF_WORDS = WORDS_PER_SOURCE * CONDUCTORS;
  localparam int WORD_WIDTH = 10;
  localparam int FIELD_WIDTH = 3;

  // DERIVED FROM GROUPS
  function automatic int sources(int groups);
    return CONDUCTORS / groups;
  endfunction

  function automatic int banks(int groups);
    return groups == 1 ? 2 : groups;
  endfunction

  function automatic int bank_words(int groups);
    return groups == 1 ? MEMORY_DEPTH : WORDS_PER_SOURCE * sources(groups);
  endfunction

  function automatic int index_width(int count);
    return count > 1 ? $clog2(count) : 1;
  endfunction

endpackage
