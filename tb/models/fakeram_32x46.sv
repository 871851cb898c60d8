// Coefficient SRAM model

// Pins of every coefficient macro at its last clock edge, for the testbench checks
package coefficient_pins;

  localparam int MAX_MACROS = 8;

  int          count = 0;
  string       names[MAX_MACROS];
  bit          enables[MAX_MACROS];
  bit          writes[MAX_MACROS];
  logic [4:0]  addresses[MAX_MACROS];
  logic [45:0] data[MAX_MACROS];

  function automatic int enroll(string name);
    if (count >= MAX_MACROS)
      return -1;
    names[count] = name;
    count++;
    return count - 1;
  endfunction

  function automatic void publish(int index, bit enable, bit write, logic [4:0] address, logic [45:0] word);
    enables[index] = enable;
    writes[index] = write;
    addresses[index] = address;
    data[index] = word;
  endfunction

endpackage

module fakeram_32x46
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 46;
   parameter WORD_DEPTH = 32;
   parameter ADDR_WIDTH = 5;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   import coefficient_pins::*;

   // A write replaces the word, unlike the kit model, which ORs it into the old one.
   // A read in the cycle of a write returns the old word, and rd_out holds while ce_in is low.
   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if (we_in)
            mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end
   end

   // Publish the pins. Read in the active region of the edge, they are the values that the macro samples.
   int pins_index = -1;

   initial
      pins_index = enroll($sformatf("%m"));

   always @(posedge clk)
      if (pins_index >= 0)
         publish(pins_index, ce_in, we_in, addr_in, wd_in);

endmodule
