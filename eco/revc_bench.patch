diff -Nur a/tb/rcal_model.sv b/tb/rcal_model.sv
--- a/tb/rcal_model.sv
+++ b/tb/rcal_model.sv
@@ -134,11 +134,21 @@
     return gain;
   endfunction
 
+  function automatic logic [11:0] point_intensity(input word_t point, input word_t saturation);
+    return point[0] ? recovered_intensity(point, saturation) : point_peak(point);
+  endfunction
+
+  function automatic longint output_product(input word_t point, input word_t saturation, input word_t range_entry,
+                                            input logic signed [7:0] temperature, input logic signed [7:0] reference);
+    longint intensity_term;
+    intensity_term = (longint'(point_intensity(point, saturation)) * longint'(gain_term(saturation, temperature, reference))) >> 10;
+    return intensity_term * longint'(range_term(point, range_entry));
+  endfunction
+
   function automatic word_t calibrate(input word_t point, input word_t saturation, input word_t range_entry,
                                       input logic signed [7:0] temperature, input logic signed [7:0] reference,
                                       input logic set);
     logic [11:0] intensity;
-    longint intensity_term;
     longint product;
     longint scaled;
     logic [7:0] reflectivity;
@@ -146,12 +156,13 @@
     logic clamped;
     int bin;
 
-    intensity = point[0] ? recovered_intensity(point, saturation) : point_peak(point);
+    intensity = point_intensity(point, saturation);
     clamped = point_width(point) >= 11'd1024;
-    intensity_term = (longint'(intensity) * longint'(gain_term(saturation, temperature, reference))) >> 10;
-    product = intensity_term * longint'(range_term(point, range_entry));
+    product = output_product(point, saturation, range_entry, temperature, reference);
     bin = int'(range_bin(point_range(point)));
-    scaled = (product << (2 * bin)) >> 24;
+
+    // rounded to nearest, half up, at full width
+    scaled = ((product << (2 * bin)) + (longint'(1) << 23)) >> 24;
     clipped = scaled > 255;
     reflectivity = clipped ? 8'd255 : 8'(scaled);
     return {point[47:24], reflectivity, intensity, point[0], clamped, clipped, set};
diff -Nur a/tb/rcal_tb.sv b/tb/rcal_tb.sv
--- a/tb/rcal_tb.sv
+++ b/tb/rcal_tb.sv
@@ -19,6 +19,7 @@
     word_t saturation[2];
     word_t range_entry[2];
     bit loaded[2];
+    bit stalled;
   } expected_t;
 
   typedef struct {
@@ -215,6 +216,24 @@
   int swaps_with_beat = 0;
   logic [31:0] data_word;
 
+  // Records of the rounding test by condition, case, lane and bank. Cases 0 to 31 are 2k plus the rounding bit with
+  // a truncated result below 255, cases 32 to 41 a truncated 255 whose rounding bit is set in range bins 2 to 11,
+  // case 42 a product of 0 and cases 43 to 45 the largest product in range bins 0 to 2.
+  localparam int ROUNDING_CASES = 46;
+  localparam int CARRY_CASE = 32;
+  localparam int ZERO_CASE = 42;
+  localparam int LARGEST_CASE = 43;
+  localparam int ROUNDING_CONDITIONS = 6;
+  localparam longint LARGEST_TERM = (4095 * 4095) >> 10;
+  localparam longint LARGEST_PRODUCT = LARGEST_TERM * LARGEST_TERM;
+  bit rounding_counting = 1'b0;
+  int rounding_count[ROUNDING_CONDITIONS][ROUNDING_CASES][LANES][4];
+  bit burst_across_swap[int];
+  bit beat_full[int];
+  bit beat_stalled[int];
+  int beat_grant_edge[int];
+  bit credit_trickle = 1'b0;
+
   function automatic void fail(input string message);
     errors++;
     $error("edge %0d: %s", edge_index, message);
@@ -290,6 +309,67 @@
                      record[3], record[2], record[1], record[0]);
   endfunction
 
+  // rounding cases
+
+  function automatic bit case_reachable(input int index);
+    // the rounding bit is always 0 where the shift 2k is 24 or more
+    return index >= CARRY_CASE || index % 2 == 0 || index / 2 <= 11;
+  endfunction
+
+  function automatic string case_name(input int index);
+    if (index < CARRY_CASE)
+      return $sformatf("k %0d rounding bit %0d", index / 2, index % 2);
+    if (index < ZERO_CASE)
+      return $sformatf("k %0d truncated 255 rounding up", index - CARRY_CASE + 2);
+    if (index == ZERO_CASE)
+      return "product 0";
+    return $sformatf("k %0d largest product", index - LARGEST_CASE);
+  endfunction
+
+  function automatic void product_cases(input longint product, input int bin, ref int cases[$]);
+    longint shifted;
+    longint truncated;
+    int round_bit;
+    shifted = product << (2 * bin);
+    truncated = shifted >> 24;
+    round_bit = int'((shifted >> 23) & 1);
+    if (truncated < 255)
+      cases.push_back(2 * bin + round_bit);
+    if (truncated == 255 && round_bit == 1) begin
+      if (bin < 2 || bin > 11)
+        fail($sformatf("bench: a truncated 255 with its rounding bit set in range bin %0d", bin));
+      else
+        cases.push_back(CARRY_CASE + bin - 2);
+    end
+    if (product == 0)
+      cases.push_back(ZERO_CASE);
+    if (product == LARGEST_PRODUCT && bin <= 2)
+      cases.push_back(LARGEST_CASE + bin);
+  endfunction
+
+  function automatic void count_rounding(input int lane, input expected_t entry, input int set,
+                                         input logic signed [7:0] temperature, input logic signed [7:0] reference);
+    int beat;
+    int bank;
+    int cases[$];
+    bit conditions[ROUNDING_CONDITIONS];
+    beat = entry.grant.beat;
+    bank = int'(bank_of(point_channel(entry.grant.point)));
+    product_cases(output_product(entry.grant.point, entry.saturation[set], entry.range_entry[set], temperature, reference),
+                  int'(range_bin(point_range(entry.grant.point))), cases);
+    conditions[0] = beat_full[beat];
+    conditions[1] = beat_rounds_of[beat] > 1;
+    conditions[2] = beat_full[beat] && beat_full.exists(beat - 1) && beat_full[beat - 1] && beat_grant_edge.exists(beat - 1)
+                    && beat_grant_edge[beat - 1] == entry.grant.grant_edge - 1;
+    conditions[3] = entry.stalled;
+    conditions[4] = burst_across_swap.exists(beat_burst[beat]) && set == 0;
+    conditions[5] = burst_across_swap.exists(beat_burst[beat]) && set == 1;
+    foreach (cases[i])
+      for (int condition = 0; condition < ROUNDING_CONDITIONS; condition++)
+        if (conditions[condition])
+          rounding_count[condition][cases[i]][lane][bank]++;
+  endfunction
+
   function automatic void check_record(input int lane, input word_t record, input expected_t entry);
     int set;
     int required;
@@ -341,6 +421,8 @@
     record_matches_model: assert (record === expected)
       else fail($sformatf("lane %0d beat %0d round %0d: record %h (%s), model %h (%s)", lane, beat,
                           entry.grant.round, record, describe(record), expected, describe(expected)));
+    if (rounding_counting)
+      count_rounding(lane, entry, set, temperatures[8*board_of(channel) +: 8], tref_value[8*board_of(channel) +: 8]);
   endfunction
 
   // clk domain monitor: model step, handshakes, records, packetizer
@@ -379,8 +461,10 @@
     end
     valid_low_edges = pt_valid ? 0 : (valid_low_edges < NEVER ? valid_low_edges + 1 : NEVER);
 
-    // arbiter model
+    // arbiter model; a beat that is due and finds fewer than LANES credits waits
     returned = $countones(credit_now);
+    if (model.beats.size() > 0 && model.beats[0].taken_edge < edge_index && model.credits < LANES)
+      beat_stalled[model.beats[0].index] = 1'b1;
     model.step(edge_index, returned, grants);
     foreach (grants[i]) begin
       expected_t entry;
@@ -392,6 +476,8 @@
       range_address = word_address(channel, range_bin(point_range(grants[i].point)));
       entry.grant = grants[i];
       entry.exit_edge = edge_index + GRANT_TO_RECORD;
+      entry.stalled = beat_stalled.exists(grants[i].beat);
+      beat_grant_edge[grants[i].beat] = edge_index;
       for (int set = 0; set < 2; set++) begin
         entry.saturation[set] = table_value[set][SATURATION_TABLE][bank_of(channel)][saturation_address];
         entry.range_entry[set] = table_value[set][RANGE_TABLE][bank_of(channel)][range_address];
@@ -414,6 +500,7 @@
       beat_required[beat_count] = source_required;
       beat_taken_edge[beat_count] = edge_index;
       beat_rounds_of[beat_count] = beat_rounds(pt_mask, pt_data);
+      beat_full[beat_count] = pt_mask == '1 && beat_rounds_of[beat_count] == 1;
       if (!burst_first_take.exists(source_burst)) begin
         burst_first_take[source_burst] = edge_index;
         burst_points[source_burst] = 0;
@@ -1430,6 +1517,32 @@
         settle_credits();
       end
 
+      // One or two credits over a full count are dropped as well. That shows only when fewer than LANES credits then
+      // come back to an empty count, which must keep the beat after the first CREDITS points waiting.
+      for (int extra = 1; extra <= 2; extra++) begin
+        int records_before;
+        int burst;
+        extra_credits = extra;
+        repeat (20) @(posedge clk);
+        credit_hold = 1'b1;
+        records_before = records_received;
+        burst = new_burst();
+        for (int beat = 0; beat < CREDITS / LANES + 1; beat++)
+          offer(0, 4'hf, distinct_beat(), burst);
+        repeat (80) @(posedge clk);
+        for (int i = 0; i < LANES - extra; i++) begin
+          credits_held--;
+          credit_due.push_back(edge_index + 1);
+        end
+        repeat (40) @(posedge clk);
+        r4_small_excess_dropped: assert (records_received - records_before == CREDITS)
+          else fail($sformatf("%0d records after %0d credits over a full count and %0d returned to an empty one",
+                              records_received - records_before, extra, LANES - extra));
+        release_credits();
+        drain();
+        settle_credits();
+      end
+
       // rst_n alone while records wait in the packetizer and credits are late
       credit_delay_max = 200;
       for (int trial = 0; trial < 3; trial++) begin
@@ -1518,6 +1631,10 @@
       credit_delay_min = 1;
       credit_delay_max = 2;
 
+      // no STATUS bit in the other registers while set 1 is active
+      expect_register(TEMP_REF_ADDRESS, 32'hffffffff, tref_value, "TEMP_REF with set 1 active");
+      expect_register(QUIET_ADDRESS, 32'hffffffff, 32'd8, "QUIET with set 1 active");
+
       // readback of the shadow set while lookups hit its bank in every cycle
       for (int bank = 0; bank < 4; bank++) begin
         int channel;
@@ -1545,6 +1662,48 @@
         drain();
       end
 
+      // Table writes and lookups are free to meet, so shadow words written while lookups hit their bank in every
+      // cycle must read back as written. Each half of the new words differs from the half that it replaces.
+      for (int bank = 0; bank < 4; bank++) begin
+        int channel;
+        real burst_end;
+        real write_done;
+        word_t saturation_old;
+        word_t range_old;
+        word_t saturation;
+        word_t range_entry;
+        burst = new_burst();
+        for (int beat = 0; beat < 200; beat++)
+          offer(beat == 0 ? 4 : 0, 4'hf, distinct_beat(), burst);
+        channel = channels_of_bank[bank][$urandom_range(3, 0)];
+        saturation_old = table_value[0][SATURATION_TABLE][bank][word_address(6'(channel), 4'(width_bins[bank % 2]))];
+        range_old = table_value[0][RANGE_TABLE][bank][word_address(6'(channel), 4'(range_bins[bank % 2]))];
+        do
+          saturation = random_saturation(0);
+        while (saturation[31:0] === saturation_old[31:0] || saturation[47:32] === saturation_old[47:32]);
+        do
+          range_entry = random_range(range_bins[bank % 2]);
+        while (range_entry[31:0] === range_old[31:0] || range_entry[47:32] === range_old[47:32]);
+        fork
+          begin
+            wait_source();
+            burst_end = $realtime;
+          end
+          begin
+            repeat (20) @(posedge clk);
+            write_table(SATURATION_TABLE, channel, width_bins[bank % 2], saturation);
+            write_table(RANGE_TABLE, channel, range_bins[bank % 2], range_entry);
+            write_done = $realtime;
+          end
+        join
+        if (write_done > burst_end)
+          fail($sformatf("bench: table writes to bank %0d finished at %0.1f ns, after the lookups ended at %0.1f ns",
+                         bank, write_done, burst_end));
+        drain();
+        check_table(SATURATION_TABLE, channel, width_bins[bank % 2]);
+        check_table(RANGE_TABLE, channel, range_bins[bank % 2]);
+      end
+
       // readback while a burst with gaps and conflicts runs
       burst = new_burst();
       for (int beat = 0; beat < 300; beat++)
@@ -1792,6 +1951,21 @@
                  last_take, quiet_edge, control_edge, status_edge, burst_first_take[burst]);
         complete_swap();
       end
+
+      // A swap armed after more idle cycles than the 8-bit quiet count holds takes hold at once, so the beat
+      // offered after the CONTROL write uses the new set. Two idle lengths keep one of them off a count that a
+      // wrap would leave just short of QUIET.
+      set_quiet(250);
+      for (int trial = 0; trial < 2; trial++) begin
+        int other;
+        other = 1 - active_set;
+        repeat (trial == 0 ? 300 : 430) @(posedge clk);
+        request_control(other);
+        burst = new_burst();
+        offer(2, 4'hf, distinct_beat(), burst, other);
+        drain();
+        complete_swap();
+      end
       set_quiet(8);
     endtask
 
@@ -2232,6 +2406,31 @@
         drain();
       end
 
+      // rst_n with set 1 active makes set 0 active
+      swap_to(1);
+      pulse_clk_reset(RST_MIN_NS);
+      recover_clk_reset();
+      check_reset_values("after rst_n with set 1 active");
+
+      // A burst offered through rst_n with set 1 active. The domain leaves reset with set 0 active and no swap
+      // armed, so every beat uses set 0 and STATUS reads zero while pt_valid is still high.
+      begin
+        int burst;
+        swap_to(1);
+        burst = new_burst();
+        for (int beat = 0; beat < 100; beat++)
+          offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst, 0);
+        wait (pt_valid == 1'b1);
+        #1.3;
+        pulse_clk_reset(RST_MIN_NS);
+        wait_clk_ready();
+        expect_register(STATUS_ADDRESS, 32'h00000007, 32'h00000000, "STATUS in a burst offered through rst_n with set 1 active");
+        if (source_queue.size() == 0 && !source_busy)
+          fail("bench: the burst offered through rst_n ended before STATUS was read");
+        wait_source();
+        drain();
+      end
+
       // rst_n over every regclk cycle of a transfer
       credit_delay_max = 2;
       sweep_resets(1'b1);
@@ -2607,6 +2806,260 @@
       settle_credits();
     endtask
 
+    // rounding to nearest in the output stage
+
+    // Range bins 0 to 2 hold the largest range term, so that the largest product is formed in bins 0 and 1, where it
+    // is not clipped, and in bin 2, where its truncated 255 rounds up. In bins 3 to 11 the falloff stays where a
+    // truncated 255 with its rounding bit set can still be formed from a 14-bit intensity term, and in bins 12 to 15
+    // it is small enough for results below 255.
+    static function word_t rounding_range_word(input int bin);
+      int shift;
+      int low;
+      int high;
+      if (bin <= 2)
+        return range_word(12'd4095, 12'd4095, 12'd4095, 12'd4095);
+      if (bin >= 12)
+        return range_word(12'd1024, 12'd1024, 12'($urandom_range(3, 1)), 12'($urandom_range(3, 1)));
+      shift = 24 - 2 * bin;
+      low = int'((longint'(511) << (shift - 1)) / LARGEST_TERM) + 1;
+      high = shift >= 15 ? 4095 : shift >= 3 ? 1 << (shift - 3) : 1;
+      return range_word(12'd1024, 12'd1024, 12'($urandom_range(high, low)), 12'($urandom_range(high, low)));
+    endfunction
+
+    // gains of unity and the largest, and two with a temperature slope
+    static task load_rounding_tables(input int set);
+      if (set != 1 - target_set)
+        fail("bench: loading a set that is not the shadow set");
+      for (int bank = 0; bank < 4; bank++)
+        foreach (channels_of_bank[bank][i]) begin
+          int channel;
+          channel = channels_of_bank[bank][i];
+          write_table(SATURATION_TABLE, channel, 0, saturation_word(12'($urandom), 12'($urandom), 12'd1024, 12'd0));
+          write_table(SATURATION_TABLE, channel, 1, saturation_word(12'($urandom), 12'($urandom), 12'd4095, 12'd0));
+          write_table(SATURATION_TABLE, channel, 2, saturation_word(12'($urandom), 12'($urandom), 12'($urandom_range(1400, 1)),
+                                                                    12'($urandom_range(128, 0) - 64)));
+          write_table(SATURATION_TABLE, channel, 3, saturation_word(12'($urandom), 12'($urandom), 12'($urandom_range(4095, 2000)),
+                                                                    12'($urandom_range(128, 0) - 64)));
+          for (int bin = 0; bin < 16; bin++)
+            write_table(RANGE_TABLE, channel, bin, rounding_range_word(bin));
+        end
+    endtask
+
+    static function longint point_product(input word_t point, input int set);
+      logic [5:0] channel;
+      logic [31:0] temperatures;
+      channel = point_channel(point);
+      temperatures = temp_values[temp_values.size() - 1];
+      return output_product(point,
+                            table_value[set][SATURATION_TABLE][bank_of(channel)][word_address(channel, width_bin(point_width(point)))],
+                            table_value[set][RANGE_TABLE][bank_of(channel)][word_address(channel, range_bin(point_range(point)))],
+                            temperatures[8*board_of(channel) +: 8], tref_value[8*board_of(channel) +: 8]);
+    endfunction
+
+    // A point on the bank whose product falls in the range of the case. The product grows with the peak of an
+    // unsaturated point, so the peak is found by bisection.
+    static function word_t rounding_point(input int case_index, input int bank, input int set);
+      for (int attempt = 0; attempt < 64; attempt++) begin
+        int bin;
+        int shift;
+        int lowest;
+        int highest;
+        longint low;
+        longint high;
+        longint largest;
+        word_t point;
+        if (case_index < CARRY_CASE)
+          bin = case_index / 2;
+        else if (case_index < ZERO_CASE)
+          bin = case_index - CARRY_CASE + 2;
+        else if (case_index == ZERO_CASE)
+          bin = $urandom_range(15, 0);
+        else
+          bin = case_index - LARGEST_CASE;
+        shift = 24 - 2 * bin;
+        point = make_point(6'(random_channel(bank)), 2'($urandom), 16'(1 << bin) | (16'($urandom) & 16'((1 << bin) - 1)),
+                           {1'b0, 4'($urandom_range(3, 0)), 6'($urandom)}, 12'd4095, 1'b0);
+        largest = point_product(point, set);
+
+        // products of the case
+        if (case_index < CARRY_CASE && shift > 0) begin
+          longint result;
+          result = largest >> shift;
+          result = $urandom_range(int'(result < 254 ? result : 254), 0);
+          low = (result << shift) + (longint'(case_index % 2) << (shift - 1));
+          high = low + (longint'(1) << (shift - 1));
+        end else if (case_index < CARRY_CASE) begin
+          low = $urandom_range(254 >> -shift, 0);
+          high = low + 1;
+        end else if (case_index < ZERO_CASE) begin
+          low = (longint'(511) << (shift - 1));
+          high = longint'(256) << shift;
+        end else if (case_index == ZERO_CASE) begin
+          low = 0;
+          high = 1;
+        end else begin
+          low = LARGEST_PRODUCT;
+          high = LARGEST_PRODUCT + 1;
+        end
+
+        // smallest peak whose product reaches the range
+        lowest = 0;
+        highest = 4096;
+        while (lowest < highest) begin
+          int middle;
+          middle = (lowest + highest) / 2;
+          point[12:1] = 12'(middle);
+          if (point_product(point, set) >= low)
+            highest = middle;
+          else
+            lowest = middle + 1;
+        end
+        if (lowest <= 4095) begin
+          point[12:1] = 12'(lowest);
+          if (point_product(point, set) < high)
+            return point;
+        end
+      end
+      fail($sformatf("bench: no point on bank %0d of set %0d gives the case %s", bank, set, case_name(case_index)));
+      return '0;
+    endfunction
+
+    // every case on every lane and bank once, lane l of beat j taking case j + 11l, on bank l + r of rotation r or
+    // with every lane on bank r
+    static task rounding_beats(input bit shared, input int set, input int first_gap, input int gap_low, input int gap_high,
+                               input int burst, input int required_set);
+      int cases[$];
+      logic [48*LANES-1:0] beats[$];
+      for (int index = 0; index < ROUNDING_CASES; index++)
+        if (case_reachable(index))
+          cases.push_back(index);
+      for (int rotation = 0; rotation < 4; rotation++)
+        foreach (cases[j]) begin
+          logic [48*LANES-1:0] data;
+          for (int lane = 0; lane < LANES; lane++)
+            data[48*lane +: 48] = rounding_point(cases[(j + 11 * lane) % cases.size()], shared ? rotation : (lane + rotation) % 4, set);
+          beats.push_back(data);
+        end
+      beats.shuffle();
+      foreach (beats[i])
+        offer(i == 0 ? first_gap : $urandom_range(gap_high, gap_low), 4'hf, beats[i], burst, required_set);
+    endtask
+
+    static task report_rounding();
+      string names[ROUNDING_CONDITIONS];
+      int cells;
+      int missing;
+      names = '{"distinct banks", "shared banks", "full throughput", "credit stall", "swap set 0", "swap set 1"};
+      cells = 0;
+      missing = 0;
+      for (int index = 0; index < ROUNDING_CASES; index++) begin
+        string line;
+        if (!case_reachable(index)) begin
+          $display("rounding %s: not formed, the shift is 24 or more", case_name(index));
+          continue;
+        end
+        line = "";
+        for (int condition = 0; condition < ROUNDING_CONDITIONS; condition++) begin
+          int records;
+          int covered;
+          records = 0;
+          covered = 0;
+          for (int lane = 0; lane < LANES; lane++)
+            for (int bank = 0; bank < 4; bank++) begin
+              cells++;
+              records += rounding_count[condition][index][lane][bank];
+              if (rounding_count[condition][index][lane][bank] > 0) begin
+                covered++;
+              end else begin
+                missing++;
+                if (missing <= 20)
+                  $display("rounding %s: no record under %s on lane %0d bank %0d", case_name(index), names[condition], lane, bank);
+              end
+            end
+          line = {line, $sformatf(", %s %0d (%0d of 16 lane and bank)", names[condition], records, covered)};
+        end
+        $display("rounding %s: %s", case_name(index), line.substr(2, line.len() - 1));
+      end
+      $display("rounding: %0d of %0d cells of case, condition, lane and bank reached", cells - missing, cells);
+      rounding_cases_reached: assert (missing == 0 && cells > 0)
+        else fail($sformatf("rounding: %0d cells of case, condition, lane and bank not reached", missing));
+    endtask
+
+    static task test_rounding();
+      int width_list[$];
+      int range_list[$];
+      int burst;
+      int old_set;
+      width_list = '{0, 1, 2, 3};
+      range_list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
+      start_up();
+      set_universe(8, width_list, range_list);
+      set_reference({8'sd3, -8'sd7, 8'sd12, -8'sd2});
+      load_temperature({8'sd30, 8'sd5, -8'sd20, 8'sd41});
+      load_rounding_tables(1);
+      swap_to(1);
+      load_rounding_tables(0);
+      credit_delay_min = 1;
+      credit_delay_max = 2;
+      rounding_counting = 1'b1;
+
+      // distinct banks, beats apart
+      burst = new_burst();
+      rounding_beats(1'b0, active_set, 2, 1, 3, burst, -1);
+      drain();
+
+      // distinct banks back to back, after one beat that starts the run
+      burst = new_burst();
+      offer(2, 4'hf, distinct_beat(), burst);
+      rounding_beats(1'b0, active_set, 0, 0, 0, burst, -1);
+      drain();
+
+      // every lane on one bank, back to back
+      burst = new_burst();
+      rounding_beats(1'b1, active_set, 1, 0, 0, burst, -1);
+      drain();
+      settle_credits();
+
+      // The packetizer holds every credit and returns LANES of them every third cycle, so that each beat after the
+      // first CREDITS points waits for credits.
+      credit_hold = 1'b1;
+      credit_trickle = 1'b1;
+      fork
+        while (credit_trickle) begin
+          repeat (3) @(posedge clk);
+          for (int i = 0; i < LANES && credits_held > 0; i++) begin
+            credits_held--;
+            credit_due.push_back(edge_index + 1);
+          end
+        end
+      join_none
+      burst = new_burst();
+      for (int beat = 0; beat < CREDITS / LANES + 4; beat++)
+        offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst);
+      rounding_beats(1'b0, active_set, 0, 0, 0, burst, -1);
+      wait_source();
+      credit_trickle = 1'b0;
+      release_credits();
+      drain();
+      settle_credits();
+
+      // the burst before a swap on the active set, the burst after it on the other
+      old_set = active_set;
+      burst = new_burst();
+      burst_across_swap[burst] = 1'b1;
+      rounding_beats(1'b0, old_set, 2, 0, 0, burst, old_set);
+      burst = new_burst();
+      burst_across_swap[burst] = 1'b1;
+      rounding_beats(1'b0, 1 - old_set, int'(quiet_value) + 4, 0, 0, burst, 1 - old_set);
+      repeat (20) @(posedge clk);
+      request_control(1 - old_set);
+      wait_source();
+      complete_swap();
+      settle_credits();
+      rounding_counting = 1'b0;
+      report_rounding();
+    endtask
+
   endclass
 
   // test selection
@@ -2630,6 +3083,7 @@
       "reset_start": bench::test_reset_start();
       "idle": bench::test_idle();
       "mixed": bench::test_mixed();
+      "rounding": bench::test_rounding();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     bench::drain();
