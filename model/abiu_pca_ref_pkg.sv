package abiu_pca_ref_pkg;

  localparam real PI = 3.14159265358979323846;
  localparam real TURN_UNITS = 4294967296.0;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_GAINS = 16'h0003;
  localparam logic [15:0] ADDR_SETTLE_THRESHOLD = 16'h0004;
  localparam logic [15:0] ADDR_SETTLE_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_SLIP_THRESHOLD = 16'h0006;
  localparam logic [15:0] ADDR_SAMPLE_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_HOPS_ACCEPTED = 16'h0009;
  localparam logic [15:0] ADDR_HOPS_IGNORED = 16'h000A;
  localparam logic [15:0] ADDR_MISSING_SAMPLES = 16'h000B;
  localparam logic [15:0] ADDR_RECORDS_DROPPED = 16'h000C;
  localparam logic [15:0] ADDR_ACCESSES_REFUSED = 16'h000D;
  localparam logic [15:0] ADDR_STATISTICS = 16'h0010;
  localparam logic [15:0] ADDR_FREQUENCY = 16'h1000;
  localparam logic [15:0] ADDR_STORE = 16'h2000;
  localparam logic [15:0] ADDR_HISTOGRAM = 16'h3000;
  localparam logic [15:0] ADDR_TABLE0 = 16'h4000;
  localparam logic [15:0] ADDR_TABLE1 = 16'h4100;
  localparam logic [15:0] ADDR_TABLES = 16'h4200;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'hFF00;

  // offsets in a channel's statistics block
  localparam int STAT_COUNT = 0;
  localparam int STAT_SUM_LO = 1;
  localparam int STAT_SUM_HI = 2;
  localparam int STAT_SUMSQ_LO = 3;
  localparam int STAT_SUMSQ_HI = 4;
  localparam int STAT_WORST = 5;
  localparam int STAT_SLIPS = 6;
  localparam int STAT_FIRST_VISITS = 7;

  localparam logic [31:0] ID_BASE = 32'h5CA0_0000;
  localparam logic [31:0] GAINS_RESET = 32'h0000_0C02;
  localparam logic [31:0] SETTLE_THRESHOLD_RESET = 32'h0040_0000;
  localparam logic [31:0] SETTLE_COUNT_RESET = 32'd8;
  localparam logic [31:0] SLIP_THRESHOLD_RESET = 32'h1000_0000;

  typedef struct packed {
    logic [31:0] length;
    logic [31:0] t_open;
    logic [15:0] settle_time;
    logic        stopped;
    logic        missing;
    logic        slip;
    logic        first;
    logic        settled;
    logic [1:0]  channel;
    logic [8:0]  state;
    logic [31:0] error;
  } record_t;

  function automatic record_t unpack_record(logic [127:0] word);
    return record_t'(word);
  endfunction

  function automatic logic [127:0] pack_record(record_t fields);
    return 128'(fields);
  endfunction

  function automatic string record_text(logic [127:0] word);
    record_t r;
    r = record_t'(word);
    return $sformatf("ch%0d state %0d err %0d (%.3f deg) settled %0b first %0b slip %0b missing %0b stopped %0b settle %0d t_open %0d length %0d",
                     r.channel, r.state, $signed(r.error), units_to_degrees(r.error), r.settled, r.first,
                     r.slip, r.missing, r.stopped, r.settle_time, r.t_open, r.length);
  endfunction

  // rounding to nearest, halves away from zero
  function automatic longint round_nearest(real value);
    if (value >= 0.0)
      return longint'($floor(value + 0.5));
    return -longint'($floor(-value + 0.5));
  endfunction

  // sine and cosine table
  function automatic logic [31:0] table_word(int index);
    real angle;
    logic [15:0] cosine;
    logic [15:0] sine;
    angle = 2.0 * PI * (real'(index) + 0.5) / 1024.0;
    cosine = 16'(round_nearest(32767.0 * $cos(angle)));
    sine = 16'(round_nearest(32767.0 * $sin(angle)));
    return {cosine, sine};
  endfunction

  // phase units: one turn is 2**32
  function automatic logic [31:0] turns_to_units(real turns);
    real fraction;
    fraction = turns - $floor(turns);
    return 32'(round_nearest(fraction * TURN_UNITS));
  endfunction

  function automatic real units_to_turns(logic [31:0] units);
    return real'($signed(units)) / TURN_UNITS;
  endfunction

  function automatic real units_to_degrees(logic [31:0] units);
    return 360.0 * units_to_turns(units);
  endfunction

  function automatic logic [31:0] degrees_to_units(real degrees);
    return turns_to_units(degrees / 360.0);
  endfunction

  // frequency word of a tone at the given cycles per sample
  function automatic logic [31:0] frequency_word(real cycles_per_sample);
    return turns_to_units(cycles_per_sample);
  endfunction

  // phase of a coherent tone at sample count t, modulo one turn
  function automatic logic [31:0] tone_phase(logic [31:0] start_phase, logic [31:0] frequency, longint t);
    return start_phase + 32'(frequency * 32'(t));
  endfunction

  // sample word {Q, I} of amplitude (fraction of full scale) at the given phase
  function automatic logic [31:0] tone_sample(real amplitude, logic [31:0] phase);
    real angle;
    longint in_phase;
    longint quadrature;
    angle = 2.0 * PI * real'(phase) / TURN_UNITS;
    in_phase = round_nearest(amplitude * 32767.0 * $cos(angle));
    quadrature = round_nearest(amplitude * 32767.0 * $sin(angle));
    if (in_phase > 32767) in_phase = 32767;
    if (in_phase < -32768) in_phase = -32768;
    if (quadrature > 32767) quadrature = 32767;
    if (quadrature < -32768) quadrature = -32768;
    return {16'(quadrature), 16'(in_phase)};
  endfunction

  // stored phase after a settled dwell
  function automatic logic [31:0] store_update(logic [31:0] stored, logic [31:0] error);
    logic [31:0] sum;
    sum = (stored & ~32'd1) + error;
    return {sum[31:1], 1'b1};
  endfunction

  // store residual gain of the five bits below the leading one of yi
  function automatic logic [7:0] residual_gain(int mantissa);
    return 8'(round_nearest(512.0 / (PI * (1.0 + (real'(mantissa) + 0.5) / 32.0))));
  endfunction

  // a sample gives a store residual when valid and 2^27 <= yi < 2^31
  function automatic logic residual_given(logic valid, logic [31:0] in_phase);
    return valid && !in_phase[31] && in_phase[30:27] != 4'd0;
  endfunction

  // phase left to the loop in a PI update, from the sample of the update before, x(k - 5)
  function automatic logic [31:0] store_residual(logic valid, logic [31:0] in_phase, logic [31:0] detector,
                                                 logic [31:0] phase_then, logic [31:0] phase_now, logic [31:0] frequency);
    int lead;
    int mantissa;
    longint scaled;
    longint correction;
    if (!residual_given(valid, in_phase))
      return 32'd0;
    lead = in_phase[30] ? 30 : in_phase[29] ? 29 : in_phase[28] ? 28 : 27;
    mantissa = int'((in_phase >> (lead - 5)) & 32'h1F);
    scaled = longint'($signed(detector)) >>> 12;
    if (scaled > 2047)
      scaled = 2047;
    if (scaled < -2048)
      scaled = -2048;
    correction = scaled * longint'(residual_gain(mantissa)) * (longint'(1) << (35 - lead));
    return {phase_then[31:22], 22'h20_0000} + 32'(correction) + (frequency << 2) + frequency - phase_now;
  endfunction

  // phase that a loop loads on the reload of a hop
  function automatic logic [31:0] prediction(logic [31:0] stored, logic [31:0] frequency, logic [31:0] t_hop);
    return (stored & ~32'd1) + frequency * (t_hop + 32'd16);
  endfunction

  function automatic logic [15:0] statistics_address(int channel, int offset);
    return ADDR_STATISTICS + 16'(8 * channel + offset);
  endfunction

  function automatic logic [15:0] store_address(int channel, int state);
    return ADDR_STORE + 16'(512 * channel + state);
  endfunction

  function automatic logic [15:0] histogram_address(int channel, int bin);
    return ADDR_HISTOGRAM + 16'(64 * channel + bin);
  endfunction

  function automatic int histogram_bin(logic settled, logic [15:0] settle_time);
    if (!settled)
      return 63;
    return (settle_time > 62) ? 62 : int'(settle_time);
  endfunction

  function automatic logic address_is_memory(logic [15:0] address);
    return (address >= 16'h1000 && address < 16'h1200) || (address >= 16'h2000 && address < 16'h2800) ||
           (address >= 16'h3000 && address < 16'h3100) || (address >= 16'h4000 && address < 16'h4300);
  endfunction

endpackage
