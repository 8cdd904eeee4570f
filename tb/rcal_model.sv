package rcal_model;

  localparam int LANES = 4;
  localparam int CREDITS = 64;
  localparam int GRANT_TO_RECORD = 12;

  typedef logic [47:0] word_t;

  // point fields

  function automatic logic [5:0] point_channel(input word_t point);
    return point[47:42];
  endfunction

  function automatic logic [15:0] point_range(input word_t point);
    return point[39:24];
  endfunction

  function automatic logic [10:0] point_width(input word_t point);
    return point[23:13];
  endfunction

  function automatic logic [11:0] point_peak(input word_t point);
    return point[12:1];
  endfunction

  function automatic word_t make_point(input logic [5:0] channel, input logic [1:0] return_index,
                                       input logic [15:0] range, input logic [10:0] width,
                                       input logic [11:0] peak, input logic saturated);
    return {channel, return_index, range, width, peak, saturated};
  endfunction

  function automatic logic [1:0] bank_of(input logic [5:0] channel);
    return channel[1:0];
  endfunction

  function automatic logic [1:0] board_of(input logic [5:0] channel);
    return channel[5:4];
  endfunction

  // bins and fractions

  function automatic logic [3:0] width_bin(input logic [10:0] width);
    if (width >= 11'd1024)
      return 4'd15;
    return width[9:6];
  endfunction

  function automatic int width_fraction(input logic [10:0] width);
    if (width >= 11'd1024)
      return 64;
    return int'(width[5:0]);
  endfunction

  function automatic logic [3:0] range_bin(input logic [15:0] range);
    for (int position = 15; position > 0; position--)
      if (range[position])
        return 4'(position);
    return 4'd0;
  endfunction

  function automatic int range_fraction(input logic [15:0] range);
    logic [31:0] aligned;
    aligned = {16'd0, range} << (15 - int'(range_bin(range)));
    return int'(aligned[14:7]);
  endfunction

  function automatic logic [7:0] word_address(input logic [5:0] channel, input logic [3:0] bin);
    return {channel[5:2], bin};
  endfunction

  // register port addresses

  localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
  localparam logic [15:0] QUIET_ADDRESS = 16'h0001;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0002;
  localparam logic [15:0] TEMP_REF_ADDRESS = 16'h0003;

  localparam int SATURATION_TABLE = 0;
  localparam int RANGE_TABLE = 1;

  function automatic logic [15:0] table_address(input int table_select, input logic [1:0] bank,
                                                input logic [7:0] word, input logic half);
    return {1'b1, 3'b000, 1'(table_select), bank, word, half};
  endfunction

  // table words

  function automatic word_t saturation_word(input logic [11:0] intensity_low, input logic [11:0] intensity_high,
                                            input logic [11:0] gain, input logic [11:0] slope);
    return {intensity_low, intensity_high, gain, slope};
  endfunction

  function automatic word_t range_word(input logic [11:0] overlap_low, input logic [11:0] overlap_high,
                                       input logic [11:0] falloff_low, input logic [11:0] falloff_high);
    return {overlap_low, overlap_high, falloff_low, falloff_high};
  endfunction

  // calibration arithmetic

  function automatic logic [11:0] interpolate(input logic [11:0] low, input logic [11:0] high,
                                              input int fraction, input int shift);
    int difference;
    difference = int'(high) - int'(low);
    return 12'(int'(low) + ((difference * fraction) >>> shift));
  endfunction

  function automatic logic [11:0] recovered_intensity(input word_t point, input word_t saturation);
    return interpolate(saturation[47:36], saturation[35:24], width_fraction(point_width(point)), 6);
  endfunction

  function automatic int range_term(input word_t point, input word_t range_entry);
    int fraction;
    longint overlap;
    longint falloff;
    fraction = range_fraction(point_range(point));
    overlap = longint'(interpolate(range_entry[47:36], range_entry[35:24], fraction, 8));
    falloff = longint'(interpolate(range_entry[23:12], range_entry[11:0], fraction, 8));
    return int'((overlap * falloff) >> 10);
  endfunction

  function automatic int gain_term(input word_t saturation, input logic signed [7:0] temperature,
                                   input logic signed [7:0] reference);
    int slope;
    int difference;
    int gain;
    slope = int'(signed'(saturation[11:0]));
    difference = int'(temperature) - int'(reference);
    gain = int'(saturation[23:12]) + ((slope * difference) >>> 6);
    if (gain < 0)
      return 0;
    if (gain > 4095)
      return 4095;
    return gain;
  endfunction

  function automatic word_t calibrate(input word_t point, input word_t saturation, input word_t range_entry,
                                      input logic signed [7:0] temperature, input logic signed [7:0] reference,
                                      input logic set);
    logic [11:0] intensity;
    longint intensity_term;
    longint product;
    longint scaled;
    logic [7:0] reflectivity;
    logic clipped;
    logic clamped;
    int bin;

    intensity = point[0] ? recovered_intensity(point, saturation) : point_peak(point);
    clamped = point_width(point) >= 11'd1024;
    intensity_term = (longint'(intensity) * longint'(gain_term(saturation, temperature, reference))) >> 10;
    product = intensity_term * longint'(range_term(point, range_entry));
    bin = int'(range_bin(point_range(point)));
    scaled = (product << (2 * bin)) >> 24;
    clipped = scaled > 255;
    reflectivity = clipped ? 8'd255 : 8'(scaled);
    return {point[47:24], reflectivity, intensity, point[0], clamped, clipped, set};
  endfunction

  // real-number reference for the range sweep, with the true inverse-square falloff

  function automatic real ideal_reflectivity(input real intensity, input real gain, input real overlap,
                                             input real falloff_scale, input real range);
    return intensity * (gain / 1024.0) * (overlap / 1024.0) * falloff_scale * range * range / 16777216.0;
  endfunction

  // grant rounds of one beat

  function automatic int grant_round(input logic [LANES-1:0] mask, input logic [48*LANES-1:0] data, input int lane);
    int round;
    round = 0;
    for (int lower = 0; lower < lane; lower++)
      if (mask[lower] && bank_of(data[48*lower+42 +: 6]) == bank_of(data[48*lane+42 +: 6]))
        round++;
    return round;
  endfunction

  function automatic int beat_rounds(input logic [LANES-1:0] mask, input logic [48*LANES-1:0] data);
    int rounds;
    rounds = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && grant_round(mask, data, lane) + 1 > rounds)
        rounds = grant_round(mask, data, lane) + 1;
    return rounds;
  endfunction

  // arbiter and credit counter, stepped once per clk edge

  typedef struct {
    int index;
    int taken_edge;
    logic [LANES-1:0] mask;
    logic [48*LANES-1:0] data;
  } beat_t;

  typedef struct {
    int beat;
    int lane;
    int round;
    int grant_edge;
    word_t point;
  } grant_t;

  class arbiter;
    int credits;
    int credit_pin;
    int round;
    logic [LANES-1:0] pending;
    beat_t beats[$];

    function new();
      clear();
    endfunction

    function void clear();
      credits = CREDITS;
      credit_pin = 0;
      round = 0;
      pending = '0;
      beats.delete();
    endfunction

    function void take(input beat_t beat);
      beats.push_back(beat);
    endfunction

    function bit idle();
      return beats.size() == 0;
    endfunction

    // beats taken at an earlier edge are granted at this one
    function void step(input int edge_index, input int returned, ref grant_t grants[$]);
      int granted;
      logic [3:0] bank_used;
      granted = 0;
      while (beats.size() > 0 && beats[0].taken_edge < edge_index && pending == '0 && round == 0
             && beats[0].mask == '0)
        void'(beats.pop_front());
      if (beats.size() > 0 && beats[0].taken_edge < edge_index && credits >= LANES) begin
        if (round == 0)
          pending = beats[0].mask;
        bank_used = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          logic [1:0] bank;
          bank = bank_of(beats[0].data[48*lane+42 +: 6]);
          if (pending[lane] && !bank_used[bank]) begin
            grant_t grant;
            bank_used[bank] = 1'b1;
            pending[lane] = 1'b0;
            grant.beat = beats[0].index;
            grant.lane = lane;
            grant.round = round;
            grant.grant_edge = edge_index;
            grant.point = beats[0].data[48*lane +: 48];
            grants.push_back(grant);
            granted++;
          end
        end
        round++;
        if (pending == '0) begin
          round = 0;
          void'(beats.pop_front());
        end
      end
      credits = credits - granted + credit_pin;
      if (credits > CREDITS)
        credits = CREDITS;
      credit_pin = returned;
    endfunction
  endclass

endpackage
