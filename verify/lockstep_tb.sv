// Lockstep of a revision and its base
`timescale 1ns/1fs

module lockstep_tb;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_PENALTY = 8'h08;
  localparam logic [7:0] ADDRESS_COST_LOW = 8'h0C;
  localparam logic [7:0] ADDRESS_COST_HIGH = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h14;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h18;
  localparam logic [7:0] ADDRESS_REGIONS = 8'h1C;
  localparam int REGISTERS = 8;

  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  localparam int SLOTS = 5;
  localparam int ACCESS_LIMIT = 400;
  localparam int DRAIN_CYCLES = 4000;
  localparam int REPORT_CYCLES = 20000;
  localparam int RESET_SPACING = 25000;
  localparam int RELEASE_SETTLE = 8;

  // Shared inputs
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic cin_valid = 1'b0;
  logic [111:0] cin_data = '0;
  logic res_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  // Outputs of the base
  logic base_cin_ready;
  logic base_res_valid;
  logic [143:0] base_res_data;
  logic base_reg_ack;
  logic [31:0] base_reg_rdata;
  logic [7:0] base_scan_out;

  // Outputs of the revision
  logic revision_cin_ready;
  logic revision_res_valid;
  logic [143:0] revision_res_data;
  logic revision_reg_ack;
  logic [31:0] revision_reg_rdata;
  logic [7:0] revision_scan_out;

  // Tops as the lockstep script names them
  `LOCKSTEP_BASE base (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cin_valid(cin_valid),
    .cin_ready(base_cin_ready),
    .cin_data(cin_data),
    .res_valid(base_res_valid),
    .res_ready(res_ready),
    .res_data(base_res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(base_reg_ack),
    .reg_rdata(base_reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(base_scan_out)
  );

  `LOCKSTEP_REVISION revision (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cin_valid(cin_valid),
    .cin_ready(revision_cin_ready),
    .cin_data(cin_data),
    .res_valid(revision_res_valid),
    .res_ready(res_ready),
    .res_data(revision_res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(revision_reg_ack),
    .reg_rdata(revision_reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(revision_scan_out)
  );

  // Run settings
  int seed = 1;
  longint cycles = 40000;
  real core_period = 1.0416;
  real reg_period = 10.0;
  real reg_phase;
  int pair_disparities = 24;
  // Name of the first top in the messages: the base, or a derivative's reference
  string reference_name = "base";

  // Run state
  logic [31:0] random_state [5];
  longint core_cycle = 0;
  longint reg_cycle = 0;
  bit powered = 1'b0;
  bit traffic_on = 1'b1;
  bit finished = 1'b0;
  longint compared_edges = 0;
  longint unknown_edges = 0;

  // Stimulus counts
  longint beats_offered = 0;
  longint beats_in = 0;
  longint opens_in = 0;
  longint events_in = 0;
  longint closes_in = 0;
  longint random_in = 0;
  longint beats_flushed = 0;
  longint gap_cycles = 0;
  longint results_out = 0;
  longint regions_out = 0;
  longint ready_low_cycles = 0;
  longint reads_done [REGISTERS + 1];
  longint writes_done [REGISTERS + 1];
  longint accesses_dropped = 0;
  longint accesses_timed_out = 0;
  longint disables = 0;
  longint enables = 0;
  int core_resets = 0;
  int reg_resets = 0;
  int both_resets = 0;

  // Random streams, one for each driver
  function automatic logic [31:0] draw(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int draw_range(input int stream, input int low, input int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return draw_range(stream, 0, 99) < percent;
  endfunction

  function automatic real draw_fraction(input int stream);
    return 0.05 + 0.9 * real'(draw(stream) % 1000) / 1000.0;
  endfunction

  // Clocks
  // reg_clk starts 401 fs off the 800 fs grid on which every core_clk edge falls, so no edge of
  // one clock ever meets an edge of the other and the crossings settle alike in both tops.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("pair_disparities=%d", pair_disparities));
    void'($value$plusargs("reference_name=%s", reference_name));
    for (int stream = 0; stream < 5; stream++) begin
      random_state[stream] = 32'h9E37_79B9 * (seed + 1) ^ 32'h85EB_CA6B * (stream + 1);
      if (random_state[stream] == 0) random_state[stream] = 32'h2545_F491;
    end
    reg_phase = (800.0 * real'((seed * 37) % 12000) + 401.0) * 1.0e-6;
    $timeformat(-9, 3, " ns", 0);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // Cycle counts
  always @(posedge core_clk) core_cycle++;
  always @(posedge reg_clk) reg_cycle++;

  // Comparison of every port
  task automatic print_counts();
    $display("[%t] lockstep: %0d core_clk and %0d reg_clk cycles, %0d falling edges compared, %0d with unknown outputs",
             $realtime, core_cycle, reg_cycle, compared_edges, unknown_edges);
    $display("  beats in %0d of %0d offered (opens %0d, events %0d, closes %0d, random %0d), %0d flushed by core resets, %0d gap cycles",
             beats_in, beats_offered, opens_in, events_in, closes_in, random_in, beats_flushed, gap_cycles);
    $display("  result beats out %0d, end-of-region beats %0d, res_ready low for %0d cycles",
             results_out, regions_out, ready_low_cycles);
    $display("  register reads ID %0d, CONTROL %0d, PENALTY %0d, COST_LOW %0d, COST_HIGH %0d, STATUS %0d, ERRORS %0d, REGIONS %0d, unused %0d",
             reads_done[0], reads_done[1], reads_done[2], reads_done[3], reads_done[4], reads_done[5], reads_done[6],
             reads_done[7], reads_done[8]);
    $display("  register writes ID %0d, CONTROL %0d, PENALTY %0d, COST_LOW %0d, COST_HIGH %0d, STATUS %0d, ERRORS %0d, REGIONS %0d, unused %0d",
             writes_done[0], writes_done[1], writes_done[2], writes_done[3], writes_done[4], writes_done[5], writes_done[6],
             writes_done[7], writes_done[8]);
    $display("  CONTROL disables %0d, enables %0d, accesses dropped at reg resets %0d, timed out %0d",
             disables, enables, accesses_dropped, accesses_timed_out);
    $display("  resets core alone %0d, reg alone %0d, both %0d", core_resets, reg_resets, both_resets);
  endtask

  task automatic differ(input string port, input string base_value, input string revision_value, input string clock);
    if (finished) return;
    finished = 1'b1;
    $display("[%t] lockstep: difference in %s at the falling edge of %s, core cycle %0d, reg_clk cycle %0d",
             $realtime, port, clock, core_cycle, reg_cycle);
    $display("  %-9s %s", reference_name, base_value);
    $display("  revision  %s", revision_value);
    if (port == "res_data") begin
      $display("  %s beat: region %03x row %0d group %0d, end of region %b, res_valid %b, res_ready %b",
               reference_name, base_res_data[131:120], base_res_data[134:132], base_res_data[136:135], base_res_data[137],
               base_res_valid, res_ready);
      for (int i = 0; i < 8; i++) begin
        if (base_res_data[15 * i +: 15] !== revision_res_data[15 * i +: 15]) begin
          $display("  pixel %0d: %s d %0d cost %0d checked %b consistent %b, revision d %0d cost %0d checked %b consistent %b",
                   i, reference_name, base_res_data[15 * i +: 5], base_res_data[15 * i + 5 +: 8], base_res_data[15 * i + 13],
                   base_res_data[15 * i + 14], revision_res_data[15 * i +: 5], revision_res_data[15 * i + 5 +: 8],
                   revision_res_data[15 * i + 13], revision_res_data[15 * i + 14]);
        end
      end
    end
    print_counts();
    $error("%s differs between the %s and the revision", port, reference_name);
    $display("LOCKSTEP FAIL");
    $finish;
  endtask

  task automatic compare_ports(input string clock);
    compared_edges++;
    if (powered && $isunknown({base_cin_ready, base_res_valid, base_res_data, base_reg_ack, base_reg_rdata, base_scan_out})) begin
      unknown_edges++;
    end
    if (base_cin_ready !== revision_cin_ready) begin
      differ("cin_ready", $sformatf("%b", base_cin_ready), $sformatf("%b", revision_cin_ready), clock);
    end
    if (base_res_valid !== revision_res_valid) begin
      differ("res_valid", $sformatf("%b", base_res_valid), $sformatf("%b", revision_res_valid), clock);
    end
    if (base_res_data !== revision_res_data) begin
      differ("res_data", $sformatf("%036h", base_res_data), $sformatf("%036h", revision_res_data), clock);
    end
    if (base_reg_ack !== revision_reg_ack) begin
      differ("reg_ack", $sformatf("%b", base_reg_ack), $sformatf("%b", revision_reg_ack), clock);
    end
    if (base_reg_rdata !== revision_reg_rdata) begin
      differ("reg_rdata", $sformatf("%08h", base_reg_rdata), $sformatf("%08h", revision_reg_rdata), clock);
    end
    if (base_scan_out !== revision_scan_out) begin
      differ("scan_out", $sformatf("%02h", base_scan_out), $sformatf("%02h", revision_scan_out), clock);
    end
  endtask

  // Compare at the falling edges, where every output of either domain has settled
  always @(negedge core_clk) compare_ports("core_clk");
  always @(negedge reg_clk) compare_ports("reg_clk");

  // Power-up
  // core_rst_n stays low until reg_rst_n has been low for five reg_clk edges, and either
  // reset may then be released first.
  initial begin
    #0.1;
    $display("[%t] lockstep: seed %0d, %0d core cycles, core_clk %0.4f ns, reg_clk %0.1f ns from %0.6f ns, pair disparities 0 to %0d",
             $realtime, seed, cycles, core_period, reg_period, reg_phase, pair_disparities - 1);
    fork
      begin
        repeat (draw_range(3, 5, 14)) @(posedge reg_clk);
        #(core_period * draw_fraction(3));
        core_rst_n = 1'b1;
      end
      begin
        repeat (draw_range(3, 8, 16)) @(posedge reg_clk);
        #(reg_period * draw_fraction(3));
        reg_rst_n = 1'b1;
      end
    join
    repeat (RELEASE_SETTLE) @(posedge reg_clk);
    powered = 1'b1;
    $display("[%t] lockstep: both resets released", $realtime);
  end

  // Coincidence beats
  typedef struct {
    logic [11:0] region;
    int events_left;
    logic [7:0] last_pixel;
  } region_t;

  region_t open_regions [$];
  logic [11:0] recent_regions [$];
  int open_target = 3;
  int random_percent = 4;
  int gap_percent = 20;
  int gap_longest = 3;
  int gap_left = 0;
  int spell_left = 0;
  int core_reset_edges = 0;
  bit cin_taking = 1'b0;
  logic [1:0] offered_kind;
  bit offered_random;

  function automatic logic [111:0] draw_beat();
    return {16'(draw(0)), draw(0), draw(0), draw(0)};
  endfunction

  function automatic logic [11:0] fresh_region();
    logic [11:0] region;
    if (recent_regions.size() > 0 && chance(0, 10)) begin
      region = recent_regions[draw_range(0, 0, recent_regions.size() - 1)];
    end else if (open_regions.size() > 0 && chance(0, 4)) begin
      region = open_regions[draw_range(0, 0, open_regions.size() - 1)].region;
    end else begin
      region = 12'(draw(0));
    end
    recent_regions.push_back(region);
    if (recent_regions.size() > 8) void'(recent_regions.pop_front());
    return region;
  endfunction

  function automatic logic [111:0] region_beat(input logic [1:0] kind, input logic [11:0] region, input logic [7:0] pixel);
    logic [111:0] beat;
    beat = draw_beat();
    beat[1:0] = kind;
    beat[11:2] = {region[4:0], pixel[4:0]};
    beat[21:12] = {region[11:5], pixel[7:5]};
    return beat;
  endfunction

  function automatic logic [111:0] event_beat(inout region_t open_region);
    logic [111:0] beat;
    logic [7:0] pixel;
    pixel = chance(0, 12) ? open_region.last_pixel : 8'(draw(0));
    open_region.last_pixel = pixel;
    beat = region_beat(KIND_EVENT, open_region.region, pixel);
    if (chance(0, 90)) beat[29:22] = beat[29:22] | 8'(1 << draw_range(0, 0, 7));
    for (int pair = 0; pair < 8; pair++) begin
      if (chance(0, 92)) beat[30 + 9 * pair +: 5] = 5'(draw_range(0, 0, pair_disparities - 1));
    end
    return beat;
  endfunction

  // Pick the next beat, opening, filling and closing regions as a matcher would
  function automatic logic [111:0] next_beat();
    logic [111:0] beat;
    region_t open_region;
    int index;
    offered_random = 1'b0;
    if (chance(0, random_percent)) begin
      offered_random = 1'b1;
      beat = draw_beat();

      // Close a random open later, so that it does not hold a slot for good
      if (beat[1:0] == KIND_OPEN) begin
        open_region.region = {beat[21:15], beat[11:7]};
        open_region.events_left = draw_range(0, 0, 16);
        open_region.last_pixel = 8'(draw(0));
        open_regions.push_back(open_region);
      end
    end else if (open_regions.size() == 0 || (open_regions.size() < open_target && chance(0, 15))) begin
      open_region.region = fresh_region();
      open_region.events_left = chance(0, 10) ? draw_range(0, 0, 3) : (chance(0, 10) ? draw_range(0, 120, 300)
                                                                                        : draw_range(0, 4, 112));
      open_region.last_pixel = 8'(draw(0));
      beat = region_beat(KIND_OPEN, open_region.region, 8'(draw(0)));
      open_regions.push_back(open_region);
    end else begin
      index = draw_range(0, 0, open_regions.size() - 1);
      open_region = open_regions[index];
      if (open_region.events_left == 0) begin
        beat = region_beat(KIND_CLOSE, open_region.region, 8'(draw(0)));
        open_regions.delete(index);
      end else begin
        beat = event_beat(open_region);
        open_region.events_left--;
        open_regions[index] = open_region;
      end
    end
    offered_kind = beat[1:0];
    return beat;
  endfunction

  // Change the traffic's pace from spell to spell
  task automatic next_spell();
    int pace;
    pace = draw_range(0, 0, 9);
    spell_left = draw_range(0, 500, 6000);
    open_target = draw_range(0, 1, SLOTS);
    random_percent = draw_range(0, 0, 8);
    case (pace)
      0, 1, 2, 3: begin
        gap_percent = 0;
        gap_longest = 1;
      end
      4, 5, 6: begin
        gap_percent = 30;
        gap_longest = 4;
      end
      7, 8: begin
        gap_percent = 60;
        gap_longest = 40;
      end
      default: begin
        gap_percent = 100;
        gap_longest = 3000;
      end
    endcase
  endtask

  always @(negedge core_clk) begin
    // Count the beat that moved at the edge just past
    if (cin_taking) begin
      beats_in++;
      if (offered_random) random_in++;
      else if (offered_kind == KIND_OPEN) opens_in++;
      else if (offered_kind == KIND_CLOSE) closes_in++;
      else events_in++;
      cin_valid = 1'b0;
      if (chance(0, gap_percent)) gap_left = draw_range(0, 1, gap_longest);
    end

    // Forget the regions and the offered beat once a core reset has taken the port
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges == 4) begin
      if (cin_valid) beats_flushed++;
      cin_valid = 1'b0;
      open_regions.delete();
      gap_left = 0;
    end

    // Offer the next beat after any gap
    if (spell_left > 0) spell_left--;
    else next_spell();
    if (!cin_valid && core_reset_edges == 0) begin
      if (gap_left > 0) begin
        gap_left--;
        gap_cycles++;
      end else if (traffic_on) begin
        cin_data = next_beat();
        cin_valid = 1'b1;
        beats_offered++;
      end
    end
    cin_taking = cin_valid && base_cin_ready;

    scan_in = chance(4, 50) ? 8'(draw(4)) : '0;
  end

  // Result back-pressure
  int ready_mode = 0;
  int ready_left = 0;

  always @(negedge core_clk) begin
    if (ready_left > 0) begin
      ready_left--;
    end else begin
      ready_mode = draw_range(1, 0, 4);
      ready_left = ready_mode == 4 ? draw_range(1, 100, 3000) : draw_range(1, 200, 5000);
    end
    case (ready_mode)
      0, 1: res_ready = 1'b1;
      2: res_ready = chance(1, 70);
      3: res_ready = chance(1, 25);
      default: res_ready = 1'b0;
    endcase
    if (!traffic_on) res_ready = 1'b1;
    if (!res_ready) ready_low_cycles++;

    // Count the result beat that moves at the next edge
    if (base_res_valid === 1'b1 && res_ready) begin
      results_out++;
      if (base_res_data[137]) regions_out++;
    end
  end

  // Register master
  bit reg_busy = 1'b0;
  bit ack_taking = 1'b0;
  int reg_wait = 0;
  int reg_idle = 0;
  int access_index = 0;
  bit control_off = 1'b0;
  longint control_back = 0;

  function automatic int register_index(input logic [7:0] address);
    return address[7:2] < REGISTERS ? int'(address[7:2]) : REGISTERS;
  endfunction

  task automatic start_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address | 8'(draw_range(2, 0, 3));
    reg_wdata = data;
    access_index = register_index(address);
    reg_busy = 1'b1;
    reg_wait = 0;
  endtask

  // Pick an access: reads of every register, writes of the configuration, and some of the rest
  task automatic next_access();
    int pick;
    logic [7:0] address;
    if (control_off && reg_cycle >= control_back) begin
      start_access(1'b1, ADDRESS_CONTROL, draw(2) | 32'h1);
      control_off = 1'b0;
      enables++;
      return;
    end
    pick = draw_range(2, 0, 99);
    if (pick < 50) begin
      address = chance(2, 90) ? 8'(4 * draw_range(2, 0, REGISTERS - 1)) : 8'(4 * draw_range(2, REGISTERS, 63));
      start_access(1'b0, address, draw(2));
    end else if (pick < 60) begin
      if (!control_off && chance(2, 25)) begin
        start_access(1'b1, ADDRESS_CONTROL, draw(2) & ~32'h1);
        control_off = 1'b1;
        control_back = reg_cycle + draw_range(2, 10, 150);
        disables++;
      end else begin
        start_access(1'b1, ADDRESS_CONTROL, draw(2) | 32'h1);
      end
    end else if (pick < 72) begin
      start_access(1'b1, ADDRESS_PENALTY, draw(2));
    end else if (pick < 80) begin
      start_access(1'b1, ADDRESS_COST_LOW, draw(2));
    end else if (pick < 88) begin
      start_access(1'b1, ADDRESS_COST_HIGH, draw(2));
    end else if (pick < 94) begin
      start_access(1'b1, ADDRESS_ERRORS, chance(2, 50) ? 32'hFFFF_FFFF : draw(2));
    end else begin
      address = chance(2, 60) ? (chance(2, 50) ? ADDRESS_ID : (chance(2, 50) ? ADDRESS_STATUS : ADDRESS_REGIONS))
                              : 8'(4 * draw_range(2, REGISTERS, 63));
      start_access(1'b1, address, draw(2));
    end
  endtask

  always @(negedge reg_clk) begin
    // Finish the access that the edge just past completed
    if (ack_taking) begin
      if (reg_write) writes_done[access_index]++;
      else reads_done[access_index]++;
      reg_req = 1'b0;
      reg_busy = 1'b0;
      reg_idle = chance(2, 70) ? draw_range(2, 0, 3) : draw_range(2, 4, 60);
    end

    // Drop the request in a register reset, or hold it through, at random
    if (reg_busy && !reg_rst_n && powered && reg_wait >= 0) begin
      if (chance(2, 50)) begin
        reg_req = 1'b0;
        reg_busy = 1'b0;
        accesses_dropped++;
      end else begin
        reg_wait = -1;
      end
    end

    // Start the next access, or give up on one that is not served
    if (reg_busy) begin
      if (reg_wait >= 0) reg_wait++;
      if (reg_wait > ACCESS_LIMIT) begin
        $display("[%t] lockstep: access to %02h not served in %0d reg_clk cycles, dropped", $realtime, reg_addr,
                 ACCESS_LIMIT);
        reg_req = 1'b0;
        reg_busy = 1'b0;
        accesses_timed_out++;
      end
    end else if (reg_idle > 0) begin
      reg_idle--;
    end else if (powered && traffic_on) begin
      next_access();
    end
    if (reg_busy && reg_rst_n && reg_wait < 0) reg_wait = 0;
    ack_taking = reg_busy && base_reg_ack === 1'b1;
  end

  // Resets during traffic
  task automatic core_reset_pulse(input int edges);
    @(posedge core_clk);
    #(core_period * draw_fraction(3));
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #(core_period * draw_fraction(3));
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int edges);
    @(posedge reg_clk);
    #(reg_period * draw_fraction(3));
    reg_rst_n = 1'b0;
    repeat (edges) @(posedge reg_clk);
    #(reg_period * draw_fraction(3));
    reg_rst_n = 1'b1;
  endtask

  function automatic int core_reset_length();
    return chance(3, 20) ? draw_range(3, 100, 400) : draw_range(3, 8, 40);
  endfunction

  initial begin
    longint planned;
    longint at [$];
    int kinds [$];
    int other;
    int kind;
    wait (powered);
    planned = cycles / RESET_SPACING;
    if (planned < 3) planned = 3;

    // Spread the resets over the run, with one of each kind at least
    for (int i = 0; i < planned; i++) begin
      at.push_back(2000 + longint'(draw(3)) % (cycles > 6000 ? cycles - 5000 : 1000));
      kinds.push_back(i < 3 ? i : draw_range(3, 0, 2));
    end
    at.sort();
    for (int i = kinds.size() - 1; i > 0; i--) begin
      other = draw_range(3, 0, i);
      kind = kinds[i];
      kinds[i] = kinds[other];
      kinds[other] = kind;
    end
    $display("[%t] lockstep: %0d resets planned between core cycles %0d and %0d", $realtime, planned, at[0],
             at[at.size() - 1]);

    foreach (at[i]) begin
      while (core_cycle < at[i]) @(posedge core_clk);
      case (kinds[i])
        0: begin
          $display("[%t] lockstep: core reset alone at core cycle %0d", $realtime, core_cycle);
          core_reset_pulse(core_reset_length());
          core_resets++;
        end
        1: begin
          $display("[%t] lockstep: reg reset alone at reg_clk cycle %0d", $realtime, reg_cycle);
          reg_reset_pulse(draw_range(3, 8, 20));
          reg_resets++;
        end
        default: begin
          $display("[%t] lockstep: both resets at core cycle %0d", $realtime, core_cycle);
          fork
            begin
              #(real'(draw_range(3, 0, 30)));
              core_reset_pulse(core_reset_length());
            end
            begin
              #(real'(draw_range(3, 0, 30)));
              reg_reset_pulse(draw_range(3, 8, 20));
            end
          join
          both_resets++;
        end
      endcase
    end
  end

  // Run and report
  initial begin
    longint next_report;
    next_report = REPORT_CYCLES;
    while (core_cycle < cycles) begin
      @(posedge core_clk);
      if (core_cycle >= next_report) begin
        $display("[%t] lockstep: core cycle %0d, %0d beats in, %0d result beats out, %0d register accesses, %0d resets",
                 $realtime, core_cycle, beats_in, results_out, reads_done.sum() + writes_done.sum(),
                 core_resets + reg_resets + both_resets);
        next_report += REPORT_CYCLES;
      end
    end

    // Drain with res_ready high and no new beats or accesses
    traffic_on = 1'b0;
    $display("[%t] lockstep: traffic stopped at core cycle %0d, draining", $realtime, core_cycle);
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    print_counts();
    if (results_out == 0) begin
      $error("no result beat came out");
      $display("LOCKSTEP FAIL");
    end else if (reads_done.sum() + writes_done.sum() == 0) begin
      $error("no register access was served");
      $display("LOCKSTEP FAIL");
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule
