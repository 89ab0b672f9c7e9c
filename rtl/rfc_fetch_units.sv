// Unit bank and slot table

module rfc_fetch_units #(
  parameter int  BANKS = 2,
  localparam int BANK_BITS = (BANKS > 2) ? 2 : 1
) (
  input  logic [1:0]                      bank_origin,
  input  logic [1:0]                      unit_cols,
  output logic [6:0][2:0][BANK_BITS-1:0]  unit_bank,
  output logic [6:0][2:0][3:0]            unit_slot
);

  typedef logic [6:0][2:0][5:0] table_t;

  // Deal the units of one array shape in row-major order
  function automatic table_t build_table(input int origin, input int cols);
    int         count [3];
    logic [1:0] bank;
    table_t     result;
    result = '0;
    for (int b = 0; b < 3; b++) begin
      count[b] = 0;
    end
    for (int row = 0; row < 7; row++) begin
      for (int col = 0; col < cols; col++) begin
        bank = 2'((origin + row + col) % BANKS);
        result[row][col] = {bank, 4'(count[bank])};
        count[bank] = count[bank] + 1;
      end
    end
    return result;
  endfunction

  table_t tables [BANKS][3];
  table_t selected;

  // Build one constant table for each origin bank and column count
  for (genvar origin = 0; origin < BANKS; origin++) begin : g_origin
    for (genvar cols = 1; cols <= 3; cols++) begin : g_cols
      localparam table_t TABLE = build_table(origin, cols);
      assign tables[origin][cols-1] = TABLE;
    end
  end

  // Pick the table of this fetch
  always_comb begin
    selected = '0;
    for (int origin = 0; origin < BANKS; origin++) begin
      for (int cols = 1; cols <= 3; cols++) begin
        if (bank_origin == 2'(origin) && unit_cols == 2'(cols)) begin
          selected = tables[origin][cols-1];
        end
      end
    end
  end

  for (genvar row = 0; row < 7; row++) begin : g_row
    for (genvar col = 0; col < 3; col++) begin : g_col
      assign unit_bank[row][col] = BANK_BITS'(selected[row][col][5:4]);
      assign unit_slot[row][col] = selected[row][col][3:0];
    end
  end

endmodule
