// Memory macro pin checks

localparam int PIN_DEPTH = 32;
localparam int RING_WORDS = 256;
localparam int COEFFICIENT_WORDS = 32;
localparam int MAX_LANES = 8;
localparam int SPARE_SLOT = 12;

// A coefficient edge is judged once every frame that could read or update at it has given its output.
localparam int JUDGE_DELAY = LATENCY - 1;

// The core raises its acknowledge after the macro access, and reg_ack follows two synchronizer flops and the
// output register, so it cannot rise before the third cfg_clk edge after the macro edge.
localparam int ACK_CFG_EDGES = 3;

localparam int RING_WAIT = 0;
localparam int RING_INIT = 1;
localparam int RING_RUN = 2;

localparam int EXPECT_NONE = 0;
localparam int EXPECT_ONE = 1;
localparam int EXPECT_AT_MOST_ONE = 2;
localparam int EXPECT_ANY = 3;

typedef struct {
  bit          enable;
  bit          write;
  logic [7:0]  address;
  logic [45:0] data;
} pins_t;

typedef struct {
  longint start;
  longint number;
} frame_t;

typedef struct {
  string       name;
  bit          stages;
  int          accesses;
  int          lane;
  bit          write;
  logic [7:0]  word;
  bit          data_known;
  logic [45:0] data;
  longint      first_edge;
  longint      last_edge;
  bit          closed;
  bit          core_reset;
  int          made;
  longint      made_edge;
  longint      latest_edge;
  longint      latest_cfg_edges;
} port_record_t;

// Macro numbering
bit     macros_numbered = 1'b0;
int     ring_macro[2];
int     lane_macro[$];
int     lanes_found = 0;

// Pins and counts of the recent edges
pins_t  ring_history[PIN_DEPTH][2];
pins_t  lane_history[PIN_DEPTH][MAX_LANES];
longint cfg_edge_history[PIN_DEPTH];
longint valid_history[PIN_DEPTH][2];
longint cfg_edges = 0;
longint cfg_edges_at_clk = 0;
longint reference_valids[2] = '{0, 0};

// Ring state
int     ring_state[2] = '{RING_WAIT, RING_WAIT};
int     ring_init_writes[2];
bit     ring_written[2][RING_WORDS];
longint ring_init_end[2];
longint ring_writes[2];
longint ring_valid_base[2];
bit     ring_late_reported = 1'b0;
longint init_end_edge = -1;
int     initializations_seen = 0;

// Coefficient state
frame_t frames[$];
longint frame_number_next = 0;
longint frames_counted_from = -2;
bit     lane_written[MAX_LANES][COEFFICIENT_WORDS];
bit     lane_init_checked = 1'b0;
int     first_word[MAX_LANES];
longint frames_checked = 0;
longint updates_seen = 0;
longint port_macro_accesses = 0;
longint acknowledges_checked = 0;
longint judged_edge = -1;

// Register-port accesses and the staged I half of the port
port_record_t port_records[$];
bit           staged_known = 1'b1;
bit           staged_valid = 1'b0;
logic [7:0]   staged_word = '0;
logic [22:0]  staged_data = '0;

always @(posedge cfg_clk)
  cfg_edges++;

// Count reference valids as the input registers capture them
always @(posedge clk) begin
  cfg_edges_at_clk = cfg_edges;
  if (ref_echo_valid)
    reference_valids[0]++;
  if (ref_adj_valid)
    reference_valids[1]++;
end

function automatic bit name_has(string name, string part);
  for (int start = 0; start + part.len() <= name.len(); start++)
    if (name.substr(start, start + part.len() - 1) == part)
      return 1'b1;
  return 1'b0;
endfunction

// Number the rings by the reference in their instance names and the lanes by the order of theirs, which is the
// order of the lane generate index. A serve in the wrong macro fails, so a wrong order cannot pass unseen.
function automatic void number_macros();
  int echo_count;
  int adj_count;
  macros_numbered = 1'b1;
  echo_count = 0;
  adj_count = 0;
  lane_macro.delete();
  for (int index = 0; index < ring_pins::count; index++) begin
    string name;
    name = ring_pins::names[index];
    if (name_has(name, "echo") && !name_has(name, "adj")) begin
      ring_macro[0] = index;
      echo_count++;
    end else if (name_has(name, "adj") && !name_has(name, "echo")) begin
      ring_macro[1] = index;
      adj_count++;
    end else begin
      bench_fail($sformatf("ring macro %s names neither reference", name));
    end
  end

  // Sort the lanes by instance name
  for (int index = 0; index < coefficient_pins::count; index++)
    lane_macro.push_back(index);
  for (int outer = 1; outer < lane_macro.size(); outer++)
    for (int inner = outer; inner > 0; inner--) begin
      int swap;
      if (coefficient_pins::names[lane_macro[inner]].compare(coefficient_pins::names[lane_macro[inner - 1]]) >= 0)
        break;
      swap = lane_macro[inner];
      lane_macro[inner] = lane_macro[inner - 1];
      lane_macro[inner - 1] = swap;
    end
  lanes_found = lane_macro.size();

  if (echo_count != 1 || adj_count != 1)
    bench_fail($sformatf("found %0d echo and %0d adjacent ring macros, expected one of each", echo_count,
                         adj_count));
  if (lanes_found < 1 || lanes_found > MAX_LANES)
    bench_fail($sformatf("found %0d coefficient macros", lanes_found));
  $display("bench: macro pins watched on 2 rings and %0d coefficient macros", lanes_found);
endfunction

function automatic string describe(pins_t pins);
  return $sformatf("ce_in %b we_in %b addr_in %0d wd_in %012h", pins.enable, pins.write, pins.address, pins.data);
endfunction

// Core reset and configuration reset

function automatic void note_macro_reset();
  ring_state = '{RING_WAIT, RING_WAIT};
  ring_late_reported = 1'b0;
  init_end_edge = -1;
  lane_init_checked = 1'b0;
  foreach (lane_written[lane, word])
    lane_written[lane][word] = 1'b0;
  foreach (port_records[index])
    if (!port_records[index].closed)
      port_records[index].core_reset = 1'b1;
endfunction

// A held request may run again after the reset, so its macro accesses are no longer counted.
function automatic void note_config_reset();
  bit open_stage;
  open_stage = 1'b0;
  foreach (port_records[index])
    if (!port_records[index].closed) begin
      if (port_records[index].stages)
        open_stage = 1'b1;
      port_records[index].accesses = EXPECT_ANY;
    end
  staged_valid = 1'b0;
  staged_known = !open_stage;
endfunction

// Register-port records

function automatic void open_port_record(bit write, logic [11:0] addr, logic [31:0] wdata);
  port_record_t record;
  int lane;
  lane = int'(addr[8:6]);
  record.accesses = EXPECT_NONE;
  record.lane = -1;
  record.write = write;
  record.word = 8'(addr[5:1]);
  record.data_known = 1'b0;
  record.data = '0;
  record.first_edge = edge_count;
  record.last_edge = -1;
  record.closed = 1'b0;
  record.core_reset = 1'b0;
  record.made = 0;
  record.made_edge = -1;
  record.latest_edge = -1;
  record.latest_cfg_edges = 0;
  record.name = "register access";
  record.stages = 1'b0;

  // Sort the access by the staging rules
  if (addr[11:9] == 3'b010) begin
    record.lane = lane;
    if (write && !addr[0]) begin
      record.name = "I-half write";
      record.stages = 1'b1;
      if (lane < lanes_found) begin
        staged_known = 1'b1;
        staged_valid = 1'b1;
        staged_word = addr[8:1];
        staged_data = wdata[22:0];
      end else begin
        // The specification stages a half of an absent lane and the RTL does not
        staged_known = 1'b0;
      end
    end else if (write) begin
      record.name = "Q-half write";
      if (lane >= lanes_found) begin
        record.accesses = EXPECT_NONE;
      end else if (!staged_known) begin
        record.accesses = EXPECT_AT_MOST_ONE;
      end else if (staged_valid && staged_word == addr[8:1]) begin
        record.accesses = EXPECT_ONE;
        record.data_known = 1'b1;
        record.data = {staged_data, wdata[22:0]};
      end
    end else if (!addr[0]) begin
      record.name = "I-half read";
      record.accesses = lane < lanes_found ? EXPECT_ONE : EXPECT_NONE;
    end else begin
      record.name = "Q-half read";
    end
  end
  record.name = $sformatf("%s of %03h", record.name, addr);
  port_records.push_back(record);
endfunction

function automatic void close_port_record();
  foreach (port_records[index])
    if (!port_records[index].closed) begin
      port_records[index].closed = 1'b1;
      port_records[index].last_edge = edge_count;
    end
endfunction

// Claim a macro access for the register-port access that it serves
function automatic bit claim_port_access(int lane, longint at, pins_t pins);
  foreach (port_records[index]) begin
    if (at < port_records[index].first_edge || (port_records[index].closed && at > port_records[index].last_edge))
      continue;
    if (port_records[index].lane != lane || pins.write != port_records[index].write ||
        pins.address != port_records[index].word)
      continue;
    if (pins.write && port_records[index].data_known && pins.data != port_records[index].data)
      continue;
    port_records[index].made++;
    port_macro_accesses++;
    if (port_records[index].made == 1)
      port_records[index].made_edge = at;
    port_records[index].latest_edge = at;
    port_records[index].latest_cfg_edges = cfg_edge_history[at % PIN_DEPTH];
    if (port_records[index].accesses == EXPECT_NONE)
      bench_fail($sformatf("%s reached the lane %0d macro at edge %0d, but it is answered on the port side",
                           port_records[index].name, lane, at));

    // An access cut by a core reset runs again after initialization
    else if (port_records[index].accesses != EXPECT_ANY && !port_records[index].core_reset &&
             port_records[index].made > 1)
      bench_fail($sformatf("%s made macro access %0d at edge %0d, the first was at edge %0d",
                           port_records[index].name, port_records[index].made, at, port_records[index].made_edge));
    return 1'b1;
  end
  return 1'b0;
endfunction

// Check the acknowledge against the macro access, as reg_ack rises
function automatic void check_port_acknowledge();
  foreach (port_records[index]) begin
    if (port_records[index].closed || port_records[index].accesses != EXPECT_ONE)
      continue;
    acknowledges_checked++;
    if (port_records[index].made == 0)
      bench_fail($sformatf("reg_ack rose for the %s before its macro access", port_records[index].name));
    else if (cfg_edges - port_records[index].latest_cfg_edges < ACK_CFG_EDGES)
      bench_fail($sformatf("reg_ack rose %0d cfg_clk edges after the macro access of the %s at edge %0d, at least %0d expected",
                           cfg_edges - port_records[index].latest_cfg_edges, port_records[index].name,
                           port_records[index].latest_edge, ACK_CFG_EDGES));
  end
endfunction

// Rings

function automatic void check_ring(int ring, longint at);
  pins_t pins;
  string reference;
  longint allowed;
  pins = ring_history[at % PIN_DEPTH][ring];
  reference = ring == 0 ? "echo" : "adjacent";
  if (at < reset_edge + RESET_SETTLE)
    return;

  // Wait for the first write after the reset
  if (ring_state[ring] == RING_WAIT) begin
    if (!pins.enable) begin
      if (release_edge >= reset_edge && at > release_edge + INIT_CYCLES + 2 * SAMPLE_PERIOD && !ring_late_reported) begin
        bench_fail($sformatf("%s ring: no initialization writes after the core reset at edge %0d", reference,
                             reset_edge));
        ring_late_reported = 1'b1;
      end
      return;
    end
    ring_state[ring] = RING_INIT;
    ring_init_writes[ring] = 0;
    for (int word = 0; word < RING_WORDS; word++)
      ring_written[ring][word] = 1'b0;
  end

  // Expect a zero written to each word in turn, on consecutive edges
  if (ring_state[ring] == RING_INIT) begin
    if (!pins.enable || !pins.write || pins.data != 0 || ring_written[ring][pins.address]) begin
      bench_fail($sformatf("%s ring: initialization edge %0d of %0d has %s%s", reference,
                           ring_init_writes[ring] + 1, RING_WORDS, describe(pins),
                           ring_written[ring][pins.address] ? ", a word already written" : ""));
      ring_state[ring] = RING_RUN;
    end else begin
      ring_written[ring][pins.address] = 1'b1;
      ring_init_writes[ring]++;
      if (ring_init_writes[ring] < RING_WORDS)
        return;
      ring_state[ring] = RING_RUN;
    end
    ring_init_end[ring] = at;
    ring_writes[ring] = 0;
    ring_valid_base[ring] = valid_history[(at - 3) % PIN_DEPTH][ring];
    if (ring_state[1 - ring] == RING_RUN) begin
      init_end_edge = ring_init_end[1 - ring] > at ? ring_init_end[1 - ring] : at;
      initializations_seen++;
    end
    return;
  end

  // Allow one write for each reference valid captured since the end of initialization. The count starts two
  // edges before the last initialization write, because the specification does not fix the edge at which the
  // core starts to accept valids against the macro pins.
  if (pins.enable && pins.write) begin
    ring_writes[ring]++;
    allowed = valid_history[(at - 1) % PIN_DEPTH][ring] - ring_valid_base[ring];
    if (ring_writes[ring] > allowed)
      bench_fail($sformatf("%s ring: write %0d since initialization at edge %0d (%s), with %0d reference valids captured",
                           reference, ring_writes[ring], at, describe(pins), allowed));
  end
endfunction

// Coefficient macros

function automatic void check_lane_initialization(int lane, longint at, pins_t pins);
  if (!pins.enable)
    return;
  if (!pins.write || pins.data != 0 || pins.address >= COEFFICIENT_WORDS)
    bench_fail($sformatf("lane %0d macro: %s at edge %0d during reset or initialization", lane,
                         describe(pins), at));
  else
    lane_written[lane][pins.address] = 1'b1;
endfunction

function automatic void check_lane(int lane, longint at, pins_t pins, int slot, frame_t frame);
  // Expect a read in each read slot, the ten words of one set from tap m mod 10
  if (slot >= 2 && slot < SPARE_SLOT) begin
    int expected;
    if (!pins.enable || pins.write) begin
      bench_fail($sformatf("lane %0d macro: %s at edge %0d, read slot E%0d of frame %0d", lane, describe(pins), at,
                           slot, frame.number));
      return;
    end
    if (slot == 2) begin
      first_word[lane] = int'(pins.address);
      if (pins.address >= 30 || pins.address % 10 != frame.number % 10)
        bench_fail($sformatf("lane %0d macro: frame %0d reads word %0d first", lane, frame.number, pins.address));
      return;
    end
    expected = first_word[lane] - first_word[lane] % 10 + (first_word[lane] % 10 + slot - 2) % 10;
    if (first_word[lane] >= 0 && int'(pins.address) != expected)
      bench_fail($sformatf("lane %0d macro: frame %0d reads word %0d in E%0d, expected %0d", lane, frame.number,
                           pins.address, slot, expected));
    return;
  end
  if (!pins.enable)
    return;

  // Take any other access as a register-port access, or in the spare slot as the update of the word read first
  if (claim_port_access(lane, at, pins))
    return;
  if (slot == SPARE_SLOT && pins.write && int'(pins.address) == first_word[lane]) begin
    updates_seen++;
    if (frame.number < 2)
      bench_fail($sformatf("lane %0d macro: update written in frame %0d", lane, frame.number));
    return;
  end
  bench_fail($sformatf("lane %0d macro: %s at edge %0d (%s) with no register-port access for it", lane,
                       describe(pins), at, slot == SPARE_SLOT ? "spare slot" : "outside the frame slots"));
endfunction

function automatic void judge_lanes(longint at);
  int slot;
  frame_t frame;
  judged_edge = at;

  // Leave out the edges around a core reset, where a frame may read and lose its output
  if (at < 0 || (at >= reset_edge - 2 * SAMPLE_PERIOD && at < reset_edge + RESET_SETTLE))
    return;
  if (init_end_edge < 0 || at <= init_end_edge) begin
    for (int lane = 0; lane < lanes_found; lane++)
      check_lane_initialization(lane, at, lane_history[at % PIN_DEPTH][lane]);
    return;
  end
  if (!lane_init_checked) begin
    lane_init_checked = 1'b1;
    for (int lane = 0; lane < lanes_found; lane++)
      for (int word = 0; word < COEFFICIENT_WORDS; word++)
        if (!lane_written[lane][word]) begin
          bench_fail($sformatf("lane %0d macro: word %0d not written during initialization", lane, word));
          break;
        end
  end

  // Find the frame that reads or updates at this edge
  while (frames.size() > 0 && frames[0].start < at - SPARE_SLOT)
    void'(frames.pop_front());
  slot = -1;
  frame = '{-1, -1};
  foreach (frames[index])
    if (at - frames[index].start >= 2 && at - frames[index].start <= SPARE_SLOT) begin
      slot = int'(at - frames[index].start);
      frame = frames[index];
    end
  if (slot == 2) begin
    frames_checked++;
    foreach (first_word[lane])
      first_word[lane] = -1;
  end

  for (int lane = 0; lane < lanes_found; lane++)
    check_lane(lane, at, lane_history[at % PIN_DEPTH][lane], slot, frame);

  while (port_records.size() > 0 && port_records[0].closed && port_records[0].last_edge < at)
    void'(port_records.pop_front());
endfunction

// Record the edge and judge it

function automatic pins_t read_ring_pins(int index);
  return '{ring_pins::enables[index], ring_pins::writes[index], ring_pins::addresses[index],
           46'(ring_pins::data[index])};
endfunction

function automatic pins_t read_lane_pins(int index);
  return '{coefficient_pins::enables[index], coefficient_pins::writes[index],
           8'(coefficient_pins::addresses[index]), coefficient_pins::data[index]};
endfunction

function automatic void watch_macros();
  longint now;
  now = edge_count;
  if (!macros_numbered)
    number_macros();
  for (int ring = 0; ring < 2; ring++) begin
    ring_history[now % PIN_DEPTH][ring] = read_ring_pins(ring_macro[ring]);
    valid_history[now % PIN_DEPTH][ring] = reference_valids[ring];
  end
  for (int lane = 0; lane < lanes_found; lane++)
    lane_history[now % PIN_DEPTH][lane] = read_lane_pins(lane_macro[lane]);
  cfg_edge_history[now % PIN_DEPTH] = cfg_edges_at_clk;

  for (int ring = 0; ring < 2; ring++)
    check_ring(ring, now);

  // Number the frames from the end of initialization, each from its output
  if (out_valid === 1'b1) begin
    if (frames_counted_from != init_end_edge) begin
      frames_counted_from = init_end_edge;
      frame_number_next = 0;
    end
    frames.push_back('{now - LATENCY, frame_number_next});
    frame_number_next++;
  end

  judge_lanes(now - JUDGE_DELAY);
endfunction

always @(negedge clk)
  watch_macros();

function automatic void report_macro_checks();
  $display("bench: macro pins: %0d initializations, %0d frames, %0d updates, %0d register-port accesses and %0d acknowledges checked",
           initializations_seen, frames_checked, updates_seen, port_macro_accesses, acknowledges_checked);
  if (initializations_seen == 0)
    bench_fail("macro pins: no initialization seen at the ring macros");
  if (id_value != 0 && lanes_found != int'(id_value[7:4]) + int'(id_value[3:0]))
    bench_fail($sformatf("macro pins: %0d coefficient macros, ID gives %0d lanes", lanes_found,
                         int'(id_value[7:4]) + int'(id_value[3:0])));
endfunction
