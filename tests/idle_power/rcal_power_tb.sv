`timescale 1ns / 1ps

`define PRELOAD(macro, saturation) \
  for (int word = 0; word < 256; word++) \
    dut.macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = table_word(saturation, word);

module rcal_power_tb;

  localparam real PERIOD = 7.143;
  localparam integer BURST_BEATS = 1400;
  localparam integer IDLE_CYCLES = 1000;

  // the burst window of the specification; +settle and +length move it inside the burst to show that it has settled
  integer settle = 200;
  integer burst_cycles = 1000;
  integer window_cycles;

  // the idle window's start after the last beat; a fault case opens it while the burst drains
  integer idle_after = 200;

  reg clk = 1'b0;
  reg regclk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg pt_valid = 1'b0;
  reg [3:0] pt_mask = 4'd0;
  reg [191:0] pt_data = 192'd0;
  reg [3:0] rec_credit = 4'd0;
  reg temp_valid = 1'b0;
  reg [31:0] temp_data = 32'd0;
  wire pt_ready;
  wire [3:0] rec_valid;
  wire [191:0] rec_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  rcal dut (
    .clk(clk),
    .rst_n(rst_n),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_mask(pt_mask),
    .pt_data(pt_data),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .temp_valid(temp_valid),
    .temp_data(temp_data),
    .regclk(regclk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .test_mode(1'b0)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #10 regclk = ~regclk;

  function automatic integer pick(input integer low, input integer high);
    pick = low + {$random} % (high - low + 1);
  endfunction

  // table words drawn as the bench's workload draws the active set's, by table and range bin
  function automatic [47:0] table_word(input integer saturation, input integer word);
    integer low;
    integer high;
    integer overlap;
    integer falloff;
    integer bin;
    bin = word % 16;
    if (saturation) begin
      low = pick(100, 3000);
      high = low + pick(0, 1000);
      if (high > 4095)
        high = 4095;
      table_word = {12'(low), 12'(high), 12'(pick(1400, 2000)), 12'(pick(0, 128) - 64)};
    end else begin
      overlap = pick(400, 1024);
      falloff = pick(64, 1023) >> (bin > 6 ? bin - 6 : 0);
      if (falloff < 1)
        falloff = 1;
      table_word = {12'(overlap), 12'(overlap + pick(0, 1024 - overlap)), 12'(falloff), 12'(4 * falloff + pick(0, 3))};
    end
  endfunction

  // a point as the bench's workload draws it: width bins 1, 4, 8 and 15, range bins 6 to 9, one in ten saturated
  function automatic [47:0] point(input integer channel);
    integer width_bin;
    integer range_bin;
    reg [10:0] width;
    reg [15:0] range;
    reg saturated;
    width_bin = pick(0, 3);
    width_bin = width_bin == 0 ? 1 : width_bin == 1 ? 4 : width_bin == 2 ? 8 : 15;
    range_bin = pick(6, 9);
    if (width_bin == 15 && pick(0, 1) == 1)
      width = 11'(pick(1024, 2047));
    else
      width = {1'b0, 4'(width_bin), 6'($random)};
    range = 16'(1 << range_bin) | (16'($random) & 16'((1 << range_bin) - 1));
    saturated = pick(0, 9) == 0;
    point = {6'(channel), 2'($random), range, width, saturated ? 12'd4095 : 12'($random), saturated};
  endfunction

  // lane l takes a channel of bank l, so that the four points of a beat never conflict
  integer offered = 0;
  function automatic [191:0] beat();
    reg [191:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[48 * lane +: 48] = point(4 * (offered % 16) + lane);
    return data;
  endfunction

  // handshakes and records at the edge
  reg bursting = 1'b0;
  integer cycle = 0;
  integer taken = 0;
  integer records = 0;
  integer first_take = -1;
  integer last_take = -1;
  realtime last_take_time = 0.0;
  reg handshake = 1'b0;
  reg [3:0] credit_next = 4'd0;
  always @(posedge clk) begin
    cycle = cycle + 1;
    handshake = pt_valid && pt_ready;
    if (handshake) begin
      taken = taken + 1;
      if (first_take < 0)
        first_take = cycle;
      last_take = cycle;
      last_take_time = $realtime;
    end
    records = records + $countones(rec_valid);
    credit_next = rec_valid;
  end

  // Inputs change at the falling edge. Each record returns its credit in the next cycle.
  always @(negedge clk) begin
    rec_credit <= credit_next;
    if (bursting && offered < BURST_BEATS && (!pt_valid || handshake)) begin
      pt_valid <= 1'b1;
      pt_mask <= 4'hf;
      pt_data <= beat();
      offered = offered + 1;
    end else if (handshake) begin
      pt_valid <= 1'b0;
    end
  end

  // branch clock edges, which must stop in the idle state
  integer branch_edges = 0;
  realtime last_branch_edge = 0.0;
  task automatic branch_edge();
    branch_edges = branch_edges + 1;
    last_branch_edge = $realtime;
  endtask
  always @(posedge dut.\u_gate_ingress.u_cell .GCLK) branch_edge();
  always @(posedge dut.\u_gate_read.u_cell .GCLK) branch_edge();
  always @(posedge dut.\u_gate_output.u_cell .GCLK) branch_edge();
  always @(posedge dut.\g_lane_0_.u_gate_lane.u_cell .GCLK) branch_edge();
  always @(posedge dut.\g_lane_1_.u_gate_lane.u_cell .GCLK) branch_edge();
  always @(posedge dut.\g_lane_2_.u_gate_lane.u_cell .GCLK) branch_edge();
  always @(posedge dut.\g_lane_3_.u_gate_lane.u_cell .GCLK) branch_edge();

  string window;
  string vcd;
  integer taken_before;
  integer records_before;
  integer edges_before;

  initial begin
    if (!$value$plusargs("window=%s", window) || !$value$plusargs("vcd=%s", vcd)) begin
      $display("POWER FAIL: +window=idle|burst and +vcd=FILE are needed");
      $finish;
    end
    if (window != "burst" && window != "idle") begin
      $display("POWER FAIL: unknown window %s", window);
      $finish;
    end
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("length=%d", burst_cycles));
    void'($value$plusargs("idle_after=%d", idle_after));
    if (settle + burst_cycles > BURST_BEATS) begin
      $display("POWER FAIL: a window of %0d cycles from cycle %0d does not fit the burst of %0d beats", burst_cycles, settle,
               BURST_BEATS);
      $finish;
    end

    // set 0 is active after reset; every word is written, so that no unknown value reaches the lanes
    `PRELOAD(\g_bank_0_.u_saturation_bank.u_set0.u_macro , 1)
    `PRELOAD(\g_bank_0_.u_saturation_bank.u_set1.u_macro , 1)
    `PRELOAD(\g_bank_0_.u_range_bank.u_set0.u_macro , 0)
    `PRELOAD(\g_bank_0_.u_range_bank.u_set1.u_macro , 0)
    `PRELOAD(\g_bank_1_.u_saturation_bank.u_set0.u_macro , 1)
    `PRELOAD(\g_bank_1_.u_saturation_bank.u_set1.u_macro , 1)
    `PRELOAD(\g_bank_1_.u_range_bank.u_set0.u_macro , 0)
    `PRELOAD(\g_bank_1_.u_range_bank.u_set1.u_macro , 0)
    `PRELOAD(\g_bank_2_.u_saturation_bank.u_set0.u_macro , 1)
    `PRELOAD(\g_bank_2_.u_saturation_bank.u_set1.u_macro , 1)
    `PRELOAD(\g_bank_2_.u_range_bank.u_set0.u_macro , 0)
    `PRELOAD(\g_bank_2_.u_range_bank.u_set1.u_macro , 0)
    `PRELOAD(\g_bank_3_.u_saturation_bank.u_set0.u_macro , 1)
    `PRELOAD(\g_bank_3_.u_saturation_bank.u_set1.u_macro , 1)
    `PRELOAD(\g_bank_3_.u_range_bank.u_set0.u_macro , 0)
    `PRELOAD(\g_bank_3_.u_range_bank.u_set1.u_macro , 0)

    // both resets for 100 ns, then the board temperatures less the bench's references
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    temp_valid = 1'b1;
    temp_data = {8'sd20, 8'sd15, 8'sd5, -8'sd12};
    @(negedge clk);
    temp_valid = 1'b0;

    // the sustained burst
    repeat (20) @(negedge clk);
    bursting = 1'b1;
    while (first_take < 0)
      @(negedge clk);
    if (window == "burst") begin
      window_cycles = burst_cycles;
      while (cycle < first_take + settle)
        @(negedge clk);
      taken_before = taken;
      records_before = records;
      $dumpfile(vcd);
      $dumpvars(0, dut);
      repeat (window_cycles) @(negedge clk);
      $dumpoff;
      if (taken - taken_before != window_cycles || records - records_before != 4 * window_cycles) begin
        $display("POWER FAIL: %0d beats and %0d records in the %0d cycles of the burst window", taken - taken_before,
                 records - records_before, window_cycles);
        $finish;
      end
    end else begin
      while (taken < BURST_BEATS)
        @(negedge clk);
      while (cycle < last_take + idle_after)
        @(negedge clk);
      records_before = records;
      edges_before = branch_edges;
      $display("POWER IDLE last branch clock edge %0.0f cycles after the last beat", (last_branch_edge - last_take_time) / PERIOD);
      window_cycles = IDLE_CYCLES;
      $dumpfile(vcd);
      $dumpvars(0, dut);
      repeat (window_cycles) @(negedge clk);
      $dumpoff;
      if (records != records_before || branch_edges != edges_before || records != 4 * BURST_BEATS) begin
        $display("POWER FAIL: %0d records and %0d branch clock edges in the idle window, %0d of %0d records in all",
                 records - records_before, branch_edges - edges_before, records, 4 * BURST_BEATS);
        $finish;
      end
    end
    if (^rec_data === 1'bx || ^rec_valid === 1'bx) begin
      $display("POWER FAIL: unknown record outputs at the end of the %s window", window);
      $finish;
    end
    $display("POWER WINDOW %s %0d cycles from %0.1f ns", window, window_cycles, $realtime - window_cycles * PERIOD);
    $finish;
  end

endmodule
