// Quartzite-SGM top-level testbench
`timescale 1ns/1fs

module sgm_tb;

  localparam int STIM_DEPTH = 8192;
  localparam int PASS_LIMIT = 160;
  localparam int INFO_WORDS = 8;
  localparam int RESULT_DEPTH = PASS_LIMIT * 32;
  localparam longint RUN_LIMIT_CYCLES = 400000;
  localparam longint STALL_LIMIT_CYCLES = 60000;
  localparam longint ACCESS_LIMIT_CYCLES = 400;
  localparam int READY_RISE_LIMIT = 270;

  // Shortest core reset, which must span edges of both clocks
  localparam int CORE_RESET_CORE_EDGES = 8;
  localparam int CORE_RESET_REG_EDGES = 6;

  // An access may still complete up to this reg_clk edge of a core reset, and a write that does
  // may have been undone by it
  localparam int CORE_RESET_ACK_EDGES = 5;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_SEGMENT = 8'h07;
  localparam logic [7:0] OP_GAP = 8'h08;
  localparam logic [7:0] OP_REGIONS = 8'h09;
  localparam logic [7:0] OP_READY_LOW = 8'h0A;
  localparam logic [7:0] OP_NOTE = 8'h0B;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h0C;
  localparam logic [7:0] OP_HOOK = 8'h0D;
  localparam logic [7:0] OP_TRIGGER = 8'h0E;
  localparam logic [7:0] OP_MEET = 8'h0F;
  localparam logic [7:0] OP_SLOTS = 8'h10;
  localparam logic [7:0] FLAG_NO_WAIT = 8'h01;
  localparam logic [7:0] PASS_ALTERNATIVE = 8'h01;

  localparam int MEET_ERRORS = 1;
  localparam int MEET_PENALTY = 2;
  localparam int MEET_CONTROL = 3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_PENALTY = 8'h08;
  localparam logic [7:0] ADDRESS_COST_LOW = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h14;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h18;
  localparam logic [7:0] ADDRESS_REGIONS = 8'h1C;
  localparam logic [7:0] ADDRESS_UNUSED = 8'h20;
  localparam logic [31:0] RESET_PENALTY = 32'h0000_1004;

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic cin_valid = 1'b0;
  logic cin_ready;
  logic [111:0] cin_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [143:0] res_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  quartzite_sgm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cin_valid(cin_valid),
    .cin_ready(cin_ready),
    .cin_data(cin_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "traffic";
  int seed = 1;
  bit verbose = 1'b0;
  real core_period = 1.0416;
  real reg_period = 10.0;
  real reg_phase;
  int disparities = 0;
  logic [31:0] id_value;

  // Case data
  logic [127:0] stim [STIM_DEPTH];
  logic [143:0] expected [RESULT_DEPTH];
  logic [31:0] info [INFO_WORDS + 2 * PASS_LIMIT];
  int stim_count = 0;
  int pass_count = 0;
  int pass_region [PASS_LIMIT];
  int pass_segment [PASS_LIMIT];
  int pass_close_op [PASS_LIMIT];
  int pass_next [PASS_LIMIT];
  int pass_received [PASS_LIMIT];
  bit pass_done [PASS_LIMIT];
  int pass_alternative [PASS_LIMIT];
  int pass_choice [PASS_LIMIT];
  int pass_pending [PASS_LIMIT];
  int pass_completions [PASS_LIMIT];
  int close_accepted [PASS_LIMIT];
  realtime pass_first_beat_time [PASS_LIMIT];
  int op_pass [STIM_DEPTH];
  int region_head [4096];

  // Run state
  logic [31:0] random_state [4];
  longint core_cycle = 0;
  longint reg_cycle = 0;
  longint run_limit = RUN_LIMIT_CYCLES;
  int core_reset_count = 1;
  int reg_reset_count = 0;
  int flush_count = 0;
  int segment = 0;
  int interpreter_resets = 1;
  int pc = 0;
  longint last_progress_cycle = 0;
  bit armed = 1'b0;
  bit finished = 1'b0;

  // Stream state
  logic [111:0] beat_queue [$];
  int beat_op_queue [$];
  int cin_gap_percent = 0;
  int cin_gap_longest = 1;
  int cin_gap_left = 0;
  int cin_current_op = -1;
  longint cin_accepted = 0;
  realtime cin_accept_time = 0.0;
  int driver_reset_edges = 0;
  int ready_percent = 100;
  longint ready_low_until = 0;
  int results_taken = 0;
  int eor_count = 0;
  longint eor_cycles [$];
  int active_passes = 0;
  longint replayed_passes = 0;
  int trigger_queue [$];
  int replay_next = -1;

  // Meeting state
  int meet_op = -1;
  realtime meet_accept_time = -1.0;
  bit control_off = 1'b0;
  int meet_tally [4][4];

  // Register master state
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    bit at_release;
  } access_t;
  typedef struct {
    logic [31:0] data;
    bit completed;
    longint done_cycle;
    realtime issue_time;
    realtime done_time;
  } outcome_t;
  access_t access_queue [$];
  outcome_t outcome_queue [$];
  outcome_t last_outcome;
  access_t current_access;
  realtime issue_time = 0.0;
  bit reg_active = 1'b0;
  longint reg_issue_cycle = 0;
  longint reg_issued_count = 0;
  bit reg_lock = 1'b0;
  int access_latency = 10;
  bit reg_priority = 1'b0;

  // Finish a run
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(next_random(stream) % (high - low + 1));
  endfunction

  function automatic real random_fraction(input int stream);
    return 0.05 + 0.9 * real'(next_random(stream) % 1000) / 1000.0;
  endfunction

  function automatic bit aborted();
    return interpreter_resets != core_reset_count;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", core_period));
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h0101_0101 * (stream + 1);
    end
    reg_phase = 3.337 + 0.731 * (seed % 7);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // Core reset assertion and release
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_count++;
  endtask

  // Hold the core reset for edges of core_clk, and never shorter than the shortest core reset
  task automatic hold_core_reset(input int edges = CORE_RESET_CORE_EDGES);
    fork
      repeat (edges) @(posedge core_clk);
      repeat (CORE_RESET_REG_EDGES) @(posedge reg_clk);
    join
    #(core_period * random_fraction(3));
    core_rst_n = 1'b1;
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    reg_reset_count++;
  endtask

  // Core monitor
  int core_reset_edges = 0;
  int ready_wait = -1;
  bit previous_moved = 1'b0;
  bit previous_stalled = 1'b0;
  logic [143:0] previous_data = '0;
  logic [143:0] last_result = '0;

  always @(posedge core_clk) begin
    bit moved;
    core_cycle++;
    moved = cin_valid && cin_ready;

    if (!core_rst_n) begin
      core_reset_edges++;
      ready_wait = -1;
      if (core_reset_edges >= 4) begin
        if (cin_ready !== 1'b0) fail($sformatf("cin_ready is %b three edges after core reset assertion", cin_ready));
        if (res_valid !== 1'b0) fail($sformatf("res_valid is %b three edges after core reset assertion", res_valid));
      end
      if (core_reset_edges == 4) begin
        cancel_passes();
        control_off = 1'b0;
        last_result = '0;
        eor_count = 0;
        results_taken = 0;
      end
      previous_stalled = 1'b0;
    end else begin
      if (core_reset_edges > 0) begin
        ready_wait = 0;
        armed = 1'b1;
      end
      core_reset_edges = 0;
    end

    if (armed && core_rst_n) begin
      if ($isunknown({cin_ready, res_valid})) fail("cin_ready or res_valid unknown after reset");
      if (previous_moved && cin_ready) fail("cin_ready high in the cycle after an accepted beat");
      if (previous_stalled && !res_valid) fail("res_valid fell while res_ready was low");
      if (previous_stalled && res_data !== previous_data) fail("res_data changed while res_ready was low");
      if (control_off && cin_ready) fail("cin_ready high after reg_ack of the write that cleared CONTROL enable");
      if (!res_valid && res_data !== last_result) begin
        fail($sformatf("res_data %036x while idle, expected the last beat %036x", res_data, last_result));
      end
      if (ready_wait >= 0) begin
        if (cin_ready) begin
          ready_wait = -1;
        end else begin
          ready_wait++;
          if (ready_wait > READY_RISE_LIMIT) fail("cin_ready did not rise within 270 cycles of core reset release");
        end
      end
    end

    if (res_valid && res_ready && armed) take_result(res_data);
    previous_moved = moved;
    previous_stalled = core_rst_n && res_valid && !res_ready;
    previous_data = res_data;
    if (core_cycle > run_limit) fail($sformatf("watchdog: run longer than %0d core cycles", run_limit));
    if (core_cycle - last_progress_cycle > STALL_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: op %0d (%02x) made no progress for %0d cycles, %0d beats queued",
                     pc, stim[pc][127:120], STALL_LIMIT_CYCLES, beat_queue.size()));
    end
  end

  // Array clock at the row buffers
  // Every row buffer adds its clock edges to array_clock_pkg. The sum is read at the falling
  // edge of core_clk, when each rising edge of the cycle has reached every buffer.
  localparam int ARRAY_RESET_EDGE = 5;
  localparam int ARRAY_RELEASE_EDGES = 5;
  longint row_edges_read = 0;
  longint array_stop_cycle = 0;

  function automatic bit regions_in_array();
    for (int p = 0; p < pass_count; p++) begin
      if (!pass_done[p] && close_accepted[p] > pass_completions[p]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge core_clk) begin
    longint step;
    step = array_clock_pkg::row_buffer_edges - row_edges_read;
    row_edges_read = array_clock_pkg::row_buffer_edges;

    // Check every edge from the fifth of a core reset
    if (core_reset_edges >= ARRAY_RESET_EDGE && step != array_clock_pkg::row_buffers) begin
      fail($sformatf("array clock: %0d row-buffer edges at core_clk edge %0d of a core reset, expected %0d",
                     step, core_reset_edges, array_clock_pkg::row_buffers));
    end

    // Check that the clock has stopped once every closed region is out
    if (res_valid && res_ready) array_stop_cycle = core_cycle + 1;
    if (core_reset_edges > 0) array_stop_cycle = core_cycle + ARRAY_RELEASE_EDGES;
    if (step != 0 && stim_count > 0 && core_cycle > array_stop_cycle && !regions_in_array()) begin
      fail($sformatf("array clock: %0d row-buffer edges at core cycle %0d, with the array idle since cycle %0d",
                     step, core_cycle, array_stop_cycle));
    end
  end

  // Report the core period as run
  // Print times in picoseconds, since the femtosecond step serves only the clock periods.
  initial begin
    realtime rise;
    $timeformat(-12, 0, "", 0);
    @(posedge core_clk) rise = $realtime;
    @(posedge core_clk);
    $display("[%0t] core_clk period %0.1f ps, array clock watched at %0d row buffers", $time,
             ($realtime - rise) * 1000.0, array_clock_pkg::row_buffers);
    if (array_clock_pkg::row_buffers == 0) fail("no row buffer counts its clock edges");
  end

  // Result checks
  task automatic cancel_passes();
    for (int p = 0; p < pass_count; p++) begin
      if (pass_segment[p] <= segment && !pass_done[p]) begin
        if (pass_received[p] > 0) $display("[%0t] pass %0d of region %03x cut by core reset after %0d beats",
                                           $time, p, pass_region[p], pass_received[p]);
        pass_done[p] = 1'b1;
      end
    end
    for (int r = 0; r < 4096; r++) begin
      while (region_head[r] >= 0 && pass_done[region_head[r]]) region_head[r] = pass_next[region_head[r]];
    end
    active_passes = 0;
  endtask

  task automatic report_mismatch(input int p, input int index, input logic [143:0] got, input logic [143:0] want);
    $display("  pass %0d region %03x row %0d group %0d", p, pass_region[p], index / 4, index % 4);
    $display("  got      %036x", got);
    $display("  expected %036x", want);
    if (got[143:120] !== want[143:120]) $display("  header got %06x expected %06x", got[143:120], want[143:120]);
    for (int i = 0; i < 8; i++) begin
      if (got[15 * i +: 15] !== want[15 * i +: 15]) begin
        $display("  column %0d: got d %0d cost %0d checked %b consistent %b, expected d %0d cost %0d checked %b consistent %b",
                 8 * (index % 4) + i,
                 got[15 * i +: 5], got[15 * i + 5 +: 8], got[15 * i + 13], got[15 * i + 14],
                 want[15 * i +: 5], want[15 * i + 5 +: 8], want[15 * i + 13], want[15 * i + 14]);
      end
    end
  endtask

  task automatic take_result(input logic [143:0] beat);
    int region;
    int index;
    int p;
    int matched;
    last_result = beat;
    results_taken++;
    if (verbose) $display("[%0t] result beat %036x", $time, beat);
    if ($isunknown(beat)) fail($sformatf("result beat with unknown bits %036x", beat));
    region = int'(beat[131:120]);
    index = int'(beat[134:132]) * 4 + int'(beat[136:135]);
    p = region_head[region];
    if (p < 0) begin
      fail($sformatf("result beat of region %03x with no pass expected: %036x", region, beat));
      return;
    end
    if (pass_segment[p] != segment || close_accepted[p] <= pass_completions[p]) begin
      fail($sformatf("result beat of region %03x before its close was accepted", region));
      return;
    end
    if (index != pass_received[p]) begin
      fail($sformatf("pass %0d of region %03x: row %0d group %0d arrived, expected row %0d group %0d",
                     p, region, index / 4, index % 4, pass_received[p] / 4, pass_received[p] % 4));
      return;
    end

    // Keep the expected passes that every beat so far has matched
    matched = beat === expected[p * 32 + index] ? 1 : 0;
    if (pass_alternative[p] >= 0 && beat === expected[pass_alternative[p] * 32 + index]) matched |= 2;
    if ((pass_choice[p] & matched) == 0) begin
      report_mismatch(p, index, beat, expected[(pass_choice[p] == 2 ? pass_alternative[p] : p) * 32 + index]);
      fail($sformatf("result mismatch in pass %0d of region %03x, row %0d group %0d", p, region, index / 4, index % 4));
      return;
    end
    pass_choice[p] &= matched;

    if (pass_received[p] == 0) begin
      pass_first_beat_time[p] = $realtime;
      active_passes++;
      if (active_passes > 4) fail("beats of more than four regions interleaved");
    end
    pass_received[p]++;
    if (beat[137]) begin
      eor_count++;
      eor_cycles.push_back(core_cycle);
    end
    if (pass_received[p] == 32) begin
      active_passes--;
      pass_completions[p]++;
      if (pass_completions[p] > 1) replayed_passes++;
      if (pass_pending[p] > 0) begin
        pass_pending[p]--;
        rearm_pass(p);
      end else begin
        pass_done[p] = 1'b1;
        region_head[region] = pass_next[p];
        if (pass_completions[p] == 1) begin
          $display("[%0t] pass %0d of region %03x complete at core cycle %0d", $time, p, region, core_cycle);
        end
      end
    end
  endtask

  function automatic void rearm_pass(input int p);
    pass_received[p] = 0;
    pass_choice[p] = pass_alternative[p] >= 0 ? 3 : 1;
  endfunction

  function automatic bit passes_done_below(input int count);
    for (int p = 0; p < count; p++) begin
      if (!pass_done[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Coincidence driver
  always @(posedge core_clk) begin
    bit moved;
    moved = cin_valid && cin_ready;
    if (moved) begin
      cin_accepted++;
      cin_accept_time = $realtime;
      if (cin_current_op >= 0 && op_pass[cin_current_op] >= 0) close_accepted[op_pass[cin_current_op]]++;
      if (cin_current_op == meet_op) meet_accept_time = $realtime;
      if (verbose) $display("[%0t] cin beat of op %0d: %028x", $time, cin_current_op, cin_data);
      if (cin_gap_percent > 0 && random_range(0, 0, 99) < cin_gap_percent) begin
        cin_gap_left = random_range(0, 1, cin_gap_longest);
      end
    end

    if (!core_rst_n) begin
      driver_reset_edges++;
    end else begin
      driver_reset_edges = 0;
    end

    // Drop queued beats once the reset has taken the port, since they belong to the cut segment.
    if (driver_reset_edges == 4) begin
      beat_queue.delete();
      beat_op_queue.delete();
      cin_valid <= 1'b0;
      cin_gap_left = 0;
      flush_count++;
    end else if (!cin_valid || moved) begin
      if (cin_gap_left > 0) begin
        cin_gap_left--;
        cin_valid <= 1'b0;
      end else if (beat_queue.size() > 0) begin
        cin_valid <= 1'b1;
        cin_data <= beat_queue.pop_front();
        cin_current_op = beat_op_queue.pop_front();
      end else begin
        cin_valid <= 1'b0;
      end
    end
  end

  // Result ready driver
  always @(posedge core_clk) begin
    if (core_cycle < ready_low_until) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= random_range(1, 0, 99) < ready_percent;
    end
  end

  // Register master
  always @(posedge reg_clk) begin
    access_t access;
    outcome_t outcome;
    reg_cycle++;
    if (reg_active) begin
      if (reg_ack) begin
        outcome.data = reg_rdata;
        outcome.completed = 1'b1;
        outcome.done_cycle = reg_cycle;
        outcome.issue_time = issue_time;
        outcome.done_time = $realtime;
        outcome_queue.push_back(outcome);
        if (current_access.write && (current_access.address & 8'hFC) == ADDRESS_CONTROL && !current_access.data[0]) begin
          control_off = 1'b1;
        end
        reg_active = 1'b0;
        reg_req <= 1'b0;
      end else if (!reg_rst_n) begin
        outcome.data = '0;
        outcome.completed = 1'b0;
        outcome.done_cycle = reg_cycle;
        outcome.issue_time = issue_time;
        outcome.done_time = $realtime;
        outcome_queue.push_back(outcome);
        reg_active = 1'b0;
        reg_req <= 1'b0;
      end else if (reg_cycle - reg_issue_cycle > ACCESS_LIMIT_CYCLES) begin
        fail($sformatf("register access to %02x not served in %0d reg_clk cycles", reg_addr, ACCESS_LIMIT_CYCLES));
      end
    end
    if (!reg_active && access_queue.size() > 0 && (reg_rst_n || access_queue[0].at_release)) begin
      access = access_queue.pop_front();
      reg_req <= 1'b1;
      reg_write <= access.write;
      reg_addr <= access.address;
      reg_wdata <= access.write ? access.data : next_random(2);
      if (access.write && (access.address & 8'hFC) == ADDRESS_CONTROL && access.data[0]) control_off = 1'b0;
      current_access = access;
      issue_time = $realtime;
      reg_active = 1'b1;
      reg_issue_cycle = reg_cycle;
      reg_issued_count++;
    end
  end

  // Register port monitor
  int reg_reset_edges = 0;
  int core_reset_reg_edges = 0;
  bit previous_ack = 1'b0;
  longint reg_ack_count = 0;

  // Port faults that a sweep counts, so that it can list every wrong position before it fails
  bit tally_port = 1'b0;
  int port_faults = 0;

  task automatic port_fault(input string reason);
    if (tally_port) begin
      port_faults++;
      $display("[%0t] WRONG: %s", $time, reason);
    end else begin
      fail(reason);
    end
  endtask

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 4 && reg_ack !== 1'b0) fail("reg_ack high three edges after reg reset assertion");
    end else begin
      reg_reset_edges = 0;
    end
    if (!core_rst_n) begin
      core_reset_reg_edges++;
      if (core_reset_reg_edges > CORE_RESET_ACK_EDGES && reg_ack === 1'b1) port_fault("register access served while the core is in reset");
    end else begin
      core_reset_reg_edges = 0;
    end
    if (armed && reg_rst_n) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
      if (reg_ack) reg_ack_count++;
      if (reg_ack && previous_ack) port_fault("reg_ack high for two cycles in a row");
      if (reg_ack && !reg_req) port_fault("reg_ack without a request");
      if (!reg_ack && reg_rdata !== '0) port_fault($sformatf("reg_rdata %08x outside reg_ack", reg_rdata));
      if (reg_ack && reg_write && reg_rdata !== '0) port_fault($sformatf("reg_rdata %08x on a write", reg_rdata));
    end
    previous_ack = reg_ack && reg_rst_n;
  end

  // Register crossing probes
  // A netlist has neither this hierarchy nor these names, so only the RTL bench defines
  // SGM_RTL_PROBES. Elsewhere probes stays 0 and the sweep judges the pins alone.
  bit probes = 1'b0;
  bit crossing_watch = 1'b0;
  int hold_changes = 0;
  int reset_completions = 0;

`ifdef SGM_RTL_PROBES
  bit regs_reset_seen = 1'b0;

  initial probes = 1'b1;

  always @(posedge dut.u_regs.core_reset) regs_reset_seen = 1'b1;

  // Count a completion if the core side's reset was high at any time in the reg_clk cycle that
  // the completing edge ends, since reg_ack must fall a cycle before that logic enters reset.
  always @(posedge reg_clk) begin
    if (crossing_watch && reg_ack === 1'b1 && (regs_reset_seen || dut.u_regs.core_reset === 1'b1)) begin
      reset_completions++;
      $display("[%0t] WRONG: an access completes while the core side of the register port is in reset", $time);
    end
    regs_reset_seen = dut.u_regs.core_reset === 1'b1;
  end

  // Hold the read data while the synchronized acknowledge qualifies it
  always @(dut.u_regs.read_hold) begin
    if (crossing_watch && dut.u_regs.ack_synced === 1'b1) begin
      hold_changes++;
      $display("[%0t] WRONG: read_hold changes to %08x while ack_synced is high", $time, dut.u_regs.read_hold);
    end
  end
`endif

  // Register accesses
  task automatic register_start(input bit write, input logic [7:0] address, input logic [31:0] data,
                                input bit at_release = 1'b0);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.at_release = at_release;
    access_queue.push_back(access);
  endtask

  task automatic register_finish(output logic [31:0] data, output bit completed, output longint done_cycle);
    outcome_t outcome;
    while (outcome_queue.size() == 0) @(posedge reg_clk);
    outcome = outcome_queue.pop_front();
    last_outcome = outcome;
    data = outcome.data;
    completed = outcome.completed;
    done_cycle = outcome.done_cycle;
  endtask

  task automatic take_port(input bit priority_access);
    while (reg_lock || (reg_priority && !priority_access)) @(posedge reg_clk);
    reg_lock = 1'b1;
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed);
    longint done_cycle;
    take_port(1'b0);
    register_start(write, address, data);
    register_finish(read_data, completed, done_cycle);
    reg_lock = 1'b0;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    bit completed;
    int resets;
    resets = core_reset_count;
    register_access(1'b0, address, '0, data, completed);
    if (!completed || resets != core_reset_count) begin
      $display("[%0t] read of %02x cut by a reset, not checked", $time, address);
    end else if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: read %02x gave %08x, expected %08x under mask %08x", what, address, data, want, mask));
    end
  endtask

  // Raise the first request at the last edge in reset, then release the reset inside that cycle
  task automatic release_reg_reset_with_access(input int edges, input logic [7:0] address);
    repeat (edges - 1) @(posedge reg_clk);
    #0.5;
    register_start(1'b0, address, '0, 1'b1);
    @(posedge reg_clk);
    #(reg_period * random_fraction(3));
    reg_rst_n = 1'b1;
  endtask

  // Core reset with a read in flight
  task automatic trigger_core_long();
    logic [31:0] data;
    bit completed;
    longint done_cycle;
    longint assert_cycle;
    longint issue_count;
    repeat (random_range(3, 0, 400)) @(posedge core_clk);
    take_port(1'b1);
    issue_count = reg_issued_count;
    register_start(1'b0, ADDRESS_ID, '0);

    // Assert the reset within two core cycles of the request, so that the core has not yet served it.
    while (reg_issued_count == issue_count) @(posedge reg_clk);
    #(core_period * 2.0 * random_fraction(3));
    if (!reg_active) fail("read meant to be in flight at core reset was served early");
    $display("[%0t] core reset asserted with a read in flight", $time);
    assert_core_reset();
    assert_cycle = reg_cycle;
    hold_core_reset(300);
    $display("[%0t] core reset released", $time);
    register_finish(data, completed, done_cycle);
    reg_lock = 1'b0;
    if (!completed) fail("read in flight at core reset was abandoned");
    if (data !== id_value) fail($sformatf("read in flight at core reset gave %08x", data));
    if (done_cycle - assert_cycle > CORE_RESET_ACK_EDGES && done_cycle - assert_cycle < 30) begin
      fail("read in flight at core reset was served before the release");
    end
    $display("[%0t] read in flight served %0d reg_clk cycles after the assertion", $time, done_cycle - assert_cycle);
  endtask

  // Core reset, then an access and a beat in the first cycle after it
  task automatic trigger_core_short();
    logic [31:0] data;
    bit completed;
    longint done_cycle;
    repeat (random_range(3, 0, 300)) @(posedge core_clk);
    take_port(1'b1);
    #(core_period * random_fraction(3));
    $display("[%0t] core reset asserted", $time);
    assert_core_reset();
    fork
      repeat (random_range(3, CORE_RESET_CORE_EDGES, CORE_RESET_CORE_EDGES + 4)) @(posedge core_clk);
      repeat (CORE_RESET_REG_EDGES - 2) @(posedge reg_clk);
    join
    @(posedge reg_clk);
    #0.5;
    register_start(1'b0, ADDRESS_STATUS, '0, 1'b1);
    @(posedge reg_clk);
    #(reg_period * random_fraction(3));
    core_rst_n = 1'b1;
    $display("[%0t] core reset released, STATUS read and beat offered", $time);
    register_finish(data, completed, done_cycle);
    reg_lock = 1'b0;
    if (!completed) fail("STATUS read after core reset was abandoned");
    if (data !== 32'h0001_0000) fail($sformatf("first STATUS read after core reset gave %08x, expected 00010000", data));
  endtask

  // Reg reset in the middle of an access
  task automatic trigger_reg();
    logic [31:0] data;
    bit completed;
    longint done_cycle;
    repeat (random_range(3, 0, 30)) @(posedge reg_clk);
    reg_priority = 1'b1;
    take_port(1'b1);
    register_start(1'b0, ADDRESS_UNUSED, '0);
    repeat (random_range(3, 1, access_latency)) @(posedge reg_clk);
    #(reg_period * random_fraction(3));
    $display("[%0t] reg reset asserted", $time);
    assert_reg_reset();
    release_reg_reset_with_access(random_range(3, 8, 11), ADDRESS_ID);
    $display("[%0t] reg reset released, ID read offered", $time);
    register_finish(data, completed, done_cycle);
    if (completed && data !== '0) fail($sformatf("read of an unused address gave %08x", data));
    register_finish(data, completed, done_cycle);
    reg_priority = 1'b0;
    reg_lock = 1'b0;
    if (!completed) fail("first access after reg reset was abandoned");
    if (data !== id_value) fail($sformatf("first read after reg reset gave %08x, expected %08x", data, id_value));
  endtask

  // Both resets at their minimum length
  task automatic trigger_both();
    logic [31:0] data;
    bit completed;
    longint done_cycle;
    int order;
    repeat (random_range(3, 0, 600)) @(posedge core_clk);
    reg_priority = 1'b1;
    take_port(1'b1);
    #(core_period * random_fraction(3));
    order = random_range(3, 0, 2);
    $display("[%0t] both resets asserted (order %0d)", $time, order);
    fork
      begin
        if (order == 1) #(core_period * random_fraction(3));
        assert_core_reset();
        hold_core_reset();
      end
      begin
        if (order == 2) #(core_period * random_fraction(3));
        assert_reg_reset();
        release_reg_reset_with_access(8, ADDRESS_ID);
      end
    join
    $display("[%0t] both resets released, ID read offered", $time);
    register_finish(data, completed, done_cycle);
    reg_priority = 1'b0;
    reg_lock = 1'b0;
    if (!completed) fail("first access after both resets was abandoned");
    if (data !== id_value) fail($sformatf("first read after both resets gave %08x", data));
  endtask

  // Reg reset in each cycle of a write
  task automatic sweep_reg_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    bit completed;
    bit write_completed;
    logic [31:0] original;
    longint done_cycle;
    longint issue_count;
    read_value(ADDRESS_PENALTY, original);
    for (int k = 0; k <= access_latency + 1; k++) begin
      read_value(ADDRESS_PENALTY, old_value);
      value = {19'd0, 5'(k + 1), 3'd0, 5'(k + 7)};
      take_port(1'b1);
      reg_priority = 1'b1;
      issue_count = reg_issued_count;
      register_start(1'b1, ADDRESS_PENALTY, value);
      while (reg_issued_count == issue_count) @(posedge reg_clk);
      repeat (k) @(posedge reg_clk);
      #(reg_period * random_fraction(3));
      assert_reg_reset();
      release_reg_reset_with_access(8, ADDRESS_ID);
      register_finish(data, write_completed, done_cycle);
      register_finish(data, completed, done_cycle);
      reg_priority = 1'b0;
      reg_lock = 1'b0;
      if (!completed) fail("first access after reg reset was abandoned");
      if (data !== id_value) fail($sformatf("sweep %0d: first read after reg reset gave %08x", k, data));
      read_value(ADDRESS_PENALTY, data);
      if (write_completed ? data !== value : (data !== value && data !== old_value)) begin
        fail($sformatf("sweep %0d: PENALTY %08x after reg reset, write %s, old %08x new %08x",
                       k, data, write_completed ? "acknowledged" : "abandoned", old_value, value));
      end
      $display("[%0t] reg reset sweep %0d: write %s, PENALTY %08x", $time, k,
               write_completed ? "acknowledged" : "abandoned", data);
      last_progress_cycle = core_cycle;
    end
    write_value(ADDRESS_PENALTY, original);
  endtask

  // Core reset in each cycle of a write
  task automatic sweep_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit completed;
    longint done_cycle;
    longint assert_cycle;
    longint release_cycle;
    longint issue_count;
    for (int k = 0; k <= access_latency + 1; k++) begin
      value = {19'd0, 5'(k + 3), 3'd0, 5'(k + 11)};
      take_port(1'b1);
      issue_count = reg_issued_count;
      register_start(1'b1, ADDRESS_PENALTY, value);
      while (reg_issued_count == issue_count) @(posedge reg_clk);
      repeat (k) @(posedge reg_clk);
      #(reg_period * random_fraction(3));
      assert_core_reset();
      assert_cycle = reg_cycle;
      hold_core_reset();
      release_cycle = reg_cycle;
      register_finish(data, completed, done_cycle);
      reg_lock = 1'b0;
      if (!completed) fail("write at core reset was abandoned");
      while (!cin_ready) @(posedge core_clk);
      read_value(ADDRESS_PENALTY, data);
      if (done_cycle <= assert_cycle && data !== RESET_PENALTY) begin
        fail($sformatf("sweep %0d: write done before core reset, PENALTY %08x, expected the reset value", k, data));
      end
      if (done_cycle > release_cycle + 3 && data !== value) begin
        fail($sformatf("sweep %0d: write served after core reset, PENALTY %08x, expected %08x", k, data, value));
      end
      if (data !== value && data !== RESET_PENALTY) fail($sformatf("sweep %0d: PENALTY %08x", k, data));
      $display("[%0t] core reset sweep %0d: write acknowledged %0d reg_clk cycles after the assertion, PENALTY %08x",
               $time, k, done_cycle - assert_cycle, data);
      last_progress_cycle = core_cycle;
    end
    write_value(ADDRESS_PENALTY, RESET_PENALTY);
  endtask

  // Accesses back to back, each raised in the cycle after the previous acknowledge
  task automatic back_to_back();
    logic [31:0] original;
    logic [31:0] penalty;
    logic [31:0] cost_low;
    logic [31:0] want [5];
    logic [31:0] data;
    bit completed;
    longint done_cycle;
    longint previous_done;
    read_value(ADDRESS_PENALTY, original);
    read_value(ADDRESS_COST_LOW, cost_low);
    penalty = 32'h0000_0B07;
    take_port(1'b1);
    register_start(1'b1, ADDRESS_PENALTY, penalty);
    register_start(1'b0, ADDRESS_ID, '0);
    register_start(1'b0, ADDRESS_PENALTY, '0);
    register_start(1'b0, ADDRESS_COST_LOW, '0);
    register_start(1'b0, ADDRESS_ID, '0);
    want = '{32'h0, id_value, penalty, cost_low, id_value};
    previous_done = 0;
    for (int k = 0; k < 5; k++) begin
      register_finish(data, completed, done_cycle);
      if (!completed) fail($sformatf("back-to-back access %0d abandoned", k));
      if (data !== want[k]) fail($sformatf("back-to-back access %0d gave %08x, expected %08x", k, data, want[k]));
      if (k > 0 && done_cycle <= previous_done) fail("back-to-back accesses completed out of order");
      previous_done = done_cycle;
    end
    reg_lock = 1'b0;
    write_value(ADDRESS_PENALTY, original);
    $display("[%0t] five back-to-back accesses checked", $time);
  endtask

  // Core reset in scan mode, where the synchronizer is bypassed
  task automatic scan_mode_reset();
    logic [31:0] data;
    write_value(ADDRESS_PENALTY, 32'h0000_0B07);
    read_value(ADDRESS_PENALTY, data);
    if (data !== 32'h0000_0B07) fail($sformatf("PENALTY %08x before the scan-mode reset", data));
    @(posedge core_clk);
    scan_mode <= 1'b1;
    @(posedge core_clk);
    #(core_period * random_fraction(3));
    assert_core_reset();
    @(posedge core_clk);
    #(core_period / 4.0);
    if (cin_ready !== 1'b0) fail("cin_ready high one edge into a scan-mode core reset");
    hold_core_reset();
    repeat (6) @(posedge core_clk);
    scan_mode <= 1'b0;
    $display("[%0t] core reset in scan mode done", $time);
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    register_access(1'b0, address, '0, data, completed);
    if (!completed) fail($sformatf("read of %02x abandoned", address));
  endtask

  task automatic read_timed(input logic [7:0] address, output logic [31:0] data, output int cycles);
    bit completed;
    longint done_cycle;
    longint start_cycle;
    take_port(1'b0);
    start_cycle = reg_cycle;
    register_start(1'b0, address, '0);
    register_finish(data, completed, done_cycle);
    reg_lock = 1'b0;
    cycles = int'(done_cycle - start_cycle);
    if (!completed) fail($sformatf("read of %02x abandoned", address));
  endtask

  task automatic write_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    register_access(1'b1, address, data, unused, completed);
    if (!completed) fail($sformatf("write of %02x abandoned", address));
  endtask

  // Register write and one beat at a set distance, where the interface leaves the order free
  // The op after OP_MEET is the beat, offered so that it is accepted about offset core cycles
  // after reg_req rises. Each outcome is judged on the measured times of the acceptance, the
  // rise of reg_req and the rise of reg_ack.
  task automatic meet(input int kind, input int offset, input logic [7:0] address, input logic [31:0] data,
                      input int field);
    logic [111:0] beat;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] unused;
    logic [31:0] field_mask;
    bit completed;
    longint done_cycle;
    realtime request_time;
    realtime ack_rise;
    real lead;
    realtime edge_time;
    realtime request_target;
    realtime beat_time;
    int edges_ahead;
    int beat_op;
    int p;
    int allowed;
    int got;
    string order;

    beat_op = pc + 1;
    if (stim[beat_op][127:120] != OP_BEAT) fail($sformatf("op %0d: a meeting needs a beat after it", pc));
    beat = stim[beat_op][111:0];
    wait_beats_accepted();
    repeat (20) @(posedge core_clk);
    if (kind == MEET_ERRORS) read_value(ADDRESS_ERRORS, errors_before);

    meet_op = beat_op;
    meet_accept_time = -1.0;
    take_port(1'b0);

    // Aim reg_req at a later reg_clk edge, since the master raises it only at an edge, and
    // offer the beat in time to be accepted offset cycles after that edge.
    @(posedge reg_clk);
    edge_time = $realtime;
    #0.5;
    edges_ahead = int'($ceil(((2.0 - real'(offset)) * core_period + 1.0) / reg_period));
    if (edges_ahead < 1) edges_ahead = 1;
    request_target = edge_time + edges_ahead * reg_period;
    beat_time = request_target + (real'(offset) - 1.5) * core_period;
    fork
      begin
        #(request_target - reg_period + 0.5 - $realtime);
        register_start(1'b1, address, data);
      end
      begin
        #(beat_time - $realtime);
        beat_queue.push_back(beat);
        beat_op_queue.push_back(beat_op);
      end
    join
    register_finish(unused, completed, done_cycle);
    reg_lock = 1'b0;
    if (!completed) fail($sformatf("op %0d: the meeting write was abandoned", pc));
    request_time = last_outcome.issue_time;
    ack_rise = last_outcome.done_time - reg_period;
    last_progress_cycle = core_cycle;

    case (kind)
      MEET_ERRORS: begin
        while (meet_accept_time < 0.0) @(posedge core_clk);
        lead = (meet_accept_time - request_time) / core_period;
        repeat (20) @(posedge core_clk);
        read_value(ADDRESS_ERRORS, errors_after);
        field_mask = 32'hFF << (8 * field);
        got = int'((errors_after & field_mask) >> (8 * field));
        if ((errors_before & field_mask) == 0) fail($sformatf("op %0d: ERRORS field %0d held no count before the meeting", pc, field));
        if (meet_accept_time + 16.0 * core_period < request_time) allowed = 1;
        else if (meet_accept_time > ack_rise) allowed = 2;
        else allowed = 3;
        if (got > 1 || ((allowed >> got) & 1) == 0) begin
          fail($sformatf("ERRORS meeting at %0.1f cycles: field %0d is %0d, allowed %s", lead, field, got,
                         allowed == 1 ? "0" : allowed == 2 ? "1" : "0 or 1"));
        end
        if ((errors_after & ~field_mask) !== (errors_before & ~field_mask)) begin
          fail($sformatf("ERRORS meeting: other fields changed from %08x to %08x", errors_before, errors_after));
        end
        order = got == 0 ? "cleared with the rest" : "counted after the clear";
        meet_tally[kind][got]++;
      end
      MEET_PENALTY: begin
        while (meet_accept_time < 0.0) @(posedge core_clk);
        lead = (meet_accept_time - request_time) / core_period;
        p = op_pass[beat_op];
        if (p < 0 || pass_alternative[p] < 0) fail($sformatf("op %0d: the meeting close has no pair of passes", pc));
        while (!pass_done[p] && !aborted()) begin
          @(posedge core_clk);
          last_progress_cycle = core_cycle;
        end
        if (meet_accept_time > ack_rise && (pass_choice[p] & 2) == 0) begin
          fail($sformatf("PENALTY meeting at %0.1f cycles: a region closed after reg_ack took the old values", lead));
        end
        if (pass_first_beat_time[p] < request_time && (pass_choice[p] & 1) == 0) begin
          fail($sformatf("PENALTY meeting at %0.1f cycles: a region that left before reg_req took the new values", lead));
        end
        order = pass_choice[p] == 1 ? "old values" : pass_choice[p] == 2 ? "new values" : "either, the passes agree";
        meet_tally[kind][pass_choice[p]]++;
      end
      MEET_CONTROL: begin
        if (meet_accept_time >= 0.0 && meet_accept_time > ack_rise) begin
          fail("CONTROL meeting: a beat was accepted after reg_ack of the write that cleared enable");
        end
        lead = meet_accept_time >= 0.0 ? (meet_accept_time - request_time) / core_period
                                       : real'(offset);
        order = meet_accept_time >= 0.0 ? "accepted before reg_ack" : "held until enable is set";
        meet_tally[kind][meet_accept_time >= 0.0 ? 1 : 0]++;
      end
      default: fail($sformatf("op %0d: unknown meeting %0d", pc, kind));
    endcase
    $display("[%0t] %s meeting, offset %0d: beat at %0.1f cycles from reg_req, reg_ack rose %0.1f cycles after it, %s",
             $time, kind == MEET_ERRORS ? "ERRORS" : kind == MEET_PENALTY ? "PENALTY" : "CONTROL", offset, lead,
             (ack_rise - request_time) / core_period, order);
    pc++;
  endtask

  task automatic report_meetings();
    if (meet_tally[MEET_ERRORS][0] + meet_tally[MEET_ERRORS][1] > 0) begin
      $display("[%0t] ERRORS meetings: %0d cleared with the rest, %0d counted after the clear", $time,
               meet_tally[MEET_ERRORS][0], meet_tally[MEET_ERRORS][1]);
    end
    if (meet_tally[MEET_PENALTY][1] + meet_tally[MEET_PENALTY][2] + meet_tally[MEET_PENALTY][3] > 0) begin
      $display("[%0t] PENALTY meetings: %0d took the old values, %0d the new, %0d could not tell", $time,
               meet_tally[MEET_PENALTY][1], meet_tally[MEET_PENALTY][2], meet_tally[MEET_PENALTY][3]);
    end
    if (meet_tally[MEET_CONTROL][0] + meet_tally[MEET_CONTROL][1] > 0) begin
      $display("[%0t] CONTROL meetings: %0d beats accepted before reg_ack, %0d held until enable was set", $time,
               meet_tally[MEET_CONTROL][1], meet_tally[MEET_CONTROL][0]);
    end
  endtask

  // Send the regions of ops first to last again, count regions in all, cycling through them
  task automatic replay_regions(input int count, input int first, input int last);
    int op;
    int p;
    int sent;
    if (replay_next < first || replay_next > last) replay_next = first;
    sent = 0;
    for (op = first; op <= last && op_pass[op] < 0; op++);
    if (op > last) fail($sformatf("ops %0d to %0d close no region to replay", first, last));
    $display("[%0t] replaying %0d regions of ops %0d to %0d", $time, count, first, last);
    while (sent < count && !aborted()) begin
      op = replay_next;
      replay_next = op == last ? first : op + 1;
      if (stim[op][127:120] != OP_BEAT) continue;
      while (beat_queue.size() >= 3 && !aborted()) @(posedge core_clk);
      p = op_pass[op];
      if (p >= 0) begin
        if (pass_next[p] >= 0 || pass_alternative[p] >= 0) fail($sformatf("pass %0d cannot be replayed", p));
        if (pass_done[p]) begin
          pass_done[p] = 1'b0;
          rearm_pass(p);
          region_head[pass_region[p]] = p;
        end else begin
          pass_pending[p]++;
        end
        sent++;
        if (sent % 4096 == 0) begin
          $display("[%0t] %0d of %0d regions sent, %0d end-of-region beats", $time, sent, count, eor_count);
        end
      end
      beat_queue.push_back(stim[op][111:0]);
      beat_op_queue.push_back(op);
      last_progress_cycle = core_cycle;
    end
    wait_beats_accepted();
    while (!passes_done_below(pass_count) && !aborted()) begin
      @(posedge core_clk);
      last_progress_cycle = core_cycle;
    end
    $display("[%0t] replay done, %0d end-of-region beats in this segment", $time, eor_count);
  endtask

  // Filling slots after a drain, where the model cannot tell which slots they are
  task automatic check_slots(input int filling);
    logic [31:0] data;
    int count;
    read_value(ADDRESS_STATUS, data);
    count = 0;
    for (int s = 0; s < 5; s++) begin
      if (data[2 * s +: 2] == 2'd1) count++;
      if (data[2 * s + 1]) fail($sformatf("STATUS %08x: slot %0d queued or aggregating after a drain", data, s));
    end
    if (data[31:10] !== '0) fail($sformatf("STATUS %08x after a drain, expected bits 31 to 10 clear", data));
    if (count != filling) fail($sformatf("STATUS %08x: %0d slots filling, expected %0d", data, count, filling));
  endtask

  // Beats around a pause on the coincidence port
  // The hook's op is followed by count beats. The first is offered with the port idle, the second
  // pause cycles after the first edge that could take it, and the rest back to back behind it.
  int pause_groups = 0;
  int pause_wrong = 0;

  task automatic pause_beats(input int pause, input int count);
    realtime taken [$];
    longint seen;
    string kinds;
    string apart;
    int cycles;
    bit wrong;

    for (int i = 1; i <= count; i++) begin
      if (stim[pc + i][127:120] != OP_BEAT) fail($sformatf("op %0d: a pause needs %0d beats after it", pc, count));
      kinds = {kinds, stim[pc + i][1:0] == 2'd2 ? "c" : stim[pc + i][1:0] == 2'd0 ? "e" : "?"};
    end

    // Offer the first beat with the port idle
    wait_beats_accepted();
    repeat (4) @(negedge core_clk);
    seen = cin_accepted;
    beat_queue.push_back(stim[pc + 1][111:0]);
    beat_op_queue.push_back(pc + 1);
    while (cin_accepted == seen) @(negedge core_clk);
    taken.push_back(cin_accept_time);

    // Queue the rest once the pause has passed
    // The driver raises cin_valid at the next edge, so that the second beat meets its first
    // possible edge when pause is 0.
    repeat (pause) @(negedge core_clk);
    for (int i = 2; i <= count; i++) begin
      beat_queue.push_back(stim[pc + i][111:0]);
      beat_op_queue.push_back(pc + i);
    end
    while (taken.size() < count) begin
      @(negedge core_clk);
      if (cin_accepted > seen + taken.size()) taken.push_back(cin_accept_time);
    end

    // Judge each beat offered at once
    wrong = 1'b0;
    apart = "";
    for (int i = 1; i < count; i++) begin
      cycles = int'((taken[i] - taken[i - 1]) / core_period);
      apart = {apart, $sformatf(" %0d", cycles)};
      if (cycles < 2 || (i > 1 && cycles != 2)) wrong = 1'b1;
    end
    pause_groups++;
    if (wrong) pause_wrong++;
    $display("[%0t] pause of %0d cycle%s, beats %s: taken%s cycles after the one before, expected %0d then 2%s",
             $time, pause, pause == 1 ? "" : "s", kinds, apart, pause + 2, wrong ? ", WRONG" : "");
    last_progress_cycle = core_cycle;
    pc += count;
  endtask

  task automatic pause_report();
    $display("[%0t] input pause: %0d groups, %0d with a beat offered at once and not taken two cycles after the one before",
             $time, pause_groups, pause_wrong);
    if (pause_groups == 0) fail("input pause: no group was sent");
    if (pause_wrong > 0) fail($sformatf("input pause: %0d of %0d groups took a beat late, listed above as WRONG",
                                        pause_wrong, pause_groups));
  endtask

  // Core reset across a PENALTY access
  // Each position asserts core_rst_n a set time after the reg_clk edge that raises reg_req, for the
  // shortest core reset. The positions run in 0.25 ns steps from that edge to one reg_clk period
  // past the completion of an undisturbed access, across the request's crossing, the acknowledge's
  // rise in the core and its crossing, and its fall.
  localparam logic [31:0] CROSSING_VALUE = 32'h0000_0A05;
  localparam real CROSSING_STEP = 0.25;
  localparam int CROSSING_QUIET_EDGES = 20;

  task automatic sweep_crossing();
    logic [31:0] data;
    logic [31:0] penalty;
    bit completed;
    longint done_cycle;
    longint issue_count;
    longint fall_cycle;
    longint acks_before;
    realtime raise_time;
    real offset;
    real window;
    int positions;
    int after;
    int acks;
    bit penalty_right;
    int holds_before;
    int resets_before;
    int faults_before;
    int positions_wrong [2] = '{0, 0};
    int wrong_word = 0;
    int wrong_hold = 0;
    int wrong_reset = 0;
    int wrong_once = 0;
    int wrong_pins = 0;
    int reads_old = 0;
    int reads_reset = 0;
    int writes_landed = 0;
    int writes_undone = 0;
    string checks;
    string outcome;

    // Time an undisturbed read from the edge that raises reg_req
    write_value(ADDRESS_PENALTY, CROSSING_VALUE);
    repeat (5) @(posedge reg_clk);
    take_port(1'b1);
    issue_count = reg_issued_count;
    register_start(1'b0, ADDRESS_PENALTY, '0);
    wait (reg_issued_count != issue_count);
    raise_time = issue_time;
    register_finish(data, completed, done_cycle);
    reg_lock = 1'b0;
    if (!completed || data !== CROSSING_VALUE) fail($sformatf("reset crossing: the undisturbed read gave %08x", data));
    window = last_outcome.done_time - raise_time + reg_period;
    positions = int'($ceil(window / CROSSING_STEP));
    $display("[%0t] reset crossing: reg_ack completes an access %0.1f ns after the edge that raises reg_req", $time,
             last_outcome.done_time - raise_time);
    $display("[%0t] reset crossing: core_rst_n falls %0.3f to %0.3f ns after that edge, %0d positions for a read and a write",
             $time, CROSSING_STEP / 2.0, CROSSING_STEP / 2.0 + (positions - 1) * CROSSING_STEP, positions);
    if (!probes) $display("[%0t] reset crossing: no RTL probes, so read_hold and the core side's reset are not watched", $time);

    tally_port = 1'b1;
    crossing_watch = 1'b1;
    for (int write = 0; write < 2; write++) begin
      for (int position = 0; position < positions; position++) begin
        offset = CROSSING_STEP / 2.0 + position * CROSSING_STEP;
        holds_before = hold_changes;
        resets_before = reset_completions;
        faults_before = port_faults;
        if (!write) write_value(ADDRESS_PENALTY, CROSSING_VALUE);

        // Raise the access with the port idle, and assert the core reset at the offset
        repeat (5) @(posedge reg_clk);
        take_port(1'b1);
        acks_before = reg_ack_count;
        issue_count = reg_issued_count;
        register_start(write[0], ADDRESS_PENALTY, CROSSING_VALUE);
        wait (reg_issued_count != issue_count);
        raise_time = issue_time;
        fork
          begin
            #(raise_time + offset - $realtime);
            assert_core_reset();
            fall_cycle = reg_cycle;
            hold_core_reset();
          end
          register_finish(data, completed, done_cycle);
        join
        reg_lock = 1'b0;

        // Count the completions, then read PENALTY back
        repeat (CROSSING_QUIET_EDGES) @(posedge reg_clk);
        acks = int'(reg_ack_count - acks_before);
        after = int'(done_cycle - fall_cycle);
        read_value(ADDRESS_PENALTY, penalty);

        // Judge the position
        checks = "";
        if (!write) begin
          if (data === CROSSING_VALUE) reads_old++;
          if (data === RESET_PENALTY) reads_reset++;
          if (!completed || (data !== CROSSING_VALUE && data !== RESET_PENALTY) || (after <= 0 && data !== CROSSING_VALUE)) begin
            checks = {checks, " a"};
            wrong_word++;
          end
        end
        if (hold_changes != holds_before) begin
          checks = {checks, " b"};
          wrong_hold++;
        end
        if (reset_completions != resets_before) begin
          checks = {checks, " c"};
          wrong_reset++;
        end
        if (penalty === CROSSING_VALUE) writes_landed += write;
        if (penalty === RESET_PENALTY) writes_undone += write;
        if (!write || after <= 0) penalty_right = penalty === RESET_PENALTY;
        else if (after <= CORE_RESET_ACK_EDGES) penalty_right = penalty === CROSSING_VALUE || penalty === RESET_PENALTY;
        else penalty_right = penalty === CROSSING_VALUE;
        if (acks != 1 || !completed || !penalty_right) begin
          checks = {checks, " d"};
          wrong_once++;
        end
        if (port_faults != faults_before) begin
          checks = {checks, " pins"};
          wrong_pins++;
        end
        if (checks != "") positions_wrong[write]++;
        outcome = write ? "" : $sformatf("read %08x, ", data);
        $display("[%0t] reset crossing, %s, core_rst_n falls %0.3f ns after the edge: completed %0d time%s, at reg_clk edge %0d %s the fall, %sPENALTY %08x%s",
                 $time, write ? "write" : "read", offset, acks, acks == 1 ? "" : "s", after > 0 ? after : 1 - after,
                 after > 0 ? "after" : "before", outcome, penalty, checks != "" ? {", WRONG:", checks} : "");
        last_progress_cycle = core_cycle;
      end
    end
    tally_port = 1'b0;
    crossing_watch = 1'b0;
    write_value(ADDRESS_PENALTY, RESET_PENALTY);

    // Sum up both sweeps
    $display("[%0t] reset crossing: reads gave %08x %0d times and %08x %0d times; writes landed %0d times and were undone %0d times",
             $time, CROSSING_VALUE, reads_old, RESET_PENALTY, reads_reset, writes_landed, writes_undone);
    $display("[%0t] reset crossing: %0d of %0d read positions and %0d of %0d write positions wrong", $time,
             positions_wrong[0], positions, positions_wrong[1], positions);
    $display("[%0t] reset crossing: positions failing (a) the read word %0d, (b) read_hold under ack_synced %0d, (c) completion in the core side's reset %0d, (d) one completion and PENALTY after it %0d, pin checks %0d",
             $time, wrong_word, wrong_hold, wrong_reset, wrong_once, wrong_pins);
    if (positions_wrong[0] + positions_wrong[1] > 0) begin
      fail($sformatf("reset crossing: %0d of %0d positions wrong, listed above as WRONG",
                     positions_wrong[0] + positions_wrong[1], 2 * positions));
    end
  endtask

  // Op interpreter
  task automatic wait_beats_accepted();
    while ((beat_queue.size() > 0 || cin_valid) && !aborted()) @(posedge core_clk);
  endtask

  task automatic run_ops();
    logic [7:0] op;
    logic [7:0] flags;
    logic [111:0] payload;
    logic [31:0] data;
    bit completed;
    pc = 0;
    forever begin
      if (aborted()) begin
        while (stim[pc][127:120] != OP_SEGMENT && stim[pc][127:120] != OP_END && pc < stim_count) pc++;
        if (stim[pc][127:120] != OP_SEGMENT) fail("core reset with no segment to resume");
      end
      op = stim[pc][127:120];
      flags = stim[pc][119:112];
      payload = stim[pc][111:0];
      last_progress_cycle = core_cycle;
      case (op)
        OP_END: return;
        OP_BEAT: begin
          while (beat_queue.size() >= 3 && !aborted()) @(posedge core_clk);
          if (!aborted()) begin
            beat_queue.push_back(payload);
            beat_op_queue.push_back(pc);
          end
        end
        OP_WRITE: begin
          if ((flags & FLAG_NO_WAIT) == 0) wait_beats_accepted();
          register_access(1'b1, payload[39:32], payload[31:0], data, completed);
        end
        OP_READ: begin
          if ((flags & FLAG_NO_WAIT) == 0) wait_beats_accepted();
          read_expect(payload[71:64], payload[31:0], payload[63:32], $sformatf("op %0d", pc));
        end
        OP_DRAIN: begin
          wait_beats_accepted();
          while (!passes_done_below(int'(payload[31:0])) && !aborted()) begin
            @(posedge core_clk);
            last_progress_cycle = core_cycle;
          end
        end
        OP_READY: begin
          ready_percent = int'(payload[7:0]);
          ready_low_until = core_cycle + longint'(payload[47:16]);
        end
        OP_WAIT: begin
          repeat (int'(payload[31:0])) if (!aborted()) @(posedge core_clk);
        end
        OP_SEGMENT: begin
          while (core_reset_count == interpreter_resets) @(posedge core_clk);
          while (flush_count < core_reset_count) @(posedge core_clk);
          interpreter_resets = core_reset_count;
          segment = int'(payload[7:0]);
          $display("[%0t] segment %0d starts after core reset", $time, segment);
        end
        OP_GAP: begin
          cin_gap_percent = int'(payload[7:0]);
          cin_gap_longest = int'(payload[15:8]) > 0 ? int'(payload[15:8]) : 1;
        end
        OP_REGIONS: begin
          read_expect(ADDRESS_REGIONS, eor_count & 32'hFFFF, 32'hFFFF_FFFF, "REGIONS");
        end
        OP_READY_LOW: begin
          repeat (int'(payload[31:0])) begin
            @(posedge core_clk);
            if (cin_ready) fail("cin_ready high while CONTROL enable is 0");
          end
        end
        OP_NOTE: begin
          $display("[%0t] %s: step %0d, %0d beats accepted, %0d passes expected", $time, test_name,
                   payload[31:0], cin_accepted, pass_count);
        end
        OP_WAIT_RESULTS: begin
          while (results_taken < int'(payload[31:0]) && !aborted()) @(posedge core_clk);
        end
        OP_HOOK: begin
          case (int'(payload[7:0]))
            1: sweep_reg_reset();
            2: sweep_core_reset();
            3: back_to_back();
            4: scan_mode_reset();
            5: replay_regions(int'(payload[39:8]), int'(payload[55:40]), int'(payload[71:56]));
            8: pause_beats(int'(payload[15:8]), int'(payload[23:16]));
            9: pause_report();
            10: sweep_crossing();
            default: fail("unknown hook");
          endcase
        end
        OP_TRIGGER: trigger_queue.push_back(int'(payload[7:0]));
        OP_MEET: meet(int'(payload[59:56]), int'($signed(payload[55:40])), payload[39:32], payload[31:0],
                      int'(payload[63:60]));
        OP_SLOTS: begin
          wait_beats_accepted();
          check_slots(int'(payload[7:0]));
        end
        default: fail($sformatf("unknown op %02x at %0d", op, pc));
      endcase
      pc++;
    end
  endtask

  // Reset triggers, run beside the ops
  initial begin
    int code;
    forever begin
      while (trigger_queue.size() == 0) @(posedge core_clk);
      code = trigger_queue.pop_front();
      case (code)
        1: trigger_core_long();
        2: trigger_core_short();
        3: trigger_reg();
        4: trigger_both();
        default: fail("unknown trigger");
      endcase
    end
  end

  // Load the cases of this run
  task automatic load_cases();
    string stem;
    stem = $sformatf("tests/cases/d%0d/%s_%0d", disparities, test_name, seed);
    for (int i = 0; i < INFO_WORDS + 2 * PASS_LIMIT; i++) info[i] = '0;
    $readmemh({stem, ".info"}, info);
    $readmemh({stem, ".stim"}, stim);
    $readmemh({stem, ".res"}, expected);
    if (info[0] != disparities) fail($sformatf("no cases for %s at DISPARITIES %0d", stem, disparities));
    stim_count = int'(info[1]);
    pass_count = int'(info[2]);
    if (info[6] != 0) run_limit = longint'(info[6]);
    if (pass_count > PASS_LIMIT || stim_count > STIM_DEPTH) fail("case files larger than the bench");
    for (int r = 0; r < 4096; r++) region_head[r] = -1;
    for (int op = 0; op < STIM_DEPTH; op++) op_pass[op] = -1;
    for (int p = pass_count - 1; p >= 0; p--) begin
      pass_region[p] = int'(info[INFO_WORDS + 2 * p][11:0]);
      pass_segment[p] = int'(info[INFO_WORDS + 2 * p][23:16]);
      pass_close_op[p] = int'(info[INFO_WORDS + 2 * p + 1]);
      pass_alternative[p] = -1;
      pass_pending[p] = 0;
      pass_completions[p] = 0;
      close_accepted[p] = 0;
      pass_done[p] = 1'b0;
      pass_next[p] = -1;
    end

    // An alternative pass follows the pass it stands for and is never expected on its own
    for (int p = pass_count - 1; p >= 0; p--) begin
      if ((info[INFO_WORDS + 2 * p][31:24] & PASS_ALTERNATIVE) != 0) begin
        if (p == 0) fail("case files start with an alternative pass");
        pass_alternative[p - 1] = p;
        pass_done[p] = 1'b1;
      end else begin
        pass_next[p] = region_head[pass_region[p]];
        region_head[pass_region[p]] = p;
        op_pass[pass_close_op[p]] = p;
      end
    end
    for (int p = 0; p < pass_count; p++) rearm_pass(p);
    $display("[%0t] %s: %0d ops, %0d region passes, %0d segments", $time, stem, stim_count, pass_count, info[4]);
  endtask

  // Main sequence
  initial begin
    logic [31:0] data;
    real figure;
    int regions;
    #0.1;
    $display("[%0t] %s, seed %0d, core_clk %0.4f ns, reg_clk %0.1f ns", $time, test_name, seed, core_period, reg_period);
    // Hold the core in reset until the register side's reset has acted
    // A request flop left high by power-up would otherwise reach the core after its reset and
    // be served as an access with the power-up address, write flag and data.
    repeat (5) @(posedge reg_clk);
    repeat (10) @(posedge core_clk);
    #(core_period * random_fraction(3));
    core_rst_n = 1'b1;
    repeat (10) @(posedge reg_clk);
    #(reg_period * random_fraction(3));
    reg_rst_n = 1'b1;

    read_value(ADDRESS_STATUS, data);
    if (data !== 32'h0001_0000) fail($sformatf("first STATUS read gave %08x, expected 00010000", data));
    read_timed(ADDRESS_ID, id_value, access_latency);
    if (id_value[31:8] !== 24'h5347_01) fail($sformatf("ID reads %08x", id_value));
    $display("[%0t] a register access takes %0d reg_clk cycles", $time, access_latency);
    disparities = int'(id_value[7:0]);
    $display("[%0t] ID %08x, DISPARITIES %0d", $time, id_value, disparities);
    load_cases();

    run_ops();

    for (int p = 0; p < pass_count; p++) begin
      if (!pass_done[p]) fail($sformatf("pass %0d of region %03x missing, %0d of 32 beats", p, pass_region[p],
                                        pass_received[p]));
    end
    repeat (1500) @(posedge core_clk);
    last_progress_cycle = core_cycle;
    read_expect(ADDRESS_ERRORS, info[3], 32'hFFFF_FFFF, "final ERRORS");
    read_expect(ADDRESS_REGIONS, eor_count & 32'hFFFF, 32'hFFFF_FFFF, "final REGIONS");
    if (beat_queue.size() > 0 || cin_valid) fail("beats left unsent");
    report_meetings();

    if (test_name == "workload") begin
      regions = eor_cycles.size();
      if (regions < 6) fail("workload gave too few regions to measure");
      figure = real'(eor_cycles[regions - 1] - eor_cycles[4]) / real'(regions - 5);
      $display("FIGURE cycles_per_region %0.1f", figure);
      if (figure > 256.0) fail($sformatf("cycles_per_region %0.1f is above 256", figure));
    end
    $display("[%0t] %0d region passes checked%s, %0d beats accepted, %0d result beats in the last segment",
             $time, pass_count, replayed_passes > 0 ? $sformatf(" and %0d replayed", replayed_passes) : "",
             cin_accepted, results_taken);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
