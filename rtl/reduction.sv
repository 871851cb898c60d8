// Lane reduction and output

module reduction #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   received_load,
  input  logic [23:0]            received,
  input  logic                   sum_ready,
  input  logic [LANES-1:0][30:0] accumulators_re,
  input  logic [LANES-1:0][30:0] accumulators_im,
  output logic                   out_valid,
  output logic [11:0]            out_i,
  output logic [11:0]            out_q
);

  localparam int LOWER_LANES = (LANES + 1) / 2;

  // Hold the received sample from E8 to E17
  logic signed [11:0] received_re_q;
  logic signed [11:0] received_im_q;

  always_ff @(posedge clk) begin
    if (received_load) begin
      received_re_q <= received[23:12];
      received_im_q <= received[11:0];
    end
  end

  // Stage 1 at E15: two partial sums of up to four lanes each
  logic signed [32:0] lower_re;
  logic signed [32:0] lower_im;
  logic signed [32:0] upper_re;
  logic signed [32:0] upper_im;

  always_comb begin
    lower_re = 33'sd0;
    lower_im = 33'sd0;
    upper_re = 33'sd0;
    upper_im = 33'sd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < LOWER_LANES) begin
        lower_re = lower_re + 33'($signed(accumulators_re[lane]));
        lower_im = lower_im + 33'($signed(accumulators_im[lane]));
      end
      else begin
        upper_re = upper_re + 33'($signed(accumulators_re[lane]));
        upper_im = upper_im + 33'($signed(accumulators_im[lane]));
      end
    end
  end

  logic signed [32:0] lower_re_q;
  logic signed [32:0] lower_im_q;
  logic signed [32:0] upper_re_q;
  logic signed [32:0] upper_im_q;

  always_ff @(posedge clk) begin
    lower_re_q <= lower_re;
    lower_im_q <= lower_im;
    upper_re_q <= upper_re;
    upper_im_q <= upper_im;
  end

  // Stage 2 at E16: estimate s
  logic signed [33:0] estimate_re_q;
  logic signed [33:0] estimate_im_q;

  always_ff @(posedge clk) begin
    estimate_re_q <= 34'(lower_re_q) + 34'(upper_re_q);
    estimate_im_q <= 34'(lower_im_q) + 34'(upper_im_q);
  end

  // E17: d + 2^12 = r * 2^13 + 2^12 - s, then floor division by 2^13
  logic signed [21:0] rounded_re;
  logic signed [21:0] rounded_im;
  logic signed [21:0] rounded_re_q;
  logic signed [21:0] rounded_im_q;

  assign rounded_re = 22'((35'($signed({received_re_q, 13'h1000})) - 35'(estimate_re_q)) >>> 13);
  assign rounded_im = 22'((35'($signed({received_im_q, 13'h1000})) - 35'(estimate_im_q)) >>> 13);

  always_ff @(posedge clk) begin
    rounded_re_q <= rounded_re;
    rounded_im_q <= rounded_im;
  end

  // E18: saturate to 12 bits into the output registers
  logic [11:0] saturated_re;
  logic [11:0] saturated_im;

  assign saturated_re = rounded_re_q > 22'sd2047 ? 12'h7ff : rounded_re_q < -22'sd2048 ? 12'h800 : rounded_re_q[11:0];
  assign saturated_im = rounded_im_q > 22'sd2047 ? 12'h7ff : rounded_im_q < -22'sd2048 ? 12'h800 : rounded_im_q[11:0];

  // Valid through the stages
  logic [2:0] stage_valid_q;
  logic       out_valid_q;
  logic [11:0] out_i_q;
  logic [11:0] out_q_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 3'd0;
      out_valid_q <= 1'b0;
    end
    else begin
      stage_valid_q <= {stage_valid_q[1:0], sum_ready};
      out_valid_q <= stage_valid_q[2];
    end
  end

  // Outputs hold between samples and are 0 after a core reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_i_q <= 12'd0;
      out_q_q <= 12'd0;
    end
    else if (stage_valid_q[2]) begin
      out_i_q <= saturated_re;
      out_q_q <= saturated_im;
    end
  end

  assign out_valid = out_valid_q;
  assign out_i = out_i_q;
  assign out_q = out_q_q;

endmodule
