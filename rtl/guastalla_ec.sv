// Guastalla-EC top

module guastalla_ec #(
  parameter int ECHO_LANES = 4,
  parameter int ADJ_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        ref_echo_valid,
  input  logic [9:0]  ref_echo_i,
  input  logic [9:0]  ref_echo_q,
  input  logic        ref_adj_valid,
  input  logic [9:0]  ref_adj_i,
  input  logic [9:0]  ref_adj_q,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LANES = ECHO_LANES + ADJ_LANES;

  // Scan chains are stitched by scan insertion
  assign scan_out = 8'd0;

  // Reset synchronizers
  logic core_reset_n;
  logic cfg_reset_n;

  reset_sync u_reset_core (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_reset_n)
  );

  reset_sync u_reset_cfg (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (cfg_reset_n)
  );

  // Register port
  logic        request_q;
  logic        held_write_q;
  logic [11:0] held_addr_q;
  logic [45:0] held_wdata_q;
  logic        acknowledge_q;
  logic        ready_q;
  logic [45:0] read_data_q;

  reg_port_cfg #(
    .ECHO_LANES (ECHO_LANES),
    .ADJ_LANES  (ADJ_LANES)
  ) u_reg_port_cfg (
    .cfg_clk      (cfg_clk),
    .reset_n      (cfg_reset_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request_q    (request_q),
    .held_write_q (held_write_q),
    .held_addr_q  (held_addr_q),
    .held_wdata_q (held_wdata_q),
    .acknowledge  (acknowledge_q),
    .ready        (ready_q),
    .read_data    (read_data_q)
  );

  logic        core_ready;
  logic [1:0]  active_set;
  logic [8:0]  echo_delay;
  logic [8:0]  adj_delay;
  logic [3:0]  echo_step;
  logic [3:0]  adj_step;
  logic        echo_step_enable;
  logic        adj_step_enable;
  logic        coef_request;
  logic        coef_write;
  logic [2:0]  coef_lane;
  logic [4:0]  coef_word;
  logic [45:0] coef_wdata;
  logic        coef_done;
  logic [45:0] coef_rdata;
  logic        rx_early;
  logic        ref_echo_early;
  logic        ref_adj_early;
  logic        update_dropped;

  reg_port_core #(
    .ECHO_LANES (ECHO_LANES),
    .ADJ_LANES  (ADJ_LANES)
  ) u_reg_port_core (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .core_ready       (core_ready),
    .request          (request_q),
    .held_write       (held_write_q),
    .held_addr        (held_addr_q),
    .held_wdata       (held_wdata_q),
    .acknowledge_q    (acknowledge_q),
    .ready_q          (ready_q),
    .read_data_q      (read_data_q),
    .active_set       (active_set),
    .echo_delay       (echo_delay),
    .adj_delay        (adj_delay),
    .echo_step        (echo_step),
    .adj_step         (adj_step),
    .echo_step_enable (echo_step_enable),
    .adj_step_enable  (adj_step_enable),
    .coef_request     (coef_request),
    .coef_write       (coef_write),
    .coef_lane        (coef_lane),
    .coef_word        (coef_word),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_rdata       (coef_rdata),
    .rx_early         (rx_early),
    .ref_echo_early   (ref_echo_early),
    .ref_adj_early    (ref_adj_early),
    .update_dropped   (update_dropped)
  );

  // Input stage
  logic        initializing;
  logic [7:0]  init_address;
  logic        echo_sample_valid;
  logic [19:0] echo_sample;
  logic        adj_sample_valid;
  logic [19:0] adj_sample;
  logic        frame_start;
  logic [4:0]  frame_first_word;
  logic [3:0]  frame_tap;
  logic [4:0]  frame_base;
  logic        frame_echo_update;
  logic        frame_adj_update;
  logic [3:0]  frame_echo_step;
  logic [3:0]  frame_adj_step;
  logic        engine_start;
  logic        received_load;
  logic [23:0] received;
  logic        sum_ready;

  input_stage u_input_stage (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .rx_valid          (rx_valid),
    .rx_i              (rx_i),
    .rx_q              (rx_q),
    .ref_echo_valid    (ref_echo_valid),
    .ref_echo_i        (ref_echo_i),
    .ref_echo_q        (ref_echo_q),
    .ref_adj_valid     (ref_adj_valid),
    .ref_adj_i         (ref_adj_i),
    .ref_adj_q         (ref_adj_q),
    .active_set        (active_set),
    .echo_step         (echo_step),
    .adj_step          (adj_step),
    .echo_step_enable  (echo_step_enable),
    .adj_step_enable   (adj_step_enable),
    .initializing      (initializing),
    .init_address      (init_address),
    .core_ready        (core_ready),
    .rx_early          (rx_early),
    .ref_echo_early    (ref_echo_early),
    .ref_adj_early     (ref_adj_early),
    .echo_sample_valid (echo_sample_valid),
    .echo_sample       (echo_sample),
    .adj_sample_valid  (adj_sample_valid),
    .adj_sample        (adj_sample),
    .frame_start       (frame_start),
    .frame_first_word  (frame_first_word),
    .frame_tap         (frame_tap),
    .frame_base        (frame_base),
    .frame_echo_update (frame_echo_update),
    .frame_adj_update  (frame_adj_update),
    .frame_echo_step   (frame_echo_step),
    .frame_adj_step    (frame_adj_step),
    .engine_start      (engine_start),
    .received_load     (received_load),
    .received          (received),
    .sum_ready         (sum_ready)
  );

  // Reference histories
  logic [19:0] echo_selected;
  logic [19:0] adj_selected;

  history u_history_echo (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .initializing (initializing),
    .init_address (init_address),
    .sample_valid (echo_sample_valid),
    .sample       (echo_sample),
    .frame_start  (frame_start),
    .delay        (echo_delay),
    .selected     (echo_selected)
  );

  history u_history_adj (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .initializing (initializing),
    .init_address (init_address),
    .sample_valid (adj_sample_valid),
    .sample       (adj_sample),
    .frame_start  (frame_start),
    .delay        (adj_delay),
    .selected     (adj_selected)
  );

  // Lanes, echo first. Each delay line runs through its lanes as one chain.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][19:0] lane_shift_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][30:0] lane_accumulator_re;
  logic [LANES-1:0][30:0] lane_accumulator_im;
  logic [LANES-1:0][19:0] lane_update_sample;
  logic [LANES-1:0]       lane_coef_done;
  logic [LANES-1:0][45:0] lane_coef_rdata;
  logic [LANES-1:0]       lane_update_dropped;
  logic                   term_valid;
  logic [2:0]             term_lane;
  logic [45:0]            term;

  for (genvar index = 0; index < LANES; index++) begin : gen_lane
    localparam bit ECHO = index < ECHO_LANES;

    logic [19:0] shift_in;

    if (index == 0) begin : gen_echo_head
      assign shift_in = echo_selected;
    end
    else if (index == ECHO_LANES) begin : gen_adj_head
      assign shift_in = adj_selected;
    end
    else begin : gen_chain
      assign shift_in = lane_shift_out[index - 1];
    end

    lane #(
      .LANE_INDEX (index)
    ) u_lane (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .scan_en          (scan_en),
      .initializing     (initializing),
      .init_address     (init_address),
      .frame_start      (frame_start),
      .frame_first_word (frame_first_word),
      .frame_tap        (frame_tap),
      .frame_base       (frame_base),
      .frame_update     (ECHO ? frame_echo_update : frame_adj_update),
      .frame_step       (ECHO ? frame_echo_step : frame_adj_step),
      .shift_in         (shift_in),
      .shift_out        (lane_shift_out[index]),
      .accumulator_re   (lane_accumulator_re[index]),
      .accumulator_im   (lane_accumulator_im[index]),
      .update_sample    (lane_update_sample[index]),
      .term_valid       (term_valid),
      .term_lane        (term_lane),
      .term             (term),
      .coef_request     (coef_request),
      .coef_write       (coef_write),
      .coef_lane        (coef_lane),
      .coef_word        (coef_word),
      .coef_wdata       (coef_wdata),
      .coef_done        (lane_coef_done[index]),
      .coef_rdata       (lane_coef_rdata[index]),
      .update_dropped   (lane_update_dropped[index])
    );
  end

  // Coefficient access returns from the addressed lane
  always_comb begin
    coef_rdata = 46'd0;
    for (int index = 0; index < LANES; index++) begin
      coef_rdata = coef_rdata | (lane_coef_rdata[index] & {46{lane_coef_done[index]}});
    end
  end

  assign coef_done = |lane_coef_done;
  assign update_dropped = |lane_update_dropped;

  // Update engine
  update_engine #(
    .LANES (LANES)
  ) u_update_engine (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .start      (engine_start),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .samples    (lane_update_sample),
    .term_valid (term_valid),
    .term_lane  (term_lane),
    .term       (term)
  );

  // Reduction and output
  reduction #(
    .LANES (LANES)
  ) u_reduction (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .received_load   (received_load),
    .received        (received),
    .sum_ready       (sum_ready),
    .accumulators_re (lane_accumulator_re),
    .accumulators_im (lane_accumulator_im),
    .out_valid       (out_valid),
    .out_i           (out_i),
    .out_q           (out_q)
  );

endmodule
