// Reference ring SRAM

module history_ram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [19:0] write_data,
  output logic [19:0] read_data
);

  // Only the low 20 bits of each word hold a sample
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram7_256x32 u_macro (
    .rd_out  (read_word),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   ({12'd0, write_data}),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  assign read_data = read_word[19:0];

endmodule
