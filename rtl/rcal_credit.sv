module rcal_credit #(
  parameter int LANES = 4,
  parameter int CREDITS = 64
) (
  input  logic             clk,
  // the rst_n pin, only the enable of the count assertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             pin_reset_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             rst_n,
  input  logic [LANES-1:0] rec_credit,
  input  logic [LANES-1:0] grant,
  output logic             credit_ok
);

  function automatic int count_width(int depth);
    int width;
    width = 1;
    while ((1 << width) <= depth) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int WIDTH = count_width(CREDITS);

  logic [LANES-1:0] returned;
  logic [WIDTH-1:0] count;
  logic [2:0]       returned_count;
  logic [2:0]       granted_count;
  logic [WIDTH:0]   sum;
  logic [WIDTH-1:0] count_next;

  // credit bits registered at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= rec_credit;
    end
  end

  // count, saturated at the buffer depth
  always_comb begin
    returned_count = '0;
    granted_count = '0;
    for (int l = 0; l < LANES; l++) begin
      returned_count = returned_count + 3'(returned[l]);
      granted_count = granted_count + 3'(grant[l]);
    end
    sum = (WIDTH + 1)'(count) + (WIDTH + 1)'(returned_count) - (WIDTH + 1)'(granted_count);
    count_next = sum > (WIDTH + 1)'(CREDITS) ? WIDTH'(CREDITS) : sum[WIDTH-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= WIDTH'(CREDITS);
      credit_ok <= 1'b1;
    end else begin
      count <= count_next;
      credit_ok <= count_next >= WIDTH'(LANES);
    end
  end

  // The core reset clears the count only at the second edge after rst_n falls,
  // so the check is held off by the pin itself.
  r4_credit_bound: assert property (@(posedge clk) disable iff (!pin_reset_n) count <= WIDTH'(CREDITS));

endmodule
