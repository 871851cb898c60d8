// Test vector reader

typedef struct {
  int          op;
  logic [11:0] addr;
  logic [31:0] data;
  logic [31:0] mask;
  longint      cycle;
} operation_t;

typedef struct {
  longint cycle;
  int     i;
  int     q;
} sample_t;

typedef struct {
  int i;
  int q;
} output_t;

localparam int OP_READ = 0;
localparam int OP_WRITE = 1;
localparam int OP_CONFIG_RESET = 2;
localparam int OP_CORE_RESET = 3;

localparam int STREAM_RX = 0;
localparam int STREAM_ECHO = 1;
localparam int STREAM_ADJ = 2;

string case_folder;

// Phase contents, loaded one phase at a time
int         candidate_counts[$];
operation_t setup_ops[$];
operation_t traffic_ops[$];
sample_t    stream_records[3][$];
output_t    expected_outputs[][$];
operation_t final_ops[][$];

// Open a vector file and read its record count
function automatic int open_vector(string name, output int count);
  string path;
  string line;
  int handle;
  path = {case_folder, "/", name};
  count = 0;
  handle = $fopen(path, "r");
  if (handle == 0) begin
    bench_fail($sformatf("cannot open vector file %s", path));
    return 0;
  end
  if ($fgets(line, handle) == 0 || $sscanf(line, "# %d", count) != 1) begin
    bench_fail($sformatf("%s has no record count on its first line", path));
    $fclose(handle);
    return 0;
  end
  return handle;
endfunction

// Read one record line, failing on a short file or an unparsed line
function automatic bit next_line(int handle, string name, int index, output string line);
  line = "";
  if ($fgets(line, handle) == 0) begin
    bench_fail($sformatf("%s/%s ends at record %0d of its count", case_folder, name, index));
    return 0;
  end
  return 1;
endfunction

function automatic void unparsed(string name, int index, string line);
  bench_fail($sformatf("%s/%s record %0d not understood: %s", case_folder, name, index, line));
endfunction

function automatic void read_case_file();
  int handle;
  int count;
  int value;
  string line;
  candidate_counts.delete();
  handle = open_vector("case.txt", count);
  if (handle == 0)
    return;
  for (int index = 0; index < count; index++) begin
    if (!next_line(handle, "case.txt", index, line))
      break;
    if ($sscanf(line, "%d", value) != 1 || value < 1) begin
      unparsed("case.txt", index, line);
      break;
    end
    candidate_counts.push_back(value);
  end
  $fclose(handle);
  if (candidate_counts.size() == 0)
    bench_fail($sformatf("%s/case.txt lists no phase", case_folder));
endfunction

function automatic void read_operations(string name, bit with_cycle, output operation_t list[$]);
  int handle;
  int count;
  int fields;
  string line;
  operation_t operation;
  list.delete();
  handle = open_vector(name, count);
  if (handle == 0)
    return;
  for (int index = 0; index < count; index++) begin
    if (!next_line(handle, name, index, line))
      break;
    operation.cycle = 0;
    if (with_cycle)
      fields = $sscanf(line, "%d %d %h %h %h", operation.cycle, operation.op, operation.addr, operation.data,
                       operation.mask);
    else
      fields = $sscanf(line, "%d %h %h %h", operation.op, operation.addr, operation.data, operation.mask);
    if (fields != (with_cycle ? 5 : 4) || operation.op < OP_READ || operation.op > OP_CORE_RESET) begin
      unparsed(name, index, line);
      break;
    end
    list.push_back(operation);
  end
  $fclose(handle);
endfunction

function automatic void read_samples(string name, output sample_t list[$]);
  int handle;
  int count;
  string line;
  sample_t sample;
  list.delete();
  handle = open_vector(name, count);
  if (handle == 0)
    return;
  for (int index = 0; index < count; index++) begin
    if (!next_line(handle, name, index, line))
      break;
    if ($sscanf(line, "%d %d %d", sample.cycle, sample.i, sample.q) != 3) begin
      unparsed(name, index, line);
      break;
    end
    if (list.size() > 0 && sample.cycle <= list[list.size() - 1].cycle) begin
      bench_fail($sformatf("%s/%s record %0d is out of cycle order", case_folder, name, index));
      break;
    end
    list.push_back(sample);
  end
  $fclose(handle);
endfunction

function automatic void read_outputs(string name, output output_t list[$]);
  int handle;
  int count;
  string line;
  output_t sample;
  list.delete();
  handle = open_vector(name, count);
  if (handle == 0)
    return;
  for (int index = 0; index < count; index++) begin
    if (!next_line(handle, name, index, line))
      break;
    if ($sscanf(line, "%d %d", sample.i, sample.q) != 2) begin
      unparsed(name, index, line);
      break;
    end
    list.push_back(sample);
  end
  $fclose(handle);
endfunction

// Load every file of one phase
function automatic void load_phase(int phase);
  int candidates;
  candidates = candidate_counts[phase];
  read_operations($sformatf("setup_%0d.txt", phase), 0, setup_ops);
  read_operations($sformatf("ops_%0d.txt", phase), 1, traffic_ops);
  read_samples($sformatf("rx_%0d.txt", phase), stream_records[STREAM_RX]);
  read_samples($sformatf("echo_%0d.txt", phase), stream_records[STREAM_ECHO]);
  read_samples($sformatf("adj_%0d.txt", phase), stream_records[STREAM_ADJ]);
  expected_outputs = new[candidates];
  final_ops = new[candidates];
  for (int candidate = 0; candidate < candidates; candidate++) begin
    read_outputs($sformatf("out_%0d_%0d.txt", phase, candidate), expected_outputs[candidate]);
    read_operations($sformatf("final_%0d_%0d.txt", phase, candidate), 0, final_ops[candidate]);
  end
endfunction
