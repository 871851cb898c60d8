// Reference history

module history (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        initializing,
  input  logic [7:0]  init_address,
  input  logic        sample_valid,
  input  logic [19:0] sample,
  input  logic        frame_start,
  input  logic [8:0]  delay,
  output logic [19:0] selected
);

  // Holding register and ring position. The newest sample x(n-1) stands in holding_q and is written to ring
  // address (n-1) mod 256 when x(n) arrives. newest_address_q holds (n-1) mod 256, so it starts at 255.
  logic [19:0] holding_q;
  logic [7:0]  newest_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n || initializing) begin
      holding_q <= 20'd0;
      newest_address_q <= 8'd255;
    end
    else if (sample_valid) begin
      holding_q <= sample;
      newest_address_q <= newest_address_q + 8'd1;
    end
  end

  // Read point. A sample captured at the same edge as the received valid counts for this frame.
  logic [7:0] newest_address;
  logic [7:0] read_address;
  logic       select_holding;
  logic       select_previous;
  logic       ring_read;

  assign newest_address = newest_address_q + {7'd0, sample_valid};
  assign read_address = newest_address - delay[7:0];
  assign select_holding = delay == 9'd0;
  assign select_previous = delay == 9'd1 && sample_valid;
  assign ring_read = frame_start && !select_holding && !select_previous;

  // Macro pins. A write that meets the frame's ring read waits one cycle in deferred_q, and a delay of 1 at that
  // moment takes the outgoing holding register directly, so the deferral never changes the selected sample.
  logic        chip_enable_q;
  logic        write_enable_q;
  logic [7:0]  address_q;
  logic [19:0] write_data_q;
  logic        deferred_q;
  logic [7:0]  deferred_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      deferred_q <= 1'b0;
    end
    else if (initializing) begin
      chip_enable_q <= 1'b1;
      write_enable_q <= 1'b1;
      deferred_q <= 1'b0;
    end
    else if (ring_read) begin
      chip_enable_q <= 1'b1;
      write_enable_q <= 1'b0;
      deferred_q <= sample_valid;
    end
    else if (sample_valid || deferred_q) begin
      chip_enable_q <= 1'b1;
      write_enable_q <= 1'b1;
      deferred_q <= 1'b0;
    end
    else begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (initializing) begin
      address_q <= init_address;
    end
    else if (ring_read) begin
      address_q <= read_address;
    end
    else if (sample_valid) begin
      address_q <= newest_address_q;
    end
    else if (deferred_q) begin
      address_q <= deferred_address_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || initializing) begin
      write_data_q <= 20'd0;
    end
    else if (sample_valid) begin
      write_data_q <= holding_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      deferred_address_q <= newest_address_q;
    end
  end

  logic [19:0] read_data;

  history_ram u_ram (
    .clk          (clk),
    .chip_enable  (chip_enable_q),
    .write_enable (write_enable_q),
    .address      (address_q),
    .write_data   (write_data_q),
    .read_data    (read_data)
  );

  // Ring read steps: pins at E1, macro at E2, capture at E3
  logic read_issued_q;
  logic read_capture_q;

  always_ff @(posedge clk) begin
    if (!reset_n || initializing) begin
      read_issued_q <= 1'b0;
      read_capture_q <= 1'b0;
    end
    else begin
      read_issued_q <= ring_read;
      read_capture_q <= read_issued_q;
    end
  end

  // Selected sample h(i), shifted into the delay line at the next frame start
  logic [19:0] selected_q;

  always_ff @(posedge clk) begin
    if (!reset_n || initializing) begin
      selected_q <= 20'd0;
    end
    else if (frame_start && select_holding) begin
      selected_q <= sample_valid ? sample : holding_q;
    end
    else if (frame_start && select_previous) begin
      selected_q <= holding_q;
    end
    else if (read_capture_q) begin
      selected_q <= read_data;
    end
  end

  assign selected = selected_q;

  // Ring access checks
  always_ff @(posedge clk) begin
    if (reset_n && !initializing) begin
      // A deferred write never meets another write or a read
      if (deferred_q) begin
        assert (!sample_valid && !frame_start);
      end

      // The read result is captured before the next frame start
      if (read_capture_q) begin
        assert (!frame_start);
      end
    end
  end

endmodule
