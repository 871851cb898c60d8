// Four-state reset testbench
`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CLK_HALF = 0.443892;
  localparam real CFG_CLK_HALF = 10.0;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int INIT_CYCLES = 256;

  // Two synchronizer stages and a margin of 16 cycles after the initialization
  localparam int SETTLE_CYCLES = 2 + INIT_CYCLES + 16;
  localparam int WINDOW_CYCLES = 1024;

  logic        clk;
  logic        rst_n;
  logic        rx_valid;
  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic        ref_echo_valid;
  logic [9:0]  ref_echo_i;
  logic [9:0]  ref_echo_q;
  logic        ref_adj_valid;
  logic [9:0]  ref_adj_i;
  logic [9:0]  ref_adj_q;
  wire         out_valid;
  wire  [11:0] out_i;
  wire  [11:0] out_q;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  guastalla_ec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .ref_echo_valid (ref_echo_valid),
    .ref_echo_i     (ref_echo_i),
    .ref_echo_q     (ref_echo_q),
    .ref_adj_valid  (ref_adj_valid),
    .ref_adj_i      (ref_adj_i),
    .ref_adj_q      (ref_adj_q),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks from time zero
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #(CFG_CLK_HALF) cfg_clk = ~cfg_clk;
  end

  // Unknown outputs, by time and inside the window
  bit checking;
  realtime release_time;
  realtime last_unknown [0:5];
  int window_unknown [0:5];
  string output_name [0:5] = '{"out_valid", "reg_ack", "out_i", "out_q", "reg_rdata", "scan_out"};
  logic [31:0] output_value [0:5];

  always_comb begin
    output_value[0] = {31'd0, out_valid};
    output_value[1] = {31'd0, reg_ack};
    output_value[2] = {20'd0, out_i};
    output_value[3] = {20'd0, out_q};
    output_value[4] = reg_rdata;
    output_value[5] = {24'd0, scan_out};
  end

  task automatic sample(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      if ($isunknown(output_value[index])) begin
        last_unknown[index] = $realtime;
        if (checking) begin
          window_unknown[index]++;
        end
      end
    end
  endtask

  // Sample clk outputs mid-cycle on clk and the register port mid-cycle on cfg_clk
  always @(negedge clk) begin
    sample(0, 0);
    sample(2, 3);
    sample(5, 5);
  end

  always @(negedge cfg_clk) begin
    sample(1, 1);
    sample(4, 4);
  end

  function automatic int unknown_bits(input logic [31:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int unknown_control;
    int unknown_data;

    // Start from unknown state with idle inputs and both resets asserted
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_i = 12'd0;
    rx_q = 12'd0;
    ref_echo_valid = 1'b0;
    ref_echo_i = 10'd0;
    ref_echo_q = 10'd0;
    ref_adj_valid = 1'b0;
    ref_adj_i = 10'd0;
    ref_adj_q = 10'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    checking = 1'b0;
    for (int index = 0; index <= 5; index++) begin
      last_unknown[index] = -1.0;
      window_unknown[index] = 0;
    end
    $display("reset_sim: both resets asserted, clocks running, state unknown");

    // Release both resets away from any clock edge
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #3.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_time = $realtime;
    $display("reset_sim: resets released at %0.3f ns", release_time);

    // Wait out the synchronizers and the initialization
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("reset_sim: initialization over at %0.3f ns, watching %0d clk cycles", $realtime, WINDOW_CYCLES);
    checking = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk);
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    #1;
    checking = 1'b0;

    // Report every output
    unknown_control = 0;
    unknown_data = 0;
    for (int index = 0; index <= 5; index++) begin
      string kind;
      string known;
      kind = index < 2 ? "control" : "data";
      if (last_unknown[index] < 0.0) begin
        known = "known from the start";
      end
      else if (last_unknown[index] < release_time) begin
        known = $sformatf("known %0.3f ns before release", release_time - last_unknown[index]);
      end
      else begin
        known = $sformatf("last unknown %0.3f ns after release", last_unknown[index] - release_time);
      end
      $display("reset_sim: %-7s %-9s %s, unknown samples in window %0d, unknown bits at end %0d", kind,
               output_name[index], known, window_unknown[index], unknown_bits(output_value[index]));
      if (window_unknown[index] > 0) begin
        if (index < 2) begin
          unknown_control++;
        end
        else begin
          unknown_data++;
        end
      end
    end
    $display("FIGURE reset_unknown_control %0d", unknown_control);
    $display("FIGURE reset_unknown_data %0d", unknown_data);
    $display("RESULT %s", unknown_control == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
