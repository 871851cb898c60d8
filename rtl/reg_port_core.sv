// Register port, core side

module reg_port_core #(
  parameter int ECHO_LANES = 4,
  parameter int ADJ_LANES = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_ready,
  input  logic        request,
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [45:0] held_wdata,
  output logic        acknowledge_q,
  output logic        ready_q,
  output logic [45:0] read_data_q,
  output logic [1:0]  active_set,
  output logic [8:0]  echo_delay,
  output logic [8:0]  adj_delay,
  output logic [3:0]  echo_step,
  output logic [3:0]  adj_step,
  output logic        echo_step_enable,
  output logic        adj_step_enable,
  output logic        coef_request,
  output logic        coef_write,
  output logic [2:0]  coef_lane,
  output logic [4:0]  coef_word,
  output logic [45:0] coef_wdata,
  input  logic        coef_done,
  input  logic [45:0] coef_rdata,
  input  logic        rx_early,
  input  logic        ref_echo_early,
  input  logic        ref_adj_early,
  input  logic        update_dropped
);

  localparam int LANES = ECHO_LANES + ADJ_LANES;
  localparam logic [31:0] ID_VALUE = 32'h4745_0000 + 32'(16 * ECHO_LANES + ADJ_LANES);

  // Synchronize the request
  logic request_sync;

  synchronizer u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Track the access steps
  logic decode_q;
  logic coef_request_q;
  logic idle;
  logic start;

  assign idle = !decode_q && !coef_request_q && !acknowledge_q;
  assign start = reset_n && core_ready && request_sync && idle;

  // Capture the held data under the synchronized request
  logic        access_write_q;
  logic [11:0] access_address_q;
  logic [45:0] access_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_write_q <= 1'b0;
      access_address_q <= 12'd0;
    end
    else if (start) begin
      access_write_q <= held_write;
      access_address_q <= held_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_wdata_q <= held_wdata;
    end
  end

  // Decode the captured access
  logic       is_register;
  logic       is_lane;
  logic [2:0] register_index;
  logic       register_write;

  assign is_register = access_address_q[11:3] == 9'd0;
  assign is_lane = access_address_q[11:9] == 3'b010 && {1'b0, access_address_q[8:6]} < 4'(LANES);
  assign register_index = access_address_q[2:0];
  assign register_write = decode_q && access_write_q && is_register;

  // Sequence the access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_q <= 1'b0;
      coef_request_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end
    else if (start) begin
      decode_q <= 1'b1;
    end
    else if (decode_q && is_lane) begin
      decode_q <= 1'b0;
      coef_request_q <= 1'b1;
    end
    else if (decode_q) begin
      decode_q <= 1'b0;
      acknowledge_q <= 1'b1;
    end
    else if (coef_request_q && coef_done) begin
      coef_request_q <= 1'b0;
      acknowledge_q <= 1'b1;
    end
    else if (acknowledge_q && !request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // Hold ready low while an access is in flight. After a configuration reset the cfg_clk side then cannot
  // start a new request while the core is still finishing the old one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= core_ready && idle && !start;
    end
  end

  // Write the control registers
  logic [1:0] active_set_q;
  logic [8:0] echo_delay_q;
  logic [8:0] adj_delay_q;
  logic [3:0] echo_step_q;
  logic [3:0] adj_step_q;
  logic       echo_step_enable_q;
  logic       adj_step_enable_q;
  logic [8:0] delay_clamped;

  assign delay_clamped = access_wdata_q[8:0] > 9'd256 ? 9'd256 : access_wdata_q[8:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_set_q <= 2'd0;
      echo_delay_q <= 9'd0;
      adj_delay_q <= 9'd0;
      echo_step_q <= 4'd0;
      adj_step_q <= 4'd0;
      echo_step_enable_q <= 1'b0;
      adj_step_enable_q <= 1'b0;
    end
    else if (register_write) begin
      case (register_index)
        3'd1: begin
          if (access_wdata_q[1:0] != 2'd3) begin
            active_set_q <= access_wdata_q[1:0];
          end
        end
        3'd2: begin
          echo_delay_q <= delay_clamped;
        end
        3'd3: begin
          adj_delay_q <= delay_clamped;
        end
        3'd4: begin
          echo_step_q <= access_wdata_q[3:0];
          echo_step_enable_q <= access_wdata_q[8];
        end
        3'd5: begin
          adj_step_q <= access_wdata_q[3:0];
          adj_step_enable_q <= access_wdata_q[8];
        end
        default: begin
        end
      endcase
    end
  end

  // Collect the early-valid bits
  logic [2:0] status_q;
  logic [2:0] status_clear;
  logic [2:0] status_set;

  assign status_clear = register_write && register_index == 3'd6 ? access_wdata_q[2:0] : 3'd0;
  assign status_set = {ref_adj_early, ref_echo_early, rx_early};

  // An event in the cycle of a clearing write stays set, so no event is lost.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_q <= 3'd0;
    end
    else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Count dropped updates
  logic [15:0] dropped_q;
  logic        dropped_clear;

  assign dropped_clear = register_write && register_index == 3'd7;

  // A drop in the cycle of the clearing write is counted after the clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_q <= 16'd0;
    end
    else if (dropped_clear) begin
      dropped_q <= {15'd0, update_dropped};
    end
    else if (update_dropped && dropped_q != 16'hffff) begin
      dropped_q <= dropped_q + 16'd1;
    end
  end

  // Select the register read value
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = 32'd0;
    if (is_register) begin
      case (register_index)
        3'd0: register_rdata = ID_VALUE;
        3'd1: register_rdata = {30'd0, active_set_q};
        3'd2: register_rdata = {23'd0, echo_delay_q};
        3'd3: register_rdata = {23'd0, adj_delay_q};
        3'd4: register_rdata = {23'd0, echo_step_enable_q, 4'd0, echo_step_q};
        3'd5: register_rdata = {23'd0, adj_step_enable_q, 4'd0, adj_step_q};
        3'd6: register_rdata = {29'd0, status_q};
        default: register_rdata = {16'd0, dropped_q};
      endcase
    end
  end

  // Load the read data as the acknowledge rises
  always_ff @(posedge clk) begin
    if (decode_q && !is_lane) begin
      read_data_q <= {14'd0, register_rdata};
    end
    else if (coef_request_q && coef_done) begin
      read_data_q <= coef_rdata;
    end
  end

  assign active_set = active_set_q;
  assign echo_delay = echo_delay_q;
  assign adj_delay = adj_delay_q;
  assign echo_step = echo_step_q;
  assign adj_step = adj_step_q;
  assign echo_step_enable = echo_step_enable_q;
  assign adj_step_enable = adj_step_enable_q;

  assign coef_request = coef_request_q;
  assign coef_write = access_write_q;
  assign coef_lane = access_address_q[8:6];
  assign coef_word = access_address_q[5:1];
  assign coef_wdata = access_wdata_q;

endmodule
