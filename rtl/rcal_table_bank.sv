module rcal_table_bank #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  active_set,
  input  logic [LANES-1:0]      lookup_select,
  input  logic [LANES-1:0][7:0] lookup_address,
  input  logic        table_select,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [47:0] table_data,
  input  logic [47:0] table_mask,
  output logic [47:0] read_data
);

  logic        set0_enable;
  logic        set0_write;
  logic [7:0]  set0_address;
  logic [47:0] set0_data;
  logic        set1_enable;
  logic        set1_write;
  logic [7:0]  set1_address;
  logic [47:0] set1_data;
  logic        readback;
  logic        read_set;
  logic        lookup_enable;
  logic [7:0]  lookup_word;
  logic        table_enable;

  // granted lane's word address
  always_comb begin
    lookup_word = '0;
    for (int l = 0; l < LANES; l++) begin
      lookup_word = lookup_word | (lookup_address[l] & {8{lookup_select[l]}});
    end
  end

  assign lookup_enable = |lookup_select;

  // A table read reaches the shadow macro only in a cycle without a lookup on
  // this bank, because it shares the set mux and read register with the lookups.
  assign table_enable = table_select & (table_write | !lookup_enable);

  // active macro takes the lookup, shadow macro the table writer
  assign set0_enable = active_set ? table_enable : lookup_enable;
  assign set0_write = active_set & table_write;
  assign set0_address = active_set ? table_address : lookup_word;
  assign set1_enable = active_set ? lookup_enable : table_enable;
  assign set1_write = !active_set & table_write;
  assign set1_address = active_set ? lookup_word : table_address;

  rcal_sram u_set0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (set0_enable),
    .write      (set0_write),
    .address    (set0_address),
    .write_data (table_data),
    .mask       (table_mask),
    .read_data  (set0_data)
  );

  rcal_sram u_set1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (set1_enable),
    .write      (set1_write),
    .address    (set1_address),
    .write_data (table_data),
    .mask       (table_mask),
    .read_data  (set1_data)
  );

  // shadow readback
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback <= 1'b0;
    end else begin
      readback <= table_enable & !table_write;
    end
  end

  // set mux and read register
  assign read_set = active_set ^ readback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_set ? set1_data : set0_data;
    end
  end

endmodule
