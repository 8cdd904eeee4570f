module rcal_reg_bridge (
  input  logic        regclk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  // the rst_n pin, only the enable of the assertions
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pin_reset_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  output logic        access_abort,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        reg_reset_n;
  logic        request;
  logic        accept;
  logic        done_seen;
  logic        alive_seen;
  logic        request_seen;
  logic        awake;
  logic        alive;
  logic        done;
  logic [31:0] read_data;

  // regclk reset
  rcal_reset_sync u_reg_reset (
    .clk      (regclk),
    .rst_n    (reg_rst_n),
    .test_mode(test_mode),
    .reset_n  (reg_reset_n)
  );

  // These follow the clk side through a regclk reset, so that the first request
  // after release already sees the true done and alive levels.
  rcal_sync #(
    .WIDTH(2)
  ) u_state_sync (
    .clk  (regclk),
    .rst_n(1'b1),
    .d    ({done, alive}),
    .q    ({done_seen, alive_seen})
  );

  // regclk side
  assign accept = reg_reset_n && reg_req && !request && !reg_ack && !done_seen && alive_seen;

  always_ff @(posedge regclk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request <= accept || (request && !done_seen);
      reg_ack <= (request && done_seen) || (reg_ack && reg_req);
      if (request && done_seen) begin
        reg_rdata <= read_data;
      end
    end
  end

  // The request fields have no reset. A clear here could change them while the
  // clk side still sees the request, and turn a withdrawn access into another.
  always_ff @(posedge regclk) begin
    if (accept) begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // The request synchronizer ignores rst_n, so that a request held through a
  // clk reset is seen in the first cycle after it.
  rcal_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_seen)
  );

  // A request still high in the second cycle after a clk reset was cut short by
  // it. The abort waits for that cycle because it must stay low during reset,
  // where it would clear the read data under a done level seen before.
  assign access_abort = request_seen && awake && !alive;
  assign access_request = request_seen && alive && !done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
      alive <= 1'b0;
      done <= 1'b0;
    end else begin
      awake <= 1'b1;
      alive <= awake;
      done <= access_abort || access_done || (done && request_seen);
    end
  end

  // The read data has no reset. A core reset could change it while the regclk
  // side samples it on a done level that it saw before the reset.
  always_ff @(posedge clk) begin
    if (access_abort) begin
      read_data <= '0;
    end else if (access_done) begin
      read_data <= access_rdata;
    end
  end

  // one phase at a time
  assert property (@(posedge regclk) disable iff (!reg_rst_n) !(request && reg_ack));

  // fields held while the request is out
  assert property (@(posedge regclk) disable iff (!reg_rst_n)
    !$past(request) || {access_write, access_address, access_wdata} == $past({access_write, access_address, access_wdata}));

  // one access outstanding
  assert property (@(posedge clk) disable iff (!pin_reset_n) !access_done || access_request);

endmodule
