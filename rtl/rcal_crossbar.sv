module rcal_crossbar #(
  parameter int LANES = 4
) (
  input  logic [3:0][47:0]       saturation_data,
  input  logic [3:0][47:0]       range_data,
  input  logic [LANES-1:0][1:0]  lane_bank,
  output logic [LANES-1:0][47:0] saturation_word,
  output logic [LANES-1:0][47:0] range_word
);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      saturation_word[l] = saturation_data[lane_bank[l]];
      range_word[l] = range_data[lane_bank[l]];
    end
  end

endmodule
