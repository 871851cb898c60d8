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

  // Radix-4 Booth digits of a 10-bit sample, five digits of {negative, two, one}
  function automatic logic [14:0] booth_digits(input logic [9:0] sample);
    logic [10:0] extended;
    logic [2:0]  bits;
    logic [14:0] digits;

    extended = {sample, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      bits = extended[2 * digit +: 3];
      digits[3 * digit +: 3] = {bits[2], bits == 3'b011 || bits == 3'b100, bits[1] ^ bits[0]};
    end
    return digits;
  endfunction

  // Register the sample as Booth digits
  logic [14:0] digits_re_q;
  logic [14:0] digits_im_q;
  logic [2:0]  sample_lane_q;
  logic        sample_valid_q;

  always_ff @(posedge clk) begin
    if (selecting) begin
      digits_re_q <= booth_digits(lane_sample[19:10]);
      digits_im_q <= booth_digits(lane_sample[9:0]);
      sample_lane_q <= lane_q;
    end
  end

  // One partial-product row of the error, in the same form as the lane's rows
  function automatic logic [22:0] booth_row(input logic [11:0] multiplicand, input logic [2:0] digit,
                                            input logic negate, input int position, input logic lower_negative);
    logic [13:0] multiple;
    logic [13:0] signed_multiple;
    logic [22:0] row;

    multiple = ({14{digit[0]}} & 14'($signed(multiplicand))) | ({14{digit[1]}} & (14'($signed(multiplicand)) << 1));
    signed_multiple = multiple ^ {14{digit[2] ^ negate}};
    row = 23'({!signed_multiple[13], signed_multiple[12:0]}) << (2 * position);
    if (position > 0) begin
      row[2 * position - 2] = lower_negative;
    end
    return row;
  endfunction

  // Sign-extension constant of both products, -2 x (2^13 + 2^15 + ... + 2^21) mod 2^23
  localparam logic [22:0] SIGN_CONSTANT = 23'h2ac000;

  // g = e x conj(x): g_re = e_re x_re + e_im x_im and g_im = e_im x_re - e_re x_im, in carry-save form
  logic [10:0][22:0] rows_re;
  logic [10:0][22:0] rows_im;
  logic              top_negative_re;
  logic              top_negative_im;

  assign top_negative_re = digits_re_q[14];
  assign top_negative_im = digits_im_q[14];

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      rows_re[digit] = booth_row(error_re_q, digits_re_q[3 * digit +: 3], 1'b0, digit,
                                 digit > 0 ? digits_re_q[3 * digit - 1] : 1'b0);
      rows_re[5 + digit] = booth_row(error_im_q, digits_im_q[3 * digit +: 3], 1'b0, digit,
                                     digit > 0 ? digits_im_q[3 * digit - 1] : 1'b0);
      rows_im[digit] = booth_row(error_im_q, digits_re_q[3 * digit +: 3], 1'b0, digit,
                                 digit > 0 ? digits_re_q[3 * digit - 1] : 1'b0);
      rows_im[5 + digit] = booth_row(error_re_q, digits_im_q[3 * digit +: 3], 1'b1, digit,
                                     digit > 0 ? !digits_im_q[3 * digit - 1] : 1'b0);
    end
    rows_re[0][22:14] = SIGN_CONSTANT[22:14];
    rows_im[0][22:14] = SIGN_CONSTANT[22:14];
    rows_re[10] = 23'({top_negative_re && top_negative_im, top_negative_re ^ top_negative_im}) << 8;
    rows_im[10] = 23'({top_negative_re && !top_negative_im, top_negative_re ^ !top_negative_im}) << 8;
  end

  logic [22:0] gradient_re_q;
  logic [22:0] gradient_im_q;
  logic [22:0] gradient_re_carry_q;
  logic [22:0] gradient_im_carry_q;
  logic [2:0]  product_lane_q;
  logic        product_valid_q;

  // Compress the rows of each part
  logic [22:0] compressed_re;
  logic [22:0] compressed_im;
  logic [22:0] compressed_re_carry;
  logic [22:0] compressed_im_carry;

  carry_save_compressor #(
    .WIDTH (23)
  ) u_compressor_re (
    .rows  (rows_re),
    .sum   (compressed_re),
    .carry (compressed_re_carry)
  );

  carry_save_compressor #(
    .WIDTH (23)
  ) u_compressor_im (
    .rows  (rows_im),
    .sum   (compressed_im),
    .carry (compressed_im_carry)
  );

  always_ff @(posedge clk) begin
    if (sample_valid_q) begin
      gradient_re_q <= compressed_re;
      gradient_re_carry_q <= compressed_re_carry;
      gradient_im_q <= compressed_im;
      gradient_im_carry_q <= compressed_im_carry;
      product_lane_q <= sample_lane_q;
    end
  end

  // Resolve the carries
  logic [45:0] gradient_q;
  logic [2:0]  gradient_lane_q;
  logic        gradient_valid_q;

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      gradient_q <= {gradient_re_q + gradient_re_carry_q, gradient_im_q + gradient_im_carry_q};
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
