module rcal_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grant,
  // the width field is spent on the width bin and fraction before the grant
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] grant_point,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]  grant_width_fraction,
  input  logic        grant_width_clamped,
  input  logic [3:0]  grant_range_bin,
  input  logic [7:0]  grant_range_fraction,
  input  logic        grant_set,
  output logic [1:0]  stage3_bank,
  input  logic [47:0] saturation_word,
  input  logic [47:0] range_word,
  input  logic [31:0] temperature,
  input  logic [31:0] temp_ref,
  output logic        lane_busy,
  output logic        output_wake,
  output logic        result_valid,
  output logic [13:0] result_intensity_term,
  output logic [13:0] result_range_term,
  output logic [3:0]  result_range_bin,
  output logic [47:0] result_record
);

  // Every product is reduced to a sum row and a carry row in one cycle and
  // added in the next, because a whole multiplication does not fit a cycle at
  // the slow corner. Rows from count upwards are ignored.
  function automatic logic [47:0] carry_save(input logic [16:0][23:0] rows, input int count);
    logic [16:0][23:0] level;
    logic [23:0] sum;
    logic [23:0] carry;
    int remaining;
    int kept;
    level = rows;
    remaining = count;
    while (remaining > 2) begin
      kept = 0;
      for (int i = 0; i < remaining; i += 3) begin
        if (i + 2 < remaining) begin
          sum = level[i] ^ level[i + 1] ^ level[i + 2];
          carry = ((level[i] & level[i + 1]) | (level[i] & level[i + 2]) | (level[i + 1] & level[i + 2])) << 1;
          level[kept] = sum;
          level[kept + 1] = carry;
          kept += 2;
        end else begin
          for (int j = i; j < remaining; j++) begin
            level[kept] = level[j];
            kept += 1;
          end
        end
      end
      remaining = kept;
    end
    return {level[1], level[0]};
  endfunction

  // Registers are named after the cycle in which they are read: stage n
  // holds a point granted in cycle 1 during cycle n, so it loads at edge n-1.
  // location is channel, return index and range, flags are saturated,
  // width_clamped and set, all copied into the record.
  logic        stage2_valid;
  logic [23:0] stage2_location;
  logic [2:0]  stage2_flags;
  logic [11:0] stage2_peak;
  logic [6:0]  stage2_width_fraction;
  logic [3:0]  stage2_range_bin;
  logic [7:0]  stage2_range_fraction;

  logic        stage3_valid;
  logic [23:0] stage3_location;
  logic [2:0]  stage3_flags;
  logic [11:0] stage3_peak;
  logic [6:0]  stage3_width_fraction;
  logic [3:0]  stage3_range_bin;
  logic [7:0]  stage3_range_fraction;

  logic        stage4_valid;
  logic [23:0] stage4_location;
  logic [2:0]  stage4_flags;
  logic [11:0] stage4_peak;
  logic [6:0]  stage4_width_fraction;
  logic [3:0]  stage4_range_bin;
  logic [7:0]  stage4_range_fraction;
  logic [47:0] stage4_saturation_word;
  logic [47:0] stage4_range_word;

  logic        stage5_valid;
  logic [23:0] stage5_location;
  logic [2:0]  stage5_flags;
  logic [11:0] stage5_peak;
  logic [3:0]  stage5_range_bin;
  logic [17:0] stage5_intensity_sum;
  logic [17:0] stage5_intensity_carry;
  logic [19:0] stage5_overlap_sum;
  logic [19:0] stage5_overlap_carry;
  logic [19:0] stage5_falloff_sum;
  logic [19:0] stage5_falloff_carry;
  logic [11:0] stage5_gain;
  logic [11:0] stage5_slope;
  logic [8:0]  stage5_temperature_difference;

  logic        stage6_valid;
  logic [23:0] stage6_location;
  logic [2:0]  stage6_flags;
  logic [3:0]  stage6_range_bin;
  logic [11:0] stage6_intensity;
  logic [11:0] stage6_overlap;
  logic [11:0] stage6_falloff;
  logic [20:0] stage6_gain_sum;
  logic [20:0] stage6_gain_carry;

  logic        stage7_valid;
  logic [23:0] stage7_location;
  logic [2:0]  stage7_flags;
  logic [3:0]  stage7_range_bin;
  logic [11:0] stage7_intensity;
  logic [11:0] stage7_gain_term;
  logic [23:0] stage7_range_sum;
  logic [23:0] stage7_range_carry;

  logic        stage8_valid;
  logic [23:0] stage8_location;
  logic [2:0]  stage8_flags;
  logic [3:0]  stage8_range_bin;
  logic [11:0] stage8_intensity;
  logic [13:0] stage8_range_term;
  logic [23:0] stage8_intensity_sum;
  logic [23:0] stage8_intensity_carry;

  logic        stage9_valid;
  logic [23:0] stage9_location;
  logic [2:0]  stage9_flags;
  logic [3:0]  stage9_range_bin;
  logic [11:0] stage9_intensity;
  logic [13:0] stage9_range_term;
  logic [13:0] stage9_intensity_term;

  logic        stage10_valid;
  logic [23:0] stage10_location;
  logic [2:0]  stage10_flags;
  logic [3:0]  stage10_range_bin;
  logic [11:0] stage10_intensity;
  logic [13:0] stage10_range_term;
  logic [13:0] stage10_intensity_term;

  // granted point and bins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_location <= '0;
      stage2_flags <= '0;
      stage2_peak <= '0;
      stage2_width_fraction <= '0;
      stage2_range_bin <= '0;
      stage2_range_fraction <= '0;
    end else begin
      stage2_valid <= grant;
      stage2_location <= grant_point[47:24];
      stage2_flags <= {grant_point[0], grant_width_clamped, grant_set};
      stage2_peak <= grant_point[12:1];
      stage2_width_fraction <= grant_width_fraction;
      stage2_range_bin <= grant_range_bin;
      stage2_range_fraction <= grant_range_fraction;
    end
  end

  // payload beside the sram access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_location <= '0;
      stage3_flags <= '0;
      stage3_peak <= '0;
      stage3_width_fraction <= '0;
      stage3_range_bin <= '0;
      stage3_range_fraction <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_location <= stage2_location;
      stage3_flags <= stage2_flags;
      stage3_peak <= stage2_peak;
      stage3_width_fraction <= stage2_width_fraction;
      stage3_range_bin <= stage2_range_bin;
      stage3_range_fraction <= stage2_range_fraction;
    end
  end

  // crossbar select
  assign stage3_bank = stage3_location[19:18];

  // lane register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_location <= '0;
      stage4_flags <= '0;
      stage4_peak <= '0;
      stage4_width_fraction <= '0;
      stage4_range_bin <= '0;
      stage4_range_fraction <= '0;
      stage4_saturation_word <= '0;
      stage4_range_word <= '0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_location <= stage3_location;
      stage4_flags <= stage3_flags;
      stage4_peak <= stage3_peak;
      stage4_width_fraction <= stage3_width_fraction;
      stage4_range_bin <= stage3_range_bin;
      stage4_range_fraction <= stage3_range_fraction;
      stage4_saturation_word <= saturation_word;
      stage4_range_word <= range_word;
    end
  end

  // Each interpolation low + ((high - low) * f >>> n) is formed as
  // high * f + low * (~f + 1), then shifted right by n. This equals the
  // signed form and needs no subtraction. A width fraction of 64 leaves
  // only the high rows.
  logic [16:0][23:0] intensity_rows;
  logic [16:0][23:0] overlap_rows;
  logic [16:0][23:0] falloff_rows;

  always_comb begin
    intensity_rows = '0;
    for (int i = 0; i < 7; i++) begin
      intensity_rows[i] = stage4_width_fraction[i] ? 24'(stage4_saturation_word[35:24]) << i : '0;
    end
    for (int i = 0; i < 6; i++) begin
      intensity_rows[7 + i] = (stage4_width_fraction[6] | stage4_width_fraction[i]) ? '0 : 24'(stage4_saturation_word[47:36]) << i;
    end
    intensity_rows[13] = stage4_width_fraction[6] ? '0 : 24'(stage4_saturation_word[47:36]);
  end

  always_comb begin
    overlap_rows = '0;
    falloff_rows = '0;
    for (int i = 0; i < 8; i++) begin
      overlap_rows[i] = stage4_range_fraction[i] ? 24'(stage4_range_word[35:24]) << i : '0;
      overlap_rows[8 + i] = stage4_range_fraction[i] ? '0 : 24'(stage4_range_word[47:36]) << i;
      falloff_rows[i] = stage4_range_fraction[i] ? 24'(stage4_range_word[11:0]) << i : '0;
      falloff_rows[8 + i] = stage4_range_fraction[i] ? '0 : 24'(stage4_range_word[23:12]) << i;
    end
    overlap_rows[16] = 24'(stage4_range_word[47:36]);
    falloff_rows[16] = 24'(stage4_range_word[23:12]);
  end

  // the reductions run at 24 bits, of which these sums fill only the low ones
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] intensity_sum;
  logic [23:0] intensity_carry;
  logic [23:0] overlap_sum;
  logic [23:0] overlap_carry;
  logic [23:0] falloff_sum;
  logic [23:0] falloff_carry;
  logic [23:0] gain_sum;
  logic [23:0] gain_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {intensity_carry, intensity_sum} = carry_save(intensity_rows, 14);
  assign {overlap_carry, overlap_sum} = carry_save(overlap_rows, 17);
  assign {falloff_carry, falloff_sum} = carry_save(falloff_rows, 17);

  // board temperature against its reference
  logic [1:0]  board;
  logic [7:0]  board_temperature;
  logic [7:0]  board_reference;

  assign board = stage4_location[23:22];
  assign board_temperature = temperature[8*board +: 8];
  assign board_reference = temp_ref[8*board +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_location <= '0;
      stage5_flags <= '0;
      stage5_peak <= '0;
      stage5_range_bin <= '0;
      stage5_intensity_sum <= '0;
      stage5_intensity_carry <= '0;
      stage5_overlap_sum <= '0;
      stage5_overlap_carry <= '0;
      stage5_falloff_sum <= '0;
      stage5_falloff_carry <= '0;
      stage5_gain <= '0;
      stage5_slope <= '0;
      stage5_temperature_difference <= '0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_location <= stage4_location;
      stage5_flags <= stage4_flags;
      stage5_peak <= stage4_peak;
      stage5_range_bin <= stage4_range_bin;
      stage5_intensity_sum <= 18'(intensity_sum);
      stage5_intensity_carry <= 18'(intensity_carry);
      stage5_overlap_sum <= 20'(overlap_sum);
      stage5_overlap_carry <= 20'(overlap_carry);
      stage5_falloff_sum <= 20'(falloff_sum);
      stage5_falloff_carry <= 20'(falloff_carry);
      stage5_gain <= stage4_saturation_word[23:12];
      stage5_slope <= stage4_saturation_word[11:0];
      stage5_temperature_difference <= {board_temperature[7], board_temperature} - {board_reference[7], board_reference};
    end
  end

  // recovered intensity
  logic [11:0] recovered;
  logic [11:0] intensity;

  assign recovered = 12'((stage5_intensity_sum + stage5_intensity_carry) >> 6);
  assign intensity = stage5_flags[2] ? recovered : stage5_peak;

  // Slope times difference plus gain * 64, modulo 2^24. The sign bit of the
  // difference weighs -256, so its row is inverted and its +1 rides in the
  // empty low bits of the gain row.
  logic [23:0] slope;
  logic [16:0][23:0] gain_rows;

  assign slope = 24'($signed(stage5_slope));

  always_comb begin
    gain_rows = '0;
    for (int i = 0; i < 8; i++) begin
      gain_rows[i] = stage5_temperature_difference[i] ? slope << i : '0;
    end
    gain_rows[8] = stage5_temperature_difference[8] ? ~(slope << 8) : '0;
    gain_rows[9] = {6'd0, stage5_gain, 5'd0, stage5_temperature_difference[8]};
  end

  assign {gain_carry, gain_sum} = carry_save(gain_rows, 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_location <= '0;
      stage6_flags <= '0;
      stage6_range_bin <= '0;
      stage6_intensity <= '0;
      stage6_overlap <= '0;
      stage6_falloff <= '0;
      stage6_gain_sum <= '0;
      stage6_gain_carry <= '0;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_location <= stage5_location;
      stage6_flags <= stage5_flags;
      stage6_range_bin <= stage5_range_bin;
      stage6_intensity <= intensity;
      stage6_overlap <= 12'((stage5_overlap_sum + stage5_overlap_carry) >> 8);
      stage6_falloff <= 12'((stage5_falloff_sum + stage5_falloff_carry) >> 8);
      stage6_gain_sum <= 21'(gain_sum);
      stage6_gain_carry <= 21'(gain_carry);
    end
  end

  // gain term, clamped to 0..4095
  logic [14:0] gain_scaled;
  logic [11:0] gain_term;

  assign gain_scaled = 15'((stage6_gain_sum + stage6_gain_carry) >> 6);
  assign gain_term = gain_scaled[14] ? 12'd0 : (|gain_scaled[13:12]) ? 12'd4095 : gain_scaled[11:0];

  // overlap times falloff
  logic [16:0][23:0] range_rows;
  logic [23:0] range_sum;
  logic [23:0] range_carry;

  always_comb begin
    range_rows = '0;
    for (int i = 0; i < 12; i++) begin
      range_rows[i] = stage6_falloff[i] ? 24'(stage6_overlap) << i : '0;
    end
  end

  assign {range_carry, range_sum} = carry_save(range_rows, 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage7_location <= '0;
      stage7_flags <= '0;
      stage7_range_bin <= '0;
      stage7_intensity <= '0;
      stage7_gain_term <= '0;
      stage7_range_sum <= '0;
      stage7_range_carry <= '0;
    end else begin
      stage7_valid <= stage6_valid;
      stage7_location <= stage6_location;
      stage7_flags <= stage6_flags;
      stage7_range_bin <= stage6_range_bin;
      stage7_intensity <= stage6_intensity;
      stage7_gain_term <= gain_term;
      stage7_range_sum <= range_sum;
      stage7_range_carry <= range_carry;
    end
  end

  // range term; intensity times gain term
  logic [16:0][23:0] scaled_rows;
  logic [23:0] scaled_sum;
  logic [23:0] scaled_carry;

  always_comb begin
    scaled_rows = '0;
    for (int i = 0; i < 12; i++) begin
      scaled_rows[i] = stage7_gain_term[i] ? 24'(stage7_intensity) << i : '0;
    end
  end

  assign {scaled_carry, scaled_sum} = carry_save(scaled_rows, 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
      stage8_location <= '0;
      stage8_flags <= '0;
      stage8_range_bin <= '0;
      stage8_intensity <= '0;
      stage8_range_term <= '0;
      stage8_intensity_sum <= '0;
      stage8_intensity_carry <= '0;
    end else begin
      stage8_valid <= stage7_valid;
      stage8_location <= stage7_location;
      stage8_flags <= stage7_flags;
      stage8_range_bin <= stage7_range_bin;
      stage8_intensity <= stage7_intensity;
      stage8_range_term <= 14'((stage7_range_sum + stage7_range_carry) >> 10);
      stage8_intensity_sum <= scaled_sum;
      stage8_intensity_carry <= scaled_carry;
    end
  end

  // intensity term
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage9_valid <= 1'b0;
      stage9_location <= '0;
      stage9_flags <= '0;
      stage9_range_bin <= '0;
      stage9_intensity <= '0;
      stage9_range_term <= '0;
      stage9_intensity_term <= '0;
    end else begin
      stage9_valid <= stage8_valid;
      stage9_location <= stage8_location;
      stage9_flags <= stage8_flags;
      stage9_range_bin <= stage8_range_bin;
      stage9_intensity <= stage8_intensity;
      stage9_range_term <= stage8_range_term;
      stage9_intensity_term <= 14'((stage8_intensity_sum + stage8_intensity_carry) >> 10);
    end
  end

  // The result register adds the cycle that the latency needs and no logic,
  // so it can be placed beside the output stage across the macro column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage10_valid <= 1'b0;
      stage10_location <= '0;
      stage10_flags <= '0;
      stage10_range_bin <= '0;
      stage10_intensity <= '0;
      stage10_range_term <= '0;
      stage10_intensity_term <= '0;
    end else begin
      stage10_valid <= stage9_valid;
      stage10_location <= stage9_location;
      stage10_flags <= stage9_flags;
      stage10_range_bin <= stage9_range_bin;
      stage10_intensity <= stage9_intensity;
      stage10_range_term <= stage9_range_term;
      stage10_intensity_term <= stage9_intensity_term;
    end
  end

  assign result_valid = stage10_valid;
  assign result_intensity_term = stage10_intensity_term;
  assign result_range_term = stage10_range_term;
  assign result_range_bin = stage10_range_bin;
  assign result_record = {stage10_location, 8'd0, stage10_intensity, stage10_flags[2:1], 1'b0, stage10_flags[0]};

  // The lane clock must also pass the edge after the result register loads,
  // or result_valid would stay high, so stage 9 counts as busy.
  assign lane_busy = stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | stage7_valid | stage8_valid | stage9_valid;
  assign output_wake = stage9_valid | stage10_valid;

endmodule
