module rcal_temperature (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        temp_valid,
  input  logic [31:0] temp_data,
  output logic [31:0] temperature
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      temperature <= '0;
    end else if (temp_valid) begin
      temperature <= temp_data;
    end
  end

endmodule
