// LMS update engine

module update_engine #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   start,
  input  logic                   out_valid,
  input  logic [11:0]            out_i,
  input  logic [11:0]            out_q,
  input  logic [LANES-1:0][19:0] samples,
  output logic                   term_valid,
  output logic [2:0]             term_lane,
  output logic [45:0]            term
);

  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);

  // Error e = y(m - 1), kept until the terms of frame m + 1 are formed
  logic signed [11:0] error_re_q;
  logic signed [11:0] error_im_q;

  always_ff @(posedge clk) begin
    if (out_valid) begin
      error_re_q <= out_i;
      error_im_q <= out_q;
    end
  end

  // Step through the lanes, one a cycle
  logic       active_q;
  logic [2:0] lane_q;
  logic       selecting;
  logic       last;

  assign selecting = start || active_q;
  assign last = lane_q == LAST_LANE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      lane_q <= 3'd0;
    end
    else if (selecting) begin
      active_q <= !last;
      lane_q <= last ? 3'd0 : lane_q + 3'd1;
    end
  end

  // Select the lane's slot-2 sample of frame m - 1
  logic [19:0] lane_sample;

  always_comb begin
    lane_sample = 20'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_q == 3'(lane)) begin
        lane_sample = samples[lane];
      end
    end
  end

  logic [19:0] sample_q;
  logic [2:0]  sample_lane_q;
  logic        sample_valid_q;

  always_ff @(posedge clk) begin
    if (selecting) begin
      sample_q <= lane_sample;
      sample_lane_q <= lane_q;
    end
  end

  // Products e x conj(x), one cycle for the four 12x10 products and one for their sums
  logic signed [9:0]  sample_re;
  logic signed [9:0]  sample_im;
  logic signed [21:0] product_re_re_q;
  logic signed [21:0] product_im_im_q;
  logic signed [21:0] product_im_re_q;
  logic signed [21:0] product_re_im_q;
  logic [2:0]         product_lane_q;
  logic               product_valid_q;

  assign sample_re = sample_q[19:10];
  assign sample_im = sample_q[9:0];

  always_ff @(posedge clk) begin
    if (sample_valid_q) begin
      product_re_re_q <= error_re_q * sample_re;
      product_im_im_q <= error_im_q * sample_im;
      product_im_re_q <= error_im_q * sample_re;
      product_re_im_q <= error_re_q * sample_im;
      product_lane_q <= sample_lane_q;
    end
  end

  logic [45:0] gradient_q;
  logic [2:0]  gradient_lane_q;
  logic        gradient_valid_q;
  logic signed [22:0] gradient_re;
  logic signed [22:0] gradient_im;

  assign gradient_re = 23'(product_re_re_q) + 23'(product_im_im_q);
  assign gradient_im = 23'(product_im_re_q) - 23'(product_re_im_q);

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      gradient_q <= {gradient_re, gradient_im};
      gradient_lane_q <= product_lane_q;
    end
  end

  // Repeater toward the lanes. It costs no latency because lane 0 receives at E12 and the last lane at E8 of the
  // next frame, inside the window between the old term's use at E11 and the new term's use at E10. The pass
  // starts at E8, when y(m - 1) has just reached error_q in back-to-back traffic.
  logic [45:0] term_q;
  logic [2:0]  term_lane_q;
  logic        term_valid_q;

  always_ff @(posedge clk) begin
    if (gradient_valid_q) begin
      term_q <= gradient_q;
      term_lane_q <= gradient_lane_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      gradient_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
    end
    else begin
      sample_valid_q <= selecting;
      product_valid_q <= sample_valid_q;
      gradient_valid_q <= product_valid_q;
      term_valid_q <= gradient_valid_q;
    end
  end

  assign term_valid = term_valid_q;
  assign term_lane = term_lane_q;
  assign term = term_q;

  // A new frame's start never meets a pass that is still running
  always_ff @(posedge clk) begin
    if (reset_n && start) begin
      assert (!active_q);
    end
  end

endmodule
