// Bench trials

// The sweep covers two cfg_clk periods, so that it spans every way the request can meet a frame start.
localparam int SWEEP_STEPS = 48;

// A cfg_clk period is 22.5 clk cycles
localparam int ACK_TRIALS = 24;

// Run the bench's own streams, which need every active coefficient zero and adaptation off
task automatic start_own_streams();
  @(negedge clk);
  certain_from = 0;
  own_streams_from = edge_count + 2;
  own_streams_until = longint'(2) ** 62;
endtask

task automatic stop_own_streams();
  @(negedge clk);
  if (own_streams_until > edge_count + 1)
    own_streams_until = edge_count + 1;
  while (pending_captures.size() > 0)
    @(negedge clk);
endtask

// Read ID until the request count has the wanted parity
task automatic match_parity(input int parity);
  if (requests_raised % 2 != parity)
    register_check(ADDR_ID, id_value, '1, "parity read of ID");
endtask

// Pulse rst_n in traffic while a register write is in its handshake
task automatic core_reset_trial(input int trial);
  logic [31:0] value;
  logic [31:0] ignored;
  logic [31:0] expected;
  value = 32'h0A0 + 32'(trial);
  start_own_streams();
  match_parity(trial % 2);
  $display("bench: core reset in traffic and mid-handshake, trial %0d, after %0d requests", trial,
           requests_raised);
  fork
    port_access(1'b1, ADDR_ECHO_DELAY, value, ignored);
    begin
      wait (reg_req === 1'b1);
      case (trial / 2)
        0: #2.0;
        1: begin
          @(posedge cfg_clk);
          repeat (3 + trial) @(posedge clk);
        end
        default: wait (reg_ack === 1'b1);
      endcase
      @(negedge clk);
      pulse_core_reset(9 + trial);
    end
  join

  // Expect the write to be lost only when its acknowledge came before the reset ended
  expected = ack_edge < release_edge ? 32'h0 : value;
  if (ack_edge < release_edge)
    $display("bench: trial %0d acknowledged before the reset ended, write lost", trial);
  else
    $display("bench: trial %0d acknowledged after initialization, write made again", trial);
  register_check(ADDR_ECHO_DELAY, expected, '1, $sformatf("core reset trial %0d, ECHO_DELAY", trial));
  register_check(ADDR_CONTROL, 32'h0, '1, $sformatf("core reset trial %0d, CONTROL", trial));
  register_check(ADDR_ADJ_DELAY, 32'h0, '1, $sformatf("core reset trial %0d, ADJ_DELAY", trial));
  register_check(ADDR_ECHO_STEP, 32'h0, '1, $sformatf("core reset trial %0d, ECHO_STEP", trial));
  register_check(ADDR_ADJ_STEP, 32'h0, '1, $sformatf("core reset trial %0d, ADJ_STEP", trial));
  register_check(ADDR_STATUS, 32'h0, '1, $sformatf("core reset trial %0d, STATUS", trial));
  register_check(ADDR_DROPPED, 32'h0, '1, $sformatf("core reset trial %0d, DROPPED", trial));
  register_check(coefficient_address(trial % 4, trial, 0), 32'h0, '1,
                 $sformatf("core reset trial %0d, coefficient", trial));
endtask

// Pulse cfg_rst_n while a register write is in its handshake, with the streams running
task automatic config_reset_trial(input int trial);
  logic [31:0] value;
  logic [31:0] ignored;
  value = 32'h0B0 + 32'(trial);
  match_parity(trial % 2);
  $display("bench: configuration reset in mid-handshake, trial %0d, after %0d requests", trial, requests_raised);
  fork
    port_access(1'b1, ADDR_ADJ_DELAY, value, ignored);
    begin
      wait (reg_req === 1'b1);
      case (trial / 2)
        0: #2.0;
        1: begin
          @(posedge cfg_clk);
          #13.0;
        end
        default: begin
          wait (reg_ack === 1'b1);
          #1.0;
        end
      endcase
      pulse_config_reset(1'b0);
    end
  join

  // Expect the write to stand, made once or run again after the reset
  register_check(ADDR_ADJ_DELAY, value, '1, $sformatf("configuration reset trial %0d, ADJ_DELAY", trial));
  register_check(ADDR_PORT_STATUS, 32'h0, '1, $sformatf("configuration reset trial %0d, PORT_STATUS", trial));
endtask

// Hold a write request past its acknowledge and pulse cfg_rst_n. The acknowledge must fall in the reset, and the
// request still held afterwards runs as a new access with its own acknowledge.
task automatic held_request_trial(input int trial);
  logic [31:0] value;
  int waited;
  value = 32'h0C0 + 32'(trial);
  match_parity(trial % 2);
  $display("bench: configuration reset with the request held past its acknowledge, trial %0d, after %0d requests",
           trial, requests_raised);
  @(negedge cfg_clk);
  reg_write = 1'b1;
  reg_addr = ADDR_ADJ_DELAY;
  reg_wdata = value;
  reg_req = 1'b1;
  for (int round = 0; round < 2; round++) begin
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      bench_fail($sformatf("held request trial %0d: no reg_ack in round %0d", trial, round));
      break;
    end
    if (round == 0) begin
      #1.0;
      pulse_config_reset(1'b0);
    end
  end
  reg_req = 1'b0;
  waited = 0;
  do begin
    @(negedge cfg_clk);
    waited++;
  end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
  if (reg_ack !== 1'b0)
    bench_fail($sformatf("held request trial %0d: reg_ack stays high after reg_req fell", trial));
  register_check(ADDR_ADJ_DELAY, value, '1, $sformatf("held request trial %0d, ADJ_DELAY", trial));
endtask

// Pulse cfg_rst_n while the Q half of a coefficient write is in its handshake
task automatic coefficient_reset_trial(input int trial);
  logic [22:0] old_i;
  logic [22:0] old_q;
  logic [22:0] new_i;
  logic [22:0] new_q;
  logic [22:0] part_i;
  logic [22:0] part_q;
  logic [31:0] status;
  logic [31:0] ignored;
  bit word_new;
  bit word_old;
  match_parity(trial % 2);
  $display("bench: configuration reset in a Q-half write, trial %0d, after %0d requests", trial, requests_raised);
  coefficient_read(trial, 31, old_i, old_q);
  new_i = ~old_i;
  new_q = old_q ^ 23'h2AAAAA;
  register_write(coefficient_address(trial, 31, 0), {9'h0, new_i});
  fork
    port_access(1'b1, coefficient_address(trial, 31, 1), {9'h1FF, new_q}, ignored);
    begin
      wait (reg_req === 1'b1);
      if (trial == 0) begin
        #2.0;
      end else begin
        @(posedge cfg_clk);
        #13.0;
      end
      pulse_config_reset(1'b0);
    end
  join
  coefficient_read(trial, 31, part_i, part_q);
  port_access(1'b0, ADDR_PORT_STATUS, $urandom, status);

  // Expect the new word with or without the half-order error, or the old word with it
  word_new = part_i == new_i && part_q == new_q;
  word_old = part_i == old_i && part_q == old_q;
  if (!(word_new || (word_old && status[0])) || status[31:1] != 0)
    bench_fail($sformatf("coefficient reset trial %0d: word %06h %06h and PORT_STATUS %08h, old %06h %06h, new %06h %06h",
                         trial, part_i, part_q, status, old_i, old_q, new_i, new_q));
  register_write(ADDR_PORT_STATUS, 32'h1);
endtask

// Reset the core two cycles after a valid of one stream, then run all three streams across the end of
// initialization. Shifts of 0, 4 and 8 cycles put the first valid of every stream within 6 cycles of the end in
// at least one trial, where a protocol check that kept its count through the reset would drop it.
task automatic initialization_trial(input int stream, input int shift);
  $display("bench: streams across the end of initialization, reset after stream %0d, shifted by %0d cycles", stream,
           shift);
  start_own_streams();
  while (edge_count + 1 < own_streams_from + 3 * SAMPLE_PERIOD ||
         (edge_count + 1 - own_streams_from) % SAMPLE_PERIOD != 4 * stream + 2)
    @(negedge clk);
  pulse_core_reset(12);
  own_streams_from = release_edge + INIT_CYCLES - 55 + shift;
  own_streams_until = own_streams_from + 20 * SAMPLE_PERIOD;
  certain_from = release_edge + INIT_CYCLES + 20;
  optional_taken = 1'b0;
  register_check(ADDR_ID, id_value, '1, "initialization trial, ID");
  while (edge_count < own_streams_until + LATENCY + SAMPLE_PERIOD)
    @(negedge clk);

  // Expect no early valid, because every stream starts afresh after initialization
  register_check(ADDR_STATUS, 32'h0, '1, "initialization trial, STATUS");
  register_check(ADDR_DROPPED, 32'h0, '1, "initialization trial, DROPPED");
endtask

function automatic logic [22:0] pattern(int lane, int word, int half);
  return {word[0], 6'(lane * 9 + half), 16'(16'h5A3C ^ (word * 16'h0101))};
endfunction

// Wait until the next cfg_clk negedge falls in the given half of the clk period. The request then crosses at
// the same clk phase in every trial, so that a sweep of whole cycles meets every alignment.
task automatic align_cfg_phase(input bit upper_half);
  real next_phase;
  forever begin
    @(negedge cfg_clk);
    next_phase = ($realtime - last_clk_rise + 20.0) / period_ns;
    next_phase = next_phase - $floor(next_phase);
    if ((next_phase >= 0.5) == upper_half)
      break;
  end
endtask

// Sweep a received valid in steps of one cycle across coefficient accesses made with the received stream idle
task automatic frame_start_sweep();
  int lanes;
  logic [31:0] data;
  logic [22:0] stored[8][10][2];
  lanes = int'(id_value[7:4]) + int'(id_value[3:0]);

  // Start from zero coefficients and load set 1, so that every frame gives out its received sample
  @(negedge clk);
  pulse_core_reset(9);
  register_check(ADDR_ID, id_value, '1, "sweep, ID");
  for (int lane = 0; lane < lanes; lane++) begin
    for (int word = 0; word < 10; word++) begin
      stored[lane][word][0] = pattern(lane, word + 10, 0);
      stored[lane][word][1] = pattern(lane, word + 10, 1);
      coefficient_write(lane, word + 10, stored[lane][word][0], stored[lane][word][1]);
    end
  end
  certain_from = 0;

  // Alternate I-half reads and Q-half writes of new values in each lane, each pair meeting a received valid one
  // cycle later than the last. Run each lane twice with the two halves of the clk phase swapped between reads
  // and writes, so that one pass of each kind keeps the same crossing delay throughout.
  $display("bench: received valids swept across %0d coefficient accesses", SWEEP_STEPS * 4 * lanes);
  for (int trial = 0; trial < SWEEP_STEPS * 4 * lanes; trial++) begin
    int lane;
    int word;
    bit upper_half;
    lane = trial / (SWEEP_STEPS * 4);
    word = (trial / 2) % 10;
    upper_half = (trial / (SWEEP_STEPS * 2)) % 2 == 1;
    if (trial % 2 == 0) begin
      align_cfg_phase(upper_half);
      own_rx_offset = 2 + (trial / 2) % SWEEP_STEPS;
      port_access(1'b0, coefficient_address(lane, word + 10, 0), $urandom, data);
      if (data != {{9{stored[lane][word][0][22]}}, stored[lane][word][0]})
        bench_fail($sformatf("sweep trial %0d: I half of lane %0d word %0d reads %08h", trial, lane, word + 10,
                             data));
      port_access(1'b0, coefficient_address(lane, word + 10, 1), $urandom, data);
      if (data != {{9{stored[lane][word][1][22]}}, stored[lane][word][1]})
        bench_fail($sformatf("sweep trial %0d: Q half of lane %0d word %0d reads %08h", trial, lane, word + 10,
                             data));
    end else begin
      stored[lane][word][0] = stored[lane][word][0] ^ 23'(trial * 37 + 1);
      stored[lane][word][1] = stored[lane][word][1] ^ 23'(trial * 101 + 3);
      register_write(coefficient_address(lane, word + 10, 0), {9'h0, stored[lane][word][0]});
      align_cfg_phase(!upper_half);
      own_rx_offset = 2 + (trial / 2) % SWEEP_STEPS;
      register_write(coefficient_address(lane, word + 10, 1), {9'h1FF, stored[lane][word][1]});
    end
    while (pending_captures.size() > 0)
      @(negedge clk);
  end

  // Read back both sets of every lane
  for (int lane = 0; lane < lanes; lane++) begin
    for (int word = 0; word < 20; word++) begin
      logic [22:0] part_i;
      logic [22:0] part_q;
      coefficient_read(lane, word, part_i, part_q);
      if (word < 10 && (part_i != 0 || part_q != 0))
        bench_fail($sformatf("sweep: lane %0d word %0d of the active set reads %06h %06h", lane, word, part_i,
                             part_q));
      if (word >= 10 && (part_i != stored[lane][word - 10][0] || part_q != stored[lane][word - 10][1]))
        bench_fail($sformatf("sweep: lane %0d word %0d reads %06h %06h, expected %06h %06h", lane, word, part_i,
                             part_q, stored[lane][word - 10][0], stored[lane][word - 10][1]));
    end
  end
  register_check(ADDR_DROPPED, 32'h0, '1, "sweep, DROPPED");
  register_check(ADDR_STATUS, 32'h0, '1, "sweep, STATUS");
endtask

// Pulse rst_n while a coefficient read is in its handshake, so that the core makes the read again at the end
// of initialization. That edge has no fixed phase against cfg_clk, unlike a request that crosses in the normal
// way, and the trials step it across a whole cfg_clk period with frames running. Only then can an acknowledge
// raised before the macro access reach reg_ack early.
task automatic acknowledge_trial(input int trial);
  int lanes;
  logic [31:0] data;
  lanes = int'(id_value[7:4]) + int'(id_value[3:0]);
  fork
    port_access(1'b0, coefficient_address(trial % lanes, trial % COEFFICIENT_WORDS, 0), $urandom, data);
    begin
      wait (reg_req === 1'b1);
      @(posedge cfg_clk);
      repeat (trial) @(posedge clk);
      @(negedge clk);
      pulse_core_reset(9);
      own_streams_from = release_edge + INIT_CYCLES - 30 + trial % SAMPLE_PERIOD;
      own_streams_until = own_streams_from + 6 * SAMPLE_PERIOD;
      certain_from = release_edge + INIT_CYCLES + 20;
      optional_taken = 1'b0;
    end
  join
  if (data != 0)
    bench_fail($sformatf("acknowledge trial %0d: the read after the core reset gave %08h", trial, data));
  while (edge_count < own_streams_until + LATENCY + SAMPLE_PERIOD)
    @(negedge clk);
endtask

task automatic run_trials();
  if (test_name == "reset_core") begin
    @(negedge clk);
    pulse_core_reset(9);
    register_check(ADDR_ID, id_value, '1, "initialization trials, ID");
    for (int stream = 0; stream < 3; stream++)
      for (int shift = 0; shift < 12; shift += 4)
        initialization_trial(stream, shift);
    for (int trial = 0; trial < 6; trial++)
      core_reset_trial(trial);
    $display("bench: core reset in %0d coefficient reads, stepped across a cfg_clk period", ACK_TRIALS);
    for (int trial = 0; trial < ACK_TRIALS; trial++)
      acknowledge_trial(trial);
  end
  if (test_name == "reset_cfg") begin
    @(negedge clk);
    pulse_core_reset(9);
    register_check(ADDR_ID, id_value, '1, "configuration trials, ID");
    start_own_streams();
    for (int trial = 0; trial < 6; trial++)
      config_reset_trial(trial);
    for (int trial = 0; trial < 2; trial++)
      held_request_trial(trial);
    for (int trial = 0; trial < 2; trial++)
      coefficient_reset_trial(trial);
    stop_own_streams();
    register_check(ADDR_STATUS, 32'h0, '1, "configuration trials, STATUS");
  end
  if (test_name == "coef_idle")
    frame_start_sweep();
endtask
