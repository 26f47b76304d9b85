package adccal_traffic_pkg;

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // sum of four uniforms, scaled to unit variance
    function real gaussian();
      return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
    endfunction

    function logic [31:0] word();
      return next() >> 32;
    endfunction
  endclass

  // A PAM3 stream through a channel with one pre-cursor and three post-cursors, sampled by a
  // 64-slice ADC with per-slice offset, gain and sampling skew and 8-bit quantization. The
  // pulse is interpolated between its cursors (Catmull-Rom), so a skew shifts every cursor.
  class adc_channel;
    random_source rng;
    real cursor[-4:6];
    real amplitude;
    real noise;
    int error_per_million;
    int bad_per_million;
    real offset_lsb[64];
    real gain_error[64];
    real skew_ui[64];
    real mismatch_sign;
    real dc_lsb;
    bit closed_loop;
    int trim[192];
    int symbol[16];
    longint unsigned symbol_index;
    real weight[64][-3:4];
    int weight_trim[64];
    bit weight_valid[64];

    localparam real OFFSET_STEP = 0.25;
    localparam real GAIN_STEP = 0.0025;
    localparam real SKEW_STEP = 0.002;

    function new(longint unsigned seed);
      rng = new(seed);
      foreach (cursor[k])
        cursor[k] = 0.0;
      cursor[-1] = 0.10;
      cursor[0] = 1.00;
      cursor[1] = 0.42;
      cursor[2] = 0.16;
      cursor[3] = 0.05;
      amplitude = 42.0;
      noise = 0.7;
      error_per_million = 500;
      bad_per_million = 0;
      mismatch_sign = 1.0;
      dc_lsb = 0.0;
      closed_loop = 1;
      foreach (trim[i])
        trim[i] = 0;
      for (int s = 0; s < 64; s++) begin
        offset_lsb[s] = 0.0;
        gain_error[s] = 0.0;
        skew_ui[s] = 0.0;
        weight_valid[s] = 0;
        weight_trim[s] = 0;
      end
      for (int i = 0; i < 16; i++)
        symbol[i] = rng.below(3) - 1;
      symbol_index = 0;
    endfunction

    // mismatch table entries: offset in eighths of an LSB, gain and skew in thousandths
    function void set_mismatch(int slice, int offset_eighths, int gain_thousandths, int skew_thousandths);
      offset_lsb[slice] = real'(offset_eighths) / 8.0;
      gain_error[slice] = real'(gain_thousandths) / 1000.0;
      skew_ui[slice] = real'(skew_thousandths) / 1000.0;
      weight_valid[slice] = 0;
    endfunction

    function void set_sign(real sign);
      mismatch_sign = sign;
      foreach (weight_valid[s])
        weight_valid[s] = 0;
    endfunction

    function real pulse(real time_ui);
      int j = $rtoi($floor(time_ui));
      real f = time_ui - real'(j);
      real p0;
      real p1;
      real p2;
      real p3;
      if (j < -3 || j > 4)
        return 0.0;
      p0 = cursor[j - 1];
      p1 = cursor[j];
      p2 = cursor[j + 1];
      p3 = cursor[j + 2];
      return 0.5 * (2.0 * p1 + (p2 - p0) * f + (2.0 * p0 - 5.0 * p1 + 4.0 * p2 - p3) * f * f +
                    (3.0 * p1 - p0 - 3.0 * p2 + p3) * f * f * f);
    endfunction

    function real slice_skew(int slice);
      real skew = mismatch_sign * skew_ui[slice];
      if (closed_loop)
        skew += SKEW_STEP * real'(trim[3*slice + 2]);
      return skew;
    endfunction

    // weight[s][k] multiplies the symbol k places before the sample
    function void update_weights(int slice);
      real skew = slice_skew(slice);
      for (int k = -3; k <= 4; k++)
        weight[slice][k] = pulse(real'(k) + skew);
      weight_trim[slice] = trim[3*slice + 2];
      weight_valid[slice] = 1;
    endfunction

    function int next_symbol();
      int value = rng.below(3) - 1;
      return value;
    endfunction

    function logic [1:0] decision_code(int value);
      case (value)
        1: return 2'b01;
        -1: return 2'b11;
        default: return 2'b00;
      endcase
    endfunction

    function void next_beat(output logic [511:0] sample, output logic [127:0] decision);
      for (int s = 0; s < 64; s++) begin
        real y = 0.0;
        real gain;
        real offset;
        real value;
        int code;
        int decided;
        int current;

        // the ring holds symbols i-11 to i+4 for sample i
        symbol[(symbol_index + 4) % 16] = next_symbol();
        if (!weight_valid[s] || (closed_loop && weight_trim[s] != trim[3*s + 2]))
          update_weights(s);
        for (int k = -3; k <= 4; k++)
          y += weight[s][k] * real'(symbol[(symbol_index - k + 16) % 16]);
        current = symbol[symbol_index % 16];

        gain = 1.0 + mismatch_sign * gain_error[s];
        offset = mismatch_sign * offset_lsb[s] + dc_lsb;
        if (closed_loop) begin
          gain += GAIN_STEP * real'(trim[3*s + 1]);
          offset += OFFSET_STEP * real'(trim[3*s]);
        end
        value = amplitude * gain * y + offset + noise * rng.gaussian();
        code = $rtoi($floor(value + 0.5));
        if (code > 127)
          code = 127;
        if (code < -128)
          code = -128;
        sample[8*s +: 8] = code[7:0];

        decided = current;
        if (rng.below(1000000) < error_per_million)
          decided = (current + 1 + rng.below(2) + 1) % 3 - 1;
        decision[2*s +: 2] = decision_code(decided);
        if (bad_per_million > 0 && rng.below(1000000) < bad_per_million)
          decision[2*s +: 2] = 2'b10;
        symbol_index++;
      end
    endfunction
  endclass

endpackage
