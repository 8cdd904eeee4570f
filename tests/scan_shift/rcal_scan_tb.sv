`timescale 1ns / 1ps

module rcal_scan_tb;

  localparam integer CHAINS = 9;
  localparam integer MARGIN = 96;
  localparam integer MAX_CYCLES = 4096;

  reg clk = 1'b0;
  reg regclk = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  wire pt_ready;
  wire [3:0] rec_valid;
  wire [191:0] rec_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // shift mode: both clocks at 25 MHz, resets held inactive, no traffic
  rcal dut (
    .clk(clk),
    .rst_n(1'b1),
    .pt_valid(1'b0),
    .pt_ready(pt_ready),
    .pt_mask(4'd0),
    .pt_data(192'd0),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(4'd0),
    .temp_valid(1'b0),
    .temp_data(32'd0),
    .regclk(regclk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(1'b1)
  );

  always #20 clk = !clk;
  always #20 regclk = !regclk;

  integer length [0:CHAINS-1];
  integer arrival [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:MAX_CYCLES-1];
  reg [31:0] lfsr;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer given;
  integer failed;
  reg observed;

  initial begin
    longest = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest)
        longest = length[chain];
      arrival[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than %0d", MAX_CYCLES - MARGIN);
      $finish;
    end

    // a different pseudo-random sequence for each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][cycle] = lfsr[0];
      end
    end

    // Bit k enters at rising edge k and, after a chain of length L, shows at
    // scan_out after edge k + L - 1. Every flop starts unknown, so scan_out
    // must stay unknown until then.
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern[chain][0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed = scan_out[chain];
        if (observed !== 1'bx && arrival[chain] < 0)
          arrival[chain] = cycle + 1;
        if (cycle + 1 < length[chain]) begin
          if (observed !== 1'bx)
            mismatches[chain] = mismatches[chain] + 1;
        end else begin
          compared[chain] = compared[chain] + 1;
          if (observed !== pattern[chain][cycle + 1 - length[chain]])
            mismatches[chain] = mismatches[chain] + 1;
        end
        if (cycle + 1 < cycles)
          scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (arrival[chain] < 0)
        $display("SCAN chain %0d: length %0d, no known bit out, %0d bits compared, %0d mismatches",
                 chain, length[chain], compared[chain], mismatches[chain]);
      else
        $display("SCAN chain %0d: length %0d, first bit out after %0d edges, %0d bits compared, %0d mismatches",
                 chain, length[chain], arrival[chain], compared[chain], mismatches[chain]);
      if (arrival[chain] != length[chain] || mismatches[chain] != 0 || compared[chain] < MARGIN)
        failed = failed + 1;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failed);
    $finish;
  end

endmodule
