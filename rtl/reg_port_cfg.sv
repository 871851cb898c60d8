// Register port, configuration side

module reg_port_cfg #(
  parameter int ECHO_LANES = 4,
  parameter int ADJ_LANES = 2
) (
  input  logic        cfg_clk,
  input  logic        reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_q,
  output logic        held_write_q,
  output logic [11:0] held_addr_q,
  output logic [45:0] held_wdata_q,
  input  logic        acknowledge,
  input  logic        ready,
  input  logic [45:0] read_data
);

  localparam int LANES = ECHO_LANES + ADJ_LANES;

  logic        port_request_q;
  logic        port_write_q;
  logic [11:0] port_address_q;
  logic [31:0] port_wdata_q;

  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        port_status_q;

  logic        staged_write_valid_q;
  logic [7:0]  staged_write_word_q;
  logic [22:0] staged_write_data_q;
  logic        staged_read_valid_q;
  logic [7:0]  staged_read_word_q;
  logic [22:0] staged_read_data_q;

  logic        acknowledge_sync;
  logic        ready_sync;

  // Synchronize the core levels
  synchronizer u_acknowledge_sync (
    .clk      (cfg_clk),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer u_ready_sync (
    .clk      (cfg_clk),
    .reset_n  (reset_n),
    .data_in  (ready),
    .data_out (ready_sync)
  );

  // Register the port inputs
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      port_request_q <= 1'b0;
    end
    else begin
      port_request_q <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    port_write_q <= reg_write;
    port_address_q <= reg_addr;
    port_wdata_q <= reg_wdata;
  end

  // Decode the registered access
  logic       is_port_status;
  logic       is_register;
  logic       is_coefficient;
  logic       is_q_half;
  logic [7:0] word_address;
  logic       write_staged_match;
  logic       read_staged_match;

  assign is_port_status = port_address_q == 12'h008;
  assign is_register = port_address_q[11:3] == 9'd0;
  assign is_coefficient = port_address_q[11:9] == 3'b010 && {1'b0, port_address_q[8:6]} < 4'(LANES);
  assign is_q_half = port_address_q[0];
  assign word_address = port_address_q[8:1];
  assign write_staged_match = staged_write_valid_q && staged_write_word_q == word_address;
  assign read_staged_match = staged_read_valid_q && staged_read_word_q == word_address;

  // Sort the access into core, local and refused. A lane at or above LANES holds nothing, so its halves are
  // neither staged nor refused.
  logic core_access;
  logic stage_write;
  logic half_order_error;

  always_comb begin
    core_access = is_register;
    stage_write = 1'b0;
    half_order_error = 1'b0;
    if (is_coefficient) begin
      if (port_write_q && !is_q_half) begin
        stage_write = 1'b1;
      end
      else if (port_write_q) begin
        core_access = write_staged_match;
        half_order_error = !write_staged_match;
      end
      else if (!is_q_half) begin
        core_access = 1'b1;
      end
      else begin
        half_order_error = !read_staged_match;
      end
    end
  end

  // Select the read data of a local access
  logic [31:0] staged_read_extended;
  logic [31:0] local_rdata;

  assign staged_read_extended = {{9{staged_read_data_q[22]}}, staged_read_data_q};

  always_comb begin
    local_rdata = 32'd0;
    if (!port_write_q && is_port_status) begin
      local_rdata = {31'd0, port_status_q};
    end
    else if (!port_write_q && is_coefficient && is_q_half && read_staged_match) begin
      local_rdata = staged_read_extended;
    end
  end

  // Step the handshake
  logic idle;
  logic start;
  logic complete;
  logic release_ack;

  // A new access also waits for the core acknowledge to be seen low. The core holds ready low while it
  // finishes an access, so after a configuration reset a late acknowledge of the old access is never taken
  // for the new one.
  assign idle = !request_q && !reg_ack_q;
  assign start = reset_n && idle && port_request_q && ready_sync && !acknowledge_sync;
  assign complete = request_q && acknowledge_sync;
  assign release_ack = reg_ack_q && !port_request_q;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end
    else if (start && core_access) begin
      request_q <= 1'b1;
    end
    else if (start) begin
      reg_ack_q <= 1'b1;
    end
    else if (complete) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b1;
    end
    else if (release_ack) begin
      reg_ack_q <= 1'b0;
    end
  end

  // Load the held data while no transfer is in flight
  always_ff @(posedge cfg_clk) begin
    if (start && core_access) begin
      held_write_q <= port_write_q;
      held_addr_q <= port_address_q;
      if (is_coefficient) begin
        held_wdata_q <= {staged_write_data_q, port_wdata_q[22:0]};
      end
      else begin
        held_wdata_q <= {14'd0, port_wdata_q};
      end
    end
  end

  // Format the read data
  logic held_is_coefficient;
  assign held_is_coefficient = held_addr_q[11:9] == 3'b010;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      reg_rdata_q <= 32'd0;
    end
    else if (start && !core_access) begin
      reg_rdata_q <= local_rdata;
    end
    else if (complete && held_write_q) begin
      reg_rdata_q <= 32'd0;
    end
    else if (complete && held_is_coefficient) begin
      reg_rdata_q <= {{9{read_data[45]}}, read_data[45:23]};
    end
    else if (complete) begin
      reg_rdata_q <= read_data[31:0];
    end
  end

  // Stage the I half of a write
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      staged_write_valid_q <= 1'b0;
    end
    else if (start && stage_write) begin
      staged_write_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start && stage_write) begin
      staged_write_word_q <= word_address;
      staged_write_data_q <= port_wdata_q[22:0];
    end
  end

  // Stage the Q half of an I-half read
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      staged_read_valid_q <= 1'b0;
    end
    else if (complete && held_is_coefficient && !held_write_q) begin
      staged_read_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (complete && held_is_coefficient && !held_write_q) begin
      staged_read_word_q <= held_addr_q[8:1];
      staged_read_data_q <= read_data[22:0];
    end
  end

  // Set and clear the half-order error
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      port_status_q <= 1'b0;
    end
    else if (start && half_order_error) begin
      port_status_q <= 1'b1;
    end
    else if (start && is_port_status && port_write_q && port_wdata_q[0]) begin
      port_status_q <= 1'b0;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

endmodule
