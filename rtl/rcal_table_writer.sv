module rcal_table_writer (
  input  logic           clk,
  input  logic           rst_n,
  // the rst_n pin, only the enable of the assertions
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           pin_reset_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           access_request,
  input  logic           access_write,
  input  logic [15:0]    access_address,
  input  logic [31:0]    access_wdata,
  input  logic           access_abort,
  output logic           access_done,
  output logic [31:0]    access_rdata,
  input  logic           pt_valid,
  input  logic           front_empty,
  input  logic           lookup_busy,
  input  logic [3:0]     bank_grant,
  input  logic [8*48-1:0] bank_data,
  output logic           active_set,
  output logic           swap_hold,
  output logic           swap_due,
  output logic [7:0]     table_select,
  output logic           table_write,
  output logic [7:0]     table_address,
  output logic [47:0]    table_data,
  output logic [47:0]    table_mask,
  output logic           writer_active,
  output logic [31:0]    temp_ref
);

  logic        table_access;
  logic        register_page;
  logic        control_selected;
  logic        quiet_selected;
  logic        status_selected;
  logic        temp_ref_selected;
  logic        write_request;
  logic [2:0]  bank;
  logic [47:0] bank_word;
  logic [31:0] table_read_data;
  logic [31:0] register_read_data;
  logic        control_set;
  logic [7:0]  quiet;
  logic [7:0]  quiet_count;
  logic        quiet_last;
  logic        aborted;
  logic        armed;
  logic        ready_stopped;
  logic        swap_apply;
  logic [7:0]  bank_enable;
  logic [7:0]  table_enable;
  logic [31:0] write_data;
  logic        upper_half;
  logic [1:0]  readback;
  logic        engine_busy;
  logic        table_issue;
  logic        read_launch;

  // address decode
  assign table_access = access_address[15];
  assign register_page = !access_address[15] && access_address[14:2] == '0;
  assign control_selected = register_page && access_address[1:0] == 2'd0;
  assign quiet_selected = register_page && access_address[1:0] == 2'd1;
  assign status_selected = register_page && access_address[1:0] == 2'd2;
  assign temp_ref_selected = register_page && access_address[1:0] == 2'd3;
  assign write_request = access_request && access_write;
  assign bank = access_address[11:9];

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_set <= 1'b0;
      quiet <= 8'd8;
      temp_ref <= '0;
    end else if (write_request) begin
      if (control_selected) begin
        control_set <= access_wdata[0];
      end
      if (quiet_selected) begin
        quiet <= access_wdata[7:0];
      end
      if (temp_ref_selected) begin
        temp_ref <= access_wdata;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (access_abort) begin
      aborted <= 1'b1;
    end else if (write_request && status_selected && access_wdata[2]) begin
      aborted <= 1'b0;
    end
  end

  // The count of low pt_valid cycles stops only at 255, not at QUIET, so that
  // it still measures the gap when QUIET is raised during it.
  assign quiet_last = {1'b0, quiet_count} + 9'd1 >= {1'b0, quiet};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (pt_valid) begin
      quiet_count <= '0;
    end else if (quiet_count != 8'hff) begin
      quiet_count <= quiet_count + 8'd1;
    end
  end

  // set swap
  assign armed = control_set ^ active_set;

  // The hold is taken only at the end of a cycle in which pt_valid is low, and
  // the ingress drops pt_ready at that same edge, so a burst that starts in the
  // deciding cycle is never split between the sets.
  assign swap_due = armed && quiet_last;
  assign swap_apply = swap_hold && ready_stopped && front_empty && !lookup_busy;

  // A CONTROL write that withdraws the swap leaves swap_hold high for one more
  // cycle. A swap applied then copies the active set onto itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      swap_hold <= 1'b0;
      ready_stopped <= 1'b0;
    end else begin
      if (swap_apply) begin
        active_set <= control_set;
      end
      swap_hold <= armed && !swap_apply && (swap_hold || (quiet_last && !pt_valid));
      ready_stopped <= swap_hold;
    end
  end

  // An access is issued only once writer_active is high, because the read clock
  // gate takes its enable a cycle ahead and must run at the edge after the issue.
  assign engine_busy = |{bank_enable, readback};
  assign table_issue = access_request && writer_active && table_access && !armed && !engine_busy;

  // The bank lets a read reach its macro only in a cycle without a lookup grant
  // on it, and the writer follows the same rule to know when the read was made.
  assign table_select = bank_enable;
  assign table_enable = bank_enable & ({8{table_write}} | ~{bank_grant, bank_grant});
  assign read_launch = |table_enable && !table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      table_write <= 1'b0;
      table_address <= '0;
      write_data <= '0;
      upper_half <= 1'b0;
    end else begin
      bank_enable <= ({8{table_issue}} & (8'd1 << bank)) | (bank_enable & ~table_enable & {8{access_request}});
      if (table_issue) begin
        table_write <= access_write;
        table_address <= access_address[8:1];
        write_data <= access_wdata;
        upper_half <= access_address[0];
      end
    end
  end

  // half 1 takes data bits 15:0 into word bits 47:32
  assign table_data = {write_data[15:0], write_data};
  assign table_mask = {{16{upper_half}}, {32{!upper_half}}};

  // readback two cycles after the macro is enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback <= '0;
      writer_active <= 1'b0;
    end else begin
      readback <= {readback[0], read_launch};
      writer_active <= access_request;
    end
  end

  // A table write is done in the cycle in which it is at the macro pins, so a
  // core reset that clears the pins at the issue edge also keeps the done level low.
  assign access_done = access_request && (!table_access || (table_write && |bank_enable) || readback[1]);

  // read data
  assign bank_word = bank_data[bank*48 +: 48];
  assign table_read_data = upper_half ? {16'd0, bank_word[47:32]} : bank_word[31:0];

  assign register_read_data = ({32{control_selected}} & {31'd0, control_set})
                            | ({32{quiet_selected}} & {24'd0, quiet})
                            | ({32{status_selected}} & {29'd0, aborted, armed, active_set})
                            | ({32{temp_ref_selected}} & temp_ref);

  assign access_rdata = access_write ? '0 : (table_access ? table_read_data : register_read_data);

  // no swap while a table access is at the pins or reading back
  assert property (@(posedge clk) disable iff (!pin_reset_n) !(swap_apply && engine_busy));

  // one bank at a time
  assert property (@(posedge clk) disable iff (!pin_reset_n) (bank_enable & (bank_enable - 8'd1)) == '0);

endmodule
