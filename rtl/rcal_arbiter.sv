module rcal_arbiter #(
  parameter int LANES = 4,
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       pending,
  input  logic [LANES-1:0][47:0] point,
  input  logic [LANES-1:0][3:0]  bank_onehot,
  input  logic [PAIRS-1:0]       same_bank,
  input  logic [LANES-1:0][3:0]  range_bin,
  input  logic                   credit_ok,
  output logic [LANES-1:0]       grant,
  output logic                   beat_done,
  output logic [3:0]             bank_grant,
  output logic [3:0][LANES-1:0]  bank_lane,
  output logic [LANES-1:0][7:0]  saturation_address,
  output logic [LANES-1:0][7:0]  range_address,
  output logic [LANES-1:0][6:0]  width_fraction,
  output logic [LANES-1:0]       width_clamped,
  output logic [LANES-1:0][7:0]  range_fraction,
  output logic                   lookup_busy
);

  logic [LANES-1:0]       blocked;
  logic [LANES-1:0][3:0]  request;
  logic [LANES-1:0][3:0]  width_bin;
  logic [LANES-1:0][15:0] range_aligned;

  // a lane waits while a lower pending lane uses its bank
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      blocked[l] = 1'b0;
      for (int m = 0; m < l; m++) begin
        blocked[l] = blocked[l] | (pending[m] & same_bank[l * (l - 1) / 2 + m]);
      end
    end
  end

  // grant, and release of the beat once none of its lanes waits
  assign grant = pending & ~blocked & {LANES{credit_ok}};
  assign beat_done = !(|pending) | (credit_ok & !(|(pending & blocked)));

  // bank requests
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request[l] = bank_onehot[l] & {4{pending[l]}};
    end
  end

  // Each bank gets the granted lane as a one-hot select and muxes the lanes'
  // word addresses itself, beside its macros. Only the select is late in cycle 1;
  // the addresses come almost straight from the ingress register.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_grant[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        bank_lane[b][l] = grant[l] & bank_onehot[l][b];
        bank_grant[b] = bank_grant[b] | request[l][b];
      end
      bank_grant[b] = bank_grant[b] & credit_ok;
    end
  end

  // width bin, clamped at 1024
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      width_clamped[l] = point[l][23];
      width_bin[l] = point[l][22:19] | {4{point[l][23]}};
      width_fraction[l] = point[l][23] ? 7'd64 : {1'b0, point[l][18:13]};
    end
  end

  // range fraction: the eight bits below the leading one
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      range_aligned[l] = point[l][39:24] << ~range_bin[l];
      range_fraction[l] = range_aligned[l][14:7];
    end
  end

  // word addresses of each lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      saturation_address[l] = {point[l][47:44], width_bin[l]};
      range_address[l] = {point[l][47:44], range_bin[l]};
    end
  end

  // a lookup is in the SRAM stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
    end else begin
      lookup_busy <= |bank_grant;
    end
  end

endmodule
