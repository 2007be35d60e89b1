// Self-checking top-level testbench of cfec, driven by the reference model's cases.
module cfec_tb;

  import cfec_tb_pkg::*;

  // RUN SELECTION

  string test = "workload";
  string case_root = "tests/cases";
  real core_period = 1.0;
  bit configured = 1'b0;

  localparam real LANE_MHZ = 442.7;
  localparam real RING_PERIOD = 5.0;
  localparam real CONFIG_SETTLE = 150.0;   // ns from a configuration change to its use in a lane
  localparam real CHASE_LATENCY = 60.0;    // ns, bound on the Chase pipeline
  localparam real CONTROL_WINDOW = 1500.0; // ns, bound on a codeword's time in the core
  localparam real CONTROL_SETTLE = 400.0;  // ns from CONTROL captured to a codeword decoded with it
  localparam int IDLE_END = 2000;          // core cycles without out_valid that end a run
  localparam int STALL_CYCLES = 300;
  localparam int RING_RESET_LONG = 200;    // ring cycles, ends about 420 ns into traffic in ring_reset
  localparam int FLUSH_CYCLES = 127;       // deskew flush after the last domain leaves reset
  localparam int FLUSH_RESET_CYCLES = 300;
  localparam int OVERLAP_STEPS = 29;       // core reset from 6 ns before to 8 ns after the lane release
  localparam int OVERLAP_WORDS = 1600;     // lane words that one overlap sequence takes, up to its timeout
  localparam real OVERLAP_MARKER_DELAY = 241.0;  // ns from the lane reset to the marker pair in the flush
  localparam real RESUME_WAIT = 3000.0;    // ns from the end of the flush to the third codeword

  int lane_ppm [2] = '{0, 0};
  int far_ppm = 0;
  real lane1_delay = 40.0;                 // negative when lane 1 leads
  int start_index [2] = '{0, 0};
  int suppress_marker [2] = '{-1, -1};     // lane word whose marker the far end loses
  bit pressure_enabled = 1'b0;
  real watchdog_ns = 60000.0;

  real lane_period [2] = '{2.258, 2.258};
  real far_period = 2.258;

  // DEVICE UNDER TEST

  logic         lane0_clk = 1'b0;
  logic         lane0_rst_n = 1'b0;
  logic [127:0] lane0_hard = '0;
  logic [383:0] lane0_rel = '0;
  logic         lane0_valid = 1'b0;
  logic         lane0_marker = 1'b0;
  logic         lane1_clk = 1'b0;
  logic         lane1_rst_n = 1'b0;
  logic [127:0] lane1_hard = '0;
  logic [383:0] lane1_rel = '0;
  logic         lane1_valid = 1'b0;
  logic         lane1_marker = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [119:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_first;
  logic         out_last;
  logic [11:0]  out_status;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_start = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_start;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cfec dut (
    .lane0_clk      (lane0_clk),
    .lane0_rst_n    (lane0_rst_n),
    .lane0_hard     (lane0_hard),
    .lane0_rel      (lane0_rel),
    .lane0_valid    (lane0_valid),
    .lane0_marker   (lane0_marker),
    .lane1_clk      (lane1_clk),
    .lane1_rst_n    (lane1_rst_n),
    .lane1_hard     (lane1_hard),
    .lane1_rel      (lane1_rel),
    .lane1_valid    (lane1_valid),
    .lane1_marker   (lane1_marker),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_status     (out_status),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FAILURES

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors, run stopped");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    #1;
    forever begin
      #(watchdog_ns);
      if (configured) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog_ns));
        $finish;
      end
    end
  end

  // CASE DATA

  logic [127:0] lane_hard [2][$];
  logic [383:0] lane_rel [2][$];
  bit           lane_marker_bit [2][$];
  int           lane_gap [2][$];
  bit           lane_corrected [2][$];
  real          word_taken_at [2][$];   // negative until the lane takes the word
  logic [135:0] expected_a [$];
  logic [135:0] expected_b [$];
  int           case_params [$];
  int           case_counters [$];
  int           codeword_total = 0;
  bit           have_list_b = 1'b0;

  // Reads one value per line and skips the generator's comment lines.
  task automatic read_hex_file(input string path, output bit found, output logic [511:0] lines [$]);
    int fd;
    string line;
    logic [511:0] value;
    lines.delete();
    found = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    found = 1'b1;
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      value = '0;
      if ($sscanf(line, "%h", value) == 1)
        lines.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name, input bit with_margin2);
    logic [511:0] lines [$];
    bit found;
    string directory;
    directory = {case_root, "/", name, "/"};

    read_hex_file({directory, "params.hex"}, found, lines);
    if (!found || lines.size() < 6) begin
      fail({"case file missing or short: ", directory, "params.hex"});
      return;
    end
    case_params.delete();
    foreach (lines[i])
      case_params.push_back(int'(lines[i][31:0]));

    for (int n = 0; n < 2; n++) begin
      string prefix;
      logic [511:0] rel_lines [$];
      logic [511:0] marker_lines [$];
      prefix = $sformatf("%slane%0d_", directory, n);
      read_hex_file({prefix, "hard.hex"}, found, lines);
      if (!found) fail({"case file missing: ", prefix, "hard.hex"});
      read_hex_file({prefix, "rel.hex"}, found, rel_lines);
      if (!found) fail({"case file missing: ", prefix, "rel.hex"});
      read_hex_file({prefix, "marker.hex"}, found, marker_lines);
      if (!found) fail({"case file missing: ", prefix, "marker.hex"});
      if (lines.size() != case_params[n] || rel_lines.size() != case_params[n]
          || marker_lines.size() != case_params[n])
        fail($sformatf("case %s lane %0d: %0d/%0d/%0d lines, params give %0d", name, n,
                       lines.size(), rel_lines.size(), marker_lines.size(), case_params[n]));
      lane_hard[n].delete();
      lane_rel[n].delete();
      lane_marker_bit[n].delete();
      lane_gap[n].delete();
      lane_corrected[n].delete();
      word_taken_at[n].delete();
      for (int i = 0; i < lines.size() && i < rel_lines.size() && i < marker_lines.size(); i++) begin
        int gap;
        bit corrected;
        lane_hard[n].push_back(lines[i][127:0]);
        lane_rel[n].push_back(rel_lines[i][383:0]);
        lane_marker_bit[n].push_back(marker_lines[i][0]);
        chase_reference(lines[i][127:0], rel_lines[i][383:0], gap, corrected);
        lane_gap[n].push_back(gap);
        lane_corrected[n].push_back(corrected);
        word_taken_at[n].push_back(-1.0);
      end
    end

    read_hex_file({directory, "expected.hex"}, found, lines);
    if (!found) fail({"case file missing: ", directory, "expected.hex"});
    expected_a.delete();
    foreach (lines[i])
      expected_a.push_back(lines[i][135:0]);
    codeword_total = expected_a.size() / BEATS;
    if (expected_a.size() != case_params[2] * BEATS)
      fail($sformatf("case %s: %0d expected lines, params give %0d codewords", name,
                     expected_a.size(), case_params[2]));

    expected_b.delete();
    have_list_b = with_margin2;
    if (with_margin2) begin
      read_hex_file({directory, "expected_margin2.hex"}, found, lines);
      if (!found) fail({"case file missing: ", directory, "expected_margin2.hex"});
      foreach (lines[i])
        expected_b.push_back(lines[i][135:0]);
      if (expected_b.size() != expected_a.size())
        fail($sformatf("case %s: margin 2 list has %0d lines, expected %0d", name,
                       expected_b.size(), expected_a.size()));
    end
    else
      expected_b = expected_a;

    read_hex_file({directory, "counters.hex"}, found, lines);
    if (!found || lines.size() != COUNTERS)
      fail({"case file missing or short: ", directory, "counters.hex"});
    case_counters.delete();
    foreach (lines[i])
      case_counters.push_back(int'(lines[i][31:0]));

    if (codeword_total == 0)
      fail({"case has no expected codewords: ", name});
    note($sformatf("case %s: %0d and %0d lane words, %0d codewords, margin %0d, control %0h",
                   name, lane_hard[0].size(), lane_hard[1].size(), codeword_total,
                   case_params[3], case_params[4]));
  endtask

  // CLOCKS

  initial begin
    wait (configured);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (configured);
    #0.31;
    forever #(lane_period[0] / 2.0) lane0_clk = ~lane0_clk;
  end

  initial begin
    wait (configured);
    #0.77;
    forever #(lane_period[1] / 2.0) lane1_clk = ~lane1_clk;
  end

  initial begin
    wait (configured);
    #1.13;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  task automatic lane_negedge(int lane);
    if (lane == 0)
      @(negedge lane0_clk);
    else
      @(negedge lane1_clk);
  endtask

  // RESET MODELS

  // Each domain's view of its reset port through its two-stage synchronizer. The flags give
  // the reset that the logic sees at the latest rising edge, so a reset acts from E3.
  bit [1:0] lane_sync [2] = '{2'b00, 2'b00};
  bit       lane_in_reset [2] = '{1'b1, 1'b1};
  bit [1:0] core_sync = 2'b00;
  bit       core_in_reset = 1'b1;
  int       core_reset_edges = 0;
  bit [1:0] ring_sync = 2'b00;
  bit       ring_in_reset = 1'b1;
  int       ring_reset_edges = 0;
  bit       lane_release_word [2] = '{1'b0, 1'b0};
  int       lane_releases [2] = '{0, 0};
  int       lane_reset_edges [2] = '{0, 0};
  real      lane_left_at [2] = '{0.0, 0.0};
  real      core_entered_at = 0.0;
  real      core_left_at = 0.0;

  // configuration as the ring masters hold it, and the times at which each destination may change
  int  margin_master = 2;
  int  control_master = 3;
  real margin_event_time [2][$];
  int  margin_event_value [2][$];
  real control_event_time [$];
  int  control_event_value [$];

  function automatic void margin_event(int lane, real at, int value);
    margin_event_time[lane].push_back(at);
    margin_event_value[lane].push_back(value);
  endfunction

  function automatic void control_event(real at, int value);
    control_event_time.push_back(at);
    control_event_value.push_back(value);
  endfunction

  initial begin
    for (int n = 0; n < 2; n++)
      margin_event(n, 0.0, 2);
    control_event(0.0, 3);
  end

  // LANE DRIVERS AND ACCOUNTING

  bit      stream_enabled = 1'b0;
  real     stream_start [2] = '{0.0, 0.0};
  bit      stream_running [2] = '{1'b0, 1'b0};
  int      next_word [2] = '{0, 0};
  longint  rate_accumulator [2] = '{0, 0};
  int      presented_word [2] = '{-1, -1};
  real     presented_at [2] = '{0.0, 0.0};
  int      rewind_words [2] = '{0, 0};     // whole frames to replay, applied at the next falling edge

  // words taken since the lane's last reset
  real     taken_time [2][$];
  int      taken_word [2][$];

  // marker words taken, over the whole run
  real     marker_time [2][$];
  int      marker_word [2][$];

  function automatic bit stream_done(int lane);
    return stream_running[lane] && next_word[lane] >= lane_hard[lane].size();
  endfunction

  task automatic lane_drive(int lane);
    bit valid;
    valid = 1'b0;
    if (stream_enabled && !stream_running[lane] && $realtime >= stream_start[lane]) begin
      stream_running[lane] = 1'b1;
      next_word[lane] = start_index[lane];
      rate_accumulator[lane] = longint'(1000000 + lane_ppm[lane]) - longint'(1000000 + far_ppm);
    end
    next_word[lane] -= rewind_words[lane];
    rewind_words[lane] = 0;
    presented_at[lane] = $realtime;
    if (stream_running[lane] && next_word[lane] < lane_hard[lane].size()) begin
      rate_accumulator[lane] += longint'(1000000 + far_ppm);
      if (rate_accumulator[lane] >= longint'(1000000 + lane_ppm[lane])) begin
        rate_accumulator[lane] -= longint'(1000000 + lane_ppm[lane]);
        valid = 1'b1;
      end
    end
    presented_word[lane] = valid ? next_word[lane] : -1;
    if (lane == 0) begin
      lane0_valid = valid;
      if (valid) begin
        lane0_hard = lane_hard[0][next_word[0]];
        lane0_rel = lane_rel[0][next_word[0]];
        lane0_marker = lane_marker_bit[0][next_word[0]] && next_word[0] != suppress_marker[0];
      end
      else
        lane0_marker = 1'b0;
    end
    else begin
      lane1_valid = valid;
      if (valid) begin
        lane1_hard = lane_hard[1][next_word[1]];
        lane1_rel = lane_rel[1][next_word[1]];
        lane1_marker = lane_marker_bit[1][next_word[1]] && next_word[1] != suppress_marker[1];
      end
      else
        lane1_marker = 1'b0;
    end
    if (valid)
      next_word[lane]++;
  endtask

  always @(negedge lane0_clk) lane_drive(0);
  always @(negedge lane1_clk) lane_drive(1);

  task automatic lane_edge(int lane);
    bit was_in_reset;
    was_in_reset = lane_in_reset[lane];
    lane_in_reset[lane] = !lane_sync[lane][1];
    lane_sync[lane] = {lane_sync[lane][0], lane == 0 ? lane0_rst_n : lane1_rst_n};
    if (lane_in_reset[lane]) begin
      lane_reset_edges[lane]++;
      taken_time[lane].delete();
      taken_word[lane].delete();
      lane_bank_clear(lane);
    end
    else begin
      if (was_in_reset) begin
        lane_release_word[lane] = presented_word[lane] >= 0;
        lane_releases[lane]++;
        lane_left_at[lane] = $realtime;
        note($sformatf("lane %0d leaves reset at word %0d", lane, presented_word[lane]));
        margin_event(lane, $realtime, 2);
        margin_event(lane, $realtime + 0.001, margin_master);
      end
      if (presented_word[lane] >= 0) begin
        taken_time[lane].push_back($realtime);
        taken_word[lane].push_back(presented_word[lane]);
        word_taken_at[lane][presented_word[lane]] = $realtime;
        if (lane_marker_bit[lane][presented_word[lane]] && presented_word[lane] != suppress_marker[lane]) begin
          marker_time[lane].push_back($realtime);
          marker_word[lane].push_back(presented_word[lane]);
        end
      end
    end
  endtask

  always @(posedge lane0_clk) lane_edge(0);
  always @(posedge lane1_clk) lane_edge(1);

  always @(posedge core_clk) begin
    bit was_in_reset;
    was_in_reset = core_in_reset;
    core_in_reset = !core_sync[1];
    core_sync = {core_sync[0], core_rst_n};
    if (core_in_reset) begin
      if (!was_in_reset)
        core_entered_at = $realtime;
      core_reset_edges++;
      core_bank_clear();
    end
    else if (was_in_reset) begin
      core_left_at = $realtime;
      control_event($realtime, 3);
      control_event($realtime + 0.001, control_master);
    end
  end

  always @(posedge ring_clk) begin
    bit was_in_reset;
    was_in_reset = ring_in_reset;
    ring_in_reset = !ring_sync[1];
    ring_sync = {ring_sync[0], ring_rst_n};
    if (ring_in_reset) begin
      ring_reset_edges++;
      margin_master = 2;
      control_master = 3;
    end
    else if (was_in_reset && ring_reset_edges > 3) begin
      for (int n = 0; n < 2; n++)
        margin_event(n, $realtime, 2);
      control_event($realtime, 3);
    end
  end

  // While the ring node is in reset its outputs are low.
  always @(negedge ring_clk)
    if (ring_reset_edges >= 3 && ring_in_reset && (ring_out_start || ring_out_data != 0))
      fail($sformatf("ring output start %0b data %02h while the ring is in reset",
                     ring_out_start, ring_out_data));

  // The margins a lane may have used for a word taken at this time.
  function automatic void margin_range(int lane, real at, output int low, output int high);
    int current;
    current = margin_event_value[lane][0];
    low = 99;
    high = -1;
    for (int i = 0; i < margin_event_time[lane].size(); i++) begin
      if (margin_event_time[lane][i] <= at - CONFIG_SETTLE)
        current = margin_event_value[lane][i];
      else if (margin_event_time[lane][i] <= at + CHASE_LATENCY) begin
        low = low < margin_event_value[lane][i] ? low : margin_event_value[lane][i];
        high = high > margin_event_value[lane][i] ? high : margin_event_value[lane][i];
      end
    end
    low = low < current ? low : current;
    high = high > current ? high : current;
  endfunction

  // Whether the core may have had CORRECT_EN clear for a codeword delivered at this time.
  function automatic bit correction_uncertain(real at);
    int current;
    bit uncertain;
    current = control_event_value[0];
    uncertain = 1'b0;
    for (int i = 0; i < control_event_time.size(); i++) begin
      if (control_event_time[i] <= at - CONTROL_WINDOW)
        current = control_event_value[i];
      else if (control_event_time[i] <= at && !control_event_value[i][1])
        uncertain = 1'b1;
    end
    return uncertain || !current[1];
  endfunction

  // OUTPUT STREAM CHECKER

  // acceptance of a delivered codeword, see acceptable()
  typedef enum int {STRICT, RAW, MIXED, SETTLED} phase_t;

  phase_t       phase = STRICT;
  logic [135:0] beat_buffer [BEATS];
  int           beat_index = 0;
  bit           hold_pending = 1'b0;
  logic [135:0] held_beat = '0;
  bit           synced = 1'b0;
  int           first_index = -1;
  int           next_index = 0;
  int           delivered = 0;
  int           delivered_after_event = 0;
  int           cut_codewords = 0;
  int           skip_permits = 0;
  real          skip_permit_until = 0.0;
  int           skipped = 0;
  int           resume_index = -1;       // codeword at which delivery must go on after a reset
  int           resumes = 0;
  int           resumed_delivered = 0;
  int           raw_differences = 0;
  int           raw_erasures = 0;
  int           settled_changes = 0;
  real          last_time [$];
  int           idle_cycles = 0;

  // delivered codewords since the core's last reset
  int           core_delivered = 0;
  int           core_uncorrectable = 0;
  int           core_corrected_low = 0;
  int           core_corrected_high = 0;
  int           core_symbols_low = 0;
  int           core_symbols_high = 0;

  function automatic logic [135:0] expected_line(bit list_b, int index, int beat);
    return list_b ? expected_b[index * BEATS + beat] : expected_a[index * BEATS + beat];
  endfunction

  function automatic bit exact_match(bit list_b, int index);
    for (int b = 0; b < BEATS; b++)
      if (beat_buffer[b] !== expected_line(list_b, index, b))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit data_match(bit list_b, int index);
    for (int b = 0; b < BEATS; b++)
      if (beat_buffer[b][123:0] !== expected_line(list_b, index, b)[123:0])
        return 1'b0;
    return 1'b1;
  endfunction

  // The erasure count that codeword c of the far end may show, from the margins in force when its
  // lane words were decoded. The interleaver places symbol p of codeword c in transmitted group
  // g + kD, where g and k are the original group and symbol of position p.
  function automatic void erasure_range(int codeword, output int low, output int high);
    int index;
    int group;
    int symbol;
    int transmitted;
    int lane;
    int word;
    int gap;
    int margin_low;
    int margin_high;
    low = 0;
    high = 0;
    for (int p = 0; p < 544; p++) begin
      index = (codeword % 3) * 544 + p;
      group = 136 * (codeword / 3) + index / 12;
      symbol = index % 12;
      transmitted = group + 112 * symbol;
      lane = transmitted % 2;
      word = transmitted / 2;
      if (word >= word_taken_at[lane].size() || word_taken_at[lane][word] < 0.0) begin
        high++;
        continue;
      end
      gap = lane_gap[lane][word];
      margin_range(lane, word_taken_at[lane][word], margin_low, margin_high);
      low += int'(gap <= margin_low);
      high += int'(gap <= margin_high);
    end
  endfunction

  // STRICT: exactly as expected. RAW: with ERASE_EN and CORRECT_EN clear, so no erasures, the
  // expected corrected count, and data as received. SETTLED: corrected, with an erasure count
  // that the lanes' margins allow. MIXED: either, and since ERASE_EN may change within a
  // codeword, any erasure count up to what the margins allow.
  function automatic bit settled_match(int index, bit partial);
    int low;
    int high;
    logic [5:0] count;
    if (!data_match(1'b0, index)
        || beat_buffer[BEATS - 1][129:124] !== expected_line(1'b0, index, BEATS - 1)[129:124])
      return 1'b0;
    erasure_range(index, low, high);
    count = beat_buffer[BEATS - 1][135:130];
    return (count >= low || partial) && count <= high;
  endfunction

  function automatic bit raw_off_match(int index, output int differences);
    logic [135:0] expected;
    differences = 0;
    expected = expected_line(1'b0, index, BEATS - 1);
    if (beat_buffer[BEATS - 1][135:124] !== {6'd0, expected[129:124]})
      return 1'b0;
    for (int b = 0; b < BEATS; b++) begin
      expected = expected_line(1'b0, index, b);
      if (beat_buffer[b][123:120] !== expected[123:120])
        return 1'b0;
      for (int s = 0; s < 12; s++)
        if (beat_buffer[b][10*s +: 10] !== expected[10*s +: 10])
          differences++;
    end
    return differences <= int'(beat_buffer[BEATS - 1][129:125]);
  endfunction

  // Returns 0 for no match, 1 for an exact match, 2 for a raw match, 3 for a corrected one.
  function automatic int acceptable(int index, output int differences);
    differences = 0;
    case (phase)
      STRICT:
        return int'(exact_match(1'b0, index));
      RAW:
        return raw_off_match(index, differences) ? 2 : 0;
      SETTLED:
        return settled_match(index, 1'b0) ? 3 : 0;
      default:
        return raw_off_match(index, differences) ? 2 : settled_match(index, 1'b1) ? 3 : 0;
    endcase
  endfunction

  function automatic int search_from(int from, output int differences, output int match);
    for (int j = from; j < codeword_total; j++) begin
      match = acceptable(j, differences);
      if (match != 0)
        return j;
    end
    return -1;
  endfunction

  function automatic void report_mismatch(int index);
    string text;
    int other;
    text = $sformatf("codeword %0d of the expected list does not match the delivered one", index);
    if (index < codeword_total)
      for (int b = 0; b < BEATS; b++)
        if (beat_buffer[b] !== expected_line(1'b0, index, b)) begin
          text = {text, $sformatf(" (beat %0d: got %034h, expected %034h)", b, beat_buffer[b],
                                  expected_line(1'b0, index, b))};
          break;
        end
    if (have_list_b)
      for (int j = 0; j < codeword_total; j++)
        if (exact_match(1'b1, j)) begin
          text = {text, $sformatf(", it matches codeword %0d as decoded at margin 2", j)};
          break;
        end
    other = -1;
    for (int j = 0; j < codeword_total; j++)
      if (exact_match(1'b0, j)) begin
        other = j;
        break;
      end
    if (other >= 0)
      text = {text, $sformatf(", it equals expected codeword %0d", other)};
    else
      text = {text, ", and no expected codeword"};
    fail(text);
  endfunction

  // After a mismatch the check goes on behind the delivered codeword if it is one of the list.
  function automatic void resynchronize();
    for (int j = 0; j < codeword_total; j++)
      if (exact_match(1'b0, j)) begin
        next_index = j;
        break;
      end
    next_index++;
  endfunction

  function automatic void codeword_delivered(bit counted);
    int index;
    int differences;
    int match;
    logic [11:0] status;
    status = beat_buffer[BEATS - 1][135:124];
    delivered++;
    delivered_after_event++;

    if (counted) begin
      core_delivered++;
      core_uncorrectable += int'(status[0]);
      core_corrected_high += int'(status[5:1] != 0);
      core_symbols_high += int'(status[5:1]);
      if (!correction_uncertain($realtime)) begin
        core_corrected_low += int'(status[5:1] != 0);
        core_symbols_low += int'(status[5:1]);
      end
    end

    match = 0;
    if (!synced) begin
      index = search_from(0, differences, match);
      if (index < 0) begin
        report_mismatch(0);
        return;
      end
      synced = 1'b1;
      first_index = index;
      note($sformatf("first delivered codeword is %0d of the expected list", index));
    end
    else begin
      index = next_index;
      if (index < codeword_total)
        match = acceptable(index, differences);
      if (match == 0 && resume_index >= 0) begin
        index = resume_index;
        resume_index = -1;
        match = acceptable(index, differences);
        if (match == 0) begin
          report_mismatch(index);
          resynchronize();
          return;
        end
        note($sformatf("delivery goes on at codeword %0d", index));
        resumes++;
        resumed_delivered = delivered;
      end
      else if (match == 0 && skip_permits > 0 && $realtime <= skip_permit_until) begin
        index = search_from(next_index + 1, differences, match);
        if (index < 0) begin
          report_mismatch(next_index);
          return;
        end
        note($sformatf("delivery skips codewords %0d to %0d", next_index, index - 1));
        skipped += index - next_index;
        skip_permits--;
      end
      else if (match == 0) begin
        report_mismatch(next_index);
        resynchronize();
        return;
      end
    end

    if (match == 2) begin
      int low;
      int high;
      erasure_range(index, low, high);
      raw_differences += int'(differences > 0);
      raw_erasures += int'(low > 0);
    end
    if (match == 3)
      settled_changes += int'(status[5:1] != 0);
    next_index = index + 1;
    while (last_time.size() < index)
      last_time.push_back(-1.0);
    last_time.push_back($realtime);
  endfunction

  // One beat is judged per cycle, a quarter period after out_ready is set at the falling edge.
  function automatic void sample_output();
    logic [135:0] beat;
    beat = {out_status, out_first, out_last, 2'b00, out_data};
    if (core_reset_edges < 3)
      return;

    if (core_in_reset) begin
      if (out_valid)
        fail("out_valid high while the core is in reset");
      if (beat_index > 0) begin
        cut_codewords++;
        note($sformatf("core reset cuts a codeword after %0d beats", beat_index));
      end
      beat_index = 0;
      hold_pending = 1'b0;
      return;
    end

    if (hold_pending && (!out_valid || beat !== held_beat))
      fail($sformatf("beat changed while out_ready was low: %034h became %0b/%034h", held_beat,
                     out_valid, beat));

    if (out_valid) begin
      idle_cycles = 0;
      if (out_ready) begin
        if (out_first != (beat_index == 0))
          fail($sformatf("out_first %0b on beat %0d", out_first, beat_index));
        if (out_last != (beat_index == BEATS - 1))
          fail($sformatf("out_last %0b on beat %0d", out_last, beat_index));
        if (!out_last && out_status != 0)
          fail($sformatf("out_status %03h on beat %0d", out_status, beat_index));
        if (out_first && beat_index > 0)
          beat_index = 0;
        beat_buffer[beat_index] = beat;
        beat_index++;
        if (out_last || beat_index == BEATS) begin
          codeword_delivered(core_sync[1]);
          beat_index = 0;
        end
      end
    end
    else
      idle_cycles++;
    hold_pending = out_valid && !out_ready;
    held_beat = beat;
  endfunction

  // OUT_READY

  int unsigned random_state = 32'h2545F491;
  bit          stall_armed = 1'b0;
  int          stall_left = 0;
  int          pressure_left = 0;
  int          low_stretch = 0;
  bit          low_history [640];
  int          history_position = 0;
  int          window_lows = 0;
  int          pressure_lows = 0;
  int          exempt_ranges [$];       // pairs of codeword indices without back-pressure
  bit          duty_checked = 1'b1;
  bit          duty_history [640];
  int          duty_position = 0;
  int          duty_lows = 0;
  int          duty_stretch = 0;

  initial
    foreach (low_history[i]) begin
      low_history[i] = 1'b0;
      duty_history[i] = 1'b0;
    end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit pressure_exempt();
    if (!synced)
      return 1'b0;
    for (int i = 0; i + 1 < exempt_ranges.size(); i += 2)
      if (next_index >= exempt_ranges[i] && next_index <= exempt_ranges[i + 1])
        return 1'b1;
    return 1'b0;
  endfunction

  // Low stretches of up to 64 cycles, at most 64 low cycles in any 640.
  function automatic bit pressure_ready();
    bit allowed;
    bit low;
    allowed = window_lows - int'(low_history[history_position]) + 1 <= 64 && low_stretch < 64;
    low = 1'b0;
    if (pressure_left > 0 && allowed) begin
      low = 1'b1;
      pressure_left--;
    end
    else begin
      pressure_left = 0;
      if (allowed && next_random() % 48 == 0) begin
        pressure_left = int'(next_random() % 64);
        low = 1'b1;
      end
    end
    window_lows += int'(low) - int'(low_history[history_position]);
    low_history[history_position] = low;
    history_position = (history_position + 1) % 640;
    low_stretch = low ? low_stretch + 1 : 0;
    return !low;
  endfunction

  function automatic void drive_ready();
    bit ready;
    ready = 1'b1;
    if (stall_left > 0) begin
      ready = 1'b0;
      stall_left--;
    end
    else if (stall_armed && out_valid && out_first && !core_in_reset) begin
      stall_armed = 1'b0;
      stall_left = STALL_CYCLES - 1;
      ready = 1'b0;
      skip_permits++;
      skip_permit_until = $realtime + 5000.0;
      note("out_ready low for 300 cycles");
    end
    else if (pressure_enabled && !pressure_exempt())
      ready = pressure_ready();
    out_ready = ready;
    pressure_lows += int'(!ready);

    // duty as the specification bounds it, checked on the pin
    if (duty_checked) begin
      duty_lows += int'(!ready) - int'(duty_history[duty_position]);
      duty_history[duty_position] = !ready;
      duty_position = (duty_position + 1) % 640;
      duty_stretch = ready ? 0 : duty_stretch + 1;
      if (duty_lows > 64 || duty_stretch > 64)
        fail($sformatf("bench: out_ready duty outside the stated bound (%0d low in 640, stretch %0d)",
                       duty_lows, duty_stretch));
    end
  endfunction

  initial begin
    wait (configured);
    forever begin
      @(negedge core_clk);
      drive_ready();
      #(core_period / 4.0);
      sample_output();
    end
  end

  // REGISTER RING

  bit           ring_tx_start [$];
  logic [7:0]   ring_tx_data [$];
  bit           ring_rx_start [$];
  logic [7:0]   ring_rx_data [$];

  // The one process that drives the ring. It sends the queued bytes on consecutive cycles from
  // the falling edge after ring_go rises, then one idle cycle. Entry i of the received bytes is
  // what the node forwards for sent byte i, one ring cycle later.
  bit ring_go = 1'b0;

  initial begin
    wait (configured);
    forever begin
      @(negedge ring_clk);
      if (ring_go) begin
        ring_rx_start.delete();
        ring_rx_data.delete();
        for (int i = 0; i <= ring_tx_data.size() + 1; i++) begin
          if (i > 0) begin
            @(negedge ring_clk);
            ring_rx_start.push_back(ring_out_start);
            ring_rx_data.push_back(ring_out_data);
          end
          ring_in_start = i < ring_tx_data.size() ? ring_tx_start[i] : 1'b0;
          ring_in_data = i < ring_tx_data.size() ? ring_tx_data[i] : 8'h00;
        end
        ring_tx_start.delete();
        ring_tx_data.delete();
        ring_go = 1'b0;
      end
    end
  end

  // A caller that returns from a falling edge has its first byte sampled two rising edges later.
  task automatic ring_run();
    @(posedge ring_clk);
    ring_go = 1'b1;
    while (ring_go)
      @(posedge ring_clk);
  endtask

  function automatic void ring_queue_frame(logic [1:0] command, logic [5:0] hop, logic [7:0] address,
                                           logic [7:0] data, logic [7:0] status);
    ring_tx_start.push_back(1'b1);
    ring_tx_data.push_back({command, hop});
    ring_tx_start.push_back(1'b0);
    ring_tx_data.push_back(address);
    ring_tx_start.push_back(1'b0);
    ring_tx_data.push_back(data);
    ring_tx_start.push_back(1'b0);
    ring_tx_data.push_back(status);
  endfunction

  // Checks the forwarded frame at this offset of the received bytes and returns bytes 2 and 3.
  function automatic void ring_check_frame(int offset, logic [1:0] command, logic [5:0] hop,
                                           logic [7:0] address, output logic [7:0] data,
                                           output logic [7:0] status);
    data = ring_rx_data[offset + 2];
    status = ring_rx_data[offset + 3];
    if (ring_rx_start[offset] !== 1'b1 || ring_rx_start[offset + 1] !== 1'b0
        || ring_rx_start[offset + 2] !== 1'b0 || ring_rx_start[offset + 3] !== 1'b0)
      fail($sformatf("ring frame to %02h not forwarded one cycle later (start %0b%0b%0b%0b)", address,
                     ring_rx_start[offset], ring_rx_start[offset + 1], ring_rx_start[offset + 2],
                     ring_rx_start[offset + 3]));
    else if (ring_rx_data[offset] !== {command, hop - 6'd1} || ring_rx_data[offset + 1] !== address)
      fail($sformatf("ring frame to %02h forwarded with header %02h %02h", address,
                     ring_rx_data[offset], ring_rx_data[offset + 1]));
  endfunction

  task automatic ring_access(input logic [1:0] command, input logic [5:0] hop, input logic [7:0] address,
                             input logic [7:0] data, input logic [7:0] status_in,
                             output logic [7:0] value, output logic [7:0] status);
    ring_queue_frame(command, hop, address, data, status_in);
    ring_run();
    ring_check_frame(0, command, hop, address, value, status);
    if (ring_rx_start[4] !== 1'b0 || ring_rx_data[4] !== 8'h00)
      fail($sformatf("ring not idle after a frame (%0b %02h)", ring_rx_start[4], ring_rx_data[4]));
  endtask

  // A frame sent while the node is in reset is neither forwarded nor performed.
  task automatic ring_access_in_reset(input logic [1:0] command, input logic [7:0] address,
                                     input logic [7:0] data);
    ring_queue_frame(command, 6'd0, address, data, 8'h00);
    ring_run();
    foreach (ring_rx_data[i])
      if (ring_rx_start[i] !== 1'b0 || ring_rx_data[i] !== 8'h00)
        fail($sformatf("ring forwards %0b %02h while in reset", ring_rx_start[i], ring_rx_data[i]));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] status;
    ring_access(CMD_READ, 6'd0, address, 8'h00, 8'h00, value, status);
    if (status !== 8'h01)
      fail($sformatf("read of %02h returned status %02h", address, status));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    logic [7:0] status;
    ring_access(CMD_WRITE, 6'd0, address, data, 8'h00, value, status);
    if (status !== 8'h01)
      fail($sformatf("write of %02h to %02h returned status %02h", data, address, status));
    if (value !== data)
      fail($sformatf("write of %02h to %02h forwarded data %02h", data, address, value));
    if (address == REG_CHASE_MARGIN) begin
      margin_master = int'(data[4:0]);
      for (int n = 0; n < 2; n++)
        margin_event(n, $realtime, margin_master);
    end
    if (address == REG_CONTROL) begin
      control_master = int'(data[1:0]);
      control_event($realtime, control_master);
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %02h, expected %02h", address, value, expected));
  endtask

  task automatic wait_config_status(input real limit_ns);
    logic [7:0] value;
    real deadline;
    deadline = $realtime + limit_ns;
    value = '0;
    while ($realtime < deadline) begin
      ring_read(REG_CONFIG_STATUS, value);
      if (value == 8'h07)
        return;
    end
    fail($sformatf("CONFIG_STATUS %02h, not 07, %0.0f ns after the change", value, limit_ns));
  endtask

  // SNAPSHOTS

  int          lane_bank_sum [2][4];
  int          core_bank_sum [7];
  logic [7:0]  core_state = '0;
  logic [15:0] counter_value [COUNTERS];
  logic [3:0]  snapshot_flags = '0;

  function automatic void lane_bank_clear(int lane);
    for (int i = 0; i < 4; i++)
      lane_bank_sum[lane][i] = 0;
  endfunction

  function automatic void core_bank_clear();
    for (int i = 0; i < 7; i++)
      core_bank_sum[i] = 0;
    core_delivered = 0;
    core_uncorrectable = 0;
    core_corrected_low = 0;
    core_corrected_high = 0;
    core_symbols_low = 0;
    core_symbols_high = 0;
  endfunction

  initial begin
    lane_bank_clear(0);
    lane_bank_clear(1);
    core_bank_clear();
  end

  // reset edges of each domain at the last snapshot request
  int          snapshot_lane_edges [2] = '{0, 0};
  real         snapshot_requested_at = 0.0;  // the banks are captured between these two times
  real         snapshot_done_at = 0.0;
  int          snapshot_core_edges = 0;

  // Takes a snapshot and reads every counter. The in-reset flags must equal expected_flags
  // (bit 0 lane 0, bit 1 lane 1, bit 2 core) where mask is set.
  task automatic take_snapshot(input logic [2:0] expected_flags, input logic [2:0] mask);
    request_snapshot(expected_flags, mask);
    read_snapshot();
  endtask

  task automatic request_snapshot(input logic [2:0] expected_flags, input logic [2:0] mask);
    logic [7:0] value;
    int polls;
    snapshot_requested_at = $realtime;
    ring_write(REG_SNAPSHOT, 8'h01);
    snapshot_lane_edges = lane_reset_edges;
    snapshot_core_edges = core_reset_edges;
    polls = 0;
    value = 8'h01;
    while (value[0] && polls < 40) begin
      ring_read(REG_SNAPSHOT, value);
      polls++;
    end
    if (value[0])
      fail("SNAPSHOT stays busy");
    snapshot_done_at = $realtime;
    snapshot_flags = value[3:0];
    if ((value[3:1] & mask) !== (expected_flags & mask))
      fail($sformatf("SNAPSHOT in-reset flags %03b, expected %03b", value[3:1], expected_flags));
    if (value[7:4] != 0)
      fail($sformatf("SNAPSHOT reads %02h", value));
  endtask

  // A bank read after a later reset of its domain holds counts from before that reset, so it is
  // checked but not added.
  task automatic read_snapshot();
    logic [7:0] value;
    logic [7:0] high;
    for (int i = 0; i < COUNTERS; i++) begin
      ring_read(REG_COUNTERS + 8'(2 * i), value);
      ring_read(REG_COUNTERS + 8'(2 * i + 1), high);
      counter_value[i] = {high, value};
    end
    ring_read(REG_CORE_STATE, core_state);

    for (int n = 0; n < 2; n++)
      for (int i = 0; i < 4; i++)
        if (snapshot_flags[1 + n]) begin
          if (counter_value[4 * n + i] != 0)
            fail($sformatf("%s reads %0d from a lane in reset", counter_name(4 * n + i),
                           counter_value[4 * n + i]));
        end
        else if (lane_reset_edges[n] == snapshot_lane_edges[n])
          lane_bank_sum[n][i] += int'(counter_value[4 * n + i]);
    for (int i = 0; i < 7; i++)
      if (snapshot_flags[3]) begin
        if (counter_value[RS_CODEWORDS + i] != 0)
          fail($sformatf("%s reads %0d from a core in reset", counter_name(RS_CODEWORDS + i),
                         counter_value[RS_CODEWORDS + i]));
      end
      else if (core_reset_edges == snapshot_core_edges)
        core_bank_sum[i] += int'(counter_value[RS_CODEWORDS + i]);
    if (snapshot_flags[3] && core_state != 0)
      fail($sformatf("CORE_STATE reads %02h from a core in reset", core_state));
    if (core_state[7:2] != 0)
      fail($sformatf("CORE_STATE reads %02h", core_state));
  endtask

  // The banks keep the last snapshot while the counters run on.
  task automatic check_banks_held();
    logic [7:0] low;
    logic [7:0] high;
    #300.0;
    foreach (counter_value[i]) begin
      ring_read(REG_COUNTERS + 8'(2 * i), low);
      ring_read(REG_COUNTERS + 8'(2 * i + 1), high);
      if ({high, low} != counter_value[i])
        fail($sformatf("%s reads %0d, the snapshot gave %0d", counter_name(i), {high, low},
                       counter_value[i]));
    end
  endtask

  // Expected lane counters since the lane's last reset.
  task automatic check_lane_counters(int lane);
    int erased_low;
    int erased_high;
    int corrected;
    int low;
    int high;
    erased_low = 0;
    erased_high = 0;
    corrected = 0;
    for (int i = 0; i < taken_word[lane].size(); i++) begin
      int gap;
      gap = lane_gap[lane][taken_word[lane][i]];
      margin_range(lane, taken_time[lane][i], low, high);
      erased_low += int'(gap <= low);
      erased_high += int'(gap <= high);
      corrected += int'(lane_corrected[lane][taken_word[lane][i]]);
    end
    check_count(4 * lane + 0, lane_bank_sum[lane][0], taken_word[lane].size(), taken_word[lane].size());
    check_count(4 * lane + 1, lane_bank_sum[lane][1], erased_low, erased_high);
    check_count(4 * lane + 2, lane_bank_sum[lane][2], corrected, corrected);
    check_count(4 * lane + 3, lane_bank_sum[lane][3], 0, 0);
  endtask

  function automatic void check_count(int index, int value, int low, int high);
    if (value < low || value > high) begin
      if (low == high)
        fail($sformatf("%s is %0d, expected %0d", counter_name(index), value, low));
      else
        fail($sformatf("%s is %0d, expected %0d to %0d", counter_name(index), value, low, high));
    end
    else
      note($sformatf("%s %0d", counter_name(index), value));
  endfunction

  // RESETS AND TRAFFIC

  task automatic pulse_lane_reset(int lane, int cycles);
    lane_negedge(lane);
    if (lane == 0)
      lane0_rst_n = 1'b0;
    else
      lane1_rst_n = 1'b0;
    note($sformatf("lane %0d reset for %0d cycles from word %0d", lane, cycles, next_word[lane]));
    skip_permits++;
    skip_permit_until = $realtime + 8000.0;
    repeat (cycles)
      lane_negedge(lane);
    if (lane == 0)
      lane0_rst_n = 1'b1;
    else
      lane1_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    note($sformatf("core reset for %0d cycles", cycles));
    skip_permits++;
    skip_permit_until = $realtime + 8000.0;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // A ring reset with a write inside it, which must not reach the register. Returns at the falling
  // edge before E2, so the next frame starts at E3.
  task automatic pulse_ring_reset(int cycles);
    real asserted;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    asserted = $realtime;
    note($sformatf("ring reset for %0d cycles", cycles));
    repeat (8)
      @(negedge ring_clk);
    ring_access_in_reset(CMD_WRITE, REG_CHASE_MARGIN, 8'h07);
    while ($realtime < asserted + real'(cycles) * RING_PERIOD - 1.0)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if ($realtime - asserted < real'(cycles) * RING_PERIOD - 0.01
        || $realtime - asserted > real'(cycles) * RING_PERIOD + 0.01)
      fail($sformatf("bench: ring reset lasted %0.1f ns", $realtime - asserted));
    @(negedge ring_clk);
  endtask

  // Every reset low from time zero; at minimum length each leaves after 64 cycles of its clock.
  task automatic power_up(bit minimum);
    if (minimum)
      fork
        begin repeat (64) @(negedge core_clk); core_rst_n = 1'b1; end
        begin repeat (64) @(negedge lane0_clk); lane0_rst_n = 1'b1; end
        begin repeat (64) @(negedge lane1_clk); lane1_rst_n = 1'b1; end
        begin repeat (64) @(negedge ring_clk); ring_rst_n = 1'b1; end
      join
    else begin
      #400.0;
      fork
        begin @(negedge core_clk); core_rst_n = 1'b1; end
        begin @(negedge lane0_clk); lane0_rst_n = 1'b1; end
        begin @(negedge lane1_clk); lane1_rst_n = 1'b1; end
        begin @(negedge ring_clk); ring_rst_n = 1'b1; end
      join
    end
    repeat (4) @(negedge ring_clk);
  endtask

  // Reads the identity, writes the configuration that the case assumes and waits for delivery.
  task automatic configure(input int margin, input int control, input bit margin_twice);
    ring_expect(REG_ID, 8'hCF);
    ring_expect(REG_VERSION, 8'h01);
    if (margin != 2 || margin_twice) begin
      if (margin_twice) begin
        // back to back, so the second write meets the capture of the first
        ring_queue_frame(CMD_WRITE, 6'd0, REG_CHASE_MARGIN, 8'(margin), 8'h00);
        ring_queue_frame(CMD_WRITE, 6'd0, REG_CHASE_MARGIN, 8'(margin), 8'h00);
        ring_run();
        for (int f = 0; f < 2; f++) begin
          logic [7:0] value;
          logic [7:0] status;
          ring_check_frame(4 * f, CMD_WRITE, 6'd0, REG_CHASE_MARGIN, value, status);
          if (status !== 8'h01)
            fail($sformatf("write of CHASE_MARGIN returned status %02h", status));
        end
        margin_master = margin;
        for (int n = 0; n < 2; n++)
          margin_event(n, $realtime, margin);
      end
      else
        ring_write(REG_CHASE_MARGIN, 8'(margin));
    end
    if (control != 3)
      ring_write(REG_CONTROL, 8'(control));
    wait_config_status(300.0);
    ring_expect(REG_CHASE_MARGIN, 8'(margin));
    ring_expect(REG_CONTROL, 8'(control));
  endtask

  task automatic start_traffic();
    real base;
    base = $realtime + 20.0;
    stream_start[0] = base + real'(start_index[0]) * far_period + (lane1_delay < 0.0 ? -lane1_delay : 0.0);
    stream_start[1] = base + real'(start_index[1]) * far_period + far_period / 2.0
                      + (lane1_delay > 0.0 ? lane1_delay : 0.0);
    stream_enabled = 1'b1;
  endtask

  task automatic wait_traffic_end();
    while (!stream_done(0) || !stream_done(1))
      @(negedge core_clk);
    idle_cycles = 0;
    while (idle_cycles < IDLE_END)
      @(negedge core_clk);
  endtask

  // Common checks once the streams have ended and the output is idle. Without interruptions the
  // counters must also equal the model's.
  task automatic final_checks(input int drop_full, input int align_low, input int align_high,
                              input int loss_low, input int loss_high, input int minimum,
                              input bit uninterrupted);
    take_snapshot(3'b000, 3'b111);
    for (int n = 0; n < 2; n++)
      check_lane_counters(n);
    check_count(RS_CODEWORDS, core_bank_sum[0], core_delivered, core_delivered);
    check_count(RS_CORRECTED, core_bank_sum[1], core_corrected_low, core_corrected_high);
    check_count(RS_UNCORRECTABLE, core_bank_sum[2], core_uncorrectable, core_uncorrectable);
    check_count(RS_SYMBOLS, core_bank_sum[3], core_symbols_low, core_symbols_high);
    check_count(DROP_FULL, core_bank_sum[4], drop_full, drop_full);
    check_count(DROP_ALIGN, core_bank_sum[5], align_low, align_high);
    check_count(ALIGN_LOSS, core_bank_sum[6], loss_low, loss_high);
    if (uninterrupted)
      for (int i = 0; i < COUNTERS; i++) begin
        int value;
        value = i < RS_CODEWORDS ? lane_bank_sum[i / 4][i % 4] : core_bank_sum[i - RS_CODEWORDS];
        if (value != case_counters[i])
          fail($sformatf("%s is %0d, the model gives %0d", counter_name(i), value, case_counters[i]));
      end
    if (core_state[1:0] != 2'b11)
      fail($sformatf("CORE_STATE %02h at the end, expected aligned and framed", core_state));

    if (!synced)
      fail("no codeword delivered");
    else begin
      note($sformatf("%0d codewords delivered, expected %0d to %0d, %0d skipped", delivered,
                     first_index, next_index - 1, skipped));
      if (next_index != codeword_total)
        fail($sformatf("delivery ends at expected codeword %0d of %0d", next_index - 1, codeword_total));
      if (delivered < minimum)
        fail($sformatf("%0d codewords delivered, at least %0d expected", delivered, minimum));
    end
    if (beat_index != 0)
      fail($sformatf("a codeword stopped after %0d beats", beat_index));
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
    $finish;
  endtask

  // RUNS

  string run_case = "";
  bit    run_margin2 = 1'b0;
  bit    margin_twice = 1'b0;
  int    control_override = -1;
  bit    minimum_power_up = 1'b0;
  int    final_align [2] = '{0, 0};
  int    final_loss [2] = '{0, 0};
  int    final_minimum = 10;
  bit    final_uninterrupted = 1'b0;

  task automatic setup_clocks();
    for (int n = 0; n < 2; n++)
      lane_period[n] = 1000.0 / (LANE_MHZ * (1.0 + real'(lane_ppm[n]) * 1.0e-6));
    far_period = 1000.0 / (LANE_MHZ * (1.0 + real'(far_ppm) * 1.0e-6));
    configured = 1'b1;
  endtask

  // Clocks, case and expectations of each run. Every lane clock is at least the far end's rate.
  function automatic void choose_run();
    pressure_enabled = 1'b1;
    case (test)
      "workload": begin
        lane_ppm = '{200, -200};
        far_ppm = -200;
        run_case = "workload";
        final_minimum = 60;
        final_uninterrupted = 1'b1;
      end
      "limits": begin
        lane_ppm = '{-200, 200};
        far_ppm = -200;
        lane1_delay = 25.0;
        run_case = "limits";
        final_minimum = 30;
        final_uninterrupted = 1'b1;
      end
      "lane0_reset", "lane1_reset": begin
        // the reset lane at the far end's rate presents a word in every cycle, E3 included
        if (test == "lane0_reset") begin
          lane_ppm = '{-100, 100};
          far_ppm = -100;
        end
        else begin
          lane_ppm = '{150, 50};
          far_ppm = 50;
        end
        run_case = "workload";
        final_align = '{0, 1};
        final_loss = '{0, 1};
        final_minimum = 30;
      end
      "core_reset": begin
        lane_ppm = '{100, -50};
        far_ppm = -50;
        run_case = "workload";
        final_minimum = 30;
      end
      "ring_reset": begin
        lane_ppm = '{120, 0};
        pressure_enabled = 1'b0;
        run_case = "margin";
        run_margin2 = 1'b1;
        control_override = 0;
        final_minimum = 12;
      end
      "all_resets": begin
        lane_ppm = '{-200, -150};
        far_ppm = -200;
        run_case = "traffic";
        minimum_power_up = 1'b1;
        final_minimum = 30;
        final_uninterrupted = 1'b1;
      end
      "search_stall": begin
        lane_ppm = '{0, 200};
        lane1_delay = -40.0;
        pressure_enabled = 1'b0;
        duty_checked = 1'b0;
        run_case = "traffic";
        final_minimum = 20;
      end
      "marker_loss": begin
        lane_ppm = '{200, 100};
        run_case = "marker_loss";
        final_minimum = 10;
        final_uninterrupted = 1'b1;
      end
      "margin": begin
        lane_ppm = '{0, 200};
        run_case = "margin";
        run_margin2 = 1'b1;
        margin_twice = 1'b1;
        final_align = '{0, 1};
        final_loss = '{0, 1};
        final_minimum = 6;
      end
      "ring": begin
        lane_ppm = '{200, -200};
        far_ppm = -200;
        pressure_enabled = 1'b0;
      end
      "reset_flush": begin
        lane_ppm = '{150, 150};
        far_ppm = 150;
        lane1_delay = 10.0;
        pressure_enabled = 1'b0;
        run_case = "workload";
        final_minimum = 20;
        watchdog_ns = 200000.0;
      end
      default:
        fail({"unknown test ", test});
    endcase
  endfunction

  task automatic traffic_workload();
    int window_start;
    int window_end;
    start_traffic();

    // The window starts a dozen codewords after the first, with no back-pressure around either
    // end, so that the output has caught up with the line whenever a codeword is timed.
    while (!synced)
      @(negedge core_clk);
    window_start = first_index + 12;
    window_end = window_start + 54;
    exempt_ranges = '{window_start - 10, window_start + 2, window_end - 12, window_end + 1};
    if (window_end >= codeword_total)
      fail($sformatf("workload case too short for the window (%0d codewords)", codeword_total));
    while (delivered < 20)
      @(negedge core_clk);
    take_snapshot(3'b000, 3'b111);
    check_banks_held();
    wait_traffic_end();

    if (window_end < last_time.size() && last_time[window_start] > 0.0 && last_time[window_end] > 0.0) begin
      note($sformatf("window codewords %0d to %0d, %0d back-pressure cycles", window_start,
                     window_end, pressure_lows));
      $display("FIGURE out_gbps %0.3f", real'((window_end - window_start) * PAYLOAD_BITS)
                                        / (last_time[window_end] - last_time[window_start]));
    end
    else
      fail("measured window not delivered");
  endtask

  task automatic traffic_lane_reset(int lane);
    start_traffic();
    while (delivered < 6)
      @(negedge core_clk);
    delivered_after_event = 0;
    pulse_lane_reset(lane, 64);
    while (lane_releases[lane] < 2)
      @(negedge core_clk);
    if (!lane_release_word[lane])
      fail("bench: no word presented at E3 after the lane reset");
    wait_traffic_end();
    if (delivered_after_event < 20)
      fail($sformatf("only %0d codewords after the lane reset", delivered_after_event));
  endtask

  task automatic traffic_core_reset();
    start_traffic();
    while (delivered < 6)
      @(negedge core_clk);
    while (beat_index < 15 || beat_index > 30)
      @(negedge core_clk);
    delivered_after_event = 0;
    pulse_core_reset(64);
    wait_traffic_end();
    if (cut_codewords != 1)
      fail($sformatf("%0d codewords cut by the core reset, expected the one in progress", cut_codewords));
    if (delivered_after_event < 20)
      fail($sformatf("only %0d codewords after the core reset", delivered_after_event));
  endtask

  // FLUSH AND REALIGNMENT

  function automatic real flush_end();
    real last;
    last = core_left_at;
    for (int n = 0; n < 2; n++)
      if (lane_left_at[n] > last)
        last = lane_left_at[n];
    return last + real'(FLUSH_CYCLES) * core_period;
  endfunction

  // Returns ahead ns before lane 0 presents its next marker word, going by the far end's rate.
  task automatic wait_before_marker(real ahead);
    int word;
    real at;
    word = next_word[0];
    while (word + 1 < lane_marker_bit[0].size() && !lane_marker_bit[0][word])
      word++;
    at = presented_at[0] + real'(word - next_word[0] + 1) * far_period;
    while (at - ahead < $realtime)
      at += real'(FRAME_WORDS) * far_period;
    #(at - ahead - $realtime);
  endtask

  function automatic void clear_markers();
    for (int n = 0; n < 2; n++) begin
      marker_time[n].delete();
      marker_word[n].delete();
    end
  endfunction

  // The frame of the first marker pair taken on both lanes from the given time on, and when the
  // later word of the pair before it was taken.
  function automatic int first_pair_after(input real at, output real previous);
    previous = -1.0;
    for (int i = 0; i < marker_time[0].size(); i++)
      for (int j = 0; j < marker_time[1].size(); j++)
        if (marker_word[1][j] == marker_word[0][i]) begin
          real early;
          real late;
          early = marker_time[0][i] < marker_time[1][j] ? marker_time[0][i] : marker_time[1][j];
          late = marker_time[0][i] < marker_time[1][j] ? marker_time[1][j] : marker_time[0][i];
          if (early >= at)
            return marker_word[0][i] / FRAME_WORDS;
          previous = late;
          break;
        end
    return -1;
  endfunction

  // Once the flush has ended and the next marker pair has been taken, delivery must go on at the
  // first codeword of that pair's frame.
  task automatic expect_resume(input string label, output int frame);
    real flush_done;
    real previous;
    flush_done = flush_end();
    while ($realtime < flush_done + real'(FRAME_WORDS + 30) * far_period)
      @(negedge core_clk);
    frame = first_pair_after(flush_done, previous);
    note($sformatf("%s: flush ends at %0.1f ns, the marker pair of frame %0d follows", label, flush_done, frame));

    // a marker taken shortly before the end may still be in the decoder when the flush ends
    if (previous > flush_done - CHASE_LATENCY)
      fail($sformatf("bench: %s: marker pair taken %0.1f ns before the flush ends", label,
                     flush_done - previous));
    if (frame < 0)
      fail($sformatf("bench: %s: no marker pair taken after the flush", label));
    else if (3 * frame + 2 >= codeword_total)
      fail($sformatf("bench: %s: frame %0d is past the case", label, frame));
    else
      resume_index = 3 * frame;
  endtask

  // Waits for the codeword that expect_resume named and two more. A wrong codeword in its place has
  // already failed the run.
  task automatic wait_resumed(input string label, input int frame, input int resumes_before);
    real deadline;
    deadline = flush_end() + RESUME_WAIT;
    while (resume_index >= 0 && $realtime < deadline)
      @(negedge core_clk);
    if (resume_index >= 0)
      fail($sformatf("%s: no codeword delivered within %0.0f ns of the flush", label, RESUME_WAIT));
    else if (resumes != resumes_before) begin
      while (delivered < resumed_delivered + 2 && $realtime < deadline)
        @(negedge core_clk);
      if (delivered < resumed_delivered + 2)
        fail($sformatf("%s: delivery stops after codeword %0d", label, 3 * frame));
    end
    resume_index = -1;
  endtask

  int overflow_counters [2] = '{LANE0_OVERFLOW, LANE1_OVERFLOW};

  // Core reset of 300 cycles at full rate. A marker pair reaches the buffers early in the reset,
  // the next but one comes during the flush, and the one after that must align.
  task automatic flush_after_core_reset();
    string label;
    int frame;
    int resumes_before;
    real previous;
    label = "core reset of 300 cycles";
    wait_before_marker(32.0);
    @(negedge core_clk);
    clear_markers();
    core_rst_n = 1'b0;
    note($sformatf("core reset for %0d cycles", FLUSH_RESET_CYCLES));
    repeat (FLUSH_RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    while (core_in_reset)
      @(negedge core_clk);
    resumes_before = resumes;
    expect_resume(label, frame);
    if (first_pair_after(core_entered_at, previous) != frame - 3)
      fail($sformatf("bench: %s: no marker pair early in the reset", label));
    wait_resumed(label, frame, resumes_before);

    // The buffers fill during the reset and drop the rest. What they held when it started, the
    // lane skew and a few words in flight, adds to the count. The lanes are reset later in the
    // run, so their counters are read here, and this first snapshot covers the run so far.
    take_snapshot(3'b000, 3'b111);
    for (int n = 0; n < 2; n++) begin
      int words;
      words = 0;
      foreach (taken_time[n][i])
        words += int'(taken_time[n][i] >= core_entered_at && taken_time[n][i] < core_left_at);
      note($sformatf("lane %0d: %0d words taken during the core reset", n, words));
      check_count(overflow_counters[n], counter_value[overflow_counters[n]], words - 64 - 2,
                  words - 64 + 16);
    end
    check_count(DROP_ALIGN, counter_value[DROP_ALIGN], 0, 0);
    check_count(ALIGN_LOSS, counter_value[ALIGN_LOSS], 0, 0);

    // the other lane counters, for the words taken before the request and before its acknowledge
    for (int n = 0; n < 2; n++) begin
      int words [2];
      int erased [2];
      int corrected [2];
      words = '{0, 0};
      erased = '{0, 0};
      corrected = '{0, 0};
      for (int i = 0; i < taken_word[n].size() && taken_time[n][i] < snapshot_done_at; i++) begin
        int gap;
        int low;
        int high;
        bit early;
        early = taken_time[n][i] < snapshot_requested_at;
        gap = lane_gap[n][taken_word[n][i]];
        margin_range(n, taken_time[n][i], low, high);
        words[0] += int'(early);
        words[1]++;
        erased[0] += int'(early && gap <= low);
        erased[1] += int'(gap <= high);
        corrected[0] += int'(early && lane_corrected[n][taken_word[n][i]]);
        corrected[1] += int'(lane_corrected[n][taken_word[n][i]]);
      end
      check_count(4 * n + 0, counter_value[4 * n + 0], words[0], words[1]);
      check_count(4 * n + 1, counter_value[4 * n + 1], erased[0], erased[1]);
      check_count(4 * n + 2, counter_value[4 * n + 2], corrected[0], corrected[1]);
    end
  endtask

  // OVERLAPPING RESETS

  bit snapshot_reading = 1'b0;

  // A 64-cycle lane reset and a 64-cycle core reset that falls offset ns after the lane release.
  // The marker pair 241 ns after the lane reset arrives during the flush, the next one after it.
  task automatic overlap_sequence(int lane, real offset);
    string label;
    real release_at;
    real core_at;
    real previous;
    int frame;
    int resumes_before;
    label = $sformatf("lane %0d, core reset %s%0.1f ns from the release", lane, offset < 0.0 ? "" : "+", offset);
    wait_before_marker(OVERLAP_MARKER_DELAY);
    lane_negedge(lane);
    if (lane == 0)
      lane0_rst_n = 1'b0;
    else
      lane1_rst_n = 1'b0;
    clear_markers();

    // replay whole frames, so the markers keep their place, when the case would run out
    if (next_word[0] + OVERLAP_WORDS > lane_hard[0].size())
      for (int n = 0; n < 2; n++)
        rewind_words[n] = (next_word[0] / FRAME_WORDS - 1) * FRAME_WORDS;

    fork
      begin
        repeat (64)
          lane_negedge(lane);
        if (lane == 0)
          lane0_rst_n = 1'b1;
        else
          lane1_rst_n = 1'b1;
        release_at = $realtime;
      end
      begin
        real phase;
        #(64.0 * lane_period[lane] + offset);
        // keep off the core's rising edge, where the reset model would race the design
        phase = $realtime - core_period / 2.0;
        phase = phase - core_period * $floor(phase / core_period);
        if (phase < 0.002 || phase > core_period - 0.002)
          #0.004;
        core_rst_n = 1'b0;
        core_at = $realtime;
        repeat (64)
          @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    note($sformatf("%s: lane released at %0.3f ns, core reset at %0.3f ns", label, release_at, core_at));
    while (core_in_reset || lane_in_reset[lane])
      @(negedge core_clk);
    resumes_before = resumes;
    expect_resume(label, frame);
    if (first_pair_after(core_left_at, previous) != frame - 1)
      fail($sformatf("bench: %s: no marker pair between the core release and the end of the flush", label));
    wait_resumed(label, frame, resumes_before);

    // The banks are read while the next sequence runs. A lane reset clears its counters, so the
    // request must come before it.
    while (snapshot_reading)
      @(negedge core_clk);
    request_snapshot(3'b000, 3'b111);
    snapshot_reading = 1'b1;
    fork
      begin
        string own_label;
        own_label = label;
        read_snapshot();
        foreach (overflow_counters[i])
          if (counter_value[overflow_counters[i]] != 0)
            fail($sformatf("%s: %s reads %0d", own_label, counter_name(overflow_counters[i]),
                           counter_value[overflow_counters[i]]));
        snapshot_reading = 1'b0;
      end
    join_none
  endtask

  // The long core reset first, then the overlap sweep on lane 0 and on lane 1.
  task automatic traffic_reset_flush();
    start_traffic();
    while (delivered < 3)
      @(negedge core_clk);
    flush_after_core_reset();
    for (int lane = 0; lane < 2; lane++)
      for (int step = 0; step < OVERLAP_STEPS; step++)
        overlap_sequence(lane, -6.0 + 0.5 * real'(step));
    while (snapshot_reading)
      @(negedge core_clk);
    wait_traffic_end();
  endtask

  task automatic ring_read_at_e3(input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;
    logic [7:0] status;
    ring_access(CMD_READ, 6'd0, address, 8'h00, 8'h00, value, status);
    if (status !== 8'h01 || value !== expected)
      fail($sformatf("read of %02h at E3 after the ring reset gives %02h, status %02h", address,
                     value, status));
  endtask

  // Lanes at margin 4 with ERASE_EN and CORRECT_EN clear. Both lanes are reset inside a long ring
  // reset and traffic starts before the ring leaves it, so the lanes decode at margin 2, their reset
  // value, until margin 4 and CONTROL 00 are written again. A second ring reset while codewords are
  // delivered puts the core back to 03. The erasure count of every codeword shows the margins that
  // its lane words were decoded with.
  task automatic traffic_ring_reset();
    real settled;
    real ring_reset_start;
    real ring_reset_end;
    int telling;
    int telling_in_reset [2];
    int low;
    int high;
    phase = RAW;
    ring_reset_start = $realtime;
    fork
      pulse_ring_reset(RING_RESET_LONG);
      begin
        repeat (20)
          @(negedge ring_clk);
        fork
          pulse_lane_reset(0, 64);
          pulse_lane_reset(1, 64);
        join
        // no codeword may be lost to these resets
        skip_permits = 0;
        #300.0;
        start_traffic();
      end
    join
    ring_reset_end = $realtime;
    ring_read_at_e3(REG_CHASE_MARGIN, 8'h02);
    ring_expect(REG_CONTROL, 8'h03);
    wait_config_status(300.0);
    #700.0;
    ring_write(REG_CHASE_MARGIN, 8'(case_params[3]));
    ring_write(REG_CONTROL, 8'h00);
    wait_config_status(300.0);

    while (delivered < 3)
      @(negedge core_clk);
    pulse_ring_reset(64);
    phase = MIXED;
    ring_read_at_e3(REG_CONTROL, 8'h03);
    ring_expect(REG_CHASE_MARGIN, 8'h02);
    wait_config_status(300.0);
    settled = $realtime + CONTROL_SETTLE;
    while ($realtime < settled)
      @(negedge core_clk);
    phase = SETTLED;
    wait_traffic_end();

    if (raw_differences == 0 || raw_erasures == 0)
      fail($sformatf("CONTROL 00 not shown before the ring reset (%0d codewords with changed data, %0d with erasures)",
                     raw_differences, raw_erasures));
    if (settled_changes == 0)
      fail("no corrected codeword delivered after the ring reset");
    telling = 0;
    for (int n = 0; n < 2; n++) begin
      telling_in_reset[n] = 0;
      for (int i = 0; i < taken_word[n].size(); i++) begin
        margin_range(n, taken_time[n][i], low, high);
        if (low == 2 && high == 2 && lane_gap[n][taken_word[n][i]] inside {[3:4]}) begin
          telling++;
          if (taken_time[n][i] > ring_reset_start && taken_time[n][i] < ring_reset_end)
            telling_in_reset[n]++;
        end
      end
    end
    note($sformatf("%0d lane words decoded at margin 2 would be erased at margin 4, %0d and %0d of them during the ring reset",
                   telling, telling_in_reset[0], telling_in_reset[1]));
    if (telling < 2)
      fail("too few lane words tell margin 2 from margin 4 after the ring reset");
    if (telling_in_reset[0] < 2 || telling_in_reset[1] < 2)
      fail("too few lane words tell margin 2 from margin 4 during the ring reset");
  endtask

  // Lane 1 leads, and the receiver starts after lane 1's marker but before lane 0's, so the first
  // lane 0 marker has no partner. Lane 0 then loses the marker of the next frame as well. Once five
  // codewords are delivered, out_ready goes low for 300 cycles.
  task automatic traffic_search_stall();
    int marker;
    marker = -1;
    for (int i = 0; i < lane_marker_bit[1].size() && marker < 0; i++)
      if (lane_marker_bit[1][i])
        marker = i;
    if (marker < 0) begin
      fail("case has no marker on lane 1");
      return;
    end
    if (marker < 15)
      marker += FRAME_WORDS;
    start_index = '{marker - 15, marker + 3};
    suppress_marker[0] = marker + FRAME_WORDS;
    start_traffic();
    while (delivered < 5)
      @(negedge core_clk);
    stall_armed = 1'b1;
    wait_traffic_end();
    if (first_index != 3 * (marker / FRAME_WORDS + 2))
      fail($sformatf("first codeword delivered is %0d, the lanes paired the wrong markers", first_index));
    if (stall_armed)
      fail("stall never started");
    if (skipped == 0)
      fail("a 300 cycle stall dropped no codeword");
  endtask

  // The model's list leaves out the codewords that the losses cost, so no skip is allowed.
  task automatic traffic_marker_loss();
    final_align = '{case_counters[DROP_ALIGN], case_counters[DROP_ALIGN]};
    final_loss = '{case_counters[ALIGN_LOSS], case_counters[ALIGN_LOSS]};
    start_traffic();
    wait_traffic_end();
  endtask

  // Lane 0 reset in traffic with a snapshot inside the reset. The reset ends just after lane 0's
  // second marker, so the lanes align one frame later, by which time lane 0 must be back at
  // margin 4. The case is too short to deliver on both sides of a reset.
  task automatic traffic_margin();
    int marker;
    marker = -1;
    for (int i = 62; i < lane_marker_bit[0].size() && marker < 0; i++)
      if (lane_marker_bit[0][i])
        marker = i;
    if (marker < 0) begin
      fail("margin case has no second marker");
      return;
    end
    start_traffic();
    while (next_word[0] < marker - 60)
      @(negedge core_clk);
    fork
      pulse_lane_reset(0, 64);
      begin
        repeat (8)
          lane_negedge(0);
        take_snapshot(3'b001, 3'b111);
      end
    join
    wait_traffic_end();
    if (first_index != 3 * (marker / FRAME_WORDS + 1))
      fail($sformatf("first codeword delivered is %0d, expected the frame after the reset", first_index));
  endtask

  // REGISTER RING RUN

  task automatic ring_map_checks();
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] unmapped [6] = '{8'h06, 8'h0F, 8'h2F, 8'h30, 8'h80, 8'hFF};
    logic [7:0] read_only [5] = '{REG_ID, REG_VERSION, REG_CONFIG_STATUS, 8'h10, REG_CORE_STATE};

    // reset values and masks
    ring_expect(REG_ID, 8'hCF);
    ring_expect(REG_VERSION, 8'h01);
    ring_expect(REG_CONTROL, 8'h03);
    ring_expect(REG_CHASE_MARGIN, 8'h02);
    ring_expect(REG_SNAPSHOT, 8'h00);
    wait_config_status(300.0);
    ring_write(REG_CONTROL, 8'hFC);
    ring_expect(REG_CONTROL, 8'h00);
    ring_write(REG_CHASE_MARGIN, 8'hFF);
    ring_expect(REG_CHASE_MARGIN, 8'h1F);
    wait_config_status(300.0);
    ring_write(REG_CONTROL, 8'h03);
    ring_write(REG_CHASE_MARGIN, 8'h02);
    wait_config_status(300.0);

    // unmapped and read-only addresses, with status bits 7:2 passing through
    foreach (unmapped[i]) begin
      ring_access(CMD_READ, 6'd0, unmapped[i], 8'h00, 8'hA4, value, status);
      if (status !== 8'hA7)
        fail($sformatf("read of unmapped %02h returned status %02h", unmapped[i], status));
      ring_access(CMD_WRITE, 6'd0, unmapped[i], 8'h55, 8'h00, value, status);
      if (status !== 8'h03 || value !== 8'h55)
        fail($sformatf("write to unmapped %02h returned %02h status %02h", unmapped[i], value, status));
    end
    foreach (read_only[i]) begin
      ring_access(CMD_WRITE, 6'd0, read_only[i], 8'h5A, 8'h00, value, status);
      if (status !== 8'h03)
        fail($sformatf("write to read-only %02h returned status %02h", read_only[i], status));
    end
    ring_expect(REG_ID, 8'hCF);
    ring_expect(REG_VERSION, 8'h01);
    ring_access(CMD_READ, 6'd0, REG_CONTROL, 8'h00, 8'hF8, value, status);
    if (status !== 8'hF9 || value !== 8'h03)
      fail($sformatf("read of CONTROL with status F8 returned %02h status %02h", value, status));

    // frames for other nodes and frames without a command pass with the hop decremented
    foreach (unmapped[i]) begin
      logic [5:0] hop;
      hop = i == 0 ? 6'd1 : i == 1 ? 6'd2 : i == 2 ? 6'd63 : 6'd17;
      ring_access(CMD_WRITE, hop, REG_CONTROL, 8'h00, 8'h40, value, status);
      if (status !== 8'h40 || value !== 8'h00)
        fail($sformatf("write with hop %0d returned %02h status %02h", hop, value, status));
      ring_access(CMD_READ, hop, REG_ID, 8'h33, 8'h00, value, status);
      if (status !== 8'h00 || value !== 8'h33)
        fail($sformatf("read with hop %0d returned %02h status %02h", hop, value, status));
    end
    ring_access(CMD_NONE, 6'd0, REG_CONTROL, 8'h00, 8'h00, value, status);
    if (status !== 8'h00 || value !== 8'h00)
      fail($sformatf("frame without command returned %02h status %02h", value, status));
    ring_access(CMD_NONE_ALT, 6'd0, REG_CHASE_MARGIN, 8'h09, 8'h00, value, status);
    if (status !== 8'h00 || value !== 8'h09)
      fail($sformatf("frame with command 11 returned %02h status %02h", value, status));
    ring_expect(REG_CONTROL, 8'h03);
    ring_expect(REG_CHASE_MARGIN, 8'h02);
  endtask

  task automatic ring_frame_checks();
    logic [7:0] value;
    logic [7:0] status;

    // back to back: write, then CONFIG_STATUS before the new value can have crossed, read back,
    // read identity
    ring_queue_frame(CMD_WRITE, 6'd0, REG_CHASE_MARGIN, 8'h0B, 8'h00);
    ring_queue_frame(CMD_READ, 6'd0, REG_CONFIG_STATUS, 8'h00, 8'h00);
    ring_queue_frame(CMD_READ, 6'd0, REG_CHASE_MARGIN, 8'h00, 8'h00);
    ring_queue_frame(CMD_READ, 6'd0, REG_ID, 8'h00, 8'h00);
    ring_run();
    ring_check_frame(0, CMD_WRITE, 6'd0, REG_CHASE_MARGIN, value, status);
    if (status !== 8'h01 || value !== 8'h0B)
      fail($sformatf("back-to-back write returned %02h status %02h", value, status));
    ring_check_frame(4, CMD_READ, 6'd0, REG_CONFIG_STATUS, value, status);
    if (status !== 8'h01 || value !== 8'h00)
      fail($sformatf("CONFIG_STATUS reads %02h right after a write, status %02h", value, status));
    ring_check_frame(8, CMD_READ, 6'd0, REG_CHASE_MARGIN, value, status);
    if (status !== 8'h01 || value !== 8'h0B)
      fail($sformatf("back-to-back read of CHASE_MARGIN returned %02h status %02h", value, status));
    ring_check_frame(12, CMD_READ, 6'd0, REG_ID, value, status);
    if (status !== 8'h01 || value !== 8'hCF)
      fail($sformatf("back-to-back read of ID returned %02h status %02h", value, status));
    margin_master = 11;

    // a write abandoned in its byte 2 slot performs no access
    ring_tx_start = '{1'b1, 1'b0};
    ring_tx_data = '{{CMD_WRITE, 6'd0}, REG_CHASE_MARGIN};
    ring_queue_frame(CMD_READ, 6'd0, REG_CHASE_MARGIN, 8'h00, 8'h00);
    ring_run();
    if (ring_rx_start[0] !== 1'b1 || ring_rx_data[0] !== {CMD_WRITE, 6'd63} || ring_rx_data[1] !== REG_CHASE_MARGIN)
      fail($sformatf("abandoned frame forwarded as %0b %02h %02h", ring_rx_start[0], ring_rx_data[0],
                     ring_rx_data[1]));
    ring_check_frame(2, CMD_READ, 6'd0, REG_CHASE_MARGIN, value, status);
    if (status !== 8'h01 || value !== 8'h0B)
      fail($sformatf("write abandoned before byte 2 changed CHASE_MARGIN to %02h (status %02h)", value, status));

    // a write abandoned in its byte 3 slot has written
    ring_tx_start = '{1'b1, 1'b0, 1'b0};
    ring_tx_data = '{{CMD_WRITE, 6'd0}, REG_CHASE_MARGIN, 8'h06};
    ring_queue_frame(CMD_READ, 6'd0, REG_CHASE_MARGIN, 8'h00, 8'h00);
    ring_run();
    if (ring_rx_data[2] !== 8'h06)
      fail($sformatf("abandoned write forwarded byte 2 as %02h", ring_rx_data[2]));
    ring_check_frame(3, CMD_READ, 6'd0, REG_CHASE_MARGIN, value, status);
    if (status !== 8'h01 || value !== 8'h06)
      fail($sformatf("write abandoned after byte 2 left CHASE_MARGIN at %02h (status %02h)", value, status));

    // a read abandoned after its byte 1, then a frame that starts right after
    ring_tx_start = '{1'b1};
    ring_tx_data = '{{CMD_READ, 6'd0}};
    ring_queue_frame(CMD_WRITE, 6'd0, REG_CHASE_MARGIN, 8'h02, 8'h00);
    ring_run();
    ring_check_frame(1, CMD_WRITE, 6'd0, REG_CHASE_MARGIN, value, status);
    if (status !== 8'h01)
      fail($sformatf("write after an abandoned header returned status %02h", status));
    margin_master = 2;
    ring_expect(REG_CHASE_MARGIN, 8'h02);

    // SNAPSHOT busy right after the request, and a second request while busy is ignored and
    // reports done
    ring_queue_frame(CMD_WRITE, 6'd0, REG_SNAPSHOT, 8'h01, 8'h00);
    ring_queue_frame(CMD_READ, 6'd0, REG_SNAPSHOT, 8'h00, 8'h00);
    ring_queue_frame(CMD_WRITE, 6'd0, REG_SNAPSHOT, 8'h01, 8'h00);
    ring_run();
    for (int f = 0; f < 3; f++) begin
      ring_check_frame(4 * f, f == 1 ? CMD_READ : CMD_WRITE, 6'd0, REG_SNAPSHOT, value, status);
      if (status !== 8'h01)
        fail($sformatf("snapshot frame %0d returned status %02h", f, status));
      if (f == 1 && value[0] !== 1'b1)
        fail($sformatf("SNAPSHOT reads %02h right after a request", value));
    end
    take_snapshot(3'b000, 3'b111);
    wait_config_status(300.0);
  endtask

  // Register accesses while each of the other domains is in reset.
  task automatic ring_during_resets();
    logic [7:0] value;
    for (int domain = 0; domain < 3; domain++) begin
      // the resets are longer than the minimum here, so that every access falls inside them
      fork
        begin
          if (domain < 2)
            pulse_lane_reset(domain, 200);
          else
            pulse_core_reset(400);
        end
        begin
          #20.0;
          take_snapshot(3'(1 << domain), 3'b111);
          ring_expect(REG_ID, 8'hCF);
          ring_write(REG_CHASE_MARGIN, 8'h05);
          ring_expect(REG_CHASE_MARGIN, 8'h05);
          ring_write(REG_CONTROL, 8'h02);
          ring_expect(REG_CONTROL, 8'h02);
          ring_write(REG_CONTROL, 8'h03);
          ring_write(REG_CHASE_MARGIN, 8'h02);
        end
      join
      skip_permits = 0;
      repeat (20)
        @(negedge ring_clk);
      wait_config_status(300.0);
      take_snapshot(3'b000, 3'b111);
      if (core_state != 0)
        fail($sformatf("CORE_STATE %02h without traffic", core_state));
    end
    ring_expect(REG_CONTROL, 8'h03);
    ring_expect(REG_CHASE_MARGIN, 8'h02);
  endtask

  task automatic traffic_ring();
    logic [7:0] value;
    logic [7:0] status;
    ring_map_checks();
    ring_frame_checks();
    ring_during_resets();

    // a ring reset returns the masters to their reset values
    ring_write(REG_CONTROL, 8'h01);
    ring_write(REG_CHASE_MARGIN, 8'h11);
    pulse_ring_reset(64);
    ring_access(CMD_READ, 6'd0, REG_CONTROL, 8'h00, 8'h00, value, status);
    if (status !== 8'h01 || value !== 8'h03)
      fail($sformatf("read at E3 after the ring reset gives CONTROL %02h, status %02h", value, status));
    ring_expect(REG_CHASE_MARGIN, 8'h02);
    wait_config_status(300.0);
  endtask

  // SEQUENCE

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", case_root));
    note($sformatf("run %s, core period %0.3f ns", test, core_period));
    choose_run();
    if (run_case != "")
      load_case(run_case, run_margin2);
    setup_clocks();
    if (errors == 0) begin
      // The design's own assertions hold from the first reset on, because the power-up state is arbitrary.
      $assertoff(0, dut);
      power_up(minimum_power_up);
      $asserton(0, dut);
      if (run_case != "")
        configure(case_params[3], control_override >= 0 ? control_override : case_params[4], margin_twice);
      case (test)
        "workload":     traffic_workload();
        "lane0_reset":  traffic_lane_reset(0);
        "lane1_reset":  traffic_lane_reset(1);
        "core_reset":   traffic_core_reset();
        "reset_flush":  traffic_reset_flush();
        "ring_reset":   traffic_ring_reset();
        "search_stall": traffic_search_stall();
        "marker_loss":  traffic_marker_loss();
        "margin":       traffic_margin();
        "ring":         traffic_ring();
        default: begin
          start_traffic();
          wait_traffic_end();
        end
      endcase
      if (run_case != "")
        final_checks(test == "search_stall" ? skipped : 0, final_align[0], final_align[1],
                     final_loss[0], final_loss[1], final_minimum, final_uninterrupted);
    end
    finish_run();
  end

endmodule
