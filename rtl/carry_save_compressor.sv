// Carry-save compressor

module carry_save_compressor #(
  parameter int WIDTH = 27
) (
  input  logic [10:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  function automatic logic [2*WIDTH-1:0] carry_save(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                    input logic [WIDTH-1:0] third);
    return {first ^ second ^ third, ((first & second) | (first & third) | (second & third)) << 1};
  endfunction

  // Eleven rows to a sum and a carry vector in five levels of 3:2 compression. Rows 9 and 10 join late, since
  // row 10 comes straight from the digit registers in both users.
  logic [2*WIDTH-1:0] level1_a;
  logic [2*WIDTH-1:0] level1_b;
  logic [2*WIDTH-1:0] level1_c;
  logic [2*WIDTH-1:0] level2_a;
  logic [2*WIDTH-1:0] level2_b;
  logic [2*WIDTH-1:0] level3_a;
  logic [2*WIDTH-1:0] level3_b;
  logic [2*WIDTH-1:0] level4;

  assign level1_a = carry_save(rows[0], rows[1], rows[2]);
  assign level1_b = carry_save(rows[3], rows[4], rows[5]);
  assign level1_c = carry_save(rows[6], rows[7], rows[8]);
  assign level2_a = carry_save(level1_a[2*WIDTH-1:WIDTH], level1_a[WIDTH-1:0], level1_b[2*WIDTH-1:WIDTH]);
  assign level2_b = carry_save(level1_b[WIDTH-1:0], level1_c[2*WIDTH-1:WIDTH], level1_c[WIDTH-1:0]);
  assign level3_a = carry_save(rows[9], rows[10], level2_a[WIDTH-1:0]);
  assign level3_b = carry_save(level2_a[2*WIDTH-1:WIDTH], level2_b[2*WIDTH-1:WIDTH], level2_b[WIDTH-1:0]);
  assign level4 = carry_save(level3_b[2*WIDTH-1:WIDTH], level3_b[WIDTH-1:0], level3_a[2*WIDTH-1:WIDTH]);
  assign {sum, carry} = carry_save(level4[2*WIDTH-1:WIDTH], level4[WIDTH-1:0], level3_a[WIDTH-1:0]);

endmodule
