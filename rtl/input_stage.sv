// Input stage and frame control

module input_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        ref_echo_valid,
  input  logic [9:0]  ref_echo_i,
  input  logic [9:0]  ref_echo_q,
  input  logic        ref_adj_valid,
  input  logic [9:0]  ref_adj_i,
  input  logic [9:0]  ref_adj_q,
  input  logic [1:0]  active_set,
  input  logic [3:0]  echo_step,
  input  logic [3:0]  adj_step,
  input  logic        echo_step_enable,
  input  logic        adj_step_enable,
  output logic        initializing,
  output logic [7:0]  init_address,
  output logic        core_ready,
  output logic        rx_early,
  output logic        ref_echo_early,
  output logic        ref_adj_early,
  output logic        echo_sample_valid,
  output logic [19:0] echo_sample,
  output logic        adj_sample_valid,
  output logic [19:0] adj_sample,
  output logic        frame_start,
  output logic [4:0]  frame_first_word,
  output logic [3:0]  frame_tap,
  output logic [4:0]  frame_base,
  output logic        frame_echo_update,
  output logic        frame_adj_update,
  output logic [3:0]  frame_echo_step,
  output logic [3:0]  frame_adj_step,
  output logic        engine_start,
  output logic        received_load,
  output logic [23:0] received,
  output logic        sum_ready
);

  localparam int STREAMS = 3;
  localparam int RX = 0;
  localparam int ECHO = 1;
  localparam int ADJ = 2;

  // Initialization sequence, one macro word a cycle for 256 cycles
  logic       initializing_q;
  logic [7:0] init_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      initializing_q <= 1'b1;
      init_address_q <= 8'd0;
    end
    else if (initializing_q) begin
      init_address_q <= init_address_q + 8'd1;
      if (init_address_q == 8'd255) begin
        initializing_q <= 1'b0;
      end
    end
  end

  assign initializing = initializing_q;
  assign init_address = init_address_q;
  assign core_ready = reset_n && !initializing_q;

  // Input registers at the west pins
  logic [STREAMS-1:0] valid_q;
  logic [23:0]        rx_data_q;
  logic [19:0]        echo_data_q;
  logic [19:0]        adj_data_q;

  always_ff @(posedge clk) begin
    valid_q <= {ref_adj_valid, ref_echo_valid, rx_valid};
    rx_data_q <= {rx_i, rx_q};
    echo_data_q <= {ref_echo_i, ref_echo_q};
    adj_data_q <= {ref_adj_i, ref_adj_q};
  end

  // Early-valid check. gap_q counts the edges since the last accepted valid and stops at 11, where a new valid is
  // accepted.
  logic [3:0]         gap_q [STREAMS];
  logic [STREAMS-1:0] accepted;
  logic [STREAMS-1:0] early;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      accepted[stream] = valid_q[stream] && core_ready && gap_q[stream] == 4'd11;
      early[stream] = valid_q[stream] && core_ready && gap_q[stream] != 4'd11;
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!core_ready) begin
        gap_q[stream] <= 4'd11;
      end
      else if (accepted[stream]) begin
        gap_q[stream] <= 4'd1;
      end
      else if (gap_q[stream] != 4'd11) begin
        gap_q[stream] <= gap_q[stream] + 4'd1;
      end
    end
  end

  assign rx_early = early[RX];
  assign ref_echo_early = early[ECHO];
  assign ref_adj_early = early[ADJ];
  assign echo_sample_valid = accepted[ECHO];
  assign echo_sample = echo_data_q;
  assign adj_sample_valid = accepted[ADJ];
  assign adj_sample = adj_data_q;

  // Frame start and frame number. tap_q is m mod 10 and count_q is min(m, 2) for the next frame m.
  logic [3:0] tap_q;
  logic [1:0] count_q;
  logic [4:0] set_base;

  assign frame_start = accepted[RX];
  assign set_base = 5'(active_set) * 5'd10;
  assign frame_first_word = set_base + 5'(tap_q);
  assign frame_tap = tap_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_q <= 4'd0;
      count_q <= 2'd0;
    end
    else if (frame_start) begin
      tap_q <= tap_q == 4'd9 ? 4'd0 : tap_q + 4'd1;
      if (count_q != 2'd2) begin
        count_q <= count_q + 2'd1;
      end
    end
  end

  // Sample the control registers at the frame start
  logic [4:0] frame_base_q;
  logic       frame_echo_update_q;
  logic       frame_adj_update_q;
  logic [3:0] frame_echo_step_q;
  logic [3:0] frame_adj_step_q;
  logic       frame_terms_q;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_base_q <= set_base;
      frame_echo_update_q <= count_q == 2'd2 && echo_step_enable;
      frame_adj_update_q <= count_q == 2'd2 && adj_step_enable;
      frame_echo_step_q <= echo_step;
      frame_adj_step_q <= adj_step;
      frame_terms_q <= count_q != 2'd0;
    end
  end

  assign frame_base = frame_base_q;
  assign frame_echo_update = frame_echo_update_q;
  assign frame_adj_update = frame_adj_update_q;
  assign frame_echo_step = frame_echo_step_q;
  assign frame_adj_step = frame_adj_step_q;

  // Frame age: bit k is high in the cycle after edge E(k+1)
  logic [13:0] frame_age_q;

  always_ff @(posedge clk) begin
    if (!core_ready) begin
      frame_age_q <= 14'd0;
    end
    else begin
      frame_age_q <= {frame_age_q[12:0], frame_start};
    end
  end

  // Terms for frame m + 1 are formed from E8 of frame m, so only when m is at least 1
  assign engine_start = frame_age_q[6] && frame_terms_q;
  assign received_load = frame_age_q[6];
  assign sum_ready = frame_age_q[13];

  // Received sample, forwarded toward the east band
  logic [23:0] received_q;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      received_q <= rx_data_q;
    end
  end

  assign received = received_q;

endmodule
