`timescale 1ns/1ps

module rcal_tb;
  import rcal_model::*;

  localparam real REGCLK_PHASE_NS = 4.37;
  localparam real RST_MIN_NS = 80.0;
  localparam real REG_RST_MIN_NS = 40.0;
  localparam int REG_TIMEOUT_CYCLES = 20000;
  localparam int NEVER = 1 << 30;
  localparam int SUSTAINED_BEATS = 1400;
  localparam int SUSTAINED_SETTLE = 200;
  localparam int SUSTAINED_WINDOW = 1000;

  // the table words are read from the bench's copy at grant, when the lookup is made
  typedef struct {
    grant_t grant;
    int exit_edge;
    word_t saturation[2];
    word_t range_entry[2];
    bit loaded[2];
  } expected_t;

  typedef struct {
    int gap;
    logic [LANES-1:0] mask;
    logic [48*LANES-1:0] data;
    int burst;
    int required_set;
  } source_item_t;

  typedef struct {
    bit acked;
    logic [31:0] rdata;
    real request_time;
    real ack_time;
  } transfer_t;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pt_valid = 1'b0;
  logic pt_ready;
  logic [LANES-1:0] pt_mask = '0;
  logic [48*LANES-1:0] pt_data = '0;
  logic [LANES-1:0] rec_valid;
  logic [48*LANES-1:0] rec_data;
  logic [LANES-1:0] rec_credit = '0;
  logic temp_valid = 1'b0;
  logic [31:0] temp_data = '0;
  logic regclk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic test_mode = 1'b0;

  // Inputs that the class tasks write reach the dut through this process, not through an assign or a combinational
  // always, because the simulator schedules combinational logic only on writes that it sees from module processes.
  logic dut_rst_n = 1'b0;
  logic [LANES-1:0] dut_pt_mask = '0;
  logic [48*LANES-1:0] dut_pt_data = '0;
  logic dut_temp_valid = 1'b0;
  logic [31:0] dut_temp_data = '0;
  logic dut_reg_rst_n = 1'b0;
  logic dut_reg_req = 1'b0;
  logic dut_reg_write = 1'b0;
  logic [15:0] dut_reg_addr = '0;
  logic [31:0] dut_reg_wdata = '0;

  always begin
    dut_rst_n = rst_n;
    dut_pt_mask = pt_mask;
    dut_pt_data = pt_data;
    dut_temp_valid = temp_valid;
    dut_temp_data = temp_data;
    dut_reg_rst_n = reg_rst_n;
    dut_reg_req = reg_req;
    dut_reg_write = reg_write;
    dut_reg_addr = reg_addr;
    dut_reg_wdata = reg_wdata;
    @(rst_n or pt_mask or pt_data or temp_valid or temp_data or reg_rst_n or reg_req or reg_write or reg_addr or reg_wdata);
  end

  rcal dut (
    .clk(clk),
    .rst_n(dut_rst_n),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_mask(dut_pt_mask),
    .pt_data(dut_pt_data),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .temp_valid(dut_temp_valid),
    .temp_data(dut_temp_data),
    .regclk(regclk),
    .reg_rst_n(dut_reg_rst_n),
    .reg_req(dut_reg_req),
    .reg_write(dut_reg_write),
    .reg_addr(dut_reg_addr),
    .reg_wdata(dut_reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode)
  );

  // bench state

  string test_name = "workload";
  real period_ns = 7.143;
  real watchdog_ns = 2.0e6;
  int errors = 0;
  bit judging = 1'b0;

  int edge_index = 0;
  int edges_since_release = 0;
  real clk_left_reset_time = 0.0;
  int reg_edges_since_release = 0;
  int reg_reset_count = 0;
  int regedges_since_clk_reset = NEVER;
  bit reg_ack_previous = 1'b0;
  bit reg_req_previous = 1'b0;
  logic [31:0] reg_rdata_previous = '0;

  arbiter model = new();
  expected_t lane_queue[LANES][$];
  int beat_count = 0;
  int old_marked = 0;
  int beat_burst[int];
  int beat_required[int];
  int beat_taken_edge[int];
  int beat_rounds_of[int];
  int burst_set[int];
  int burst_first_beat[int];
  bit burst_split[int];
  int burst_first_take[int];
  int burst_last_take[int];
  int burst_points[int];
  int burst_takes[int];
  int records_received = 0;
  int points_taken = 0;
  int latency_max = 0;
  int latency_min = NEVER;
  int wakes_checked = 0;
  int sweep_aborted = 0;
  int sweep_performed = 0;
  int sweep_dropped = 0;
  int valid_low_edges = NEVER;
  int wake_edge = -1;
  bit held_through_reset = 1'b0;
  bit wake_checked = 1'b1;

  source_item_t source_queue[$];
  bit source_busy = 1'b0;
  int source_burst = 0;
  int source_required = -1;
  int next_burst = 1;

  int occupancy = 0;
  int occupancy_peak = 0;
  int credit_due[$];
  int credit_delay_min = 1;
  int credit_delay_max = 1;
  bit credit_hold = 1'b0;
  int credits_held = 0;
  int extra_credits = 0;
  int extra_next = 0;
  int extra_now = 0;
  logic [LANES-1:0] credit_next = '0;

  int active_set = 0;
  int target_set = 0;
  int max_old_beat = -1;
  int min_new_beat = NEVER;
  logic [7:0] quiet_value = 8'd8;
  logic [31:0] tref_value = '0;
  word_t table_value[2][2][4][256];
  word_t table_known[2][2][4][256];
  int temp_edges[$];
  logic [31:0] temp_values[$];

  int channels_of_bank[4][$];
  int width_bins[$];
  int range_bins[$];
  bit stream_temperature = 1'b0;
  int trace_from = -1;
  int trace_to = -1;

  // the ports at every edge from a CONTROL write to its swap, and the set that each beat's records used
  bit swap_timing = 1'b0;
  bit swap_logging = 1'b0;
  bit edge_valid[int];
  bit edge_ready[int];
  bit edge_front_empty[int];
  bit edge_front_idle[int];
  int edge_low_run[int];
  real edge_time[int];
  int beat_set[int];
  int swap_first_beat = 0;
  int swap_old_set = 0;
  real control_request_ns = 0.0;
  real control_ack_ns = 0.0;
  int swaps_timed = 0;
  int swaps_with_beat = 0;
  logic [31:0] data_word;

  function automatic void fail(input string message);
    errors++;
    $error("edge %0d: %s", edge_index, message);
  endfunction

  // edge-by-edge trace of the ports, for diagnosis
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  // clocks

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.143;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(REGCLK_PHASE_NS);
    forever begin
      regclk = 1'b1;
      #10.0;
      regclk = 1'b0;
      #10.0;
    end
  end

  initial begin
    for (int set = 0; set < 2; set++)
      for (int table_select = 0; table_select < 2; table_select++)
        for (int bank = 0; bank < 4; bank++)
          for (int word = 0; word < 256; word++) begin
            table_value[set][table_select][bank][word] = '0;
            table_known[set][table_select][bank][word] = '0;
          end
  end

  // watchdog

  initial begin
    #1000.0;
    while ($realtime < watchdog_ns)
      #1000.0;
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  end

  // temperatures, as the bench loaded them

  function automatic bit temperature_at(input int edge_number, output logic [31:0] value);
    for (int i = temp_edges.size() - 1; i >= 0; i--)
      if (temp_edges[i] <= edge_number - 1) begin
        value = temp_values[i];
        return 1'b1;
      end
    value = '0;
    return 1'b0;
  endfunction

  // record check against the model

  function automatic string describe(input word_t record);
    return $sformatf("ch %0d ret %0d range %0d refl %0d int %0d sat %0d clamp %0d clip %0d set %0d",
                     record[47:42], record[41:40], record[39:24], record[23:16], record[15:4],
                     record[3], record[2], record[1], record[0]);
  endfunction

  function automatic void check_record(input int lane, input word_t record, input expected_t entry);
    int set;
    int required;
    int beat;
    int burst;
    logic [5:0] channel;
    logic [31:0] temperatures;
    word_t expected;

    beat = entry.grant.beat;
    set = int'(record[0]);
    beat_set[beat] = set;
    required = beat_required.exists(beat) ? beat_required[beat] : -1;
    burst = beat_burst.exists(beat) ? beat_burst[beat] : -1;

    // set rules
    if (required >= 0)
      swap_required_set: assert (set == required)
        else fail($sformatf("lane %0d beat %0d: record from set %0d, but its beat must use set %0d", lane, beat, set, required));
    if (set != active_set && set != target_set)
      fail($sformatf("lane %0d beat %0d: record from set %0d, which is neither active nor armed", lane, beat, set));
    if (active_set != target_set) begin
      if (set == active_set && beat > max_old_beat)
        max_old_beat = beat;
      if (set == target_set && beat < min_new_beat)
        min_new_beat = beat;
      swap_order: assert (max_old_beat < min_new_beat)
        else fail($sformatf("beat %0d used the old set after beat %0d used the new one", max_old_beat, min_new_beat));
    end
    if (!burst_set.exists(burst)) begin
      burst_set[burst] = set;
      burst_first_beat[burst] = beat;
    end else if (burst_set[burst] != set && !burst_split.exists(burst)) begin
      burst_split[burst] = 1'b1;
      r2_one_set_per_burst: assert (0)
        else fail($sformatf("burst %0d calibrated with both sets: beat %0d (taken at edge %0d) with set %0d, beat %0d (taken at edge %0d) with set %0d",
                            burst, burst_first_beat[burst], beat_taken_edge[burst_first_beat[burst]], burst_set[burst], beat,
                            beat_taken_edge[beat], set));
    end

    // expected record
    channel = point_channel(entry.grant.point);
    if (!entry.loaded[set])
      fail($sformatf("bench: set %0d words of channel %0d were never loaded", set, channel));
    if (!temperature_at(entry.grant.grant_edge + 3, temperatures))
      fail("bench: no temperature loaded");
    expected = calibrate(entry.grant.point, entry.saturation[set], entry.range_entry[set],
                         temperatures[8*board_of(channel) +: 8], tref_value[8*board_of(channel) +: 8], 1'(set));
    record_matches_model: assert (record === expected)
      else fail($sformatf("lane %0d beat %0d round %0d: record %h (%s), model %h (%s)", lane, beat,
                          entry.grant.round, record, describe(record), expected, describe(expected)));
  endfunction

  // clk domain monitor: model step, handshakes, records, packetizer

  function automatic void clk_edge(input logic [LANES-1:0] valid_now, input logic [48*LANES-1:0] data_now,
                                   input logic [LANES-1:0] credit_now, input logic ready_now);
    grant_t grants[$];
    int returned;
    int due_now;

    if (!rst_n) begin
      if (ready_now !== 1'b0)
        fail("pt_ready high while rst_n is asserted");
      if (valid_now !== '0)
        fail("rec_valid high while rst_n is asserted");
      return;
    end
    if (edges_since_release <= 4 && ready_now !== 1'b0)
      fail($sformatf("pt_ready high at edge %0d after rst_n release, before the domain left reset", edges_since_release));
    if (edges_since_release == 1)
      held_through_reset = pt_valid;
    if (held_through_reset && edges_since_release == 7) begin
      reset_first_beat: assert (0)
        else fail("a beat offered through rst_n was not taken by the sixth edge after release");
      held_through_reset = 1'b0;
    end

    // wake from idle
    if (pt_valid && valid_low_edges != 0) begin
      wake_edge = edge_index;
      wake_checked = !(valid_low_edges >= 50 && edges_since_release > 50 && model.idle() && active_set == target_set
                       && model.credits == CREDITS);
      if (!wake_checked)
        r1_ready_low_when_idle: assert (ready_now == 1'b0)
          else fail("pt_ready high while the block was idle");
    end
    valid_low_edges = pt_valid ? 0 : (valid_low_edges < NEVER ? valid_low_edges + 1 : NEVER);

    // arbiter model
    returned = $countones(credit_now);
    model.step(edge_index, returned, grants);
    foreach (grants[i]) begin
      expected_t entry;
      logic [5:0] channel;
      logic [7:0] saturation_address;
      logic [7:0] range_address;
      channel = point_channel(grants[i].point);
      saturation_address = word_address(channel, width_bin(point_width(grants[i].point)));
      range_address = word_address(channel, range_bin(point_range(grants[i].point)));
      entry.grant = grants[i];
      entry.exit_edge = edge_index + GRANT_TO_RECORD;
      for (int set = 0; set < 2; set++) begin
        entry.saturation[set] = table_value[set][SATURATION_TABLE][bank_of(channel)][saturation_address];
        entry.range_entry[set] = table_value[set][RANGE_TABLE][bank_of(channel)][range_address];
        entry.loaded[set] = table_known[set][SATURATION_TABLE][bank_of(channel)][saturation_address] === '1
                            && table_known[set][RANGE_TABLE][bank_of(channel)][range_address] === '1;
      end
      lane_queue[grants[i].lane].push_back(entry);
    end

    // handshake
    if (pt_valid && ready_now) begin
      beat_t beat;
      held_through_reset = 1'b0;
      beat.index = beat_count;
      beat.taken_edge = edge_index;
      beat.mask = pt_mask;
      beat.data = pt_data;
      model.take(beat);
      beat_burst[beat_count] = source_burst;
      beat_required[beat_count] = source_required;
      beat_taken_edge[beat_count] = edge_index;
      beat_rounds_of[beat_count] = beat_rounds(pt_mask, pt_data);
      if (!burst_first_take.exists(source_burst)) begin
        burst_first_take[source_burst] = edge_index;
        burst_points[source_burst] = 0;
        burst_takes[source_burst] = 0;
      end
      burst_last_take[source_burst] = edge_index;
      burst_points[source_burst] += $countones(pt_mask);
      burst_takes[source_burst] += 1;
      points_taken += $countones(pt_mask);
      if (!wake_checked) begin
        r1_ready_wakes: assert (edge_index == wake_edge + 1)
          else fail($sformatf("beat offered to an idle block at edge %0d was taken at edge %0d", wake_edge, edge_index));
        wake_checked = 1'b1;
        wakes_checked++;
      end
      beat_count++;
    end

    // The front is empty in the next cycle when no beat is left after this edge's grants and take, and no
    // lookup is in the SRAM stage when this edge also granted nothing.
    if (swap_logging) begin
      edge_valid[edge_index] = pt_valid;
      edge_ready[edge_index] = ready_now;
      edge_low_run[edge_index] = valid_low_edges;
      edge_time[edge_index] = $realtime;
      edge_front_empty[edge_index + 1] = model.idle();
      edge_front_idle[edge_index + 1] = model.idle() && grants.size() == 0;
    end

    // records
    for (int lane = 0; lane < LANES; lane++) begin
      bit due;
      due = lane_queue[lane].size() > 0 && lane_queue[lane][0].exit_edge == edge_index;
      if (valid_now[lane]) begin
        records_received++;
        grant_round_timing: assert (due)
          else fail($sformatf("unexpected record on lane %0d: %h (%s); next expected at edge %0d", lane,
                              data_now[48*lane +: 48], describe(data_now[48*lane +: 48]),
                              lane_queue[lane].size() > 0 ? lane_queue[lane][0].exit_edge : -1));
        if (due) begin
          expected_t entry;
          entry = lane_queue[lane].pop_front();
          check_record(lane, data_now[48*lane +: 48], entry);
          if (beat_rounds_of[entry.grant.beat] == 1 && entry.grant.grant_edge == beat_taken_edge[entry.grant.beat] + 1) begin
            int latency;
            latency = edge_index - beat_taken_edge[entry.grant.beat];
            if (latency > latency_max)
              latency_max = latency;
            if (latency < latency_min)
              latency_min = latency;
          end
        end
      end else if (due) begin
        expected_t entry;
        entry = lane_queue[lane].pop_front();
        fail($sformatf("record missing on lane %0d: beat %0d round %0d granted at edge %0d, point %s", lane,
                       entry.grant.beat, entry.grant.round, entry.grant.grant_edge, describe(entry.grant.point)));
      end
    end

    // packetizer: buffer occupancy and credit return
    occupancy += $countones(valid_now);
    occupancy -= returned - extra_now;
    if (occupancy > occupancy_peak)
      occupancy_peak = occupancy;
    r4_packetizer_depth: assert (occupancy <= CREDITS)
      else fail($sformatf("packetizer holds %0d records, more than its depth", occupancy));
    for (int i = 0; i < $countones(valid_now); i++)
      if (credit_hold)
        credits_held++;
      else
        credit_due.push_back(edge_index + $urandom_range(credit_delay_max, credit_delay_min));
    due_now = 0;
    for (int i = 0; i < credit_due.size() && due_now < LANES; ) begin
      if (credit_due[i] <= edge_index + 1) begin
        credit_due.delete(i);
        due_now++;
      end else begin
        i++;
      end
    end
    extra_next = 0;
    while (extra_credits > 0 && due_now < LANES) begin
      extra_credits--;
      extra_next++;
      due_now++;
    end
    credit_next = '0;
    while ($countones(credit_next) < due_now)
      credit_next[$urandom_range(LANES - 1, 0)] = 1'b1;

    // temperature loads
    if (temp_valid && (temp_values.size() == 0 || temp_values[temp_values.size() - 1] !== temp_data)) begin
      temp_edges.push_back(edge_index);
      temp_values.push_back(temp_data);
    end
  endfunction

  always @(posedge clk) begin : clk_monitor
    logic [LANES-1:0] valid_now;
    logic [48*LANES-1:0] data_now;
    logic [LANES-1:0] credit_now;
    logic ready_now;
    valid_now = rec_valid;
    data_now = rec_data;
    credit_now = rec_credit;
    ready_now = pt_ready;
    edge_index++;
    if (!rst_n)
      edges_since_release = 0;
    else if (edges_since_release < NEVER)
      edges_since_release++;
    if (rst_n && edges_since_release == 4)
      clk_left_reset_time = $realtime;
    if (judging)
      clk_edge(valid_now, data_now, credit_now, ready_now);
    if (trace_from >= 0 && edge_index >= trace_from && edge_index <= trace_to)
      $display("TRACE %0t e%0d rst %b since %0d valid %b ready %b take %b rec %b credit %b beats %0d", $realtime, edge_index, rst_n,
               edges_since_release, pt_valid, ready_now, pt_valid && ready_now, valid_now, credit_now, beat_count);
    extra_now = 0;
  end

  always @(negedge clk) begin
    if (judging) begin
      rec_credit = rst_n ? credit_next : '0;
      extra_now = rst_n ? extra_next : 0;
    end
    credit_next = '0;
    extra_next = 0;
  end

  // rst_n assertion: the packetizer and the bench's view of the clk domain reset with it

  always @(negedge rst_n) begin
    if (judging) begin
      regedges_since_clk_reset = 0;
      model.clear();
      for (int lane = 0; lane < LANES; lane++)
        lane_queue[lane].delete();
      occupancy = 0;
      credit_due.delete();
      credits_held = 0;
      extra_credits = 0;
      credit_next = '0;
      rec_credit = '0;
      active_set = 0;
      target_set = 0;
      max_old_beat = -1;
      min_new_beat = NEVER;
      quiet_value = 8'd8;
      tref_value = '0;
      temp_edges.delete();
      temp_values.delete();
      old_marked = beat_count;
      #0.05;
      if (pt_ready !== 1'b0 || rec_valid !== '0)
        fail("pt_ready or rec_valid did not fall as rst_n was asserted");
    end
  end

  always @(negedge reg_rst_n) begin
    if (judging) begin
      reg_reset_count++;
      reg_req = 1'b0;
      #0.05;
      if (reg_ack !== 1'b0)
        fail("reg_ack did not fall as reg_rst_n was asserted");
    end
  end

  // regclk domain monitor: four-phase protocol

  always @(posedge regclk) begin : regclk_monitor
    logic ack_now;
    logic req_now;
    logic [31:0] rdata_now;
    bit clk_in_reset;
    ack_now = reg_ack;
    req_now = reg_req;
    rdata_now = reg_rdata;
    if (!reg_rst_n)
      reg_edges_since_release = 0;
    else if (reg_edges_since_release < NEVER)
      reg_edges_since_release++;
    clk_in_reset = !rst_n || edges_since_release < 4;
    if (clk_in_reset && regedges_since_clk_reset < NEVER)
      regedges_since_clk_reset++;
    else if (!clk_in_reset)
      regedges_since_clk_reset = NEVER;
    if (judging) begin
      if (!reg_rst_n && ack_now !== 1'b0)
        fail("reg_ack high while reg_rst_n is asserted");
      if (reg_rst_n && reg_edges_since_release <= 2 && ack_now !== 1'b0)
        fail("reg_ack high within two regclk edges of reg_rst_n release");
      if (reg_rst_n && reg_edges_since_release > 2) begin
        if (ack_now && !reg_ack_previous && !reg_req_previous)
          fail("reg_ack rose without a request");
        if (!ack_now && reg_ack_previous && reg_req_previous)
          fail("reg_ack fell while reg_req was still high");
        if (ack_now && reg_ack_previous && rdata_now !== reg_rdata_previous)
          fail("reg_rdata changed while reg_ack was high");
        if (ack_now && !reg_ack_previous && reg_write && rdata_now !== '0)
          fail($sformatf("write acknowledged with reg_rdata %h, not zero", rdata_now));
        // only an access completed before rst_n took effect is acknowledged in reset, soon after the assertion
        if (ack_now && !reg_ack_previous && clk_in_reset && regedges_since_clk_reset > 5 && regedges_since_clk_reset < NEVER)
          fail("reg_ack rose more than five regclk edges after rst_n, with the clk domain still in reset");
      end
    end
    if (trace_from >= 0 && edge_index >= trace_from && edge_index <= trace_to)
      $display("RTRACE %0t rst %b req %b ack %b write %b addr %h rdata %h clkreset %b since %0d", $realtime, reg_rst_n, req_now, ack_now,
               reg_write, reg_addr, rdata_now, clk_in_reset, regedges_since_clk_reset);
    reg_ack_previous = ack_now;
    reg_req_previous = req_now;
    reg_rdata_previous = rdata_now;
  end

  // point source

  initial begin : source
    forever begin
      @(negedge clk);
      if (judging && source_queue.size() == 0) begin
        pt_valid = 1'b0;
      end else if (judging) begin
        source_item_t item;
        item = source_queue.pop_front();
        source_busy = 1'b1;
        if (item.gap > 0) begin
          pt_valid = 1'b0;
          repeat (item.gap) @(posedge clk);
          @(negedge clk);
        end
        pt_valid = 1'b1;
        pt_mask = item.mask;
        pt_data = item.data;
        source_burst = item.burst;
        source_required = item.required_set;
        do
          @(posedge clk);
        while (!pt_ready);
        source_busy = 1'b0;
      end
    end
  end

  // stimulus and test procedures; class methods are compiled once rather than inlined at every call
  class bench;

    static task offer(input int gap, input logic [LANES-1:0] mask, input logic [48*LANES-1:0] data,
                      input int burst, input int required_set = -1);
      source_item_t item;
      item.gap = gap;
      item.mask = mask;
      item.data = data;
      item.burst = burst;
      item.required_set = required_set;
      source_queue.push_back(item);
    endtask

    static function int new_burst();
      next_burst++;
      return next_burst;
    endfunction

    static task wait_source();
      int waited;
      waited = 0;
      while (source_queue.size() > 0 || source_busy) begin
        @(posedge clk);
        if (++waited > 200000) begin
          fail("point source stalled: pt_ready never rose");
          return;
        end
      end
    endtask

    static task drain();
      int waited;
      wait_source();
      waited = 0;
      while (!model.idle() || lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || lane_queue[2].size() > 0
             || lane_queue[3].size() > 0) begin
        @(posedge clk);
        if (++waited > 20000) begin
          fail("records still outstanding after 20000 cycles");
          return;
        end
      end
      repeat (2) @(posedge clk);
    endtask

    static task release_credits();
      credit_hold = 1'b0;
      for (int i = 0; i < credits_held; i++)
        credit_due.push_back(edge_index + 1 + i / LANES);
      credits_held = 0;
    endtask

    static task settle_credits();
      int waited;
      waited = 0;
      release_credits();
      while (credit_due.size() > 0 || occupancy != 0) begin
        @(posedge clk);
        if (++waited > 2000) begin
          fail($sformatf("packetizer still holds %0d records", occupancy));
          return;
        end
      end
      repeat (4) @(posedge clk);
      if (model.credits != CREDITS)
        fail($sformatf("bench: model credit count %0d after settling", model.credits));
    endtask

    // beats

    static function word_t random_point(input int channel);
      int width_bin_index;
      int range_bin_index;
      logic [10:0] width;
      logic [15:0] range;
      logic [11:0] peak;
      logic saturated;
      width_bin_index = width_bins[$urandom_range(width_bins.size() - 1, 0)];
      range_bin_index = range_bins[$urandom_range(range_bins.size() - 1, 0)];
      if (width_bin_index == 15 && $urandom_range(1, 0) == 1)
        width = 11'($urandom_range(2047, 1024));
      else
        width = {1'b0, 4'(width_bin_index), 6'($urandom)};
      range = 16'(1 << range_bin_index) | (16'($urandom) & 16'((1 << range_bin_index) - 1));
      saturated = $urandom_range(9, 0) == 0;
      peak = saturated ? 12'd4095 : 12'($urandom);
      return make_point(6'(channel), 2'($urandom), range, width, peak, saturated);
    endfunction

    static function word_t point_in(input int channel, input int width_bin_index, input int range_bin_index);
      return make_point(6'(channel), 2'($urandom), 16'(1 << range_bin_index) | (16'($urandom) & 16'((1 << range_bin_index) - 1)),
                        {1'b0, 4'(width_bin_index), 6'($urandom)}, 12'($urandom), 1'($urandom));
    endfunction

    static function int random_channel(input int bank);
      return channels_of_bank[bank][$urandom_range(channels_of_bank[bank].size() - 1, 0)];
    endfunction

    // lanes on distinct banks
    static function logic [48*LANES-1:0] distinct_beat();
      logic [48*LANES-1:0] data;
      int banks[4];
      banks = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i, 0);
        swap = banks[i];
        banks[i] = banks[j];
        banks[j] = swap;
      end
      for (int lane = 0; lane < LANES; lane++)
        data[48*lane +: 48] = random_point(random_channel(banks[lane]));
      return data;
    endfunction

    static function logic [48*LANES-1:0] banked_beat(input int bank_pattern);
      logic [48*LANES-1:0] data;
      for (int lane = 0; lane < LANES; lane++)
        data[48*lane +: 48] = random_point(random_channel((bank_pattern >> (2 * lane)) & 3));
      return data;
    endfunction

    static function logic [48*LANES-1:0] random_beat();
      return banked_beat($urandom_range(255, 0));
    endfunction

    // register port requester

    static task wait_reg_ready();
      while (!(reg_rst_n && reg_edges_since_release >= 2))
        @(posedge regclk);
    endtask

    static task reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output transfer_t result);
      int resets;
      int waited;
      result.acked = 1'b0;
      result.rdata = '0;
      result.request_time = 0.0;
      result.ack_time = 0.0;
      wait_reg_ready();
      resets = reg_reset_count;
      @(negedge regclk);
      if (resets != reg_reset_count || !reg_rst_n)
        return;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      result.request_time = $realtime;
      waited = 0;
      forever begin
        @(posedge regclk);
        if (resets != reg_reset_count)
          return;
        if (reg_ack)
          break;
        if (++waited > REG_TIMEOUT_CYCLES) begin
          fail($sformatf("register access to %h never acknowledged", address));
          reg_req = 1'b0;
          return;
        end
      end
      result.acked = 1'b1;
      result.rdata = reg_rdata;
      result.ack_time = $realtime;
      @(negedge regclk);
      if (resets != reg_reset_count)
        return;
      reg_req = 1'b0;
      waited = 0;
      forever begin
        @(posedge regclk);
        if (resets != reg_reset_count)
          return;
        if (!reg_ack)
          break;
        if (++waited > REG_TIMEOUT_CYCLES) begin
          fail($sformatf("reg_ack of the access to %h never fell", address));
          return;
        end
      end
    endtask

    static task reg_write_word(input logic [15:0] address, input logic [31:0] data);
      transfer_t result;
      reg_transfer(1'b1, address, data, result);
      if (!result.acked)
        fail($sformatf("write to %h was not acknowledged", address));
    endtask

    static task reg_read_word(input logic [15:0] address, output logic [31:0] data);
      transfer_t result;
      reg_transfer(1'b0, address, '0, result);
      if (!result.acked)
        fail($sformatf("read of %h was not acknowledged", address));
      data = result.rdata;
    endtask

    static task expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                input string what);
      logic [31:0] data;
      reg_read_word(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    endtask

    static task set_quiet(input int cycles);
      reg_write_word(QUIET_ADDRESS, {24'($urandom), 8'(cycles)});
      quiet_value = 8'(cycles);
    endtask

    static task set_reference(input logic [31:0] value);
      reg_write_word(TEMP_REF_ADDRESS, value);
      tref_value = value;
    endtask

    static task load_temperature(input logic [31:0] value);
      @(negedge clk);
      temp_valid = 1'b1;
      temp_data = value;
      @(negedge clk);
      temp_valid = 1'b0;
      temp_data = 32'($urandom);
    endtask

    // tables, through the register port only

    static task write_table_half(input int table_select, input logic [1:0] bank, input logic [7:0] word,
                                 input logic half, input logic [31:0] data, input logic [2:0] alias_bits = 3'd0);
      int shadow;
      shadow = 1 - target_set;
      reg_write_word(table_address(table_select, bank, word, half) | {1'b0, alias_bits, 12'd0}, data);
      if (half == 1'b0) begin
        table_value[shadow][table_select][bank][word][31:0] = data;
        table_known[shadow][table_select][bank][word][31:0] = '1;
      end else begin
        table_value[shadow][table_select][bank][word][47:32] = data[15:0];
        table_known[shadow][table_select][bank][word][47:32] = '1;
      end
    endtask

    static task write_table(input int table_select, input int channel, input int bin, input word_t value);
      logic [7:0] word;
      word = word_address(6'(channel), 4'(bin));
      write_table_half(table_select, bank_of(6'(channel)), word, 1'b0, value[31:0]);
      write_table_half(table_select, bank_of(6'(channel)), word, 1'b1, {16'($urandom), value[47:32]});
    endtask

    static task check_table_half(input int table_select, input logic [1:0] bank, input logic [7:0] word,
                                 input logic half, input logic [2:0] alias_bits = 3'd0);
      int shadow;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] known;
      shadow = 1 - target_set;
      reg_read_word(table_address(table_select, bank, word, half) | {1'b0, alias_bits, 12'd0}, data);
      if (half == 1'b0) begin
        expected = table_value[shadow][table_select][bank][word][31:0];
        known = table_known[shadow][table_select][bank][word][31:0];
      end else begin
        expected = {16'd0, table_value[shadow][table_select][bank][word][47:32]};
        known = {16'hffff, table_known[shadow][table_select][bank][word][47:32]};
      end
      table_readback: assert ((data & known) === (expected & known))
        else fail($sformatf("set %0d table %0d bank %0d word %h half %0d reads %h, expected %h", shadow,
                            table_select, bank, word, half, data, expected));
    endtask

    static task check_table(input int table_select, input int channel, input int bin);
      check_table_half(table_select, bank_of(6'(channel)), word_address(6'(channel), 4'(bin)), 1'b0);
      check_table_half(table_select, bank_of(6'(channel)), word_address(6'(channel), 4'(bin)), 1'b1);
    endtask

    // swaps

    static task mark_beats_old();
      if (active_set == target_set)
        for (int beat = old_marked; beat < beat_count; beat++)
          if (beat_required[beat] < 0)
            beat_required[beat] = active_set;
      old_marked = beat_count;
    endtask

    static task request_control(input int set);
      transfer_t result;
      mark_beats_old();
      if (swap_timing) begin
        clear_swap_log();
        swap_logging = 1'b1;
        swap_first_beat = beat_count;
        swap_old_set = active_set;
      end
      target_set = set;
      reg_transfer(1'b1, CONTROL_ADDRESS, {31'($urandom), 1'(set)}, result);
      if (!result.acked)
        fail("CONTROL write was not acknowledged");
      control_request_ns = result.request_time;
      control_ack_ns = result.ack_time;
    endtask

    static function void clear_swap_log();
      edge_valid.delete();
      edge_ready.delete();
      edge_front_empty.delete();
      edge_front_idle.delete();
      edge_low_run.delete();
      edge_time.delete();
      swap_logging = 1'b0;
    endfunction

    // The CONTROL write takes effect at a clk edge w after reg_req is first sampled high and before reg_ack
    // rises, and the crossing decides which. Each w fixes the hold edge h and the apply edge a of the rcal
    // interface, section Set swap. One w must explain every edge seen: pt_ready low from h + 1 to a + 1, else
    // high exactly after an edge with pt_valid high wherever the front was empty, and the set of every beat.
    static function void check_swap_timing();
      int first;
      int last;
      int candidates;
      bit matched;
      int hold_edge;
      int apply_edge;
      string seen;
      first = NEVER;
      last = -1;
      foreach (edge_time[e]) begin
        if (e < first)
          first = e;
        if (e > last)
          last = e;
      end
      candidates = 0;
      matched = 1'b0;
      for (int w = first; w <= last && !matched; w++) begin
        int h;
        int a;
        bit explained;
        if (edge_time[w] <= control_request_ns || edge_time[w] >= control_ack_ns)
          continue;
        h = w + 1;
        while (h <= last && (edge_valid[h] || edge_low_run[h] < int'(quiet_value)))
          h++;
        a = h + 2;
        while (a <= last && !edge_front_idle[a])
          a++;
        if (a + 2 > last)
          continue;
        candidates++;
        explained = 1'b1;
        for (int n = first; n < last; n++) begin
          if (n + 1 > h && n + 1 <= a + 1) begin
            if (edge_ready[n + 1])
              explained = 1'b0;
          end else if (edge_front_empty.exists(n) && edge_front_empty[n] && edge_ready[n + 1] != edge_valid[n]) begin
            explained = 1'b0;
          end
        end
        for (int beat = swap_first_beat; beat < beat_count; beat++)
          if (beat_set.exists(beat) && (beat_taken_edge[beat] <= h) != (beat_set[beat] == swap_old_set))
            explained = 1'b0;
        if (explained) begin
          matched = 1'b1;
          hold_edge = h;
          apply_edge = a;
        end
      end
      seen = "";
      if (!matched)
        for (int n = first; n <= last && n < first + 80; n++)
          seen = {seen, $sformatf(" %0d%0d", edge_valid[n], edge_ready[n])};
      swap_ready_timing: assert (matched)
        else fail($sformatf("swap to set %0d: no edge of the CONTROL write (%0d tried) explains pt_valid and pt_ready from edge %0d:%s",
                            1 - swap_old_set, candidates, first, seen));
      if (matched) begin
        swaps_timed++;
        for (int n = hold_edge + 1; n <= apply_edge + 1; n++)
          if (edge_valid[n]) begin
            swaps_with_beat++;
            break;
          end
      end
      clear_swap_log();
    endfunction

    static task complete_swap();
      logic [31:0] status;
      bit applied;
      drain();
      if (swap_logging)
        check_swap_timing();
      applied = 1'b0;
      for (int poll = 0; poll < 60 && !applied; poll++) begin
        reg_read_word(STATUS_ADDRESS, status);
        if (status[0] == 1'(target_set) && !status[1])
          applied = 1'b1;
        else if (!(status[0] == 1'(active_set) && status[1] == (active_set != target_set)))
          fail($sformatf("STATUS %h while set %0d is active and set %0d is named", status, active_set, target_set));
      end
      if (!applied)
        fail($sformatf("swap to set %0d never applied", target_set));
      active_set = target_set;
      max_old_beat = -1;
      min_new_beat = NEVER;
      old_marked = beat_count;
    endtask

    static task swap_to(input int set);
      request_control(set);
      complete_swap();
    endtask

    // table contents

    static function word_t random_saturation(input int set);
      int low;
      int high;
      int gain;
      low = $urandom_range(3000, 100);
      high = low + $urandom_range(1000, 0);
      if (high > 4095)
        high = 4095;
      gain = set == 0 ? $urandom_range(1100, 700) : $urandom_range(2000, 1400);
      return saturation_word(12'(low), 12'(high), 12'(gain), 12'($urandom_range(128, 0) - 64));
    endfunction

    static function word_t random_range(input int bin);
      int overlap_low;
      int falloff;
      overlap_low = $urandom_range(1024, 400);
      falloff = $urandom_range(1023, 64) >> (bin > 6 ? (bin - 6) : 0);
      if (falloff < 1)
        falloff = 1;
      return range_word(12'(overlap_low), 12'(overlap_low + $urandom_range(1024 - overlap_low, 0)), 12'(falloff),
                        12'(4 * falloff + $urandom_range(3, 0)));
    endfunction

    static task set_universe(input int channel_count, input int width_list[$], input int range_list[$]);
      for (int bank = 0; bank < 4; bank++)
        channels_of_bank[bank].delete();
      for (int channel = 0; channel < channel_count; channel++)
        channels_of_bank[channel % 4].push_back(channel);
      width_bins = width_list;
      range_bins = range_list;
    endtask

    // loads the shadow set for every channel and bin of the universe
    static task load_universe(input int set);
      if (set != 1 - target_set)
        fail("bench: loading a set that is not the shadow set");
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < channels_of_bank[bank].size(); i++) begin
          foreach (width_bins[j])
            write_table(SATURATION_TABLE, channels_of_bank[bank][i], width_bins[j], random_saturation(set));
          foreach (range_bins[j])
            write_table(RANGE_TABLE, channels_of_bank[bank][i], range_bins[j], random_range(range_bins[j]));
        end
    endtask

    // both sets loaded, set 1 active
    static task load_both_sets();
      load_universe(1);
      swap_to(1);
      load_universe(0);
    endtask

    // resets

    static task wait_clk_ready();
      int waited;
      waited = 0;
      while (!(rst_n && edges_since_release >= 5)) begin
        @(posedge clk);
        if (++waited > 100000) begin
          fail("clk domain never left reset");
          return;
        end
      end
    endtask

    static task start_up();
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #150.3;
      judging = 1'b1;
      #20.7;
      reg_rst_n = 1'b1;
      #31.9;
      rst_n = 1'b1;
      wait_clk_ready();
      wait_reg_ready();
      load_temperature(32'($urandom));
    endtask

    static task check_reset_values(input string what);
      expect_register(CONTROL_ADDRESS, 32'hffffffff, 32'd0, {what, ": CONTROL"});
      expect_register(QUIET_ADDRESS, 32'h000000ff, 32'd8, {what, ": QUIET"});
      expect_register(TEMP_REF_ADDRESS, 32'hffffffff, 32'd0, {what, ": TEMP_REF"});
      expect_register(STATUS_ADDRESS, 32'h00000007, 32'd0, {what, ": STATUS"});
    endtask

    static task pulse_clk_reset(input real length_ns);
      rst_n = 1'b0;
      #(length_ns);
      rst_n = 1'b1;
    endtask

    static task pulse_reg_reset(input real length_ns);
      reg_rst_n = 1'b0;
      #(length_ns);
      reg_rst_n = 1'b1;
    endtask

    // after rst_n the bench reloads what the domain lost
    static task recover_clk_reset();
      wait_clk_ready();
      if (!stream_temperature)
        load_temperature(32'($urandom));
    endtask

    // temp_valid held high, so the registers are loaded again as soon as the clk domain leaves reset
    static task hold_temperature(input logic [31:0] value);
      @(negedge clk);
      stream_temperature = 1'b1;
      temp_valid = 1'b1;
      temp_data = value;
    endtask

    // the credit count is back at CREDITS when exactly CREDITS points are granted with no credit returned
    static task probe_credits(input string what);
      int records_before;
      int burst;
      int waited;
      drain();
      settle_credits();
      credit_hold = 1'b1;
      records_before = records_received;
      burst = new_burst();
      for (int beat = 0; beat < CREDITS / LANES + 1; beat++)
        offer(beat == 0 ? 3 : 0, 4'hf, distinct_beat(), burst);
      waited = 0;
      while (records_received - records_before < CREDITS && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      repeat (40) @(posedge clk);
      r1_credit_count_restored: assert (records_received - records_before == CREDITS)
        else fail($sformatf("%s: %0d records sent with no credit returned, expected %0d", what,
                            records_received - records_before, CREDITS));
      release_credits();
      drain();
      settle_credits();
    endtask

    // workload

    static task test_workload();
      int width_list[$];
      int range_list[$];
      real start_ns;
      int firings;
      real worst_rate;
      int sustained[$];
      width_list = '{1, 4, 8, 15};
      range_list = '{6, 7, 8, 9};
      start_up();
      set_universe(64, width_list, range_list);
      load_universe(1);
      swap_to(1);
      set_reference({8'sd20, -8'sd5, 8'sd25, 8'sd0});
      load_temperature({8'sd40, 8'sd10, 8'sd30, -8'sd12});
      credit_delay_min = 1;
      credit_delay_max = 2;

      start_ns = $realtime;
      $display("FIGURE workload_start_ns %0.0f", start_ns);
      firings = 12;
      for (int firing = 0; firing < firings; firing++) begin
        int burst;
        int beats;
        burst = new_burst();
        sustained.push_back(burst);
        beats = firing % 4 == 3 ? 32 : 64;
        for (int beat = 0; beat < beats; beat++) begin
          logic [48*LANES-1:0] data;
          for (int lane = 0; lane < LANES; lane++)
            data[48*lane +: 48] = random_point(4 * (beat % 16) + lane);
          offer(beat == 0 ? $urandom_range(260, 140) : 0, 4'hf, data, burst);
        end
        if (firing % 3 == 1)
          fork
            begin
              repeat ($urandom_range(200, 150)) @(negedge clk);
              temp_valid = 1'b1;
              temp_data = 32'($urandom);
              @(negedge clk);
              temp_valid = 1'b0;
            end
          join_none
        wait_source();
      end

      // the sustained burst of the specification, whose settled stretch gives the power figures
      begin
        int burst;
        int first_take;
        burst = new_burst();
        sustained.push_back(burst);
        for (int beat = 0; beat < SUSTAINED_BEATS; beat++) begin
          logic [48*LANES-1:0] data;
          for (int lane = 0; lane < LANES; lane++)
            data[48*lane +: 48] = random_point(4 * (beat % 16) + lane);
          offer(beat == 0 ? 200 : 0, 4'hf, data, burst);
        end
        while (!burst_first_take.exists(burst))
          @(negedge clk);
        first_take = burst_first_take[burst];
        while (edge_index < first_take + SUSTAINED_SETTLE - 1)
          @(negedge clk);
        @(posedge clk);
        $display("FIGURE burst_start_ns %0.3f", $realtime);
        repeat (SUSTAINED_WINDOW) @(posedge clk);
        $display("FIGURE burst_end_ns %0.3f", $realtime);
        burst_window_beats: assert (burst_takes[burst] >= SUSTAINED_SETTLE + SUSTAINED_WINDOW)
          else fail($sformatf("sustained burst: %0d beats taken by the end of its power window", burst_takes[burst]));
        wait_source();
      end
      drain();
      settle_credits();
      $display("FIGURE workload_end_ns %0.0f", $realtime);

      // sustained rate: every cycle from the first to the last handshake takes a beat
      worst_rate = 1.0e9;
      foreach (sustained[i]) begin
        int span;
        real rate;
        span = burst_last_take[sustained[i]] - burst_first_take[sustained[i]] + 1;
        rate = real'(burst_points[sustained[i]]) / real'(span);
        sustained_burst_rate: assert (burst_takes[sustained[i]] == span)
          else fail($sformatf("burst %0d: %0d beats took %0d cycles", sustained[i], burst_takes[sustained[i]], span));
        if (rate < worst_rate)
          worst_rate = rate;
      end
      $display("FIGURE points_per_cycle %0.2f", worst_rate);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("workload: %0d points in %0d firings and a sustained burst, latency %0d to %0d edges, packetizer peak %0d",
               points_taken, firings, latency_min, latency_max, occupancy_peak);
      if (latency_min != latency_max)
        fail("latency without conflicts varies");
    endtask

    // bank conflicts

    static task test_conflicts();
      int width_list[$];
      int range_list[$];
      int burst;
      width_list = '{2, 15};
      range_list = '{5, 12};
      start_up();
      set_universe(16, width_list, range_list);
      load_universe(1);
      swap_to(1);
      credit_delay_min = 1;
      credit_delay_max = 2;

      // every bank pattern of a full beat, alone after idle
      for (int pattern = 0; pattern < 256; pattern++) begin
        burst = new_burst();
        offer(20, 4'hf, banked_beat(pattern), burst);
      end
      wait_source();

      // every bank pattern and mask, back to back
      burst = new_burst();
      for (int pattern = 0; pattern < 256; pattern++)
        offer(0, 4'($urandom_range(15, 1)) | (pattern % 3 == 0 ? 4'hf : 4'h0), banked_beat(pattern), burst);
      wait_source();

      // four lanes on one bank, back to back
      burst = new_burst();
      for (int beat = 0; beat < 40; beat++)
        offer(beat == 0 ? 10 : 0, 4'hf, banked_beat({4{2'(beat % 4)}}), burst);
      wait_source();

      // two and three lanes sharing, mixed with distinct beats and empty beats in distinct stretches
      burst = new_burst();
      for (int beat = 0; beat < 300; beat++) begin
        int kind;
        kind = $urandom_range(5, 0);
        if (kind == 0)
          offer($urandom_range(2, 0), 4'hf, distinct_beat(), burst);
        else if (kind == 1)
          offer(0, 4'hf, distinct_beat(), burst);
        else
          offer(0, 4'($urandom_range(15, 1)), random_beat(), burst);
      end
      burst = new_burst();
      for (int beat = 0; beat < 60; beat++)
        offer(beat == 0 ? 5 : 0, beat % 5 == 2 ? 4'h0 : 4'hf, distinct_beat(), burst);
      offer(12, 4'h0, distinct_beat(), burst);
      offer(3, 4'h0, distinct_beat(), burst);
      offer(0, 4'hf, random_beat(), burst);
      drain();

      // conflicts while credits run short
      credit_delay_min = 1;
      credit_delay_max = 60;
      for (int round = 0; round < 4; round++) begin
        burst = new_burst();
        for (int beat = 0; beat < 80; beat++)
          offer(0, 4'($urandom_range(15, 1)), random_beat(), burst);
        drain();
      end
      credit_delay_max = 2;
      settle_credits();
    endtask

    // credits

    static task test_credits();
      int width_list[$];
      int range_list[$];
      width_list = '{3};
      range_list = '{10};
      start_up();
      hold_temperature(32'($urandom));
      set_universe(16, width_list, range_list);
      load_mirrored_sets();

      // late credits over many bursts
      credit_delay_min = 1;
      credit_delay_max = 200;
      for (int burst_number = 0; burst_number < 40; burst_number++) begin
        int burst;
        int beats;
        burst = new_burst();
        beats = $urandom_range(48, 16);
        for (int beat = 0; beat < beats; beat++)
          offer(beat == 0 ? $urandom_range(40, 1) : $urandom_range(1, 0), burst_number % 3 == 0 ? 4'($urandom_range(15, 1)) : 4'hf,
                burst_number % 2 == 0 ? distinct_beat() : random_beat(), burst);
        wait_source();
        if (burst_number % 8 == 7)
          probe_credits($sformatf("after burst %0d", burst_number));
      end
      drain();
      settle_credits();
      credit_delay_max = 2;
      probe_credits("after late credits");

      // credits returned to a full count are dropped
      extra_credits = 8;
      repeat (20) @(posedge clk);
      begin
        int records_before;
        int burst;
        credit_hold = 1'b1;
        records_before = records_received;
        burst = new_burst();
        for (int beat = 0; beat < CREDITS / LANES + 2; beat++)
          offer(0, 4'hf, distinct_beat(), burst);
        repeat (120) @(posedge clk);
        r4_credit_bound: assert (records_received - records_before <= CREDITS)
          else fail($sformatf("%0d records with no credit returned after extra credits", records_received - records_before));
        release_credits();
        drain();
        settle_credits();
      end

      // rst_n alone while records wait in the packetizer and credits are late
      credit_delay_max = 200;
      for (int trial = 0; trial < 3; trial++) begin
        int burst;
        burst = new_burst();
        for (int beat = 0; beat < 40; beat++)
          offer(0, 4'hf, distinct_beat(), burst);
        while (occupancy < 8)
          @(posedge clk);
        repeat ($urandom_range(20, 0)) @(posedge clk);
        #($urandom_range(6000, 100) / 1000.0);
        pulse_clk_reset(RST_MIN_NS);
        recover_clk_reset();
        wait_source();
        drain();
        settle_credits();
      end
      credit_delay_max = 2;
      probe_credits("after rst_n mid-burst");
    endtask

    // register port

    static task test_registers();
      int width_list[$];
      int range_list[$];
      int burst;
      width_list = '{0, 9};
      range_list = '{3, 11};
      start_up();
      check_reset_values("after start-up");

      // read and write every named register
      set_quiet(8'ha5);
      expect_register(QUIET_ADDRESS, 32'h000000ff, 32'h000000a5, "QUIET");
      set_quiet(8'h5a);
      expect_register(QUIET_ADDRESS, 32'h000000ff, 32'h0000005a, "QUIET");
      set_quiet(8);
      for (int i = 0; i < 5; i++) begin
        logic [31:0] patterns[5];
        patterns = '{32'ha5c37e81, 32'h5a3c817e, 32'hffffffff, 32'h00000000, 32'h807f7f80};
        set_reference(patterns[i]);
        expect_register(TEMP_REF_ADDRESS, 32'hffffffff, patterns[i], "TEMP_REF");
      end
      reg_write_word(CONTROL_ADDRESS, 32'hfffffffe);
      expect_register(CONTROL_ADDRESS, 32'hffffffff, 32'h00000000, "CONTROL naming the active set");
      expect_register(STATUS_ADDRESS, 32'h00000003, 32'h00000000, "STATUS after CONTROL names the active set");
      reg_write_word(STATUS_ADDRESS, 32'hfffffffb);
      expect_register(STATUS_ADDRESS, 32'h00000007, 32'h00000000, "STATUS after a write to its read-only bits");

      // unnamed addresses read zero and ignore writes
      for (int i = 0; i < 8; i++) begin
        logic [15:0] addresses[8];
        addresses = '{16'h0004, 16'h0005, 16'h0007, 16'h0010, 16'h00ff, 16'h0100, 16'h4000, 16'h7fff};
        reg_write_word(addresses[i], 32'($urandom) | 32'h1);
        expect_register(addresses[i], 32'hffffffff, 32'h0, "unnamed address");
      end
      expect_register(CONTROL_ADDRESS, 32'hffffffff, 32'd0, "CONTROL after unnamed writes");
      expect_register(QUIET_ADDRESS, 32'h000000ff, 32'd8, "QUIET after unnamed writes");
      expect_register(TEMP_REF_ADDRESS, 32'hffffffff, tref_value, "TEMP_REF after unnamed writes");
      expect_register(STATUS_ADDRESS, 32'h00000007, 32'd0, "STATUS after unnamed writes");

      // halves, masks and address aliases of table words
      for (int table_select = 0; table_select < 2; table_select++)
        for (int bank = 0; bank < 4; bank++) begin
          logic [7:0] word;
          word = 8'($urandom);
          write_table_half(table_select, 2'(bank), word, 1'b1, 32'hffff0000 | 32'($urandom_range(65535, 0)));
          write_table_half(table_select, 2'(bank), word, 1'b0, 32'($urandom), 3'($urandom));
          check_table_half(table_select, 2'(bank), word, 1'b1);
          check_table_half(table_select, 2'(bank), word, 1'b0, 3'($urandom));
          write_table_half(table_select, 2'(bank), word, 1'b0, 32'($urandom));
          check_table_half(table_select, 2'(bank), word, 1'b1, 3'd7);
          check_table_half(table_select, 2'(bank), word, 1'b0);
          write_table_half(table_select, 2'(bank), word ^ 8'h01, 1'b1, 32'($urandom));
          write_table_half(table_select, 2'(bank), word ^ 8'h01, 1'b0, 32'($urandom));
          check_table_half(table_select, 2'(bank), word, 1'b0);
          check_table_half(table_select, 2'(bank), word ^ 8'h01, 1'b1);
          check_table_half(table_select, 2'(bank), word ^ 8'h01, 1'b0);
        end

      // load both sets, set 1 active
      set_universe(16, width_list, range_list);
      load_both_sets();
      set_reference(32'h05fb0a00);
      credit_delay_min = 1;
      credit_delay_max = 2;

      // readback of the shadow set while lookups hit its bank in every cycle
      for (int bank = 0; bank < 4; bank++) begin
        int channel;
        real burst_end;
        real read_done;
        burst = new_burst();
        for (int beat = 0; beat < 150; beat++)
          offer(beat == 0 ? 4 : 0, 4'hf, distinct_beat(), burst);
        channel = channels_of_bank[bank][$urandom_range(3, 0)];
        fork
          begin
            wait_source();
            burst_end = $realtime;
          end
          begin
            repeat (20) @(posedge clk);
            check_table(SATURATION_TABLE, channel, width_bins[bank % 2]);
            read_done = $realtime;
            check_table(RANGE_TABLE, channel, range_bins[bank % 2]);
          end
        join
        table_read_waits_for_bank: assert (read_done > burst_end)
          else fail($sformatf("table read of bank %0d finished at %0.1f ns while lookups used the bank until %0.1f ns",
                              bank, read_done, burst_end));
        drain();
      end

      // readback while a burst with gaps and conflicts runs
      burst = new_burst();
      for (int beat = 0; beat < 300; beat++)
        offer($urandom_range(3, 0) == 0 ? $urandom_range(3, 1) : 0, 4'($urandom_range(15, 1)), random_beat(), burst);
      for (int i = 0; i < 12; i++) begin
        int bank;
        bank = $urandom_range(3, 0);
        check_table($urandom_range(1, 0), channels_of_bank[bank][$urandom_range(3, 0)], width_bins[0]);
      end
      drain();

      // a table access waits for an armed swap, then reaches the new shadow set
      begin
        real burst_end;
        real write_done;
        word_t value;
        int channel;
        channel = channels_of_bank[2][1];
        value = random_saturation(1);
        burst = new_burst();
        for (int beat = 0; beat < 200; beat++)
          offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst);
        repeat (30) @(posedge clk);
        request_control(0);
        expect_register(STATUS_ADDRESS, 32'h00000003, 32'h00000003, "STATUS with a swap armed during a burst");
        fork
          begin
            wait_source();
            burst_end = $realtime;
          end
          begin
            write_table(SATURATION_TABLE, channel, width_bins[1], value);
            write_done = $realtime;
          end
        join
        table_access_waits_for_swap: assert (write_done > burst_end + quiet_value * period_ns)
          else fail($sformatf("table write finished at %0.1f ns, before the swap (burst ended %0.1f ns)", write_done, burst_end));
        complete_swap();
        check_table(SATURATION_TABLE, channel, width_bins[1]);
        swap_to(1);
        burst = new_burst();
        for (int beat = 0; beat < 8; beat++) begin
          logic [48*LANES-1:0] data;
          data = distinct_beat();
          data[48*0 +: 48] = point_in(channel, width_bins[1], range_bins[0]);
          data[48*1 +: 48] = random_point(channels_of_bank[1][0]);
          data[48*2 +: 48] = random_point(channels_of_bank[0][0]);
          data[48*3 +: 48] = random_point(channels_of_bank[3][0]);
          offer(beat == 0 ? 3 : 0, 4'hf, data, burst, 1);
        end
        drain();
      end

      // a later CONTROL write withdraws an armed swap
      burst = new_burst();
      for (int beat = 0; beat < 150; beat++)
        offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst, 1);
      repeat (10) @(posedge clk);
      request_control(0);
      expect_register(STATUS_ADDRESS, 32'h00000003, 32'h00000003, "STATUS with a swap to set 0 armed");
      request_control(1);
      expect_register(STATUS_ADDRESS, 32'h00000003, 32'h00000001, "STATUS after the swap was withdrawn");
      expect_register(CONTROL_ADDRESS, 32'hffffffff, 32'h00000001, "CONTROL after the swap was withdrawn");
      wait_source();
      drain();
      repeat (40) @(posedge clk);
      expect_register(STATUS_ADDRESS, 32'h00000003, 32'h00000001, "STATUS after the quiet time of a withdrawn swap");
      burst = new_burst();
      for (int beat = 0; beat < 10; beat++)
        offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst, 1);
      drain();

      // repeated CONTROL writes change nothing
      reg_write_word(CONTROL_ADDRESS, 32'h1);
      reg_write_word(CONTROL_ADDRESS, 32'h1);
      expect_register(STATUS_ADDRESS, 32'h00000003, 32'h00000001, "STATUS after repeated CONTROL writes");

      // reference temperatures between bursts
      for (int round = 0; round < 3; round++) begin
        set_reference(32'($urandom));
        burst = new_burst();
        for (int beat = 0; beat < 20; beat++)
          offer(beat == 0 ? 3 : 0, 4'hf, distinct_beat(), burst);
        drain();
      end
      settle_credits();
    endtask

    // set swap

    // offset is the clk cycle at which the burst starts, counted from the CONTROL write's request
    static task swap_sweep(input int quiet, input int gaps_at[$], input int beats, input int offset_low,
                           input int offset_high);
      set_quiet(quiet);
      for (int offset = offset_low; offset <= offset_high; offset++) begin
        int burst;
        int other;
        int after;
        real request_at;
        real burst_at;
        other = 1 - active_set;
        burst = new_burst();
        request_at = REGCLK_PHASE_NS + 10.0 + 20.0 * $ceil(($realtime + 600.0 - REGCLK_PHASE_NS - 10.0) / 20.0);
        burst_at = request_at + offset * period_ns;
        fork
          begin
            #(burst_at - $realtime);
            for (int beat = 0; beat < beats; beat++) begin
              int gap;
              gap = 0;
              foreach (gaps_at[i])
                if (gaps_at[i] == beat)
                  gap = quiet - 1;
              offer(gap, $urandom_range(3, 0) == 0 ? 4'($urandom_range(15, 1)) : 4'hf,
                    $urandom_range(3, 0) == 0 ? random_beat() : distinct_beat(), burst);
            end
          end
          begin
            #(request_at - $realtime - 1.0);
            request_control(other);
          end
        join
        wait_source();
        drain();
        repeat (quiet + 30) @(posedge clk);

        // the swap has been applied in the gap, so the next burst uses the new set
        after = new_burst();
        for (int beat = 0; beat < 6; beat++)
          offer(beat == 0 ? 1 : 0, 4'hf, distinct_beat(), after, other);
        drain();
        complete_swap();
      end
    endtask

    static task test_swap();
      int width_list[$];
      int range_list[$];
      int gaps[$];
      int burst;
      width_list = '{6};
      range_list = '{9};
      start_up();
      swap_timing = 1'b1;
      set_universe(8, width_list, range_list);
      load_both_sets();
      credit_delay_min = 1;
      credit_delay_max = 2;

      // a CONTROL write at every cycle offset of a burst with gaps shorter than QUIET
      gaps = '{6, 12, 18};
      swap_sweep(8, gaps, 24, -52, 12);

      // QUIET of 3 with two-cycle gaps
      gaps = '{3, 6, 9, 12, 15, 18};
      swap_sweep(3, gaps, 20, -36, 10);

      // QUIET of 20, whose count needs every bit of the counter
      gaps = '{4, 8};
      swap_sweep(20, gaps, 12, -6, 4);

      // gaps of QUIET and more may take the swap; the burst split there is two bursts
      set_quiet(8);
      for (int gap = 7; gap <= 12; gap++) begin
        int other;
        int first;
        int second;
        other = 1 - active_set;
        first = new_burst();
        second = new_burst();
        for (int beat = 0; beat < 30; beat++)
          offer(beat == 0 ? 3 : 0, 4'hf, distinct_beat(), first);
        for (int beat = 0; beat < 10; beat++)
          offer(beat == 0 ? gap : 0, 4'hf, distinct_beat(), gap < 8 ? first : second);
        repeat (8) @(posedge clk);
        request_control(other);
        wait_source();
        drain();
        repeat (40) @(posedge clk);
        complete_swap();
      end

      // a swap armed while credits are exhausted and beats are held: the held beats use the old set
      for (int trial = 0; trial < 2; trial++) begin
        int old_set;
        int held;
        old_set = active_set;
        probe_credits("before held swap");
        credit_hold = 1'b1;
        held = new_burst();
        for (int beat = 0; beat < CREDITS / LANES + 1 + trial; beat++)
          offer(beat == 0 ? 3 : 0, 4'hf, distinct_beat(), held, old_set);
        repeat (60) @(posedge clk);
        request_control(1 - old_set);
        repeat (quiet_value + 60) @(posedge clk);
        reg_read_word(STATUS_ADDRESS, data_word);
        r2_swap_waits_for_held_beats: assert (data_word[1:0] == {1'b1, 1'(old_set)})
          else fail($sformatf("STATUS %h while held beats wait for credits with a swap armed", data_word));
        release_credits();
        wait_source();
        drain();
        repeat (20) @(posedge clk);
        burst = new_burst();
        for (int beat = 0; beat < 8; beat++)
          offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst, 1 - old_set);
        drain();
        complete_swap();
        settle_credits();
      end

      // QUIET raised from 4 to 126 in an idle gap already longer than 126 cycles. A swap armed then takes hold
      // in the first cycle after the CONTROL write, long before a count restarted from 4 would reach 126.
      begin
        int other;
        int last_take;
        int quiet_edge;
        int control_edge;
        int status_edge;
        other = 1 - active_set;
        set_quiet(4);
        burst = new_burst();
        for (int beat = 0; beat < 10; beat++)
          offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst);
        wait_source();
        last_take = burst_last_take[burst];
        while (edge_index < last_take + 330)
          @(posedge clk);
        quiet_edge = edge_index;
        set_quiet(126);
        request_control(other);
        control_edge = edge_index;
        reg_read_word(STATUS_ADDRESS, data_word);
        status_edge = edge_index;
        swap_after_raised_quiet: assert (data_word[1:0] == {1'b0, 1'(other)})
          else fail($sformatf("STATUS %h read by edge %0d, %0d edges after a CONTROL write naming set %0d (acknowledged by edge %0d): the swap is not applied, though pt_valid has been low since edge %0d and QUIET was raised to 126 from edge %0d on",
                              data_word, status_edge, status_edge - control_edge, other, control_edge, last_take, quiet_edge));
        if (status_edge - quiet_edge >= 126 - 4)
          fail($sformatf("bench: STATUS read at edge %0d, %0d edges after the QUIET write began, too late to tell a count held at the old QUIET",
                         status_edge, status_edge - quiet_edge));
        burst = new_burst();
        for (int beat = 0; beat < 8; beat++)
          offer(beat == 0 ? 1 : 0, 4'hf, distinct_beat(), burst, other);
        drain();
        $display("swap after a raised QUIET: last beat at edge %0d, QUIET write from edge %0d, CONTROL acknowledged by edge %0d, STATUS read by edge %0d, next burst taken from edge %0d",
                 last_take, quiet_edge, control_edge, status_edge, burst_first_take[burst]);
        complete_swap();
      end
      set_quiet(8);
    endtask

    // extreme inputs and the range sweep

    static task test_extremes();
      int width_list[$];
      int range_list[$];
      logic [11:0] edges12[4];
      logic [10:0] widths[6];
      logic [15:0] ranges[4];
      int burst;
      width_list = '{0, 15};
      range_list = '{0, 15};
      edges12 = '{12'd0, 12'd4095, 12'd1, 12'd2048};
      widths = '{11'd0, 11'd63, 11'd1023, 11'd1024, 11'd2047, 11'd1000};
      ranges = '{16'd0, 16'd1, 16'h8000, 16'hffff};
      start_up();
      set_universe(16, width_list, range_list);
      credit_delay_min = 1;
      credit_delay_max = 2;

      // sets 0 and 1: each channel gets extreme fields
      for (int pass = 0; pass < 2; pass++) begin
        for (int channel = 0; channel < 16; channel++) begin
          logic [11:0] gains[4];
          logic [11:0] slopes[4];
          gains = '{12'd0, 12'd4095, 12'd1024, 12'd1};
          slopes = '{12'h800, 12'h7ff, 12'h000, 12'hfff};
          foreach (width_list[j])
            write_table(SATURATION_TABLE, channel, width_list[j],
                        saturation_word(edges12[(channel + j) % 4], edges12[(channel / 4 + 3 * j + 1) % 4],
                                        gains[channel % 4], slopes[(channel / 4 + pass) % 4]));
          foreach (range_list[j])
            write_table(RANGE_TABLE, channel, range_list[j],
                        range_word(edges12[(channel + 2 * j) % 4], edges12[(channel / 2 + j) % 4],
                                   edges12[(channel / 4 + j + 1) % 4], edges12[(channel + j + 3) % 4]));
        end
        if (pass == 0)
          swap_to(1);
      end

      // every width, range, peak and saturation combination under extreme temperatures and references
      for (int condition = 0; condition < 4; condition++) begin
        logic [31:0] temperature;
        logic [31:0] reference;
        temperature = condition == 0 ? 32'h807f807f : condition == 1 ? 32'h7f807f80 : condition == 2 ? 32'h7f7f8080 : 32'h00ff0180;
        reference = condition == 0 ? 32'h7f807f80 : condition == 1 ? 32'h807f807f : condition == 2 ? 32'h807f7f80 : 32'h0001ff7f;
        set_reference(reference);
        load_temperature(temperature);
        burst = new_burst();
        for (int channel_base = 0; channel_base < 4; channel_base++)
          foreach (widths[w])
            foreach (ranges[r])
              for (int flags = 0; flags < 4; flags++) begin
                logic [48*LANES-1:0] data;
                for (int lane = 0; lane < LANES; lane++)
                  data[48*lane +: 48] = make_point(6'(4 * ((channel_base + lane + condition) % 4) + lane), 2'(lane + w),
                                                   ranges[(r + lane) % 4], widths[w], flags[0] ? 12'd4095 : 12'd0,
                                                   flags[1]);
                offer(0, 4'hf, data, burst);
              end
        drain();
        swap_to(1 - active_set);
      end

      // one channel over the edges and middle of every range bin at constant reflectivity
      begin
        int channel;
        real target;
        int falloff_scale;
        int samples;
        channel = 42;
        falloff_scale = 1023;
        target = 100.0;
        for (int bin = 0; bin < 16; bin++)
          write_table(RANGE_TABLE, channel, bin, range_word(12'd1024, 12'd1024, 12'(falloff_scale), 12'(4 * falloff_scale)));
        write_table(SATURATION_TABLE, channel, 0, saturation_word(12'd0, 12'd0, 12'd1024, 12'd0));
        swap_to(1 - active_set);
        set_reference(32'h00000000);
        load_temperature(32'h00000000);
        samples = 0;
        burst = new_burst();
        for (int bin = 0; bin < 16; bin++)
          for (int position = 0; position < 3; position++) begin
            logic [15:0] range;
            int peak;
            real ideal;
            real low;
            real high;
            word_t point;
            word_t record;
            range = position == 0 ? 16'(1 << bin) : position == 1 ? 16'((1 << bin) + ((1 << bin) >> 1)) : 16'((2 << bin) - 1);
            peak = int'(target * 16777216.0 / (real'(falloff_scale) * real'(range) * real'(range)) + 0.5);
            if (peak > 4095)
              peak = 4095;
            if (peak < 1)
              peak = 1;
            point = make_point(6'(channel), 2'd0, range, 11'd10, 12'(peak), 1'b0);
            record = calibrate(point, table_value[active_set][SATURATION_TABLE][bank_of(6'(channel))][word_address(6'(channel), 4'd0)],
                               table_value[active_set][RANGE_TABLE][bank_of(6'(channel))][word_address(6'(channel), range_bin(range))],
                               8'sd0, 8'sd0, 1'(active_set));
            ideal = ideal_reflectivity(real'(peak), 1024.0, 1024.0, real'(falloff_scale), real'(range));
            // the interpolation of r^2 over an octave is high by at most one eighth; the eight-bit range fraction
            // and the truncations may lower it by up to 1% and one LSB
            low = ideal * 0.99 - 1.0;
            high = ideal * 1.125 + 1.0;
            r6_falloff_sweep: assert ((real'(record[23:16]) >= low || record[23:16] == 8'd255 && low > 255.0)
                                      && (real'(record[23:16]) <= high || record[1] && high >= 255.0))
              else fail($sformatf("range %0d peak %0d: model reflectivity %0d, real-number value %0.2f", range, peak,
                                  record[23:16], ideal));
            offer(position == 0 && bin == 0 ? 3 : 0, 4'h1, {{3{48'd0}}, point}, burst);
            samples++;
          end
        drain();
        $display("range sweep: %0d samples over 16 bins", samples);
      end

      // rounding towards minus infinity; range bin 12 with a unit range term makes the reflectivity equal the
      // intensity term, so a gain term one LSB off shows
      begin
        int channel;
        channel = 5;
        for (int i = 0; i < 4; i++) begin
          logic [11:0] slopes[4];
          slopes = '{12'hfff, 12'h001, 12'h03f, 12'hfc1};
          write_table(SATURATION_TABLE, channel, 0, saturation_word(12'd4000, 12'd100, 12'd1024, slopes[i]));
          write_table(RANGE_TABLE, channel, 12, range_word(12'd1024, 12'd1024, 12'd1, 12'd1));
          swap_to(1 - active_set);
          for (int difference = -3; difference <= 3; difference++) begin
            set_reference({8'sd0, 8'sd0, 8'sd0, 8'(-difference)});
            load_temperature(32'h0);
            burst = new_burst();
            for (int beat = 0; beat < 6; beat++)
              offer(beat == 0 ? 2 : 0, 4'h1, {{3{48'd0}}, make_point(6'(channel), 2'd1, 16'h1000 | 16'($urandom_range(4095, 0)),
                                                                      11'(beat * 11), 12'(200 + beat), 1'(beat % 2))},
                    burst);
            drain();
          end
        end
      end

      // mid-range reflectivities that every term of the arithmetic moves: in range bin 12 the reflectivity is the
      // product of the two terms, in range bin 8 the range term moves it by more than one LSB per step
      begin
        width_list = '{0, 1, 2, 3};
        range_list = '{8, 12};
        set_universe(16, width_list, range_list);
        for (int pass = 0; pass < 2; pass++) begin
          for (int channel = 0; channel < 16; channel++) begin
            for (int bin = 0; bin < 4; bin++)
              write_table(SATURATION_TABLE, channel, bin,
                          saturation_word(12'($urandom), 12'($urandom),
                                          bin < 2 ? 12'($urandom_range(15, 1)) : 12'($urandom_range(1200, 800)),
                                          12'($urandom_range(128, 0) - 64)));
            write_table(RANGE_TABLE, channel, 12, range_word(12'($urandom_range(4095, 1024)), 12'($urandom_range(4095, 1024)),
                                                             12'd1, 12'd1));
            write_table(RANGE_TABLE, channel, 8, range_word(12'($urandom_range(1024, 512)), 12'($urandom_range(1024, 512)),
                                                            12'($urandom_range(20, 5)), 12'($urandom_range(20, 5))));
          end
          swap_to(1 - active_set);
        end
        set_reference(32'($urandom) & 32'h0f0f0f0f);
        load_temperature(32'($urandom) & 32'h1f1f1f1f);
        for (int half = 0; half < 2; half++) begin
          burst = new_burst();
          for (int beat = 0; beat < 800; beat++) begin
            logic [48*LANES-1:0] data;
            data = $urandom_range(1, 0) == 0 ? distinct_beat() : random_beat();
            for (int lane = 0; lane < LANES; lane++) begin
              int wide;
              wide = $urandom_range(3, 0) == 0;
              data[48*lane +: 48] = make_point(data[48*lane+42 +: 6], 2'($urandom),
                                               wide ? 16'h0100 | 16'($urandom_range(255, 0)) : 16'h1000 | 16'($urandom_range(4095, 0)),
                                               {1'b0, 2'b00, 1'(wide), 1'($urandom), 6'($urandom)}, 12'($urandom),
                                               1'($urandom_range(3, 0) == 0));
            end
            offer(beat == 0 ? 2 : 0, 4'($urandom_range(15, 1)) | 4'($urandom_range(3, 0) != 0 ? 15 : 0), data, burst);
          end
          drain();
          swap_to(1 - active_set);
        end
      end
    endtask

    // rst_n alone

    // the transfer under test: 0 table write, 1 table read, 2 CONTROL write naming set 1
    static task reset_sweep_point(input int kind, input bit clk_reset, input int offset, input real phase_ns);
      logic [1:0] bank;
      logic [7:0] word;
      logic [31:0] old_half;
      logic [31:0] new_half;
      transfer_t result;
      real start;
      real assert_time;
      real first_sample;
      real first_edge_after;
      int edges_after;
      int must;
      bit aborted;
      logic [31:0] status;
      logic [31:0] readback;
      int channel;

      channel = channels_of_bank[(offset + 8) % 4][0];
      bank = bank_of(6'(channel));
      word = word_address(6'(channel), 4'(width_bins[0]));
      old_half = table_value[1][SATURATION_TABLE][bank][word][31:0];
      new_half = 32'($urandom);
      new_half[23:12] = 12'($urandom_range(1023, 900));
      if (active_set != 0 || target_set != 0)
        fail("bench: sweep expects set 0 active");

      // request at a regclk falling edge, reset at offset regclk cycles and a fraction from it
      @(posedge regclk);
      start = $realtime + 10.0 + 80.0;
      fork
        begin
          #(start - $realtime - 1.0);
          if (kind == 0)
            reg_transfer(1'b1, table_address(SATURATION_TABLE, bank, word, 1'b0), new_half, result);
          else if (kind == 1)
            reg_transfer(1'b0, table_address(SATURATION_TABLE, bank, word, 1'b0), '0, result);
          else
            reg_transfer(1'b1, CONTROL_ADDRESS, 32'h1, result);
        end
        begin
          #(start + 20.0 * offset + phase_ns - $realtime);
          assert_time = $realtime;
          if (clk_reset)
            pulse_clk_reset(RST_MIN_NS);
          else
            pulse_reg_reset(REG_RST_MIN_NS);
        end
      join
      if (clk_reset)
        recover_clk_reset();

      // requests first sampled how many regclk edges after the assertion
      first_sample = result.request_time + 10.0;
      first_edge_after = REGCLK_PHASE_NS + 20.0 * ($floor((assert_time - REGCLK_PHASE_NS) / 20.0) + 1.0);
      edges_after = first_sample < first_edge_after ? 0 : int'((first_sample - first_edge_after) / 20.0 + 0.5) + 1;
      if (result.request_time == 0.0)
        edges_after = NEVER;

      if (clk_reset) begin
        // 1 must be aborted, 0 must be performed normally, -1 either; a request taken before the assertion may
        // have been completed before the reset took effect
        if (result.acked && result.ack_time < assert_time)
          must = 0;
        else if (edges_after == 0)
          must = -1;
        else if (edges_after <= 2)
          must = 1;
        else if (edges_after <= 4)
          must = -1;
        else
          must = 0;
        if (!result.acked)
          fail($sformatf("kind %0d offset %0d: access not acknowledged across rst_n", kind, offset));
        reg_read_word(STATUS_ADDRESS, status);
        aborted = status[2];
        if (must >= 0)
          r3_aborted_as_specified: assert (aborted == 1'(must))
            else fail($sformatf("kind %0d offset %0d phase %0.1f: ABORTED %0d, expected %0d (request sampled %0d regclk edges after rst_n)",
                                kind, offset, phase_ns, aborted, must, edges_after));
        if (aborted) begin
          if (result.rdata !== '0)
            fail($sformatf("aborted access acknowledged with reg_rdata %h", result.rdata));
          if (result.ack_time < clk_left_reset_time)
            fail("aborted access acknowledged before the clk domain left reset");
          reg_write_word(STATUS_ADDRESS, 32'h3);
          expect_register(STATUS_ADDRESS, 32'h4, 32'h4, "ABORTED after writing 0 to it");
          reg_write_word(STATUS_ADDRESS, 32'h4);
          expect_register(STATUS_ADDRESS, 32'h4, 32'h0, "ABORTED after writing 1 to it");
        end else if (result.ack_time > assert_time && result.ack_time < clk_left_reset_time && edges_after != 0) begin
          fail($sformatf("kind %0d offset %0d: request taken %0d regclk edges after rst_n acknowledged normally in reset",
                         kind, offset, edges_after));
        end
      end else begin
        aborted = !result.acked;
        must = result.acked ? 0 : result.request_time == 0.0 ? 2 : -1;
        expect_register(STATUS_ADDRESS, 32'h4, 32'h0, "ABORTED after reg_rst_n alone");
      end

      if (!result.acked)
        sweep_dropped++;
      else if (aborted)
        sweep_aborted++;
      else
        sweep_performed++;

      // no other word of the bank disturbed, in either table
      for (int neighbour = 0; neighbour < 3; neighbour++) begin
        int table_select;
        logic [7:0] other;
        word_t expected;
        table_select = neighbour == 2 ? RANGE_TABLE : SATURATION_TABLE;
        other = neighbour == 0 ? word ^ 8'h10 : neighbour == 1 ? word ^ 8'h20 : word_address(6'(channel), 4'(range_bins[0]));
        expected = table_value[1 - target_set][table_select][bank][other];
        reg_read_word(table_address(table_select, bank, other, 1'b0), readback);
        r5_other_words_intact: assert (readback === expected[31:0])
          else fail($sformatf("kind %0d offset %0d: table %0d word %h of bank %0d reads %h, expected %h", kind, offset,
                              table_select, other, bank, readback, expected[31:0]));
      end

      // outcome: done once or not at all
      if (kind == 0) begin
        reg_read_word(table_address(SATURATION_TABLE, bank, word, 1'b0), readback);
        r3_done_once: assert (must != 2 && readback === new_half || (clk_reset ? aborted : !result.acked) && readback === old_half)
          else fail($sformatf("kind 0 offset %0d: word half reads %h, written %h, before %h (aborted %0d)", offset,
                              readback, new_half, old_half, aborted));
        table_value[1][SATURATION_TABLE][bank][word][31:0] = readback;
      end else if (kind == 1) begin
        if (result.acked && !aborted)
          r3_read_data: assert (result.rdata === old_half)
            else fail($sformatf("kind 1 offset %0d: read returned %h, word holds %h", offset, result.rdata, old_half));
      end else begin
        bit performed;
        repeat (quiet_value + 20) @(posedge clk);
        reg_read_word(STATUS_ADDRESS, status);
        performed = status[0];
        // rst_n makes set 0 active, so only a write performed after the clk domain left reset leaves set 1 active
        if (clk_reset ? !aborted && result.ack_time > clk_left_reset_time : result.acked) begin
          r3_control_done: assert (performed)
            else fail($sformatf("kind 2 offset %0d: CONTROL write acknowledged normally but set 1 is not active", offset));
        end else if (clk_reset || must == 2) begin
          r3_control_dropped: assert (!performed)
            else fail($sformatf("kind 2 offset %0d: set 1 active after a CONTROL write that a reset cut short", offset));
        end
        if (status[1])
          fail("swap still armed with the block idle");
        if (performed) begin
          target_set = 1;
          active_set = 1;
        end
      end

      // the word is never written again once its set is active, and the active set was not disturbed
      if (kind == 0 || kind == 2 && active_set == 1 || offset % 4 == 0) begin
        int burst;
        if (active_set == 0)
          swap_to(1);
        burst = new_burst();
        for (int beat = 0; beat < 3; beat++) begin
          logic [48*LANES-1:0] data;
          data = distinct_beat();
          data[48*bank +: 48] = make_point(6'(channel), 2'd0, 16'(1 << range_bins[0]), {1'b0, 4'(width_bins[0]), 6'($urandom)},
                                           12'($urandom), 1'(beat));
          offer(beat == 0 ? 2 : 0, 4'hf, data, burst, 1);
        end
        drain();
        swap_to(0);
        if (kind == 0)
          check_table_half(SATURATION_TABLE, bank, word, 1'b0);
        burst = new_burst();
        for (int beat = 0; beat < 2; beat++)
          offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst, 0);
        drain();
      end
    endtask

    static task sweep_resets(input bit clk_reset);
      for (int kind = 0; kind < 3; kind++)
        for (int offset = -3; offset <= 8; offset++)
          for (int phase = 0; phase < 2; phase++)
            reset_sweep_point(kind, clk_reset, offset, phase == 0 ? 3.31 : 13.77);
    endtask

    // every test that resets the clk domain reads set 1 words from set 0 too, so both sets hold the same words
    static task load_mirrored_sets();
      load_universe(1);
      swap_to(1);
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < channels_of_bank[bank].size(); i++) begin
          foreach (width_bins[j])
            write_table(SATURATION_TABLE, channels_of_bank[bank][i], width_bins[j],
                        table_value[1][SATURATION_TABLE][bank][word_address(6'(channels_of_bank[bank][i]), 4'(width_bins[j]))]);
          foreach (range_bins[j])
            write_table(RANGE_TABLE, channels_of_bank[bank][i], range_bins[j],
                        table_value[1][RANGE_TABLE][bank][word_address(6'(channels_of_bank[bank][i]), 4'(range_bins[j]))]);
        end
      swap_to(0);
    endtask

    static task test_reset_clk();
      int width_list[$];
      int range_list[$];
      width_list = '{4};
      range_list = '{8};
      start_up();
      hold_temperature(32'($urandom));
      set_universe(16, width_list, range_list);
      load_mirrored_sets();
      credit_delay_min = 1;
      credit_delay_max = 30;

      // rst_n alone in mid-burst, a swap armed, records in flight; a beat in the first cycle after it ends
      for (int trial = 0; trial < 8; trial++) begin
        int burst;
        burst = new_burst();
        set_quiet(12);
        set_reference(32'($urandom));
        for (int beat = 0; beat < 120; beat++)
          offer(beat == 0 ? 2 : 0, 4'($urandom_range(15, 1)), trial % 2 == 0 ? distinct_beat() : random_beat(), burst);
        repeat (20) @(posedge clk);
        if (trial % 2 == 0)
          request_control(1);
        repeat ($urandom_range(30, 5)) @(posedge clk);
        #($urandom_range(7000, 100) / 1000.0);
        pulse_clk_reset(RST_MIN_NS);
        fork
          begin
            wait_clk_ready();
          end
          begin
            // a register access raised in the first regclk cycle after rst_n ends
            expect_register(QUIET_ADDRESS, 32'hff, 32'd8, "QUIET after rst_n");
          end
        join
        recover_clk_reset();
        wait_source();
        drain();
        check_reset_values("after rst_n in mid-burst");
        probe_credits("after rst_n in mid-burst");
      end

      // a beat offered through the reset is taken at the first edge that the domain allows
      begin
        int burst;
        burst = new_burst();
        offer(2, 4'hf, distinct_beat(), burst, 0);
        wait (pt_valid == 1'b1);
        #1.3;
        pulse_clk_reset(RST_MIN_NS);
        wait_source();
        drain();
      end

      // rst_n over every regclk cycle of a transfer
      credit_delay_max = 2;
      sweep_resets(1'b1);
      settle_credits();
    endtask

    static task test_reset_reg();
      int width_list[$];
      int range_list[$];
      width_list = '{4};
      range_list = '{8};
      start_up();
      hold_temperature(32'($urandom));
      set_universe(16, width_list, range_list);
      load_mirrored_sets();
      credit_delay_min = 1;
      credit_delay_max = 2;

      // reg_rst_n alone during traffic; an access in the first cycle after it ends
      for (int trial = 0; trial < 6; trial++) begin
        int burst;
        burst = new_burst();
        for (int beat = 0; beat < 60; beat++)
          offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst);
        repeat (10) @(posedge clk);
        #($urandom_range(19000, 100) / 1000.0);
        pulse_reg_reset(REG_RST_MIN_NS);
        expect_register(TEMP_REF_ADDRESS, 32'hffffffff, tref_value, "TEMP_REF after reg_rst_n");
        drain();
        set_reference(32'($urandom));
      end

      // a table write waiting for an armed swap is dropped by reg_rst_n
      for (int trial = 0; trial < 2; trial++) begin
        int burst;
        int channel;
        logic [1:0] bank;
        logic [7:0] word;
        word_t before_active;
        word_t before_shadow;
        transfer_t result;
        channel = channels_of_bank[trial + 1][0];
        bank = bank_of(6'(channel));
        word = word_address(6'(channel), 4'(width_bins[0]));
        before_active = table_value[0][SATURATION_TABLE][bank][word];
        before_shadow = table_value[1][SATURATION_TABLE][bank][word];
        burst = new_burst();
        for (int beat = 0; beat < 400; beat++)
          offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst, 0);
        repeat (10) @(posedge clk);
        request_control(1);
        fork
          reg_transfer(1'b1, table_address(SATURATION_TABLE, bank, word, 1'b0), 32'($urandom), result);
          begin
            repeat (60) @(posedge regclk);
            #3.7;
            pulse_reg_reset(REG_RST_MIN_NS);
          end
        join
        if (result.acked)
          fail("table write acknowledged while a swap was armed during a burst");
        wait_source();
        complete_swap();
        reg_read_word(table_address(SATURATION_TABLE, bank, word, 1'b0), data_word);
        r3_waiting_write_dropped: assert (data_word === before_active[31:0])
          else fail($sformatf("dropped write reached the new shadow set: %h, was %h", data_word, before_active[31:0]));
        swap_to(0);
        reg_read_word(table_address(SATURATION_TABLE, bank, word, 1'b0), data_word);
        if (data_word !== before_shadow[31:0])
          fail($sformatf("dropped write reached the old shadow set: %h, was %h", data_word, before_shadow[31:0]));
      end

      // a read waiting for a busy bank is dropped, and the next access works
      begin
        int burst;
        transfer_t result;
        burst = new_burst();
        for (int beat = 0; beat < 150; beat++)
          offer(beat == 0 ? 2 : 0, 4'hf, distinct_beat(), burst);
        repeat (20) @(posedge clk);
        fork
          reg_transfer(1'b0, table_address(RANGE_TABLE, 2'd2, word_address(6'(channels_of_bank[2][0]), 4'(range_bins[0])), 1'b1), '0, result);
          begin
            repeat (12) @(posedge regclk);
            #7.1;
            pulse_reg_reset(REG_RST_MIN_NS);
          end
        join
        check_table(RANGE_TABLE, channels_of_bank[2][0], range_bins[0]);
        drain();
      end

      // reg_rst_n over every regclk cycle of a transfer
      sweep_resets(1'b0);
      settle_credits();
    endtask

    // random start, both resets together at minimum length, then each alone

    static task test_reset_start();
      int width_list[$];
      int range_list[$];
      width_list = '{7};
      range_list = '{13};

      // power-up state as the simulator leaves it, both resets held from time zero for their minimum lengths
      pt_mask = 4'($urandom);
      pt_data = {6{32'($urandom)}};
      temp_valid = 1'($urandom);
      temp_data = 32'($urandom);
      reg_write = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = 32'($urandom);
      fork
        begin
          #(REG_RST_MIN_NS);
          reg_rst_n = 1'b1;
        end
        begin
          #(RST_MIN_NS);
          rst_n = 1'b1;
        end
        begin
          // both domains have seen two clock edges in reset
          #15.0;
          judging = 1'b1;
        end
      join
      recover_clk_reset();
      hold_temperature(32'($urandom));
      check_reset_values("after both resets from a random state");
      expect_register(STATUS_ADDRESS, 32'h00000007, 32'd0, "STATUS after both resets from a random state");
      set_universe(8, width_list, range_list);
      load_mirrored_sets();
      credit_delay_min = 1;
      credit_delay_max = 3;
      probe_credits("after both resets from a random state");

      // together with the other order and overlaps, each followed by an access and a burst
      for (int trial = 0; trial < 6; trial++) begin
        int burst;
        real lead;
        lead = trial * 17.3 - 40.0;
        burst = new_burst();
        for (int beat = 0; beat < 50; beat++)
          offer(beat == 0 ? 2 : 0, 4'($urandom_range(15, 1)), random_beat(), burst);
        repeat (15) @(posedge clk);
        #2.9;
        fork
          begin
            if (lead > 0.0)
              #(lead);
            pulse_clk_reset(RST_MIN_NS);
          end
          begin
            if (lead < 0.0)
              #(-lead);
            pulse_reg_reset(REG_RST_MIN_NS);
          end
        join
        fork
          recover_clk_reset();
          expect_register(CONTROL_ADDRESS, 32'hffffffff, 32'd0, "CONTROL in the first cycle after both resets");
        join
        wait_source();
        drain();
        expect_register(STATUS_ADDRESS, 32'h7, 32'd0, "STATUS after both resets");
        probe_credits("after both resets");
      end

      // each alone at minimum length from idle, with an access in the first cycle after
      for (int trial = 0; trial < 4; trial++) begin
        int burst;
        #($urandom_range(20000, 0) / 1000.0);
        pulse_clk_reset(RST_MIN_NS);
        fork
          recover_clk_reset();
          begin
            expect_register(STATUS_ADDRESS, 32'h7, 32'd0, "STATUS after rst_n alone from idle");
          end
        join
        burst = new_burst();
        for (int beat = 0; beat < 10; beat++)
          offer(beat == 0 ? 0 : 0, 4'hf, distinct_beat(), burst, 0);
        drain();
        #($urandom_range(20000, 0) / 1000.0);
        pulse_reg_reset(REG_RST_MIN_NS);
        expect_register(QUIET_ADDRESS, 32'hff, quiet_value, "QUIET after reg_rst_n alone");
      end

      // a request raised while a long rst_n holds the clk domain waits and is then performed
      begin
        transfer_t result;
        real released;
        fork
          begin
            rst_n = 1'b0;
            #400.0;
            rst_n = 1'b1;
            released = $realtime;
          end
          begin
            #200.0;
            reg_transfer(1'b1, TEMP_REF_ADDRESS, 32'h12345678, result);
          end
        join
        recover_clk_reset();
        if (!result.acked || result.ack_time < released)
          fail("request raised during rst_n acknowledged before the domain left reset");
        tref_value = 32'h12345678;
        expect_register(TEMP_REF_ADDRESS, 32'hffffffff, 32'h12345678, "TEMP_REF written during rst_n");
        expect_register(STATUS_ADDRESS, 32'h4, 32'h0, "ABORTED after a request that waited for rst_n");
      end
      settle_credits();
    endtask

    // idle block

    static task test_idle();
      int width_list[$];
      int range_list[$];
      int burst;
      width_list = '{5};
      range_list = '{11};
      start_up();
      swap_timing = 1'b1;
      set_universe(8, width_list, range_list);
      load_both_sets();
      credit_delay_min = 1;
      credit_delay_max = 2;

      // single beats after 1, 2, 3 and 50 idle cycles
      for (int i = 0; i < 10; i++) begin
        int gaps[10];
        gaps = '{1, 2, 3, 50, 1, 2, 3, 50, 50, 1};
        for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
          burst = new_burst();
          offer(gaps[i], repeat_count == 3 ? 4'hf : 4'($urandom_range(15, 1)), distinct_beat(), burst);
          wait_source();
        end
      end
      drain();

      // latency of single beats after idle
      begin
        for (int gap = 1; gap < 60; gap += 7) begin
          burst = new_burst();
          offer(gap, 4'hf, distinct_beat(), burst);
          drain();
          r1_single_beat_latency: assert (latency_max == 13 && latency_min == 13)
            else fail($sformatf("latency of a single beat after %0d idle cycles is %0d to %0d edges", gap, latency_min, latency_max));
        end
      end

      // credits up to 200 cycles late over many bursts, the count back at its start after each
      credit_delay_max = 200;
      for (int burst_number = 0; burst_number < 16; burst_number++) begin
        burst = new_burst();
        for (int beat = 0; beat < $urandom_range(30, 4); beat++)
          offer(beat == 0 ? 20 : 0, 4'hf, distinct_beat(), burst);
        wait_source();
        drain();
        settle_credits();
        if (burst_number % 4 == 3) begin
          credit_delay_max = 2;
          probe_credits($sformatf("after late-credit burst %0d", burst_number));
          credit_delay_max = 200;
        end
      end
      credit_delay_max = 2;

      // a shadow write between bursts, a swap, and a burst that reads the word
      for (int trial = 0; trial < 4; trial++) begin
        int channel;
        word_t value;
        channel = channels_of_bank[trial][1];
        repeat (60) @(posedge clk);
        value = random_saturation(1 - active_set);
        write_table(SATURATION_TABLE, channel, width_bins[0], value);
        repeat (50) @(posedge clk);
        check_table(SATURATION_TABLE, channel, width_bins[0]);
        repeat (50) @(posedge clk);
        swap_to(1 - active_set);
        repeat (50) @(posedge clk);
        burst = new_burst();
        for (int beat = 0; beat < 3; beat++) begin
          logic [48*LANES-1:0] data;
          data = distinct_beat();
          data[48*bank_of(6'(channel)) +: 48] = point_in(channel, width_bins[0], range_bins[0]);
          offer(beat == 0 ? 1 : 0, 4'hf, data, burst, active_set);
        end
        drain();
        r1_idle_write: assert (burst_set[burst] == active_set)
          else fail("burst after an idle write and swap used the wrong set");
      end

      // temperatures and references loaded while idle
      for (int trial = 0; trial < 3; trial++) begin
        repeat (80) @(posedge clk);
        load_temperature(32'($urandom));
        repeat (40) @(posedge clk);
        set_reference(32'($urandom));
        repeat (40) @(posedge clk);
        burst = new_burst();
        offer(1, 4'hf, distinct_beat(), burst);
        drain();
      end
      settle_credits();
    endtask


    // everything at once: conflicts, late credits, table traffic, swaps and temperature changes
    static task test_mixed();
      int width_list[$];
      int range_list[$];
      width_list = '{2, 11, 15};
      range_list = '{4, 10, 14};
      start_up();
      swap_timing = 1'b1;
      set_universe(16, width_list, range_list);
      load_both_sets();
      for (int episode = 0; episode < 24; episode++) begin
        int burst;
        int beats;
        bit swap;
        case ($urandom_range(2, 0))
          0: credit_delay_max = 2;
          1: credit_delay_max = 60;
          default: credit_delay_max = 200;
        endcase
        swap = $urandom_range(2, 0) == 0;
        burst = new_burst();
        beats = $urandom_range(80, 10);
        for (int beat = 0; beat < beats; beat++)
          offer(beat == 0 ? $urandom_range(20, 1) : ($urandom_range(5, 0) == 0 ? $urandom_range(quiet_value - 1, 1) : 0),
                $urandom_range(3, 0) == 0 ? 4'($urandom_range(15, 1)) : 4'hf,
                $urandom_range(1, 0) == 0 ? distinct_beat() : random_beat(), burst);
        fork
          begin
            repeat ($urandom_range(60, 1)) @(negedge clk);
            temp_valid = 1'b1;
            temp_data = 32'($urandom);
            @(negedge clk);
            temp_valid = 1'b0;
          end
          begin
            for (int access = 0; access < 4; access++) begin
              int bank;
              int channel;
              bank = $urandom_range(3, 0);
              channel = channels_of_bank[bank][$urandom_range(3, 0)];
              case ($urandom_range(3, 0))
                0: check_table(SATURATION_TABLE, channel, width_bins[$urandom_range(2, 0)]);
                1: check_table(RANGE_TABLE, channel, range_bins[$urandom_range(2, 0)]);
                2: write_table(SATURATION_TABLE, channel, width_bins[$urandom_range(2, 0)], random_saturation(1 - target_set));
                default: write_table(RANGE_TABLE, channel, range_bins[$urandom_range(2, 0)], random_range(range_bins[$urandom_range(2, 0)]));
              endcase
              if (swap && access == 1)
                request_control(1 - active_set);
            end
          end
        join
        wait_source();
        drain();
        if (swap)
          complete_swap();
        if (episode % 6 == 5) begin
          set_reference(32'($urandom));
          probe_credits($sformatf("after episode %0d", episode));
        end
      end
      credit_delay_max = 2;
      settle_credits();
    endtask

  endclass

  // test selection

  initial begin : run
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": watchdog_ns = 1.0e6;
      default: watchdog_ns = 2.0e6;
    endcase
    case (test_name)
      "workload": bench::test_workload();
      "conflicts": bench::test_conflicts();
      "credits": bench::test_credits();
      "registers": bench::test_registers();
      "swap": bench::test_swap();
      "extremes": bench::test_extremes();
      "reset_clk": bench::test_reset_clk();
      "reset_reg": bench::test_reset_reg();
      "reset_start": bench::test_reset_start();
      "idle": bench::test_idle();
      "mixed": bench::test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench::drain();
    if (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() != 0)
      fail("records never delivered");
    $display("test %s: %0d beats, %0d points, %0d records, %0d clk edges, %0d wakes from idle checked", test_name,
             beat_count, points_taken, records_received, edge_index, wakes_checked);
    if (swaps_timed > 0)
      $display("swap timing: %0d swaps explained edge by edge, %0d with a beat offered while pt_ready was held low", swaps_timed,
               swaps_with_beat);
    if (sweep_aborted + sweep_performed + sweep_dropped > 0)
      $display("reset sweep: %0d transfers aborted, %0d acknowledged normally, %0d withdrawn", sweep_aborted, sweep_performed, sweep_dropped);
    $display("FIGURE cycles %0d", edge_index);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
