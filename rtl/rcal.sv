module rcal #(
  parameter int LANES = 4,
  parameter int CREDITS = 64
) (
  input  logic                clk,
  // both reset pins also hold off the assertions while they are low
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_n,
  input  logic                pt_valid,
  output logic                pt_ready,
  input  logic [LANES-1:0]    pt_mask,
  input  logic [48*LANES-1:0] pt_data,
  output logic [LANES-1:0]    rec_valid,
  output logic [48*LANES-1:0] rec_data,
  input  logic [LANES-1:0]    rec_credit,
  input  logic                temp_valid,
  input  logic [31:0]         temp_data,
  input  logic                regclk,
  input  logic                reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  input  logic                scan_en,
  // the chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]          scan_out,
  input  logic                test_mode
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic                   port_reset_n;
  logic                   core_reset_n;
  logic                   ingress_clk;
  logic                   read_clk;
  logic                   output_clk;
  logic                   ingress_enable_q;
  logic                   read_enable_q;
  logic                   output_enable_q;

  logic [LANES-1:0]       pending;
  logic [LANES-1:0][47:0] point;
  logic [LANES-1:0][3:0]  bank_onehot;
  logic [PAIRS-1:0]       same_bank;
  logic [LANES-1:0][3:0]  range_bin;
  logic                   ingress_active_next;
  logic                   front_empty;

  logic [LANES-1:0]       grant;
  logic                   beat_done;
  logic [3:0]             bank_grant;
  logic [3:0][LANES-1:0]  bank_lane;
  logic [LANES-1:0][7:0]  saturation_address;
  logic [LANES-1:0][7:0]  range_address;
  logic [LANES-1:0][6:0]  width_fraction;
  logic [LANES-1:0]       width_clamped;
  logic [LANES-1:0][7:0]  range_fraction;
  logic                   lookup_busy;
  logic                   credit_ok;

  logic                   access_request;
  logic                   access_write;
  logic [15:0]            access_address;
  logic [31:0]            access_wdata;
  logic                   access_abort;
  logic                   access_done;
  logic [31:0]            access_rdata;
  logic                   active_set;
  logic                   swap_hold;
  logic                   swap_due;
  logic [7:0]             table_select;
  logic                   table_write;
  logic [7:0]             table_address;
  logic [47:0]            table_data;
  logic [47:0]            table_mask;
  logic                   writer_active;
  logic [31:0]            temp_ref;
  logic [31:0]            temperature;

  logic [7:0][47:0]       bank_data;
  logic [LANES-1:0][1:0]  lane_bank;
  logic [LANES-1:0][47:0] saturation_word;
  logic [LANES-1:0][47:0] range_word;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       output_wake;
  logic [LANES-1:0]       output_busy;

  // resets
  rcal_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .port_reset_n (port_reset_n),
    .core_reset_n (core_reset_n)
  );

  // The branch enables are set while the core reset is asserted, so that every
  // branch is clocked in reset. A gated flop whose clear is already low when a
  // simulation starts from an unknown state sees no clear edge, and would keep
  // its start value until its branch runs.

  // ingress branch
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ingress_enable_q <= 1'b1;
    end else begin
      ingress_enable_q <= ingress_active_next;
    end
  end

  rcal_clock_gate u_gate_ingress (
    .clk         (clk),
    .enable      (ingress_enable_q),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  rcal_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk          (clk),
    .gated_clk    (ingress_clk),
    .port_reset_n (port_reset_n),
    .rst_n        (core_reset_n),
    .pt_valid     (pt_valid),
    .pt_ready     (pt_ready),
    .pt_mask      (pt_mask),
    .pt_data      (pt_data),
    .swap_hold    (swap_hold),
    .swap_due     (swap_due),
    .grant        (grant),
    .beat_done    (beat_done),
    .pending      (pending),
    .point        (point),
    .bank_onehot  (bank_onehot),
    .same_bank    (same_bank),
    .range_bin    (range_bin),
    .active_next  (ingress_active_next),
    .empty        (front_empty)
  );

  // grant and credits
  rcal_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk                (read_clk),
    .rst_n              (core_reset_n),
    .pending            (pending),
    .point              (point),
    .bank_onehot        (bank_onehot),
    .same_bank          (same_bank),
    .range_bin          (range_bin),
    .credit_ok          (credit_ok),
    .grant              (grant),
    .beat_done          (beat_done),
    .bank_grant         (bank_grant),
    .bank_lane          (bank_lane),
    .saturation_address (saturation_address),
    .range_address      (range_address),
    .width_fraction     (width_fraction),
    .width_clamped      (width_clamped),
    .range_fraction     (range_fraction),
    .lookup_busy        (lookup_busy)
  );

  rcal_credit #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) u_credit (
    .clk          (clk),
    .pin_reset_n  (rst_n),
    .rst_n        (core_reset_n),
    .rec_credit   (rec_credit),
    .grant        (grant),
    .credit_ok    (credit_ok)
  );

  // macro clocks and read registers
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_enable_q <= 1'b1;
    end else begin
      read_enable_q <= ingress_active_next | writer_active;
    end
  end

  rcal_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // table banks, saturation in bank_data 0 to 3 and range in 4 to 7
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rcal_table_bank #(
      .LANES (LANES)
    ) u_saturation_bank (
      .clk            (read_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .active_set     (active_set),
      .lookup_select  (bank_lane[b]),
      .lookup_address (saturation_address),
      .table_select   (table_select[b]),
      .table_write    (table_write),
      .table_address  (table_address),
      .table_data     (table_data),
      .table_mask     (table_mask),
      .read_data      (bank_data[b])
    );

    rcal_table_bank #(
      .LANES (LANES)
    ) u_range_bank (
      .clk            (read_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .active_set     (active_set),
      .lookup_select  (bank_lane[b]),
      .lookup_address (range_address),
      .table_select   (table_select[4 + b]),
      .table_write    (table_write),
      .table_address  (table_address),
      .table_data     (table_data),
      .table_mask     (table_mask),
      .read_data      (bank_data[4 + b])
    );
  end

  rcal_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .saturation_data (bank_data[3:0]),
    .range_data      (bank_data[7:4]),
    .lane_bank       (lane_bank),
    .saturation_word (saturation_word),
    .range_word      (range_word)
  );

  // register port, table writer and temperatures
  rcal_reg_bridge u_bridge (
    .regclk         (regclk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .pin_reset_n    (rst_n),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_abort   (access_abort),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  rcal_table_writer u_writer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .pin_reset_n    (rst_n),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_abort   (access_abort),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .pt_valid       (pt_valid),
    .front_empty    (front_empty),
    .lookup_busy    (lookup_busy),
    .bank_grant     (bank_grant),
    .bank_data      (bank_data),
    .active_set     (active_set),
    .swap_hold      (swap_hold),
    .swap_due       (swap_due),
    .table_select   (table_select),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data),
    .table_mask     (table_mask),
    .writer_active  (writer_active),
    .temp_ref       (temp_ref)
  );

  rcal_temperature u_temperature (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .temp_valid  (temp_valid),
    .temp_data   (temp_data),
    .temperature (temperature)
  );

  // lanes and output stage
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      output_enable_q <= 1'b1;
    end else begin
      output_enable_q <= (|output_wake) | (|output_busy);
    end
  end

  rcal_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_enable_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_enable_q;
    logic        lane_clk;
    logic        result_valid;
    logic [13:0] result_intensity_term;
    logic [13:0] result_range_term;
    logic [3:0]  result_range_bin;
    logic [47:0] result_record;

    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        lane_enable_q <= 1'b1;
      end else begin
        lane_enable_q <= ingress_active_next | lane_busy[l];
      end
    end

    rcal_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (lane_enable_q),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    rcal_lane u_lane (
      .clk                   (lane_clk),
      .rst_n                 (core_reset_n),
      .grant                 (grant[l]),
      .grant_point           (point[l]),
      .grant_width_fraction  (width_fraction[l]),
      .grant_width_clamped   (width_clamped[l]),
      .grant_range_bin       (range_bin[l]),
      .grant_range_fraction  (range_fraction[l]),
      .grant_set             (active_set),
      .stage3_bank           (lane_bank[l]),
      .saturation_word       (saturation_word[l]),
      .range_word            (range_word[l]),
      .temperature           (temperature),
      .temp_ref              (temp_ref),
      .lane_busy             (lane_busy[l]),
      .output_wake           (output_wake[l]),
      .result_valid          (result_valid),
      .result_intensity_term (result_intensity_term),
      .result_range_term     (result_range_term),
      .result_range_bin      (result_range_bin),
      .result_record         (result_record)
    );

    rcal_output u_output (
      .clk                   (output_clk),
      .rst_n                 (core_reset_n),
      .port_reset_n          (port_reset_n),
      .result_valid          (result_valid),
      .result_intensity_term (result_intensity_term),
      .result_range_term     (result_range_term),
      .result_range_bin      (result_range_bin),
      .result_record         (result_record),
      .busy                  (output_busy[l]),
      .record_valid          (rec_valid[l]),
      .record                (rec_data[48*l +: 48])
    );
  end

  assign scan_out = '0;

endmodule
