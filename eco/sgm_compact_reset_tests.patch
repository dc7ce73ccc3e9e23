# Tests of the power-up fix revision, for patch -p1 on a copy of the sources
--- a/model/sgm_model.py
+++ b/model/sgm_model.py
@@ -34,7 +34,7 @@
 
 
 def reset_id(disparities):
-    return 0x5347_0100 | disparities
+    return 0x5347_0300 | disparities
 
 
 # Coincidence beats
@@ -482,6 +482,10 @@
     model.write(ADDRESS_ERRORS, 0x0000_FF00)
     check("W1C clears a field written 0xFF", model.errors[1] == 0)
 
+    print("identity")
+    check("ID reads revision 3", StreamModel(24).read(ADDRESS_ID) == 0x5347_0318)
+    check("ID reads revision 3 at D = 32", StreamModel(32).read(ADDRESS_ID) == 0x5347_0320)
+
     print(f"{results['passed']} passed, {results['failed']} failed")
     return results["failed"] == 0
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -47,6 +47,8 @@
 HOOK_BACK_TO_BACK = 3
 HOOK_SCAN_RESET = 4
 HOOK_REPLAY = 5
+HOOK_POWER_UP = 6
+HOOK_REG_WINDOW = 7
 HOOK_PAUSE = 8
 HOOK_PAUSE_REPORT = 9
 HOOK_CROSSING = 10
@@ -67,6 +69,9 @@
 # Reset rounds in each reset run, each at new random positions
 RESET_ROUNDS = 4
 
+# Power-up states that the power-up run makes through the pins
+POWER_UP_STARTS = 8
+
 # Regions that the wrap run sends again and again, enough that no open waits for its last pass
 BODY_REGIONS = 8
 
@@ -159,6 +164,9 @@
         for word in words:
             self.beat(word)
 
+    def power_up_starts(self, count):
+        self.add(OP_HOOK, (count << 8) | HOOK_POWER_UP)
+
     def meet(self, kind, offset, address, data, word, field=0):
         """Write and beat at a set distance. The model takes the beat first, and the bench allows both orders."""
         self.add(OP_MEET, (field << 60) | (kind << 56) | ((offset & 0xFFFF) << 40) | (address << 32) | data)
@@ -816,6 +824,48 @@
     return case
 
 
+def power_up(seed, disparities):
+    """Core released first at power-up, register reset across a write, power-up states made at the pins"""
+    case = Case("power_up", seed, disparities)
+    configuration = {
+        model.ADDRESS_CONTROL: model.RESET_CONTROL,
+        model.ADDRESS_PENALTY: model.RESET_PENALTY,
+        model.ADDRESS_COST_LOW: model.RESET_COST_LOW,
+        model.ADDRESS_COST_HIGH: model.RESET_COST_HIGH,
+    }
+
+    # Read the reset values and write a register, with no beat sent since power-up
+    case.note()
+    for address, value in configuration.items():
+        case.read(address, value)
+    case.read(model.ADDRESS_ID)
+    case.write(model.ADDRESS_COST_LOW, case.random.getrandbits(32))
+    case.read(model.ADDRESS_COST_LOW)
+    case.write(model.ADDRESS_COST_LOW, model.RESET_COST_LOW)
+
+    # Reset the register side at each core cycle of a write's crossing
+    case.note()
+    case.write(model.ADDRESS_PENALTY, 0x0000_0A05)
+    case.hook(HOOK_REG_WINDOW)
+    case.read(model.ADDRESS_PENALTY)
+
+    # Make power-up states through the pins, each started by a core reset
+    case.note()
+    case.power_up_starts(POWER_UP_STARTS)
+    case.new_segment()
+    case.note()
+    for address, value in configuration.items():
+        case.read(address, value)
+
+    # Send traffic after the resets
+    case.note()
+    case.gap(20, 2)
+    case.ready(80)
+    case.mixed_traffic(3, events_high=30)
+    case.idle_checks()
+    return case
+
+
 def regions_wrap(seed, disparities):
     """REGIONS through 65535, 0 and 1, from eight regions sent again and again"""
     case = Case("regions_wrap", seed, disparities)
@@ -842,7 +892,7 @@
 
 RUNS = [
     (traffic, 1), (traffic, 2), (errors, 1), (registers, 1), (core_reset, 1), (reg_reset, 1),
-    (both_resets, 1), (reset_sweep, 1), (directed, 1), (workload, 1), (order_free, 1),
+    (both_resets, 1), (reset_sweep, 1), (directed, 1), (workload, 1), (order_free, 1), (power_up, 1),
 ]
 
 # Runs outside the bench of design.json, for a long make target
--- a/tests/sgm_tb.sv
+++ b/tests/sgm_tb.sv
@@ -48,11 +48,20 @@
   localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
   localparam logic [7:0] ADDRESS_PENALTY = 8'h08;
   localparam logic [7:0] ADDRESS_COST_LOW = 8'h0C;
+  localparam logic [7:0] ADDRESS_COST_HIGH = 8'h10;
   localparam logic [7:0] ADDRESS_STATUS = 8'h14;
   localparam logic [7:0] ADDRESS_ERRORS = 8'h18;
   localparam logic [7:0] ADDRESS_REGIONS = 8'h1C;
   localparam logic [7:0] ADDRESS_UNUSED = 8'h20;
   localparam logic [31:0] RESET_PENALTY = 32'h0000_1004;
+  localparam logic [31:0] RESET_CONTROL = 32'h0000_0001;
+  localparam logic [31:0] RESET_COST_LOW = 32'h7654_3210;
+  localparam logic [31:0] RESET_COST_HIGH = 32'hFEDC_BA98;
+
+  localparam int WINDOW_DROPPED = 0;
+  localparam int WINDOW_HELD_WRITE = 1;
+  localparam int WINDOW_HELD_READ = 2;
+  localparam int WINDOW_EDGES = 3;
 
   // Ports
   logic core_clk = 1'b0;
@@ -145,6 +154,9 @@
   bit armed = 1'b0;
   bit finished = 1'b0;
 
+  // Wrong outcomes of the reset hooks, judged at the end of the run so that each one is listed
+  int late_failures = 0;
+
   // Stream state
   logic [111:0] beat_queue [$];
   int beat_op_queue [$];
@@ -177,6 +189,7 @@
     logic [7:0] address;
     logic [31:0] data;
     bit at_release;
+    bit held;
   } access_t;
   typedef struct {
     logic [31:0] data;
@@ -276,10 +289,12 @@
   bit previous_stalled = 1'b0;
   logic [143:0] previous_data = '0;
   logic [143:0] last_result = '0;
+  realtime last_core_rise = 0.0;
 
   always @(posedge core_clk) begin
     bit moved;
     core_cycle++;
+    last_core_rise = $realtime;
     moved = cin_valid && cin_ready;
 
     if (!core_rst_n) begin
@@ -556,7 +571,7 @@
         end
         reg_active = 1'b0;
         reg_req <= 1'b0;
-      end else if (!reg_rst_n) begin
+      end else if (!reg_rst_n && !current_access.held) begin
         outcome.data = '0;
         outcome.completed = 1'b0;
         outcome.done_cycle = reg_cycle;
@@ -663,12 +678,13 @@
 
   // Register accesses
   task automatic register_start(input bit write, input logic [7:0] address, input logic [31:0] data,
-                                input bit at_release = 1'b0);
+                                input bit at_release = 1'b0, input bit held = 1'b0);
     access_t access;
     access.write = write;
     access.address = address;
     access.data = data;
     access.at_release = at_release;
+    access.held = held;
     access_queue.push_back(access);
   endtask
 
@@ -968,6 +984,296 @@
     $display("[%0t] core reset in scan mode done", $time);
   endtask
 
+  function automatic logic [7:0] configuration_address(input int index);
+    case (index % 4)
+      0: return ADDRESS_COST_LOW;
+      1: return ADDRESS_PENALTY;
+      2: return ADDRESS_COST_HIGH;
+      default: return ADDRESS_CONTROL;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] reset_value(input logic [7:0] address);
+    case (address)
+      ADDRESS_CONTROL: return RESET_CONTROL;
+      ADDRESS_PENALTY: return RESET_PENALTY;
+      ADDRESS_COST_LOW: return RESET_COST_LOW;
+      default: return RESET_COST_HIGH;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] field_mask(input logic [7:0] address);
+    case (address)
+      ADDRESS_CONTROL: return 32'h0000_0001;
+      ADDRESS_PENALTY: return 32'h0000_1F1F;
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  // Power-up states of the register port, made through the pins
+  // The simulator starts the RTL's flip-flops unknown, and an unknown request is never served. So
+  // a write is left in the port under a core reset, and the register reset falls with the request
+  // flip-flop still high and the command held, as power-up can leave them.
+  task automatic power_up_starts(input int count);
+    logic [7:0] address;
+    logic [7:0] probe_address;
+    logic [31:0] left;
+    logic [31:0] probe;
+    logic [31:0] data;
+    logic [31:0] unused;
+    bit completed;
+    longint done_cycle;
+    longint issue_count;
+    int register_edges;
+    int wrong;
+    int start_wrong;
+
+    wrong = 0;
+    for (int start = 0; start < count; start++) begin
+      address = configuration_address(start);
+      left = next_random(3);
+      if (((left ^ reset_value(address)) & field_mask(address)) == 0) left = ~left;
+      register_edges = random_range(3, 12, 40);
+      start_wrong = 0;
+
+      // Put the core in reset with the port idle
+      take_port(1'b1);
+      reg_priority = 1'b1;
+      @(posedge core_clk);
+      #(core_period * random_fraction(3));
+      assert_core_reset();
+      repeat (8) @(posedge core_clk);
+
+      // Leave the write in the port, then assert the register reset
+      issue_count = reg_issued_count;
+      register_start(1'b1, address, left);
+      wait (reg_issued_count != issue_count);
+      repeat (1 + random_range(3, 0, 1)) @(posedge reg_clk);
+      #(reg_period * random_fraction(3));
+      assert_reg_reset();
+
+      // Release the core first
+      fork
+        begin
+          repeat (10) @(posedge core_clk);
+          #(core_period * random_fraction(3));
+          core_rst_n = 1'b1;
+        end
+        begin
+          repeat (register_edges) @(posedge reg_clk);
+          #(reg_period * random_fraction(3));
+          reg_rst_n = 1'b1;
+        end
+      join
+      register_finish(unused, completed, done_cycle);
+      reg_priority = 1'b0;
+      reg_lock = 1'b0;
+      $display("[%0t] power-up start %0d: write of %08x to %02x left in the port at the register reset", $time, start,
+               left, address);
+      $display("[%0t] power-up start %0d: core released 10 core_clk edges and the register side %0d reg_clk edges after it",
+               $time, start, register_edges);
+      if (completed) begin
+        $display("[%0t] power-up start %0d: the write left in the port was acknowledged", $time, start);
+        start_wrong++;
+      end
+
+      // Check the reset values and ID
+      for (int index = 0; index < 4; index++) begin
+        read_value(configuration_address(index), data);
+        if (data !== reset_value(configuration_address(index))) begin
+          $display("[%0t] power-up start %0d: %02x reads %08x, expected the reset value %08x", $time, start,
+                   configuration_address(index), data, reset_value(configuration_address(index)));
+          start_wrong++;
+        end
+      end
+      read_value(ADDRESS_ID, data);
+      if (data !== id_value) begin
+        $display("[%0t] power-up start %0d: ID reads %08x, expected %08x", $time, start, data, id_value);
+        start_wrong++;
+      end
+
+      // Write and read a register before any beat
+      // With no beat sent the fill clock stays gated, so the access must be served on core_clk alone.
+      probe_address = configuration_address((start + 1) % 3);
+      probe = next_random(3);
+      write_value(probe_address, probe);
+      read_value(probe_address, data);
+      if (data !== (probe & field_mask(probe_address))) begin
+        $display("[%0t] power-up start %0d: %02x reads %08x after a write of %08x", $time, start, probe_address,
+                 data, probe);
+        start_wrong++;
+      end
+      write_value(probe_address, reset_value(probe_address));
+      $display("[%0t] power-up start %0d: %s", $time, start,
+               start_wrong == 0 ? "reset values, ID, and a write and read with no beat sent checked" : "WRONG");
+      wrong += start_wrong;
+      last_progress_cycle = core_cycle;
+    end
+    $display("[%0t] %0d power-up starts checked, %0d wrong outcomes", $time, count, wrong);
+    late_failures += wrong;
+  endtask
+
+  // Register reset at each core_clk offset of a write's crossing
+  // Offset 0 is the core cycle that holds the edge at which the port takes reg_req, and the offsets
+  // run from the edge that raises reg_req, one cycle earlier, to the rise of reg_ack. A later fall
+  // always meets the request inside the window, so only the early falls give requests to drop.
+  task automatic sweep_reg_window();
+    logic [31:0] original;
+    logic [31:0] old_value;
+    logic [31:0] value;
+    logic [31:0] data;
+    bit completed;
+    longint done_cycle;
+    longint issue_count;
+    longint taken_cycle;
+    longint fall_cycle;
+    realtime raise_time;
+    realtime base;
+    realtime fall_time;
+    realtime release_time;
+    realtime done_time;
+    real crossing;
+    int first_offset;
+    int last_offset;
+    int reached;
+    bit in_window;
+    bit offset_wrong;
+    int wrong;
+    int landed [2];
+    int unchanged [2];
+    int acked_early;
+    int acked_late;
+    string ack_text;
+    string name;
+
+    read_value(ADDRESS_PENALTY, original);
+
+    // Time an undisturbed write from the edge that takes reg_req to the rise of reg_ack
+    repeat (5) @(posedge reg_clk);
+    take_port(1'b1);
+    issue_count = reg_issued_count;
+    register_start(1'b1, ADDRESS_PENALTY, original);
+    wait (reg_issued_count != issue_count);
+    raise_time = $realtime;
+    register_finish(data, completed, done_cycle);
+    reg_lock = 1'b0;
+    if (!completed) fail("register reset window: the undisturbed write was abandoned");
+    crossing = (last_outcome.done_time - raise_time - 2.0 * reg_period) / core_period;
+    first_offset = -int'($floor((reg_period - core_period) / core_period));
+    last_offset = int'($floor(crossing)) - 1;
+    $display("[%0t] register reset window: reg_ack rises %0.1f core_clk cycles after the edge that takes reg_req",
+             $time, crossing);
+    $display("[%0t] register reset window: offsets %0d to %0d", $time, first_offset, last_offset);
+
+    wrong = 0;
+    for (int variant = WINDOW_DROPPED; variant <= WINDOW_HELD_READ; variant++) begin
+      landed = '{0, 0};
+      unchanged = '{0, 0};
+      acked_early = 0;
+      acked_late = 0;
+      name = variant == WINDOW_DROPPED ? "write dropped at the reset" :
+             variant == WINDOW_HELD_WRITE ? "write held through the reset" : "read held through the reset";
+      for (int offset = first_offset; offset <= last_offset; offset++) begin
+        read_value(ADDRESS_PENALTY, old_value);
+        value = next_random(3) & 32'h0000_1F1F;
+        if (value == old_value) value ^= 32'h0000_0101;
+
+        // Give the held read a value of its own
+        if (variant == WINDOW_HELD_READ) begin
+          write_value(ADDRESS_PENALTY, value);
+          old_value = value;
+        end
+
+        // Raise the access with the port idle, so that the port takes reg_req at the next edge
+        repeat (5) @(posedge reg_clk);
+        take_port(1'b1);
+        reg_priority = 1'b1;
+        issue_count = reg_issued_count;
+        register_start(variant != WINDOW_HELD_READ, ADDRESS_PENALTY, value, 1'b0, variant != WINDOW_DROPPED);
+        wait (reg_issued_count != issue_count);
+        raise_time = $realtime;
+        base = last_core_rise + $floor((raise_time + reg_period - last_core_rise) / core_period) * core_period;
+        fall_time = base + (real'(offset) + random_fraction(3)) * core_period;
+
+        // Assert the register reset at the offset and hold it for 8 to 10 reg_clk edges
+        fork
+          begin
+            @(posedge reg_clk);
+            taken_cycle = core_cycle;
+          end
+          begin
+            #(fall_time - $realtime);
+            assert_reg_reset();
+            fall_cycle = core_cycle;
+            repeat (random_range(3, 8, 10)) @(posedge reg_clk);
+            #(reg_period * random_fraction(3));
+            reg_rst_n = 1'b1;
+            release_time = $realtime;
+          end
+        join
+        register_finish(data, completed, done_cycle);
+        done_time = last_outcome.done_time;
+        reg_priority = 1'b0;
+        reg_lock = 1'b0;
+
+        // Count the core_clk edges from the fall to the one at which the request reaches the core
+        reached = int'(taken_cycle + 2 - fall_cycle);
+        in_window = reached < WINDOW_EDGES;
+        offset_wrong = 1'b0;
+        if (!completed) begin
+          ack_text = "not acknowledged";
+        end else if (done_time <= fall_time + 3.0 * reg_period) begin
+          ack_text = "acknowledged before the reset took the port";
+          acked_early++;
+        end else if (done_time > release_time) begin
+          ack_text = "acknowledged after the release";
+          acked_late++;
+        end else begin
+          ack_text = "acknowledged in the reset";
+          offset_wrong = 1'b1;
+        end
+
+        // Judge the outcome by the variant and the window
+        if (variant == WINDOW_DROPPED) begin
+          if (completed) offset_wrong = 1'b1;
+          repeat (6) @(posedge reg_clk);
+          read_value(ADDRESS_PENALTY, data);
+          if (data === value) landed[in_window]++;
+          else if (data === old_value) unchanged[in_window]++;
+          else offset_wrong = 1'b1;
+          if (!in_window && data !== old_value) offset_wrong = 1'b1;
+        end else if (variant == WINDOW_HELD_WRITE) begin
+          if (!completed) offset_wrong = 1'b1;
+          read_value(ADDRESS_PENALTY, data);
+          if (data !== value) offset_wrong = 1'b1;
+        end else begin
+          if (!completed || data !== old_value) offset_wrong = 1'b1;
+        end
+        $display("[%0t] %s, offset %0d: request reached the core %s, %s the window, %s, %s%s", $time, name, offset,
+                 reached > 0 ? $sformatf("at core_clk edge %0d after the fall", reached)
+                             : $sformatf("at core_clk edge %0d before the fall", 1 - reached),
+                 in_window ? "inside" : "after", ack_text,
+                 variant == WINDOW_HELD_READ ? $sformatf("read %08x, PENALTY holds %08x", data, old_value)
+                                             : $sformatf("PENALTY %08x, old %08x, new %08x", data, old_value, value),
+                 offset_wrong ? ", WRONG" : "");
+        if (offset_wrong) wrong++;
+        last_progress_cycle = core_cycle;
+      end
+
+      // Sum up the variant
+      if (variant == WINDOW_DROPPED) begin
+        $display("[%0t] %s: inside the window %0d landed and %0d did not, after it %0d dropped and %0d landed",
+                 $time, name, landed[1], unchanged[1], unchanged[0], landed[0]);
+      end else begin
+        $display("[%0t] %s: %0d acknowledged after the release, %0d before the reset took the port", $time, name,
+                 acked_late, acked_early);
+      end
+    end
+    write_value(ADDRESS_PENALTY, original);
+    $display("[%0t] register reset window: %0d wrong outcomes", $time, wrong);
+    late_failures += wrong;
+  endtask
+
   task automatic read_value(input logic [7:0] address, output logic [31:0] data);
     bit completed;
     register_access(1'b0, address, '0, data, completed);
@@ -1487,6 +1793,8 @@
             3: back_to_back();
             4: scan_mode_reset();
             5: replay_regions(int'(payload[39:8]), int'(payload[55:40]), int'(payload[71:56]));
+            6: power_up_starts(int'(payload[15:8]));
+            7: sweep_reg_window();
             8: pause_beats(int'(payload[15:8]), int'(payload[23:16]));
             9: pause_report();
             10: sweep_crossing();
@@ -1525,7 +1833,7 @@
   // Load the cases of this run
   task automatic load_cases();
     string stem;
-    stem = $sformatf("tests/cases/d%0d/%s_%0d", disparities, test_name, seed);
+    stem = $sformatf("build/compact_reset/source/tests/cases/d%0d/%s_%0d", disparities, test_name, seed);
     for (int i = 0; i < INFO_WORDS + 2 * PASS_LIMIT; i++) info[i] = '0;
     $readmemh({stem, ".info"}, info);
     $readmemh({stem, ".stim"}, stim);
@@ -1572,21 +1880,38 @@
     int regions;
     #0.1;
     $display("[%0t] %s, seed %0d, core_clk %0.4f ns, reg_clk %0.1f ns", $time, test_name, seed, core_period, reg_period);
-    // Hold the core in reset until the register side's reset has acted
-    // A request flop left high by power-up would otherwise reach the core after its reset and
-    // be served as an access with the power-up address, write flag and data.
-    repeat (5) @(posedge reg_clk);
-    repeat (10) @(posedge core_clk);
-    #(core_period * random_fraction(3));
-    core_rst_n = 1'b1;
-    repeat (10) @(posedge reg_clk);
-    #(reg_period * random_fraction(3));
-    reg_rst_n = 1'b1;
+    if (test_name == "power_up") begin
+      // Release the core 10 core_clk edges into power-up, long before the register side
+      // The flip-flops start as the simulator leaves them, unknown in the RTL and random in a
+      // netlist run from a random state, and power_up_starts later makes known power-up states.
+      fork
+        begin
+          repeat (10) @(posedge core_clk);
+          #(core_period * random_fraction(3));
+          core_rst_n = 1'b1;
+        end
+        begin
+          repeat (12) @(posedge reg_clk);
+          #(reg_period * random_fraction(3));
+          reg_rst_n = 1'b1;
+        end
+      join
+      $display("[%0t] core released 10 core_clk edges into power-up, register side 12 reg_clk edges in", $time);
+    end else begin
+      // Hold the core in reset until the register side's reset has acted, as every revision allows
+      repeat (5) @(posedge reg_clk);
+      repeat (10) @(posedge core_clk);
+      #(core_period * random_fraction(3));
+      core_rst_n = 1'b1;
+      repeat (10) @(posedge reg_clk);
+      #(reg_period * random_fraction(3));
+      reg_rst_n = 1'b1;
+    end
 
     read_value(ADDRESS_STATUS, data);
     if (data !== 32'h0001_0000) fail($sformatf("first STATUS read gave %08x, expected 00010000", data));
     read_timed(ADDRESS_ID, id_value, access_latency);
-    if (id_value[31:8] !== 24'h5347_01) fail($sformatf("ID reads %08x", id_value));
+    if (id_value[31:8] !== 24'h5347_03) fail($sformatf("ID reads %08x, expected revision 03", id_value));
     $display("[%0t] a register access takes %0d reg_clk cycles", $time, access_latency);
     disparities = int'(id_value[7:0]);
     $display("[%0t] ID %08x, DISPARITIES %0d", $time, id_value, disparities);
@@ -1603,6 +1928,7 @@
     read_expect(ADDRESS_ERRORS, info[3], 32'hFFFF_FFFF, "final ERRORS");
     read_expect(ADDRESS_REGIONS, eor_count & 32'hFFFF, 32'hFFFF_FFFF, "final REGIONS");
     if (beat_queue.size() > 0 || cin_valid) fail("beats left unsent");
+    if (late_failures > 0) fail($sformatf("%0d wrong outcomes in the reset hooks, listed above as WRONG", late_failures));
     report_meetings();
 
     if (test_name == "workload") begin
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=both_resets +seed=1",
       "+test=reset_sweep +seed=1",
       "+test=directed +seed=1",
-      "+test=order_free +seed=1"
+      "+test=order_free +seed=1",
+      "+test=power_up +seed=1"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tests/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck_tb.sv
@@ -139,7 +139,7 @@
     reg_req <= 1'b1;
     reg_addr <= 8'h00;
     do @(posedge reg_clk); while (reg_ack !== 1'b1 && errors == 0);
-    if (reg_rdata[31:8] !== 24'h5347_01) report($sformatf("ID reads %08x", reg_rdata));
+    if (reg_rdata[31:8] !== 24'h5347_03) report($sformatf("ID reads %08x", reg_rdata));
     reg_req <= 1'b0;
     $display("[%0t] ID read, %0d core cycles watched", $time, core_cycles);
 
