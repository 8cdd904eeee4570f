`timescale 1ns / 10fs

// The same stimulus drives the RTL in Verilator and a netlist in Icarus. It comes from an xorshift
// generator of its own, so both simulators draw the same numbers, and it reacts only to pt_ready and
// rec_valid, so two designs that agree see the same inputs. Each writes one trace line a cycle.
`ifdef NETLIST
`define MEMORY(bank, table, set) dut.\g_bank_``bank``_.u_``table``_bank.u_set``set``.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
`else
`define MEMORY(bank, table, set) dut.g_bank[bank].u_``table``_bank.u_set``set``.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`endif

module rcal_trace_tb;

  localparam real PERIOD = 7.143;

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
    .clk(clk), .rst_n(rst_n), .pt_valid(pt_valid), .pt_ready(pt_ready), .pt_mask(pt_mask), .pt_data(pt_data),
    .rec_valid(rec_valid), .rec_data(rec_data), .rec_credit(rec_credit), .temp_valid(temp_valid),
    .temp_data(temp_data), .regclk(regclk), .reg_rst_n(reg_rst_n), .reg_req(1'b0), .reg_write(1'b0),
    .reg_addr(16'd0), .reg_wdata(32'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .scan_en(1'b0),
    .scan_in(9'd0), .scan_out(scan_out), .test_mode(1'b0)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #10 regclk = ~regclk;

  reg [31:0] state = 32'h2545f491;
  function automatic [31:0] draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // With +rounding the tables and points are shaped so that rounding to nearest changes many records
  // (see rounding_point and rounding_word). Without it the traffic is that of revisions A and B.
  reg rounding = 1'b0;

  // The range bin is drawn from bits that the point leaves unused, so that it is spread evenly. One point
  // in 16 goes to channels 60 to 63 with a range bin of 4 to 10 and a peak of 4064 to 4095, unsaturated,
  // where the exact rows give a truncated reflectivity of 254 or 255 with peak[3] as its rounding bit.
  function automatic [47:0] rounding_point(input [47:0] point, input [7:0] spare);
    reg [47:0] shaped;
    reg [3:0] bin;
    shaped = point;
    bin = spare[3:0];
    if (spare[7:4] == 4'd0) begin
      bin = 4'd4 + spare[3:0] % 4'd7;
      shaped[47:44] = 4'hf;
      shaped[12:6] = 7'h7f;
      shaped[0] = 1'b0;
    end
    shaped[39:24] = (16'd1 << bin) | (point[39:24] & ((16'd1 << bin) - 16'd1));
    return shaped;
  endfunction

  // a beat on distinct banks, or on drawn channels whose banks may collide
  function automatic [191:0] beat(input bit distinct);
    reg [191:0] data;
    reg [31:0] high;
    reg [31:0] low;
    for (int lane = 0; lane < 4; lane++) begin
      high = draw();
      low = draw();
      data[48 * lane +: 48] = {high[31:28], distinct ? lane[1:0] : high[27:26], high[25:24], high[23:8], low[31:21],
                               low[20:9], low[0]};
      if (rounding)
        data[48 * lane +: 48] = rounding_point(data[48 * lane +: 48], high[7:0]);
    end
    return data;
  endfunction

  // Bursts with gaps, so that the clock gates open and close. Each lane keeps a count of the credits
  // it owes and returns one in three cycles of four.
  integer owed [0:3];
  reg [31:0] late;
  integer burst_left = 0;
  integer gap_left = 0;
  reg distinct = 1'b1;
  reg judging = 1'b0;
  integer cycles = 0;
  integer records = 0;
  integer temperatures = 0;
  integer trace;
  reg [31:0] choice;

  // The record of a lane is traced only while its rec_valid is high, as the interface defines it then.
  reg [191:0] records_seen;
  always @(negedge clk) begin
    if (judging) begin
      cycles = cycles + 1;
      records = records + $countones(rec_valid);
      for (int lane = 0; lane < 4; lane++)
        records_seen[48 * lane +: 48] = rec_valid[lane] ? rec_data[48 * lane +: 48] : 48'd0;
      $fdisplay(trace, "%0d in %b %h %h %b %b %h out %b %b %h %b %h", cycles, pt_valid, pt_mask, pt_data, rec_credit,
                temp_valid, temp_data, pt_ready, rec_valid, records_seen, reg_ack, reg_rdata);
    end
    // Nothing is drawn before the release: one simulator sees a falling edge at time 0 and the other
    // does not.
    if (rst_n) begin
      choice = draw();
      late = draw();
      for (int lane = 0; lane < 4; lane++) begin
        owed[lane] = owed[lane] + rec_valid[lane];
        rec_credit[lane] <= owed[lane] > 0 && late[2 * lane +: 2] != 2'd0;
        if (owed[lane] > 0 && late[2 * lane +: 2] != 2'd0)
          owed[lane] = owed[lane] - 1;
      end
      temp_valid <= 1'b0;
      if (judging && choice[7:4] == 4'd0) begin
        temp_valid <= 1'b1;
        temp_data <= draw();
        temperatures = temperatures + 1;
      end
      if (!judging) begin
        pt_valid <= 1'b0;
      end else if (pt_valid && !pt_ready) begin
        pt_valid <= 1'b1;
      end else if (burst_left > 0) begin
        burst_left = burst_left - 1;
        pt_valid <= 1'b1;
        pt_mask <= choice[10:8] == 3'd0 ? choice[15:12] : 4'hf;
        pt_data <= beat(distinct);
      end else if (gap_left > 0) begin
        gap_left = gap_left - 1;
        pt_valid <= 1'b0;
      end else begin
        burst_left = 8 + choice[22:16] % 93;
        gap_left = 1 + choice[29:24] % 60;
        distinct = choice[31];
        pt_valid <= 1'b0;
      end
    end
  end

  integer length;
  string file;

  // The reflectivity is ((intensity term * range term) << 2k) >> 24, its rounding bit is bit 23 - 2k of
  // the product. In channels 60 to 63 the gain is 1024 without slope, so the intensity term is the
  // intensity, and rows 4 to 10 hold a range term of exactly 2^(20 - 2k) (overlap 1024 and falloff
  // 2^(20 - 2k), or both 2048 in row 4). The truncated reflectivity there is intensity / 16, and intensity[3]
  // is the rounding bit. Elsewhere rows 4 to 11 hold an overlap of 1024 to 2047 and a falloff of F to
  // 2F - 1, F = 2^(18 - 2k) down to 1, so that the range term is at least F and below 4F and the
  // truncated result spreads below 255 for most intensity terms. Rows 0 to 3 keep their drawn words,
  // with which the truncated result cannot exceed 16 * 4^k, and so do rows 12 to 15, which have no
  // rounding bit.
  function automatic [47:0] rounding_word(input [47:0] value, input integer table_index, input [7:0] address);
    reg [3:0] bin;
    reg [11:0] falloff;
    bin = address[3:0];
    if (table_index == 0)
      return address[7:4] == 4'hf ? {value[47:24], 12'd1024, 12'd0} : value;
    if (address[7:4] == 4'hf && bin == 4'd4)
      return {4{12'd2048}};
    if (address[7:4] == 4'hf && bin >= 4'd5 && bin <= 4'd10)
      return {12'd1024, 12'd1024, {2{12'd1 << (20 - 2 * bin)}}};
    if (bin < 4'd4 || bin > 4'd11)
      return value;
    falloff = bin <= 4'd9 ? 12'd1 << (18 - 2 * bin) : 12'd1;
    return {12'h400 | (value[47:36] & 12'h3ff), 12'h400 | (value[35:24] & 12'h3ff), falloff | (value[23:12] & (falloff - 12'd1)),
            falloff | (value[11:0] & (falloff - 12'd1))};
  endfunction

  task automatic fill(input integer bank, input integer table_index, input integer set);
    reg [47:0] value;
    reg [31:0] high;
    reg [31:0] low;
    for (int word = 0; word < 256; word++) begin
      // two statements, because the order of two calls in one expression is the simulator's choice
      high = draw();
      low = draw();
      value = {high[15:0], low};
      if (rounding)
        value = rounding_word(value, table_index, word[7:0]);
      case ({bank[1:0], table_index[0], set[0]})
        4'b0000: `MEMORY(0, saturation, 0)[word] = value;
        4'b0001: `MEMORY(0, saturation, 1)[word] = value;
        4'b0010: `MEMORY(0, range, 0)[word] = value;
        4'b0011: `MEMORY(0, range, 1)[word] = value;
        4'b0100: `MEMORY(1, saturation, 0)[word] = value;
        4'b0101: `MEMORY(1, saturation, 1)[word] = value;
        4'b0110: `MEMORY(1, range, 0)[word] = value;
        4'b0111: `MEMORY(1, range, 1)[word] = value;
        4'b1000: `MEMORY(2, saturation, 0)[word] = value;
        4'b1001: `MEMORY(2, saturation, 1)[word] = value;
        4'b1010: `MEMORY(2, range, 0)[word] = value;
        4'b1011: `MEMORY(2, range, 1)[word] = value;
        4'b1100: `MEMORY(3, saturation, 0)[word] = value;
        4'b1101: `MEMORY(3, saturation, 1)[word] = value;
        4'b1110: `MEMORY(3, range, 0)[word] = value;
        default: `MEMORY(3, range, 1)[word] = value;
      endcase
    end
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++)
      owed[lane] = 0;
    if (!$value$plusargs("cycles=%d", length))
      length = 3000;
    if (!$value$plusargs("trace=%s", file)) begin
      $display("TRACE FAIL: +trace=FILE is needed");
      $finish;
    end
    trace = $fopen(file, "w");
    rounding = $test$plusargs("rounding");

    // the same drawn table words in both
    for (int bank = 0; bank < 4; bank++)
      for (int table_index = 0; table_index < 2; table_index++)
        for (int set = 0; set < 2; set++)
          fill(bank, table_index, set);

    // Both resets for 15 cycles, released at a falling edge; outputs are traced from the fifth edge
    // after. The clocks are timed to 10 fs, so that both simulators place every edge alike.
    // Flags change by nonblocking assignment, so that the falling-edge block sees them alike in both.
    repeat (15) @(negedge clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    judging <= 1'b1;
    repeat (length) @(negedge clk);
    judging <= 1'b0;
    @(negedge clk);
    $fclose(trace);
    $display("TRACE DONE %0d cycles, %0d records, %0d temperature loads", cycles, records, temperatures);
    $finish;
  end

endmodule
