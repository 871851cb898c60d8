// Guastalla-EC top-level testbench

`timescale 1ns / 1ps

module guastalla_ec_tb;

  localparam int SAMPLE_PERIOD = 11;
  localparam int LATENCY = 18;
  localparam int INIT_CYCLES = 256;
  localparam int ACK_TIMEOUT = 100;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_ECHO_DELAY = 12'h002;
  localparam logic [11:0] ADDR_ADJ_DELAY = 12'h003;
  localparam logic [11:0] ADDR_ECHO_STEP = 12'h004;
  localparam logic [11:0] ADDR_ADJ_STEP = 12'h005;
  localparam logic [11:0] ADDR_STATUS = 12'h006;
  localparam logic [11:0] ADDR_DROPPED = 12'h007;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COEFFICIENT = 12'h400;

  // An access in traffic reaches the core at most 50 cycles after its request, and the vectors allow it 110
  // cycles from its nominal cycle, so the request may start at most 60 cycles late.
  localparam int LATE_LIMIT = 60;

  // Outputs already in the pipeline may still appear this many edges after rst_n falls, until its synchronizer acts.
  localparam int RESET_SETTLE = 4;

  // Configuration-side acknowledges already in flight when rst_n falls may still rise for this long.
  localparam int RESET_ACK_GRACE = 100;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        ref_echo_valid = 1'b0;
  logic [9:0]  ref_echo_i = '0;
  logic [9:0]  ref_echo_q = '0;
  logic        ref_adj_valid = 1'b0;
  logic [9:0]  ref_adj_i = '0;
  logic [9:0]  ref_adj_q = '0;
  wire         out_valid;
  wire  [11:0] out_i;
  wire  [11:0] out_q;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // Failure reporting

  int failures = 0;
  longint edge_count = 0;

  function automatic void bench_fail(string reason);
    failures++;
    $display("BENCH FAIL %s (clk edge %0d, %0t)", reason, edge_count, $realtime);
    if (failures >= 10) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  `include "vectors.svh"

  // Clocks

  real period_ns = 0.887784;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("bench: no +period_ns, clk at %.6f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start cfg_clk off the clk grid so that the two clocks drift against each other.
  initial begin
    #3.37;
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  realtime last_clk_rise = 0.0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    last_clk_rise = $realtime;
  end

  // Bench state

  string  test_name = "";
  bit     monitors_on = 1'b0;
  bit     handshake_on = 1'b0;
  bit     core_ready = 1'b0;
  bit     traffic_on = 1'b0;
  longint origin = 0;
  longint traffic_limit = 0;
  int     stream_next[3];
  longint junk_from = 0;
  longint junk_until = 0;

  // A capture made by the bench's own trials carries its expected output. An optional capture may fall in
  // initialization and be ignored, but once one gives an output every later one must.
  typedef struct {
    longint edge_number;
    bit     optional;
    bit     own;
    int     i;
    int     q;
  } capture_t;

  capture_t pending_captures[$];
  bit       optional_taken = 1'b0;
  longint   own_rx_edge = -1;
  int       own_rx_offset = -1;
  longint   own_streams_from = 0;
  longint   own_streams_until = 0;
  longint   certain_from = 0;

  longint last_rx_accepted = -1;
  int     frames_accepted = 0;
  int     outputs_seen = 0;
  int     outputs_total = 0;
  bit     candidate_alive[];
  longint last_out_edge = -1;
  longint first_phase_out_edge = -1;
  longint last_phase_out_edge = -1;
  int     latency_max = 0;
  logic [11:0] held_i = '0;
  logic [11:0] held_q = '0;

  longint reset_edge = 0;
  longint release_edge = -1;
  bit     zero_due = 1'b0;

  int     request_epochs = 0;
  int     ack_rises = 0;
  int     requests_raised = 0;
  bit     req_last = 1'b0;
  bit     req_at_edge = 1'b0;
  bit     ack_last = 1'b0;
  bit     read_pending = 1'b0;
  logic [31:0] rdata_seen = '0;
  int     cfg_reset_edges = 0;
  longint ack_edge = -1;
  logic [31:0] id_value = '0;
  longint raise_edge = 0;
  longint registered_edge = 0;
  longint access_edges = 0;
  longint access_edges_max = 0;

  `include "macro_checks.svh"

  // Stream drivers

  function automatic void note_rx_capture(longint capture_edge);
    if (!core_ready)
      return;
    if (last_rx_accepted >= 0 && capture_edge - last_rx_accepted < SAMPLE_PERIOD)
      return;
    last_rx_accepted = capture_edge;
    frames_accepted++;
    pending_captures.push_back('{capture_edge, 1'b0, 1'b0, 0, 0});
  endfunction

  // With every active coefficient zero and adaptation off, the output equals the received sample.
  function automatic void note_own_capture(longint capture_edge, int part_i, int part_q);
    pending_captures.push_back('{capture_edge, capture_edge < certain_from, 1'b1, part_i, part_q});
  endfunction

  function automatic void drive_streams();
    longint upcoming;
    longint cycle;
    bit     valid[3];
    int     part_i[3];
    int     part_q[3];
    upcoming = edge_count + 1;
    cycle = upcoming - origin;
    for (int stream = 0; stream < 3; stream++) begin
      valid[stream] = 1'b0;
      part_i[stream] = $urandom;
      part_q[stream] = $urandom;
    end

    // Drive the records of the phase
    if (traffic_on) begin
      for (int stream = 0; stream < 3; stream++) begin
        int next;
        next = stream_next[stream];
        if (next >= stream_records[stream].size() || stream_records[stream][next].cycle >= traffic_limit)
          continue;
        if (stream_records[stream][next].cycle < cycle)
          bench_fail($sformatf("stream %0d record %0d at cycle %0d was not driven", stream, next,
                               stream_records[stream][next].cycle));
        if (stream_records[stream][next].cycle <= cycle) begin
          valid[stream] = 1'b1;
          part_i[stream] = stream_records[stream][next].i;
          part_q[stream] = stream_records[stream][next].q;
          stream_next[stream] = next + 1;
        end
      end
      if (valid[STREAM_RX])
        note_rx_capture(upcoming);
    end

    // Drive the bench's own received valids and regular streams
    if (!traffic_on && upcoming == own_rx_edge) begin
      valid[STREAM_RX] = 1'b1;
      part_i[STREAM_RX] = $signed(12'(part_i[STREAM_RX]));
      part_q[STREAM_RX] = $signed(12'(part_q[STREAM_RX]));
      note_own_capture(upcoming, part_i[STREAM_RX], part_q[STREAM_RX]);
    end
    if (!traffic_on && upcoming >= own_streams_from && upcoming < own_streams_until) begin
      for (int stream = 0; stream < 3; stream++)
        valid[stream] = (upcoming - own_streams_from) % SAMPLE_PERIOD == 4 * stream;
      if (valid[STREAM_RX]) begin
        part_i[STREAM_RX] = $signed(12'(part_i[STREAM_RX]));
        part_q[STREAM_RX] = $signed(12'(part_q[STREAM_RX]));
        note_own_capture(upcoming, part_i[STREAM_RX], part_q[STREAM_RX]);
      end
    end

    // Drive random valids while the core is in reset or initialization
    if (!traffic_on && upcoming >= junk_from && upcoming < junk_until)
      for (int stream = 0; stream < 3; stream++)
        valid[stream] = ($urandom_range(0, 5) == 0);

    rx_valid <= valid[STREAM_RX];
    rx_i <= 12'(part_i[STREAM_RX]);
    rx_q <= 12'(part_q[STREAM_RX]);
    ref_echo_valid <= valid[STREAM_ECHO];
    ref_echo_i <= 10'(part_i[STREAM_ECHO]);
    ref_echo_q <= 10'(part_q[STREAM_ECHO]);
    ref_adj_valid <= valid[STREAM_ADJ];
    ref_adj_i <= 10'(part_i[STREAM_ADJ]);
    ref_adj_q <= 10'(part_q[STREAM_ADJ]);
  endfunction

  always @(negedge clk)
    drive_streams();

  function automatic bit streams_done();
    for (int stream = 0; stream < 3; stream++) begin
      int next;
      next = stream_next[stream];
      if (next < stream_records[stream].size() && stream_records[stream][next].cycle < traffic_limit)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Output monitor

  function automatic void match_output(logic [11:0] sample_i, logic [11:0] sample_q);
    int survivors;
    int first;
    first = -1;
    survivors = 0;
    for (int candidate = 0; candidate < candidate_alive.size(); candidate++) begin
      if (!candidate_alive[candidate])
        continue;
      if (first < 0)
        first = candidate;
      if (outputs_seen >= expected_outputs[candidate].size() ||
          $signed(sample_i) != expected_outputs[candidate][outputs_seen].i ||
          $signed(sample_q) != expected_outputs[candidate][outputs_seen].q)
        candidate_alive[candidate] = 1'b0;
      else
        survivors++;
    end
    if (survivors == 0 && first >= 0) begin
      if (outputs_seen >= expected_outputs[first].size())
        bench_fail($sformatf("output %0d (%0d, %0d) is beyond the %0d expected", outputs_seen, $signed(sample_i),
                             $signed(sample_q), expected_outputs[first].size()));
      else
        bench_fail($sformatf("output %0d is (%0d, %0d), expected (%0d, %0d)", outputs_seen, $signed(sample_i),
                             $signed(sample_q), expected_outputs[first][outputs_seen].i,
                             expected_outputs[first][outputs_seen].q));
    end
  endfunction

  function automatic void check_outputs();
    longint now;
    longint latency;
    capture_t capture;
    now = edge_count;
    if ($isunknown({out_valid, out_i, out_q})) begin
      bench_fail("out_valid, out_i or out_q is unknown");
      return;
    end

    // Check an output against its received sample and the expected list
    if (out_valid) begin
      if (last_out_edge >= 0 && now - last_out_edge < SAMPLE_PERIOD)
        bench_fail($sformatf("out_valid again %0d cycles after the previous output", now - last_out_edge));
      last_out_edge = now;
      if (pending_captures.size() == 0) begin
        bench_fail("out_valid with no accepted received sample pending");
        return;
      end
      capture = pending_captures.pop_front();
      latency = now - capture.edge_number;
      if (latency > latency_max)
        latency_max = int'(latency);
      if (latency != LATENCY)
        bench_fail($sformatf("output %0d after %0d cycles, the frame schedule gives %0d", outputs_total, latency,
                             LATENCY));
      if (capture.optional)
        optional_taken = 1'b1;
      if (!capture.own) begin
        match_output(out_i, out_q);
        outputs_seen++;
      end else if ($signed(out_i) != capture.i || $signed(out_q) != capture.q) begin
        bench_fail($sformatf("output (%0d, %0d) of the bench's own frame, expected the received (%0d, %0d)",
                             $signed(out_i), $signed(out_q), capture.i, capture.q));
      end
      outputs_total++;
      if (first_phase_out_edge < 0)
        first_phase_out_edge = now;
      last_phase_out_edge = now;
      held_i = out_i;
      held_q = out_q;
      return;
    end

    // Check for a missing output, allowing those lost to a core reset
    if (pending_captures.size() > 0 && pending_captures[0].edge_number + LATENCY <= now) begin
      capture = pending_captures.pop_front();
      if (capture.optional && optional_taken)
        bench_fail($sformatf("received sample at edge %0d dropped after an earlier one was taken",
                             capture.edge_number));
      else if (!capture.optional && (now < reset_edge || now > reset_edge + RESET_SETTLE))
        bench_fail($sformatf("no output for the received sample captured at edge %0d", capture.edge_number));
    end

    // Check that the output holds, and that it is 0 once a core reset has acted
    if (reset_edge >= 0 && now >= reset_edge && now <= reset_edge + RESET_SETTLE) begin
      held_i = out_i;
      held_q = out_q;
      return;
    end
    if (zero_due && now > reset_edge + RESET_SETTLE) begin
      held_i = '0;
      held_q = '0;
      zero_due = 1'b0;
    end
    if (out_i != held_i || out_q != held_q)
      bench_fail($sformatf("output changed to (%0d, %0d) without out_valid, held (%0d, %0d)", $signed(out_i),
                           $signed(out_q), $signed(held_i), $signed(held_q)));
  endfunction

  always @(negedge clk)
    if (monitors_on)
      check_outputs();

  // Handshake checker

  function automatic void check_handshake();
    if ($isunknown({reg_ack, reg_rdata}) && reg_ack !== 1'b0) begin
      bench_fail("reg_ack or reg_rdata is unknown");
      return;
    end
    if (cfg_rst_n)
      cfg_reset_edges = 0;
    else
      cfg_reset_edges++;

    // Count requests
    if (req_at_edge && !req_last) begin
      if (ack_rises != request_epochs)
        bench_fail($sformatf("request %0d raised with %0d acknowledges for %0d requests", requests_raised + 1,
                             ack_rises, request_epochs));
      request_epochs++;
      requests_raised++;
    end

    // Check each acknowledge against the requests and resets
    if (reg_ack && !ack_last) begin
      ack_rises++;
      ack_edge = edge_count;
      rdata_seen = reg_rdata;
      if (!req_at_edge)
        bench_fail("reg_ack rose while reg_req was low");
      check_port_acknowledge();
      if (ack_rises > request_epochs)
        bench_fail($sformatf("acknowledge %0d for %0d requests", ack_rises, request_epochs));
      if (cfg_reset_edges >= 3)
        bench_fail("reg_ack rose during a configuration reset");
      if (reset_edge >= 0 && edge_count > reset_edge + RESET_ACK_GRACE &&
          (release_edge < reset_edge || edge_count < release_edge + INIT_CYCLES))
        bench_fail("reg_ack rose during core reset or initialization");
    end
    if (reg_ack && ack_last && read_pending && reg_rdata != rdata_seen)
      bench_fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_seen, reg_rdata));
    if (reg_ack && cfg_reset_edges >= 4)
      bench_fail("reg_ack stays high in a configuration reset");
    req_last = req_at_edge;
    ack_last = reg_ack;
  endfunction

  // Sample the request as the port register sees it, because the driver changes it at the negedge.
  always @(posedge cfg_clk)
    req_at_edge = reg_req;

  always @(negedge cfg_clk)
    if (handshake_on)
      check_handshake();

  // Register port driver

  task automatic port_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    int waited;
    rdata = '0;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    read_pending = !write;
    raise_edge = edge_count;
    open_port_record(write, addr, wdata);
    if (own_rx_offset >= 0)
      own_rx_edge = raise_edge + own_rx_offset;
    own_rx_offset = -1;
    @(posedge cfg_clk);
    registered_edge = edge_count;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      bench_fail($sformatf("no reg_ack within %0d cfg_clk cycles for %s of %03h", ACK_TIMEOUT,
                           write ? "a write" : "a read", addr));
      reg_req = 1'b0;
      close_port_record();
      return;
    end
    rdata = reg_rdata;

    // Drop the request and scramble the held fields
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0)
      bench_fail($sformatf("reg_ack stays high %0d cfg_clk cycles after reg_req fell", ACK_TIMEOUT));
    read_pending = 1'b0;
    close_port_record();
    access_edges = edge_count - raise_edge;
    if (access_edges > access_edges_max)
      access_edges_max = access_edges;
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    port_access(1'b1, addr, data, ignored);
  endtask

  task automatic register_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                input string where);
    logic [31:0] data;
    port_access(1'b0, addr, $urandom, data);
    if ((data & mask) != (expected & mask))
      bench_fail($sformatf("%s: read of %03h gave %08h, expected %08h under mask %08h", where, addr, data, expected,
                           mask));
  endtask

  function automatic logic [11:0] coefficient_address(int lane, int word, int half);
    return ADDR_COEFFICIENT + 12'(64 * lane + 2 * word + half);
  endfunction

  task automatic coefficient_write(input int lane, input int word, input logic [22:0] part_i,
                                   input logic [22:0] part_q);
    register_write(coefficient_address(lane, word, 0), {9'($urandom), part_i});
    register_write(coefficient_address(lane, word, 1), {9'($urandom), part_q});
  endtask

  task automatic coefficient_read(input int lane, input int word, output logic [22:0] part_i,
                                  output logic [22:0] part_q);
    logic [31:0] data;
    port_access(1'b0, coefficient_address(lane, word, 0), $urandom, data);
    if (data[31:23] != {9{data[22]}})
      bench_fail($sformatf("I half of lane %0d word %0d reads %08h, not sign-extended", lane, word, data));
    part_i = data[22:0];
    port_access(1'b0, coefficient_address(lane, word, 1), $urandom, data);
    if (data[31:23] != {9{data[22]}})
      bench_fail($sformatf("Q half of lane %0d word %0d reads %08h, not sign-extended", lane, word, data));
    part_q = data[22:0];
  endtask

  // Resets

  function automatic void note_core_reset(longint first_edge);
    core_ready = 1'b0;
    reset_edge = first_edge;
    zero_due = 1'b1;
    last_rx_accepted = -1;
    while (pending_captures.size() > 0 && pending_captures[pending_captures.size() - 1].edge_number + LATENCY >
           first_edge + RESET_SETTLE)
      void'(pending_captures.pop_back());
    junk_from = first_edge + RESET_SETTLE;
    junk_until = longint'(2) ** 62;
    note_macro_reset();
  endfunction

  // Pulse rst_n from the current negedge of clk, with random valids until shortly before initialization ends
  task automatic pulse_core_reset(input int low_cycles);
    rst_n = 1'b0;
    if (own_streams_until > edge_count + 1)
      own_streams_until = edge_count + 1;
    note_core_reset(edge_count + 1);
    repeat (low_cycles) @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    junk_until = release_edge + INIT_CYCLES - 56;
  endtask

  task automatic pulse_config_reset(input bit align);
    if (align) begin
      @(negedge cfg_clk);
      #3.1;
    end
    cfg_rst_n = 1'b0;
    note_config_reset();
    repeat (4) @(negedge cfg_clk);
    #4.3;
    cfg_rst_n = 1'b1;
    request_epochs = ack_rises + (reg_req ? 1 : 0);
  endtask

  // Operations from the vectors

  task automatic run_operation(input operation_t operation, input string where);
    logic [31:0] data;
    case (operation.op)
      OP_READ: begin
        port_access(1'b0, operation.addr, $urandom, data);
        if ((data & operation.mask) != (operation.data & operation.mask))
          bench_fail($sformatf("%s: read of %03h gave %08h, expected %08h under mask %08h", where, operation.addr,
                               data, operation.data, operation.mask));
        if (operation.addr == ADDR_ID)
          id_value = data;
      end
      OP_WRITE:
        register_write(operation.addr, operation.data);
      OP_CONFIG_RESET:
        pulse_config_reset(1'b1);
      default:
        bench_fail($sformatf("%s: a core reset outside the traffic operations", where));
    endcase
  endtask

  // Run the final operations once, comparing reads with every candidate still alive
  task automatic run_final(input int phase);
    int count;
    count = final_ops[0].size();
    for (int candidate = 1; candidate < final_ops.size(); candidate++)
      if (final_ops[candidate].size() != count)
        bench_fail($sformatf("phase %0d: candidates list different final operations", phase));
    for (int index = 0; index < count; index++) begin
      operation_t operation;
      logic [31:0] data;
      int survivors;
      int first;
      operation = final_ops[0][index];
      for (int candidate = 1; candidate < final_ops.size(); candidate++)
        if (final_ops[candidate][index].op != operation.op || final_ops[candidate][index].addr != operation.addr ||
            (operation.op == OP_WRITE && final_ops[candidate][index].data != operation.data))
          bench_fail($sformatf("phase %0d: candidates differ at final operation %0d", phase, index));
      if (operation.op != OP_READ) begin
        run_operation(operation, $sformatf("phase %0d final %0d", phase, index));
        continue;
      end
      port_access(1'b0, operation.addr, $urandom, data);
      survivors = 0;
      first = -1;
      for (int candidate = 0; candidate < final_ops.size(); candidate++) begin
        operation_t expected;
        if (!candidate_alive[candidate])
          continue;
        expected = final_ops[candidate][index];
        if (first < 0)
          first = candidate;
        if ((data & expected.mask) == (expected.data & expected.mask))
          survivors++;
        else
          candidate_alive[candidate] = 1'b0;
      end
      if (survivors == 0 && first >= 0)
        bench_fail($sformatf("phase %0d final %0d: read of %03h gave %08h, expected %08h under mask %08h", phase,
                             index, operation.addr, data, final_ops[first][index].data,
                             final_ops[first][index].mask));
    end
  endtask

  // Staged halves (I-half writes, Q-half reads) are served on the cfg_clk side alone
  function automatic bit reaches_core(operation_t operation);
    if (operation.addr < ADDR_COEFFICIENT)
      return 1'b1;
    return operation.addr[0] == (operation.op == OP_WRITE);
  endfunction

  // Report where the port register took the request against the nearest received valid
  function automatic void report_request_offset(int phase, int index);
    longint registered;
    longint nearest;
    registered = registered_edge - origin;
    nearest = -1;
    foreach (stream_records[STREAM_RX][record]) begin
      longint cycle;
      cycle = stream_records[STREAM_RX][record].cycle;
      if (nearest < 0 || (cycle - registered) ** 2 < (nearest - registered) ** 2)
        nearest = cycle;
    end
    $display("bench: phase %0d operation %0d registered at cycle %0d, %0d cycles from the received valid at %0d",
             phase, index, registered, registered - nearest, nearest);
  endfunction

  // Start each traffic operation at the first cfg_clk negedge after its cycle
  task automatic run_traffic_ops(input int phase);
    foreach (traffic_ops[index]) begin
      operation_t operation;
      longint target;
      operation = traffic_ops[index];
      target = origin + operation.cycle;
      if (operation.op == OP_CORE_RESET) begin
        while (edge_count < target - 1)
          @(negedge clk);
        $display("bench: phase %0d core reset at cycle %0d after %0d requests", phase, operation.cycle,
                 requests_raised);
        traffic_on = 1'b0;
        pulse_core_reset(9);
        continue;
      end
      while (edge_count < target)
        @(negedge clk);
      if (operation.op == OP_CONFIG_RESET) begin
        $display("bench: phase %0d configuration reset at cycle %0d after %0d requests", phase, operation.cycle,
                 requests_raised);
        run_operation(operation, $sformatf("phase %0d operation %0d", phase, index));
        continue;
      end

      // Fail an access that the previous one held back so long that the expectations no longer cover it
      run_operation(operation, $sformatf("phase %0d operation %0d", phase, index));
      if (reaches_core(operation) && raise_edge > target + LATE_LIMIT)
        bench_fail($sformatf("phase %0d operation %0d for cycle %0d was only requested at cycle %0d", phase, index,
                             operation.cycle, raise_edge - origin));
      if (reaches_core(operation))
        report_request_offset(phase, index);
    end
  endtask

  task automatic run_phase(input int phase);
    int candidates;
    bit reset_in_phase;
    int expected_count;
    longint earliest;
    load_phase(phase);
    if (failures > 0)
      return;
    candidates = candidate_counts[phase];
    candidate_alive = new[candidates];
    foreach (candidate_alive[candidate])
      candidate_alive[candidate] = 1'b1;
    reset_in_phase = traffic_ops.size() > 0 && traffic_ops[traffic_ops.size() - 1].op == OP_CORE_RESET;
    traffic_limit = reset_in_phase ? traffic_ops[traffic_ops.size() - 1].cycle : longint'(2) ** 62;
    $display("bench: phase %0d setup, %0d operations", phase, setup_ops.size());

    // Set up with the streams idle
    foreach (setup_ops[index])
      run_operation(setup_ops[index], $sformatf("phase %0d setup %0d", phase, index));

    // Run the traffic and its operations
    $display("bench: phase %0d traffic, %0d received samples, %0d operations, %0d candidates", phase,
             stream_records[STREAM_RX].size(), traffic_ops.size(), candidates);
    outputs_seen = 0;
    first_phase_out_edge = -1;
    last_phase_out_edge = -1;
    last_rx_accepted = -1;
    foreach (stream_next[stream])
      stream_next[stream] = 0;
    // Place the start point so that the earliest record, which may lie before cycle 0, is still driven
    earliest = 0;
    foreach (stream_records[stream])
      if (stream_records[stream].size() > 0 && stream_records[stream][0].cycle < earliest)
        earliest = stream_records[stream][0].cycle;
    @(negedge clk);
    origin = edge_count + 2 - earliest;
    core_ready = 1'b1;
    traffic_on = 1'b1;
    fork
      run_traffic_ops(phase);
      while (traffic_on && !streams_done())
        @(negedge clk);
    join
    traffic_on = 1'b0;

    // Let the outputs drain and count them
    if (!reset_in_phase) begin
      while (pending_captures.size() > 0)
        @(negedge clk);
      repeat (2 * SAMPLE_PERIOD) @(negedge clk);
    end
    foreach (candidate_alive[candidate]) begin
      expected_count = expected_outputs[candidate].size();
      if (reset_in_phase ? outputs_seen > expected_count : outputs_seen != expected_count)
        candidate_alive[candidate] = 1'b0;
    end
    if (candidate_alive.sum() with (int'(item)) == 0)
      bench_fail($sformatf("phase %0d gave %0d outputs, and no candidate of %0d matches them all", phase,
                           outputs_seen, candidates));
    $display("bench: phase %0d gave %0d outputs, %0d of %0d candidates match", phase, outputs_seen,
             candidate_alive.sum() with (int'(item)), candidates);

    // Read back the final state
    run_final(phase);
    if (failures == 0 && candidate_alive.sum() with (int'(item)) == 0)
      bench_fail($sformatf("phase %0d: no candidate matches the final reads", phase));
    $display("bench: phase %0d final, %0d operations, %0d candidates left", phase, final_ops[0].size(),
             candidate_alive.sum() with (int'(item)));
  endtask

  `include "trials.svh"

  // Watchdog

  initial begin
    #1ms;
    bench_fail("watchdog: the run did not finish within 1 ms of simulated time");
    $finish;
  end

  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test=NAME given");
      $finish;
    end
    case_folder = {"tests/cases/", test_name};
    $display("bench: run %s, clk %.6f ns, cfg_clk 20 ns", test_name, period_ns);
    read_case_file();
    if (failures > 0)
      $finish;

    // Release the resets, in either order, with random valids until shortly before initialization ends
    junk_from = RESET_SETTLE;
    junk_until = longint'(2) ** 62;
    #100.0;
    if (test_name.len() % 2 == 0) begin
      cfg_rst_n = 1'b1;
      #7.3;
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      #7.3;
      cfg_rst_n = 1'b1;
    end
    @(negedge clk);
    release_edge = edge_count;
    junk_until = release_edge + INIT_CYCLES - 56;
    repeat (RESET_SETTLE) @(negedge clk);
    monitors_on = 1'b1;
    @(negedge cfg_clk);
    req_last = req_at_edge;
    ack_last = reg_ack;
    handshake_on = 1'b1;

    foreach (candidate_counts[phase]) begin
      run_phase(phase);
      if (failures > 0)
        break;
    end
    if (failures == 0)
      run_trials();

    // Finish the run
    repeat (4 * SAMPLE_PERIOD) @(negedge clk);
    if (pending_captures.size() > 0)
      bench_fail($sformatf("%0d received samples still wait for their output", pending_captures.size()));
    if (test_name == "workload") begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (outputs_seen > 1) begin
        longint span;
        span = last_phase_out_edge - first_phase_out_edge;
        if (span % (outputs_seen - 1) == 0)
          $display("FIGURE cycles_per_sample %0d", span / (outputs_seen - 1));
        else
          $display("FIGURE cycles_per_sample %.3f", real'(span) / real'(outputs_seen - 1));
      end else begin
        bench_fail("too few outputs to measure cycles per sample");
      end
    end
    report_macro_checks();
    $display("bench: longest register access %0d clk cycles from request to acknowledge low", access_edges_max);
    $display("bench: %0d requests, %0d acknowledges, %0d frames accepted, %0d outputs checked", requests_raised,
             ack_rises, frames_accepted, outputs_total);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
