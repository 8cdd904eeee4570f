`timescale 1ns / 1ps

`define PRELOAD(macro) \
  for (int word = 0; word < 256; word++) \
    dut.macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$random, $random};

module rcal_power_tb;

  localparam real PERIOD = 7.143;
  localparam integer WINDOW = 1000;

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

  // one beat: lane l takes a channel of bank l, so that the four points never conflict
  function automatic [191:0] beat();
    reg [191:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[48 * lane +: 48] = {4'($random), 2'(lane), 2'($random), 16'($random), 11'($random), 12'($random), 1'($random)};
    return data;
  endfunction

  // Inputs change at the falling edge. Each record returns its credit in the next cycle.
  integer records = 0;
  integer taken = 0;
  reg bursting = 1'b0;
  always @(negedge clk) begin
    rec_credit <= rec_valid;
    records = records + $countones(rec_valid);
    if (pt_valid && pt_ready)
      taken = taken + 1;
    if (bursting && (!pt_valid || pt_ready)) begin
      pt_valid <= 1'b1;
      pt_mask <= 4'hf;
      pt_data <= beat();
    end else if (!bursting && pt_ready) begin
      pt_valid <= 1'b0;
    end
  end

  string window;
  string vcd;

  initial begin
    if (!$value$plusargs("window=%s", window) || !$value$plusargs("vcd=%s", vcd)) begin
      $display("POWER FAIL: +window=idle|burst and +vcd=FILE are needed");
      $finish;
    end

    // random table contents, so that no unknown value reaches the lanes
    `PRELOAD(\g_bank_0_.u_saturation_bank.u_set0.u_macro )
    `PRELOAD(\g_bank_0_.u_saturation_bank.u_set1.u_macro )
    `PRELOAD(\g_bank_0_.u_range_bank.u_set0.u_macro )
    `PRELOAD(\g_bank_0_.u_range_bank.u_set1.u_macro )
    `PRELOAD(\g_bank_1_.u_saturation_bank.u_set0.u_macro )
    `PRELOAD(\g_bank_1_.u_saturation_bank.u_set1.u_macro )
    `PRELOAD(\g_bank_1_.u_range_bank.u_set0.u_macro )
    `PRELOAD(\g_bank_1_.u_range_bank.u_set1.u_macro )
    `PRELOAD(\g_bank_2_.u_saturation_bank.u_set0.u_macro )
    `PRELOAD(\g_bank_2_.u_saturation_bank.u_set1.u_macro )
    `PRELOAD(\g_bank_2_.u_range_bank.u_set0.u_macro )
    `PRELOAD(\g_bank_2_.u_range_bank.u_set1.u_macro )
    `PRELOAD(\g_bank_3_.u_saturation_bank.u_set0.u_macro )
    `PRELOAD(\g_bank_3_.u_saturation_bank.u_set1.u_macro )
    `PRELOAD(\g_bank_3_.u_range_bank.u_set0.u_macro )
    `PRELOAD(\g_bank_3_.u_range_bank.u_set1.u_macro )

    // both resets for 100 ns, then the board temperatures
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    temp_valid = 1'b1;
    temp_data = $random;
    @(negedge clk);
    temp_valid = 1'b0;

    // a sustained burst; the idle window starts once it has drained and the gates have closed
    bursting = 1'b1;
    repeat (200) @(negedge clk);
    if (window == "burst") begin
      $dumpfile(vcd);
      $dumpvars(0, dut);
      taken = 0;
      repeat (WINDOW) @(negedge clk);
      $dumpoff;
      if (taken < WINDOW * 9 / 10) begin
        $display("POWER FAIL: only %0d beats taken in the %0d cycles of the burst window", taken, WINDOW);
        $finish;
      end
    end else if (window == "idle") begin
      bursting = 1'b0;
      repeat (200) @(negedge clk);
      $dumpfile(vcd);
      $dumpvars(0, dut);
      records = 0;
      repeat (WINDOW) @(negedge clk);
      $dumpoff;
      if (records != 0 || pt_valid) begin
        $display("POWER FAIL: %0d records in the idle window", records);
        $finish;
      end
    end else begin
      $display("POWER FAIL: unknown window %s", window);
      $finish;
    end
    if (^rec_data === 1'bx || ^rec_valid === 1'bx) begin
      $display("POWER FAIL: unknown record outputs at the end of the %s window", window);
      $finish;
    end
    $display("POWER WINDOW %s %0d cycles from %0.1f ns", window, WINDOW, $realtime - WINDOW * PERIOD);
    $finish;
  end

endmodule
