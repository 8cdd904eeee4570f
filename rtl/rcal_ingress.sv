module rcal_ingress #(
  parameter int LANES = 4,
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   port_reset_n,
  input  logic                   rst_n,
  input  logic                   pt_valid,
  output logic                   pt_ready,
  input  logic [LANES-1:0]       pt_mask,
  input  logic [LANES-1:0][47:0] pt_data,
  input  logic                   swap_hold,
  input  logic                   swap_due,
  input  logic [LANES-1:0]       grant,
  input  logic                   beat_done,
  output logic [LANES-1:0]       pending,
  output logic [LANES-1:0][47:0] point,
  output logic [LANES-1:0][3:0]  bank_onehot,
  output logic [PAIRS-1:0]       same_bank,
  output logic [LANES-1:0][3:0]  range_bin,
  output logic                   active_next,
  output logic                   empty
);

  logic [LANES-1:0][3:0]  port_onehot;
  logic [PAIRS-1:0]       port_same_bank;
  logic [LANES-1:0][3:0]  port_range_bin;
  logic                   skid_valid;
  logic [LANES-1:0]       skid_mask;
  logic [LANES-1:0][47:0] skid_point;
  logic [LANES-1:0][3:0]  skid_onehot;
  logic [PAIRS-1:0]       skid_same_bank;
  logic [LANES-1:0][3:0]  skid_range_bin;
  logic                   accepting;
  logic                   take;
  logic                   skid_load;
  logic                   skid_valid_next;
  logic [LANES-1:0]       next_mask;
  logic                   ready_next;
  logic [LANES-1:0]       pending_next;

  // bank, bank conflicts and range bin, one cycle ahead of the grant
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      port_onehot[l] = 4'b0001 << pt_data[l][43:42];
      for (int m = 0; m < l; m++) begin
        port_same_bank[l * (l - 1) / 2 + m] = pt_data[l][43:42] == pt_data[m][43:42];
      end
      port_range_bin[l] = 4'd0;
      for (int i = 1; i < 16; i++) begin
        if (pt_data[l][24 + i]) begin
          port_range_bin[l] = 4'(i);
        end
      end
    end
  end

  // handshake
  assign take = pt_valid & accepting;
  assign skid_valid_next = (skid_valid | take) & !beat_done;

  // The skid entry loads from the port whenever it is empty and pt_ready is high,
  // and skid_valid marks a held beat. This keeps its load enable off the grant logic.
  assign skid_load = !skid_valid & accepting;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_mask <= '0;
      skid_point <= '0;
      skid_onehot <= '0;
      skid_same_bank <= '0;
      skid_range_bin <= '0;
    end else if (skid_load) begin
      skid_mask <= pt_mask;
      skid_point <= pt_data;
      skid_onehot <= port_onehot;
      skid_same_bank <= port_same_bank;
      skid_range_bin <= port_range_bin;
    end
  end

  // pending mask: granted lanes clear, the next beat moves in once all are granted
  always_comb begin
    if (skid_valid) begin
      next_mask = skid_mask;
    end else if (take) begin
      next_mask = pt_mask;
    end else begin
      next_mask = '0;
    end
  end

  assign pending_next = (pending & ~grant) | (beat_done ? next_mask : '0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // ingress register, held while a lane of its beat waits
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= '0;
      bank_onehot <= '0;
      same_bank <= '0;
      range_bin <= '0;
    end else if (beat_done) begin
      point <= skid_valid ? skid_point : pt_data;
      bank_onehot <= skid_valid ? skid_onehot : port_onehot;
      same_bank <= skid_valid ? skid_same_bank : port_same_bank;
      range_bin <= skid_valid ? skid_range_bin : port_range_bin;
    end
  end

  // Activity at the next edge, taken wide from flops and the pin rather than from
  // the grant, because it also wakes the read and lane branches at the clock root.
  // pt_ready is high only while the branch runs.
  assign active_next = pt_valid | (|pending) | skid_valid;
  assign ready_next = active_next & !skid_valid_next & !swap_hold & !(swap_due & !pt_valid) & rst_n;

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      pt_ready <= 1'b0;
    end else begin
      pt_ready <= ready_next;
    end
  end

  // The logic behind the port reads this copy of pt_ready, which the core reset
  // clears. pt_ready itself falls between edges when rst_n is asserted, and must
  // not reach flops that steer the macro pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= ready_next;
    end
  end

  assign empty = !(|pending) & !skid_valid;

endmodule
