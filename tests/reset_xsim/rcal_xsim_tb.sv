`timescale 1ns / 1ps

module rcal_xsim_tb;

  localparam real CLK_HALF_NS = 3.5715;
  localparam real REGCLK_HALF_NS = 10.0;
  localparam real RST_LOW_NS = 80.0;
  localparam real REG_RST_LOW_NS = 40.0;

  reg clk = 1'b0;
  reg regclk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg pt_valid = 1'b0;
  reg [3:0] pt_mask = 4'd0;
  reg [191:0] pt_data = 192'd0;
  reg [3:0] rec_credit = 4'd0;
  reg temp_valid = 1'b0;
  reg [31:0] temp_data = 32'd0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [15:0] reg_addr = 16'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg scan_en = 1'b0;
  reg [8:0] scan_in = 9'd0;
  reg test_mode = 1'b0;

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
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode)
  );

  always #(CLK_HALF_NS) clk = !clk;
  always #(REGCLK_HALF_NS) regclk = !regclk;

  integer errors = 0;
  integer samples = 0;
  integer records = 0;
  integer clk_cycles = 0;
  reg clk_side_armed = 1'b0;
  reg reg_side_armed = 1'b0;
  reg scan_armed = 1'b0;

  task fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("XSIM ERROR at %0.3f ns: %0s", $realtime, message);
    end
  endtask

  // Outputs are sampled mid-cycle of each clock. pt_ready and rec_valid are
  // judged from the assertion of rst_n on, reg_ack from that of reg_rst_n.
  always @(negedge clk) begin
    clk_cycles = clk_cycles + 1;
    if (clk_side_armed) begin
      samples = samples + 1;
      if (^pt_ready === 1'bx)
        fail("pt_ready is unknown");
      if (^rec_valid === 1'bx)
        fail($sformatf("rec_valid is unknown (%b)", rec_valid));
    end
    if (scan_armed && ^scan_out === 1'bx)
      fail($sformatf("scan_out is unknown (%b)", scan_out));
  end

  always @(negedge regclk) begin
    if (reg_side_armed) begin
      samples = samples + 1;
      if (^reg_ack === 1'bx)
        fail("reg_ack is unknown");
    end
  end

  // records of the beat, each credit returned in the next cycle
  always @(posedge clk) begin
    rec_credit <= (^rec_valid === 1'bx) ? 4'd0 : rec_valid;
    if (^rec_valid !== 1'bx)
      records = records + rec_valid[0] + rec_valid[1] + rec_valid[2] + rec_valid[3];
  end

  function [47:0] point(input [5:0] channel, input [15:0] distance, input [10:0] width, input [11:0] peak);
    point = {channel, 2'd0, distance, width, peak, 1'b0};
  endfunction

  task wait_clk(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1)
        @(negedge clk);
    end
  endtask

  integer timeout;
  integer idle_records;
  reg taken;

  initial begin
    // Every flop and macro word starts unknown. Known outputs here would mean
    // that the simulator started the flops at a value, and the test would prove nothing.
    wait_clk(5);
    #1.3;
    if (^{pt_ready, rec_valid, reg_ack} !== 1'bx)
      fail("the outputs are known before any reset");

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.5;
    clk_side_armed = 1'b1;
    reg_side_armed = 1'b1;
    #(REG_RST_LOW_NS - 0.5);
    reg_rst_n = 1'b1;
    #(RST_LOW_NS - REG_RST_LOW_NS);
    rst_n = 1'b1;

    // idle
    wait_clk(4);
    scan_armed = 1'b1;
    if (pt_ready !== 1'b0 || rec_valid !== 4'd0 || reg_ack !== 1'b0)
      fail("an output is not low after reset");
    wait_clk(100);
    idle_records = records;
    if (idle_records != 0)
      fail("records while idle");

    // one beat of four points on distinct banks
    pt_mask = 4'b1111;
    pt_data = {point(6'd7, 16'd9000, 11'd40, 12'd900), point(6'd2, 16'd600, 11'd25, 12'd300),
               point(6'd13, 16'd120, 11'd12, 12'd2000), point(6'd0, 16'd40000, 11'd70, 12'd50)};
    pt_valid = 1'b1;
    taken = 1'b0;
    timeout = 0;
    while (!taken && timeout < 20) begin
      @(posedge clk);
      taken = (pt_ready === 1'b1);
      timeout = timeout + 1;
    end
    @(negedge clk);
    pt_valid = 1'b0;
    pt_mask = 4'd0;
    if (!taken)
      fail("the beat was not taken");
    timeout = 0;
    while (records < 4 && timeout < 40) begin
      @(negedge clk);
      timeout = timeout + 1;
    end
    if (records != 4)
      fail("the beat did not give four records");

    // one read of STATUS
    @(negedge regclk);
    reg_addr = 16'h0002;
    reg_write = 1'b0;
    reg_req = 1'b1;
    timeout = 0;
    while (reg_ack !== 1'b1 && timeout < 40) begin
      @(negedge regclk);
      timeout = timeout + 1;
    end
    if (reg_ack !== 1'b1)
      fail("the STATUS read was not acknowledged");
    else if (reg_rdata !== 32'd0)
      fail("STATUS does not read as zero after reset");
    reg_req = 1'b0;
    timeout = 0;
    while (reg_ack !== 1'b0 && timeout < 40) begin
      @(negedge regclk);
      timeout = timeout + 1;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall");

    wait_clk(30);
    $display("XSIM %0d clk cycles, %0d samples, %0d records, %0d errors", clk_cycles, samples, records, errors);
    if (errors == 0 && samples > 200)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("XSIM ERROR: watchdog");
    $display("XSIM FAIL");
    $finish;
  end

endmodule
