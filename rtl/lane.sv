// Filter lane

module lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        initializing,
  input  logic [7:0]  init_address,
  input  logic        frame_start,
  input  logic [4:0]  frame_first_word,
  input  logic [3:0]  frame_tap,
  input  logic [4:0]  frame_base,
  input  logic        frame_update,
  input  logic [3:0]  frame_step,
  input  logic [19:0] shift_in,
  output logic [19:0] shift_out,
  output logic [30:0] accumulator_re,
  output logic [30:0] accumulator_im,
  output logic [19:0] update_sample,
  input  logic        term_valid,
  input  logic [2:0]  term_lane,
  input  logic [45:0] term,
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [2:0]  coef_lane,
  input  logic [4:0]  coef_word,
  input  logic [45:0] coef_wdata,
  output logic        coef_done,
  output logic [45:0] coef_rdata,
  output logic        update_dropped
);

  localparam int TAPS = 10;
  localparam logic [2:0] INDEX = 3'(LANE_INDEX);

  logic clear;

  assign clear = !reset_n || initializing;

  // Frame phase, 1 to 13 after the edges E1 to E13
  logic [3:0] phase_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      phase_q <= 4'd0;
    end
    else if (frame_start) begin
      phase_q <= 4'd1;
    end
    else if (phase_q == 4'd13) begin
      phase_q <= 4'd0;
    end
    else if (phase_q != 4'd0) begin
      phase_q <= phase_q + 4'd1;
    end
  end

  logic read_slot;
  logic spare_slot;
  logic idle_slot;

  assign read_slot = phase_q >= 4'd1 && phase_q <= 4'd9;
  assign spare_slot = phase_q == 4'd10;
  assign idle_slot = !frame_start && (phase_q == 4'd0 || phase_q >= 4'd11);

  // Port and update arbitration
  logic port_served_q;
  logic port_pending;
  logic port_issue;
  logic update_issue;

  assign port_pending = coef_request && coef_lane == INDEX && !port_served_q;
  assign port_issue = port_pending && (spare_slot || idle_slot);
  assign update_issue = spare_slot && frame_update && !port_pending;
  assign update_dropped = spare_slot && frame_update && port_pending;

  // The request stays high for a few cycles after coef_done, so the lane serves it once and waits for it to
  // fall before it takes another.
  always_ff @(posedge clk) begin
    if (clear) begin
      port_served_q <= 1'b0;
    end
    else if (port_issue) begin
      port_served_q <= 1'b1;
    end
    else if (!coef_request) begin
      port_served_q <= 1'b0;
    end
  end

  // Port access steps: pins, macro edge, read capture
  logic port_issued_q;
  logic port_capture_q;
  logic done_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      port_issued_q <= 1'b0;
      port_capture_q <= 1'b0;
      done_q <= 1'b0;
    end
    else begin
      port_issued_q <= port_issue;
      port_capture_q <= port_issued_q;
      done_q <= port_capture_q;
    end
  end

  // Macro control pins
  logic       chip_enable_q;
  logic       write_enable_q;
  logic [4:0] address_q;
  logic [3:0] tap_q;
  logic [4:0] next_address;
  logic [3:0] next_tap;

  assign next_tap = tap_q == 4'd9 ? 4'd0 : tap_q + 4'd1;
  assign next_address = tap_q == 4'd9 ? frame_base : address_q + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end
    else if (initializing) begin
      chip_enable_q <= init_address[7:5] == 3'd0;
      write_enable_q <= 1'b1;
    end
    else if (frame_start || read_slot) begin
      chip_enable_q <= 1'b1;
      write_enable_q <= 1'b0;
    end
    else if (port_issue) begin
      chip_enable_q <= 1'b1;
      write_enable_q <= coef_write;
    end
    else if (update_issue) begin
      chip_enable_q <= 1'b1;
      write_enable_q <= 1'b1;
    end
    else begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end
  end

  // The address wraps from tap 9 to tap 0, so after the tenth read it points at the first word again, which is
  // the word the update writes back.
  always_ff @(posedge clk) begin
    if (initializing) begin
      address_q <= init_address[4:0];
    end
    else if (frame_start) begin
      address_q <= frame_first_word;
      tap_q <= frame_tap;
    end
    else if (read_slot) begin
      address_q <= next_address;
      tap_q <= next_tap;
    end
    else if (port_issue) begin
      address_q <= coef_word;
    end
    else if (update_issue) begin
      address_q <= next_address;
    end
  end

  // Clock gates
  logic pipeline_clk;
  logic delay_clk;
  logic term_arrival;
  logic pipeline_enable;
  logic delay_enable;

  assign term_arrival = term_valid && term_lane == INDEX;
  assign pipeline_enable = clear || phase_q != 4'd0 || port_issue || port_capture_q || term_arrival;
  assign delay_enable = clear || frame_start;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  // Delay-line segment, one shift a frame
  logic [19:0] delay_line_q [0:TAPS-1];

  always_ff @(posedge delay_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (clear) begin
        delay_line_q[tap] <= 20'd0;
      end
      else if (tap == 0) begin
        delay_line_q[tap] <= shift_in;
      end
      else begin
        delay_line_q[tap] <= delay_line_q[tap - 1];
      end
    end
  end

  assign shift_out = delay_line_q[TAPS - 1];

  // Coefficient macro
  logic [45:0] write_data_q;
  logic [45:0] read_word;

  coefficient_ram u_coefficient_ram (
    .clk          (clk),
    .chip_enable  (chip_enable_q),
    .write_enable (write_enable_q),
    .address      (address_q),
    .write_data   (write_data_q),
    .read_data    (read_word)
  );

  // Tap select, decoded a cycle ahead of the reference register
  logic [TAPS-1:0] select_q;

  always_ff @(posedge pipeline_clk) begin
    if (clear || phase_q == 4'd0 || phase_q > 4'd10) begin
      select_q <= '0;
    end
    else begin
      select_q <= TAPS'(1) << tap_q;
    end
  end

  logic [19:0] selected_sample;

  always_comb begin
    selected_sample = 20'd0;
    for (int tap = 0; tap < TAPS; tap++) begin
      selected_sample = selected_sample | (delay_line_q[tap] & {20{select_q[tap]}});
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

  // One partial-product row at bit 2 x position, inverted for a negative digit with its sign bit inverted, so
  // it needs no sign extension. The +1 that completes the row below is placed in the free bit under this row.
  function automatic logic [26:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit,
                                            input logic negate, input int position, input logic lower_negative);
    logic [17:0] multiple;
    logic [17:0] signed_multiple;
    logic [26:0] row;

    multiple = ({18{digit[0]}} & 18'($signed(multiplicand))) | ({18{digit[1]}} & (18'($signed(multiplicand)) << 1));
    signed_multiple = multiple ^ {18{digit[2] ^ negate}};
    row = 27'({!signed_multiple[17], signed_multiple[16:0]}) << (2 * position);
    if (position > 0) begin
      row[2 * position - 2] = lower_negative;
    end
    return row;
  endfunction

  // Sign-extension constant of both products, -2 x (2^17 + 2^19 + ... + 2^25) mod 2^27, in the free top bits of
  // row 0
  localparam logic [26:0] SIGN_CONSTANT = 27'h2ac0000;

  // Coefficient register at the macro pins, the upper 16 bits of each part
  logic [31:0] coefficient_q;

  always_ff @(posedge pipeline_clk) begin
    coefficient_q <= {read_word[45:30], read_word[22:7]};
  end

  // Reference register, held as Booth digits
  logic [14:0] digits_re_q;
  logic [14:0] digits_im_q;

  always_ff @(posedge pipeline_clk) begin
    digits_re_q <= booth_digits(selected_sample[19:10]);
    digits_im_q <= booth_digits(selected_sample[9:0]);
  end

  // Complex product p_re = c_re u_re - c_im u_im and p_im = c_re u_im + c_im u_re. The two negative-row
  // corrections of the top digits share bit 8, so row 10 holds their sum.
  logic [15:0]       coefficient_re;
  logic [15:0]       coefficient_im;
  logic [10:0][26:0] rows_re;
  logic [10:0][26:0] rows_im;
  logic              top_negative_re;
  logic              top_negative_im;

  assign coefficient_re = coefficient_q[31:16];
  assign coefficient_im = coefficient_q[15:0];
  assign top_negative_re = digits_re_q[14];
  assign top_negative_im = digits_im_q[14];

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      rows_re[digit] = booth_row(coefficient_re, digits_re_q[3 * digit +: 3], 1'b0, digit,
                                 digit > 0 ? digits_re_q[3 * digit - 1] : 1'b0);
      rows_re[5 + digit] = booth_row(coefficient_im, digits_im_q[3 * digit +: 3], 1'b1, digit,
                                     digit > 0 ? !digits_im_q[3 * digit - 1] : 1'b0);
      rows_im[digit] = booth_row(coefficient_re, digits_im_q[3 * digit +: 3], 1'b0, digit,
                                 digit > 0 ? digits_im_q[3 * digit - 1] : 1'b0);
      rows_im[5 + digit] = booth_row(coefficient_im, digits_re_q[3 * digit +: 3], 1'b0, digit,
                                     digit > 0 ? digits_re_q[3 * digit - 1] : 1'b0);
    end
    rows_re[0][26:18] = SIGN_CONSTANT[26:18];
    rows_im[0][26:18] = SIGN_CONSTANT[26:18];
    rows_re[10] = 27'({top_negative_re && !top_negative_im, top_negative_re ^ !top_negative_im}) << 8;
    rows_im[10] = 27'({top_negative_im && top_negative_re, top_negative_im ^ top_negative_re}) << 8;
  end

  // Product registers in carry-save form. The final carry-propagate add is done in the accumulate stage, which
  // has room for it, so the product stage is only the row select and the compression tree.
  logic [26:0] product_re_q;
  logic [26:0] product_im_q;
  logic [26:0] product_re_carry_q;
  logic [26:0] product_im_carry_q;

  // Compress the rows of each part
  logic [26:0] compressed_re;
  logic [26:0] compressed_im;
  logic [26:0] compressed_re_carry;
  logic [26:0] compressed_im_carry;

  carry_save_compressor #(
    .WIDTH (27)
  ) u_compressor_re (
    .rows  (rows_re),
    .sum   (compressed_re),
    .carry (compressed_re_carry)
  );

  carry_save_compressor #(
    .WIDTH (27)
  ) u_compressor_im (
    .rows  (rows_im),
    .sum   (compressed_im),
    .carry (compressed_im_carry)
  );

  always_ff @(posedge pipeline_clk) begin
    product_re_q <= compressed_re;
    product_re_carry_q <= compressed_re_carry;
    product_im_q <= compressed_im;
    product_im_carry_q <= compressed_im_carry;
  end

  // Accumulate, cleared by the first product at E5
  logic signed [26:0] product_re;
  logic signed [26:0] product_im;
  logic signed [30:0] accumulator_re_q;
  logic signed [30:0] accumulator_im_q;
  logic               first_product;

  assign product_re = product_re_q + product_re_carry_q;
  assign product_im = product_im_q + product_im_carry_q;
  assign first_product = phase_q == 4'd4;

  always_ff @(posedge pipeline_clk) begin
    if (first_product) begin
      accumulator_re_q <= 31'(product_re);
      accumulator_im_q <= 31'(product_im);
    end
    else begin
      accumulator_re_q <= accumulator_re_q + 31'(product_re);
      accumulator_im_q <= accumulator_im_q + 31'(product_im);
    end
  end

  assign accumulator_re = accumulator_re_q;
  assign accumulator_im = accumulator_im_q;

  // Capture the word of the updated tap, read first in the frame. The same register takes a port read, which
  // never falls between E3 and the update write.
  logic [45:0] captured_word_q;
  logic        capture_word;

  assign capture_word = phase_q == 4'd2;

  always_ff @(posedge pipeline_clk) begin
    if (capture_word || port_capture_q) begin
      captured_word_q <= read_word;
    end
  end

  // Keep the slot-2 samples of this frame and the previous one
  logic [19:0] sample_current_q;
  logic [19:0] sample_previous_q;

  always_ff @(posedge pipeline_clk) begin
    if (phase_q == 4'd4) begin
      sample_previous_q <= sample_current_q;
      sample_current_q <= selected_sample;
    end
  end

  assign update_sample = sample_previous_q;

  // Update term from the engine
  logic [45:0] term_q;

  always_ff @(posedge pipeline_clk) begin
    if (term_arrival) begin
      term_q <= term;
    end
  end

  // Step and add. With h = (2 g) >> S, the rounded sum C + floor((g + 2^(S-1)) / 2^S) equals (2 C + 1 + h) >> 1
  // for every S from 0 to 15, so the rounding costs no second carry chain.
  logic signed [22:0] captured_re;
  logic signed [22:0] captured_im;
  logic signed [23:0] half_term_re_q;
  logic signed [23:0] half_term_im_q;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;
  logic [22:0]        updated_re;
  logic [22:0]        updated_im;

  // Shift the term a cycle ahead of the add. The last lane's term arrives at E8 and the next frame's term at
  // E12 at the earliest, and the step holds for the whole frame, so the shifted term is settled from E9 to E11.
  always_ff @(posedge pipeline_clk) begin
    half_term_re_q <= $signed({term_q[45:23], 1'b0}) >>> frame_step;
    half_term_im_q <= $signed({term_q[22:0], 1'b0}) >>> frame_step;
  end

  assign captured_re = captured_word_q[45:23];
  assign captured_im = captured_word_q[22:0];
  assign sum_re = 24'(($signed({captured_re, 1'b1}) + 25'(half_term_re_q)) >>> 1);
  assign sum_im = 24'(($signed({captured_im, 1'b1}) + 25'(half_term_im_q)) >>> 1);

  // Saturate to 23 bits
  assign updated_re = sum_re[23] == sum_re[22] ? sum_re[22:0] : {sum_re[23], {22{!sum_re[23]}}};
  assign updated_im = sum_im[23] == sum_im[22] ? sum_im[22:0] : {sum_im[23], {22{!sum_im[23]}}};

  // Write data register at the macro pins
  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      write_data_q <= 46'd0;
    end
    else if (port_issue) begin
      write_data_q <= coef_wdata;
    end
    else if (update_issue) begin
      write_data_q <= {updated_re, updated_im};
    end
  end

  assign coef_done = done_q;
  assign coef_rdata = captured_word_q;

  // Timing checks
  logic       captured_this_frame_q;
  logic [4:0] first_word_q;
  logic       term_pending_q;
  logic       update_issued_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      captured_this_frame_q <= 1'b0;
      term_pending_q <= 1'b0;
      update_issued_q <= 1'b0;
    end
    else begin
      update_issued_q <= update_issue;
      if (frame_start) begin
        captured_this_frame_q <= 1'b0;
        first_word_q <= frame_first_word;
      end
      else if (capture_word) begin
        captured_this_frame_q <= 1'b1;
      end
      if (term_arrival) begin
        term_pending_q <= 1'b1;
      end
      else if (spare_slot) begin
        term_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      // A captured word is written back in the frame that captured it, to its own address
      if (update_issued_q) begin
        assert (captured_this_frame_q && chip_enable_q && write_enable_q && address_q == first_word_q);
      end

      // The term of the frame has arrived before the write, and no term is overwritten before its use
      if (update_issue) begin
        assert (term_pending_q);
      end
      if (term_arrival) begin
        assert (!term_pending_q);
      end

      // Frames are at least 11 cycles apart
      if (frame_start) begin
        assert (phase_q == 4'd0 || phase_q >= 4'd11);
      end

      // A port read capture never meets the capture of the updated word
      if (port_capture_q) begin
        assert (!capture_word && (phase_q < 4'd2 || phase_q > 4'd10));
      end
    end
  end

endmodule
