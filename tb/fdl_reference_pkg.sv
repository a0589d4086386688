// Bit-exact reference model of the line unit, used as the testbench scoreboard.
package fdl_reference_pkg;

  localparam int CONDUCTORS = 6;
  localparam int PROPAGATION_TAPS = 144;
  localparam int ADMITTANCE_TAPS = 24;
  localparam int WORDS = 1008;
  localparam int WAVE_RING = 512;       // longer than the oldest wave read, 462 steps
  localparam int VOLTAGE_RING = 32;
  localparam longint LANE_MAX = (64'sd1 <<< 47) - 64'sd1;
  localparam longint LANE_MIN = -(64'sd1 <<< 47);
  localparam int SAMPLE_MAX = 8388607;
  localparam int SAMPLE_MIN = -8388608;

  // NUMBER FORMATS
  function automatic int saturate24(longint value);
    if (value > SAMPLE_MAX) return SAMPLE_MAX;
    if (value < SAMPLE_MIN) return SAMPLE_MIN;
    return int'(value);
  endfunction

  function automatic longint round16(longint value);
    return (value + 64'sd32768) >>> 16;
  endfunction

  function automatic longint round17(longint value);
    return (value + 64'sd65536) >>> 17;
  endfunction

  function automatic int tap_of(logic [17:0] bits);
    return int'({{14{bits[17]}}, bits});
  endfunction

  function automatic int sample_of(logic [143:0] beat, int conductor);
    logic [23:0] bits;
    bits = beat[24*conductor +: 24];
    return int'({{8{bits[23]}}, bits});
  endfunction

  function automatic logic [143:0] beat_of(int values[CONDUCTORS]);
    logic [143:0] beat;
    for (int c = 0; c < CONDUCTORS; c++) beat[24*c +: 24] = values[c][23:0];
    return beat;
  endfunction

  typedef struct {
    longint total;
    bit flag;                                           // wrapped or clamped
  } lane_sum;

  // Counts errors by kind, taken as the message up to its first digit, and prints the first three of each.
  class error_log;
    int count;
    int kinds [string];

    function new();
      count = 0;
    endfunction

    function int add(string message, int cycle);
      string kind = message;
      count++;
      foreach (message[i])
        if (message[i] >= "0" && message[i] <= "9") begin
          kind = message.substr(0, i);
          break;
        end
      if (!kinds.exists(kind)) kinds[kind] = 0;
      kinds[kind]++;
      if (kinds[kind] <= 3) $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
      return count;
    endfunction
  endclass

  // Delays that end on an even picosecond; the clocks of the bench toggle on odd ones.
  class time_grid;
    function real after(real now, real delay);
      longint start = longint'(now * 1000.0);
      longint target = start + longint'(delay * 1000.0);
      if (target % 2 != 0) target++;
      return target > start ? real'(target - start) / 1000.0 : 0.0;
    endfunction
  endclass

  // AHB TRANSFERS
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    logic [1:0] kind;
    logic [31:0] data;
    int expect_response;
    bit compare;
    logic [31:0] expected;
    bit other;                                          // addressed to another slave
    int wait_states;
    int idle_before;
    int busy_before;
    int tag;
  } bus_item;

  class bus_requests;
    int last_tag;

    function new();
      last_tag = 0;
    endfunction

    function bus_item make(bit write, logic [15:0] address, logic [31:0] data, int expect_response, bit compare,
                           logic [31:0] expected, logic [2:0] size, int idle_before, logic [1:0] kind, int busy_before,
                           bit other, int wait_states);
      bus_item item;
      item.write = write;
      item.address = address;
      item.size = size;
      item.kind = kind;
      item.data = data;
      item.expect_response = expect_response;
      item.compare = compare;
      item.expected = expected;
      item.other = other;
      item.wait_states = wait_states;
      item.idle_before = idle_before;
      item.busy_before = busy_before;
      item.tag = ++last_tag;
      return item;
    endfunction
  endclass

  // STIMULUS STYLES
  localparam int QUIET = 0;
  localparam int REALISTIC = 1;
  localparam int MODERATE = 2;
  localparam int FULL = 3;

  // An own generator keeps a run's stimulus the same in every simulator and from every start state.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed_value);
      state = seed_value == 0 ? 64'h1 : seed_value;
      repeat (4) void'(word());
    endfunction

    function bit [31:0] word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function real between(real low, real high);
      return low + (high - low) * real'(word() % 1000001) / 1000000.0;
    endfunction

    function logic [143:0] beat();
      return {word(), word(), word(), word(), word()};
    endfunction
  endclass

  // Solver samples: sinusoids with noise, or uniform values.
  class sample_source;
    random_source source;
    real period;
    real phase [4][CONDUCTORS];

    function new(random_source from);
      source = from;
      period = 97.0;
      foreach (phase[b, c]) phase[b][c] = source.between(0.0, 6.283185307);
    endfunction

    function void samples(int n, int style, output logic [143:0] beats [4]);
      int values [CONDUCTORS];
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < CONDUCTORS; c++) begin
          case (style)
            REALISTIC: values[c] = int'((b % 2 == 0 ? 3000000.0 : 400000.0)
                                        * $sin(6.283185307 * real'(n) / period + phase[b][c])) + source.range(-4096, 4095);
            MODERATE: values[c] = source.range(-1048576, 1048575);
            FULL: values[c] = source.range(-8388608, 8388607);
            default: values[c] = 0;
          endcase
        end
        beats[b] = beat_of(values);
      end
    endfunction
  endclass

  class line_model;

    int groups;
    int sources;                                        // S, sources of a group
    int propagation[CONDUCTORS][CONDUCTORS][PROPAGATION_TAPS];  // 2H[d][j][k]
    int admittance[CONDUCTORS][CONDUCTORS][ADMITTANCE_TAPS];    // Y[d][j][k]
    int delay[CONDUCTORS];                              // TAU registers
    int run_delay[CONDUCTORS];                          // delays taken at the run start
    int wave[2][CONDUCTORS][WAVE_RING];
    int voltage[2][CONDUCTORS][VOLTAGE_RING];
    int incident[2][2][CONDUCTORS];                     // [bank][end][conductor]
    longint lane[3][2][CONDUCTORS];                     // [group][end][destination]
    int step;                                           // index of the next step
    bit saturated, overflowed;                          // flags of finished work
    bit bulk_saturated, bulk_overflowed;                // flags of the bulk now running

    function new(int group_count = 2);
      set_groups(group_count);
      foreach (propagation[d, j, k]) propagation[d][j][k] = 0;
      foreach (admittance[d, j, k]) admittance[d][j][k] = 0;
      foreach (delay[j]) delay[j] = 2;
      clear_flags();
      start();
    endfunction

    function void set_groups(int group_count);
      groups = group_count;
      sources = CONDUCTORS / group_count;
    endfunction

    // COEFFICIENT WINDOW
    function int propagation_word(int source, int k);
      return 168 * sources * (source / sources) + 144 * (source % sources) + k;
    endfunction

    function int admittance_word(int source, int k);
      int base = 168 * sources * (source / sources);
      if (k == 0) return base + 167 * sources + source % sources;
      return base + 144 * sources + 23 * (source % sources) + k - 1;
    endfunction

    // Maps word W to its source, tap index and kind; kind is 1 for admittance.
    function void word_place(int word, output int source, output int k, output bit is_admittance);
      int group = word / (168 * sources);
      int local_word = word % (168 * sources);
      if (local_word < 144 * sources) begin
        source = sources * group + local_word / 144;
        k = local_word % 144;
        is_admittance = 1'b0;
      end else if (local_word < 167 * sources) begin
        source = sources * group + (local_word - 144 * sources) / 23;
        k = (local_word - 144 * sources) % 23 + 1;
        is_admittance = 1'b1;
      end else begin
        source = sources * group + local_word - 167 * sources;
        k = 0;
        is_admittance = 1'b1;
      end
    endfunction

    function int tap_at(int word, int destination);
      int source, k;
      bit is_admittance;
      word_place(word, source, k, is_admittance);
      return is_admittance ? admittance[destination][source][k] : propagation[destination][source][k];
    endfunction

    function void set_tap_at(int word, int destination, int value);
      int source, k;
      bit is_admittance;
      word_place(word, source, k, is_admittance);
      if (is_admittance) admittance[destination][source][k] = value;
      else propagation[destination][source][k] = value;
    endfunction

    // TAP SETS
    function int scaled_tap(real value);
      int tap = int'(value * 65536.0);
      if (tap > 131071) tap = 131071;
      if (tap < -131072) tap = -131072;
      return tap;
    endfunction

    // Realistic taps decay with k and are larger on the diagonal; full taps are uniform.
    function void make_taps(int style, random_source source);
      foreach (propagation[d, j, k]) begin
        case (style)
          REALISTIC: propagation[d][j][k] = scaled_tap((d == j ? 0.09 : 0.015) * $exp(-real'(k) / 10.0) * source.between(-1.0, 1.0));
          FULL: propagation[d][j][k] = source.range(-131072, 131071);
          default: propagation[d][j][k] = 0;
        endcase
      end
      foreach (admittance[d, j, k]) begin
        case (style)
          REALISTIC: admittance[d][j][k] = scaled_tap((d == j ? 0.04 : 0.006) * $exp(-real'(k) / 5.0) * source.between(-1.0, 1.0));
          FULL: admittance[d][j][k] = source.range(-131072, 131071);
          default: admittance[d][j][k] = 0;
        endcase
      end
    endfunction

    function line_model copy_taps();
      line_model copy = new(groups);
      copy.propagation = propagation;
      copy.admittance = admittance;
      return copy;
    endfunction

    // LANE ARITHMETIC
    // Flags come back in the results and are gathered by the caller, because one simulator's optimizer
    // lost a flag that a called method set.
    function lane_sum accumulate(longint accumulator, int tap, int sample);
      lane_sum result;
      result.total = accumulator + longint'(tap) * longint'(sample);
      result.flag = result.total > LANE_MAX || result.total < LANE_MIN;
      if (result.flag) result.total = {{16{result.total[47]}}, result.total[47:0]};
      return result;
    endfunction

    function lane_sum clamp(longint value);
      lane_sum result;
      result.flag = value > SAMPLE_MAX || value < SAMPLE_MIN;
      result.total = saturate24(value);
      return result;
    endfunction

    function longint group_sum(int side, int destination);
      longint total = 0;
      for (int g = 0; g < groups; g++) total += lane[g][side][destination];
      return total;
    endfunction

    // RUN CONTROL
    function void clear_flags();
      saturated = 1'b0;
      overflowed = 1'b0;
      bulk_saturated = 1'b0;
      bulk_overflowed = 1'b0;
    endfunction

    function void start();
      step = 0;
      run_delay = delay;
      foreach (wave[e, j, m]) wave[e][j][m] = 0;
      foreach (voltage[e, j, m]) voltage[e][j][m] = 0;
      foreach (incident[b, e, d]) incident[b][e][d] = 0;
      bulk_saturated = 1'b0;
      bulk_overflowed = 1'b0;
      bulk();
    endfunction

    // The bulk for h(n+1) runs before the samples of step n, from w up to n-1 and v up to n-1.
    function void bulk();
      int n = step;
      bit clamped = 1'b0;
      bit wrapped = 1'b0;
      lane_sum result;
      for (int g = 0; g < groups; g++)
        for (int e = 0; e < 2; e++)
          for (int d = 0; d < CONDUCTORS; d++) begin
            longint accumulator = 0;
            for (int s = 0; s < sources; s++) begin
              int j = sources * g + s;
              for (int k = 0; k < PROPAGATION_TAPS; k++) begin
                int m = n + 1 - run_delay[j] - k;
                if (m < 0) break;
                if (propagation[d][j][k] != 0 && wave[1 - e][j][m % WAVE_RING] != 0) begin
                  result = accumulate(accumulator, propagation[d][j][k], wave[1 - e][j][m % WAVE_RING]);
                  accumulator = result.total;
                  wrapped |= result.flag;
                end
              end
            end
            lane[g][e][d] = accumulator;
          end
      for (int e = 0; e < 2; e++)
        for (int d = 0; d < CONDUCTORS; d++) begin
          result = clamp(round17(group_sum(e, d)));
          incident[(n + 1) % 2][e][d] = int'(result.total);
          clamped |= result.flag;
        end
      for (int g = 0; g < groups; g++)
        for (int e = 0; e < 2; e++)
          for (int d = 0; d < CONDUCTORS; d++)
            for (int s = 0; s < sources; s++) begin
              int j = sources * g + s;
              for (int k = 1; k < ADMITTANCE_TAPS; k++) begin
                int m = n - k;
                if (m < 0) break;
                if (admittance[d][j][k] != 0 && voltage[e][j][m % VOLTAGE_RING] != 0) begin
                  result = accumulate(lane[g][e][d], admittance[d][j][k], voltage[e][j][m % VOLTAGE_RING]);
                  lane[g][e][d] = result.total;
                  wrapped |= result.flag;
                end
              end
            end
      bulk_saturated = clamped;
      bulk_overflowed = wrapped;
    endfunction

    // The array has finished the bulk, so its flags are set.
    function void bulk_done();
      saturated |= bulk_saturated;
      overflowed |= bulk_overflowed;
      bulk_saturated = 1'b0;
      bulk_overflowed = 1'b0;
    endfunction

    // Step n: beats v[A], i[A], v[B], i[B]; returns h[A](n+1) and h[B](n+1).
    function void take_step(logic [143:0] beats[4], output logic [143:0] currents[2]);
      int n = step;
      bit clamped = 1'b0;
      bit wrapped = 1'b0;
      lane_sum result;
      int v[2][CONDUCTORS];
      int h[CONDUCTORS];
      bulk_done();
      for (int e = 0; e < 2; e++)
        for (int j = 0; j < CONDUCTORS; j++) begin
          int q = incident[n % 2][e][j];
          v[e][j] = sample_of(beats[2 * e], j);
          result = clamp(longint'(sample_of(beats[2 * e + 1], j)) + longint'(q));
          wave[e][j][n % WAVE_RING] = int'(result.total);
          clamped |= result.flag;
          voltage[e][j][n % VOLTAGE_RING] = v[e][j];
        end
      for (int e = 0; e < 2; e++) begin
        for (int d = 0; d < CONDUCTORS; d++) begin
          for (int g = 0; g < groups; g++)
            for (int s = 0; s < sources; s++) begin
              int j = sources * g + s;
              result = accumulate(lane[g][e][d], admittance[d][j][0], v[e][j]);
              lane[g][e][d] = result.total;
              wrapped |= result.flag;
            end
          result = clamp(round16(group_sum(e, d)));
          h[d] = int'(result.total);
          clamped |= result.flag;
        end
        currents[e] = beat_of(h);
      end
      saturated |= clamped;
      overflowed |= wrapped;
      step = n + 1;
      bulk();
    endfunction

  endclass

endpackage
