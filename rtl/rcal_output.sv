module rcal_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset_n,
  input  logic        result_valid,
  input  logic [13:0] result_intensity_term,
  input  logic [13:0] result_range_term,
  input  logic [3:0]  result_range_bin,
  // reflectivity and clipped arrive as zeros and are formed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] result_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic        record_valid,
  output logic [47:0] record
);

  // The product is reduced to a sum row and a carry row in one cycle and
  // added in the next, because a whole multiplication does not fit a cycle at
  // the slow corner.
  function automatic logic [55:0] carry_save(input logic [13:0][27:0] rows);
    logic [13:0][27:0] level;
    logic [27:0] sum;
    logic [27:0] carry;
    int remaining;
    int kept;
    level = rows;
    remaining = 14;
    while (remaining > 2) begin
      kept = 0;
      for (int i = 0; i < remaining; i += 3) begin
        if (i + 2 < remaining) begin
          sum = level[i] ^ level[i + 1] ^ level[i + 2];
          carry = ((level[i] & level[i + 1]) | (level[i] & level[i + 2]) | (level[i + 1] & level[i + 2])) << 1;
          level[kept] = sum;
          level[kept + 1] = carry;
          kept += 2;
        end else begin
          for (int j = i; j < remaining; j++) begin
            level[kept] = level[j];
            kept += 1;
          end
        end
      end
      remaining = kept;
    end
    return {level[1], level[0]};
  endfunction

  logic        stage11_valid;
  logic [23:0] stage11_location;
  logic [11:0] stage11_intensity;
  logic [2:0]  stage11_flags;
  logic [3:0]  stage11_range_bin;
  logic [27:0] stage11_product_sum;
  logic [27:0] stage11_product_carry;

  logic        stage12_valid;
  logic [23:0] stage12_location;
  logic [11:0] stage12_intensity;
  logic [2:0]  stage12_flags;
  logic [3:0]  stage12_range_bin;
  logic [27:0] stage12_product;

  // intensity term times range term
  logic [13:0][27:0] product_rows;
  logic [27:0] product_sum;
  logic [27:0] product_carry;

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      product_rows[i] = result_range_term[i] ? 28'(result_intensity_term) << i : '0;
    end
  end

  assign {product_carry, product_sum} = carry_save(product_rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage11_valid <= 1'b0;
      stage11_location <= '0;
      stage11_intensity <= '0;
      stage11_flags <= '0;
      stage11_range_bin <= '0;
      stage11_product_sum <= '0;
      stage11_product_carry <= '0;
    end else begin
      stage11_valid <= result_valid;
      stage11_location <= result_record[47:24];
      stage11_intensity <= result_record[15:4];
      stage11_flags <= {result_record[3:2], result_record[0]};
      stage11_range_bin <= result_range_bin;
      stage11_product_sum <= product_sum;
      stage11_product_carry <= product_carry;
    end
  end

  // product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage12_valid <= 1'b0;
      stage12_location <= '0;
      stage12_intensity <= '0;
      stage12_flags <= '0;
      stage12_range_bin <= '0;
      stage12_product <= '0;
    end else begin
      stage12_valid <= stage11_valid;
      stage12_location <= stage11_location;
      stage12_intensity <= stage11_intensity;
      stage12_flags <= stage11_flags;
      stage12_range_bin <= stage11_range_bin;
      stage12_product <= stage11_product_sum + stage11_product_carry;
    end
  end

  // bin exponent and saturation
  logic [33:0] scaled;
  logic        clipped;
  logic [7:0]  reflectivity;

  assign scaled = 34'(({30'd0, stage12_product} << {stage12_range_bin, 1'b0}) >> 24);
  assign clipped = |scaled[33:8];
  assign reflectivity = clipped ? 8'd255 : scaled[7:0];

  // record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= {stage12_location, reflectivity, stage12_intensity, stage12_flags[2:1], clipped, stage12_flags[0]};
    end
  end

  // rec_valid falls as soon as rst_n is asserted
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= stage12_valid;
    end
  end

  assign busy = stage11_valid | stage12_valid;

endmodule
