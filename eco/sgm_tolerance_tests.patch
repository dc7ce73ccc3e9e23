--- a/model/sgm_model.py
+++ b/model/sgm_model.py
@@ -24,17 +24,19 @@
 ADDRESS_STATUS = 0x14
 ADDRESS_ERRORS = 0x18
 ADDRESS_REGIONS = 0x1C
+ADDRESS_CHECK = 0x20
 
 RESET_CONTROL = 0x0000_0001
 RESET_PENALTY = 0x0000_1004
 RESET_COST_LOW = 0x7654_3210
 RESET_COST_HIGH = 0xFEDC_BA98
 RESET_STATUS = 0x0001_0000
+RESET_CHECK = 0x0000_0001
 SLOTS = 5
 
 
 def reset_id(disparities):
-    return 0x5347_0100 | disparities
+    return 0x5347_0200 | disparities
 
 
 # Coincidence beats
@@ -177,8 +179,8 @@
     return best
 
 
-def winners(total, disparities):
-    """Per row: left winners, costs, right winners (None outside 0..32-D), checked, consistent."""
+def winners(total, disparities, tolerance=1):
+    """Per row: left winners, costs, right winners (None outside 0..32-D), checked, consistent within tolerance."""
     rows = []
     for y in range(HEIGHT):
         left = [argmin(total[y][x]) for x in range(WIDTH)]
@@ -193,7 +195,7 @@
             xr = x - left[x]
             is_checked = 0 <= xr <= WIDTH - disparities
             checked.append(is_checked)
-            consistent.append(is_checked and abs(left[x] - right[xr]) <= 1)
+            consistent.append(is_checked and abs(left[x] - right[xr]) <= tolerance)
         rows.append({"left": left, "cost": cost, "right": right,
                      "checked": checked, "consistent": consistent})
     return rows
@@ -228,9 +230,9 @@
     return beats
 
 
-def region_pass(region, volume, p1, p2, disparities):
+def region_pass(region, volume, p1, p2, disparities, tolerance=1):
     total = path_sum(path_costs(volume, p1, p2, disparities), disparities)
-    return result_beats(region, winners(total, disparities))
+    return result_beats(region, winners(total, disparities, tolerance))
 
 
 # Stream model
@@ -247,6 +249,7 @@
         self.penalty = RESET_PENALTY
         self.cost_low = RESET_COST_LOW
         self.cost_high = RESET_COST_HIGH
+        self.check = RESET_CHECK
         self.table = cost_table(self.cost_low, self.cost_high)
         self.errors = [0, 0, 0, 0]
         self.filling = {}
@@ -271,6 +274,8 @@
             self.cost_low = data
         elif address == ADDRESS_COST_HIGH:
             self.cost_high = data
+        elif address == ADDRESS_CHECK:
+            self.check = data & 3
         elif address == ADDRESS_ERRORS:
             for field in range(4):
                 if (data >> (8 * field)) & 0xFF == 0xFF:
@@ -287,6 +292,7 @@
             ADDRESS_COST_LOW: self.cost_low,
             ADDRESS_COST_HIGH: self.cost_high,
             ADDRESS_ERRORS: self.error_word(),
+            ADDRESS_CHECK: self.check,
         }
         return values.get(address, 0)
 
@@ -328,8 +334,9 @@
                 self.last_closed_slot = entry["slot"]
                 p1 = self.penalty & 0x1F
                 p2 = (self.penalty >> 8) & 0x1F
-                beats = region_pass(region, entry["volume"], p1, p2, self.disparities)
-                self.passes.append({"region": region, "beats": beats, "p1": p1, "p2": p2})
+                beats = region_pass(region, entry["volume"], p1, p2, self.disparities, self.check)
+                self.passes.append({"region": region, "beats": beats, "p1": p1, "p2": p2,
+                                    "tolerance": self.check, "volume": entry["volume"]})
             else:
                 self.count(3)
         else:
@@ -482,6 +489,25 @@
     model.write(ADDRESS_ERRORS, 0x0000_FF00)
     check("W1C clears a field written 0xFF", model.errors[1] == 0)
 
+    print("check tolerance")
+    beats = [event_beat(3, 0, [(3, 3)]), event_beat(5, 0, [(5, 0)])]
+    total = path_sum(path_costs(cost_volume(beats, table, 32), 4, 16, 32), 32)
+    rows = [winners(total, 32, tolerance)[0] for tolerance in range(4)]
+    check("winners 3 and 5 on one diagonal", rows[0]["left"][3] == 3 and rows[0]["right"][0] == 5)
+    check("T = 0 and 1: two apart inconsistent", not rows[0]["consistent"][3] and not rows[1]["consistent"][3])
+    check("T = 2 and 3: two apart consistent", rows[2]["consistent"][3] and rows[3]["consistent"][3])
+    check("T = 0: equal winners consistent", rows[0]["consistent"][5])
+    check("T is 1 by default", winners(total, 32)[0] == rows[1])
+    model = StreamModel(24)
+    check("ID reads revision 2", model.read(ADDRESS_ID) == 0x5347_0218)
+    check("CHECK resets to 1", model.read(ADDRESS_CHECK) == RESET_CHECK)
+    model.write(ADDRESS_PENALTY, 0xFFFF_FFFF)
+    check("PENALTY write leaves T", model.read(ADDRESS_CHECK) == 1)
+    model.write(ADDRESS_CHECK, 0xFFFF_FFFE)
+    check("CHECK keeps bits 1 and 0 only", model.read(ADDRESS_CHECK) == 2)
+    model.reset()
+    check("core reset returns T to 1", model.read(ADDRESS_CHECK) == 1)
+
     print(f"{results['passed']} passed, {results['failed']} failed")
     return results["failed"] == 0
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -33,10 +33,12 @@
 
 FLAG_NO_WAIT = 0x01
 PASS_ALTERNATIVE = 0x01
+PASS_BY_BEAT = 0x02
 
 MEET_ERRORS = 1
 MEET_PENALTY = 2
 MEET_CONTROL = 3
+MEET_CHECK = 4
 
 TRIGGER_CORE_LONG = 1
 TRIGGER_CORE_SHORT = 2
@@ -90,6 +92,7 @@
         self.ops = []
         self.passes = []
         self.segment = 0
+        self.drained = 0
         self.notes = 0
         self.run_limit = RUN_LIMIT_DEFAULT
 
@@ -108,9 +111,11 @@
         self.model.beat(word)
         for entry in self.model.passes[before:]:
             self.passes.append({"region": entry["region"], "segment": self.segment, "beats": entry["beats"],
-                                "close": len(self.ops) - 1, "flags": 0})
+                                "close": len(self.ops) - 1, "flags": 0, "source": entry})
 
     def write(self, address, data, flags=0):
+        if address & 0xFC == model.ADDRESS_CHECK and len(self.passes) > self.drained:
+            raise ValueError(f"{self.name}: CHECK written while passes may still leave, drain first")
         self.add(OP_WRITE, (address << 32) | data, flags)
         self.model.write(address, data)
 
@@ -125,6 +130,7 @@
 
     def drain(self):
         self.add(OP_DRAIN, len(self.passes))
+        self.drained = len(self.passes)
         self.model.drained()
 
     def ready(self, percent, hold_low=0):
@@ -177,6 +183,29 @@
             self.passes.append(dict(primary, beats=beats, flags=PASS_ALTERNATIVE))
         self.model.write(address, data)
 
+    def meet_check(self, offset, data, held):
+        """CHECK write while the passes since the last drain leave. Each of their beats may take either T."""
+        in_flight = self.passes[self.drained:]
+        if not in_flight or any(entry["flags"] for entry in in_flight) or offset >= 32 * len(in_flight):
+            raise ValueError(f"{self.name}: a CHECK meeting needs fresh passes in flight and an offset inside them")
+        self.add(OP_MEET, (int(held) << 60) | (MEET_CHECK << 56) | ((offset & 0xFFFF) << 40)
+                 | (model.ADDRESS_CHECK << 32) | data)
+
+        # Pair each pass with the pass of the new T
+        paired = []
+        told_apart = 0
+        for entry in in_flight:
+            source = entry["source"]
+            beats = model.region_pass(entry["region"], source["volume"], source["p1"], source["p2"],
+                                      self.disparities, data & 3)
+            told_apart += sum(old != new for old, new in zip(entry["beats"], beats))
+            paired += [entry, dict(entry, beats=beats, flags=PASS_ALTERNATIVE | PASS_BY_BEAT)]
+        if told_apart == 0:
+            raise ValueError(f"{self.name}: T {source['tolerance']} and {data & 3} give the same beats")
+        self.passes[self.drained:] = paired
+        self.model.write(model.ADDRESS_CHECK, data)
+        return told_apart
+
     def new_segment(self):
         self.segment += 1
         self.model.reset()
@@ -254,6 +283,24 @@
                 opened.remove(region)
                 done.append(region)
 
+    def diagonal_traffic(self, region):
+        """Pairs of events on one diagonal of the right view, the right one cheaper, 1 to 4 disparities apart"""
+        last_right = model.WIDTH - self.disparities
+        self.beat(model.open_beat(*region))
+        for y in range(model.HEIGHT):
+            taken = set()
+            for right in self.random.sample(range(last_right + 1), min(4, last_right + 1)):
+                spread = self.random.randint(1, 4)
+                left = self.random.randrange(self.disparities - spread)
+                x = right + left
+                columns = set(range(x - 1, x + spread + 2))
+                if x + spread >= model.WIDTH or columns & taken:
+                    continue
+                taken |= columns
+                self.beat(model.event_beat(x, y, [(left, self.random.randint(2, 4))], *region))
+                self.beat(model.event_beat(x + spread, y, [(left + spread, self.random.randint(0, 1))], *region))
+        self.beat(model.close_beat(*region))
+
     def random_table(self):
         low = self.random.getrandbits(32)
         high = self.random.getrandbits(32)
@@ -423,12 +470,13 @@
         model.ADDRESS_STATUS: 0,
         model.ADDRESS_ERRORS: 0,
         model.ADDRESS_REGIONS: 0,
+        model.ADDRESS_CHECK: model.RESET_CHECK,
     }
     case.note()
     case.wait(300)
     for address, value in idle_reset.items():
         case.read(address, value)
-    for address in range(0x20, 0x100, 4):
+    for address in range(0x24, 0x100, 4):
         case.read(address, 0)
 
     case.note()
@@ -446,9 +494,10 @@
     case.read(model.ADDRESS_COST_LOW + 1)
 
     case.note()
+    # Keep T at 1 in the CHECK write, so that the traffic below is checked as in the other revisions.
     for address in (model.ADDRESS_ID, model.ADDRESS_STATUS, model.ADDRESS_REGIONS, model.ADDRESS_ERRORS,
-                    0x20, 0x24, 0x80, 0xFC):
-        case.write(address, FULL_MASK if address != model.ADDRESS_ERRORS else 0)
+                    model.ADDRESS_CHECK, 0x24, 0x80, 0xFC):
+        case.write(address, {model.ADDRESS_ERRORS: 0, model.ADDRESS_CHECK: FULL_MASK ^ 2}.get(address, FULL_MASK))
     for address in range(0, 0x100, 4):
         case.read(address)
 
@@ -816,6 +865,108 @@
     return case
 
 
+def checked_spreads(entry, disparities):
+    """Distance between the left and the right winner of every checked pixel of a pass"""
+    source = entry["source"]
+    total = model.path_sum(model.path_costs(source["volume"], source["p1"], source["p2"], disparities), disparities)
+    spreads = []
+    for row in model.winners(total, disparities):
+        for x in range(model.WIDTH):
+            if row["checked"][x]:
+                spreads.append(abs(row["left"][x] - row["right"][x - row["left"][x]]))
+    return spreads
+
+
+def tolerance(seed, disparities):
+    case = Case("tolerance", seed, disparities)
+    used = []
+
+    def regions(count):
+        for _ in range(count):
+            region = case.pick_region(used)
+            used.append(region)
+            case.diagonal_traffic(region)
+
+    # Read the reset value, and write PENALTY as the firmware of release 1.1 does
+    case.note()
+    case.gap(10, 2)
+    case.ready(100)
+    case.wait(300)
+    case.read(model.ADDRESS_CHECK, model.RESET_CHECK)
+    case.write(model.ADDRESS_PENALTY, case.random.getrandbits(13) & 0x1F1F)
+    case.read(model.ADDRESS_CHECK, model.RESET_CHECK)
+    case.read(model.ADDRESS_PENALTY)
+    regions(2)
+    case.drain()
+    case.write(model.ADDRESS_PENALTY, model.RESET_PENALTY)
+
+    # Write each T in an idle stretch, with the other bits set
+    for value in (0, 2, 3, 1):
+        case.note()
+        case.ready(70)
+        case.write(model.ADDRESS_CHECK, case.random.getrandbits(32) & ~3 | value)
+        case.read(model.ADDRESS_CHECK)
+        regions(3)
+        case.drain()
+
+    # Reset the register side in traffic, which leaves T
+    case.note()
+    case.write(model.ADDRESS_CHECK, 0)
+    case.trigger(TRIGGER_REG)
+    regions(2)
+    case.wait(1000)
+    case.read(model.ADDRESS_CHECK, 0)
+    regions(2)
+    case.drain()
+
+    # Reset the core, which returns T to 1
+    case.note()
+    case.write(model.ADDRESS_CHECK, 3)
+    regions(1)
+    case.drain()
+    case.trigger(TRIGGER_CORE_SHORT)
+    case.new_segment()
+    case.note()
+    case.drain()
+    case.read(model.ADDRESS_CHECK, model.RESET_CHECK)
+    regions(2)
+    case.drain()
+
+    # Write CHECK while results leave, mostly with res_ready held low across the access
+    case.note()
+    case.gap(0)
+    case.ready(100)
+    changes = ((0, 3), (3, 0), (1, 3), (2, 0))
+    meetings = [(offset, True) for offset in range(0, 64, 5)] + [(offset, False) for offset in (8, 20, 36, 50)]
+    told_apart = 0
+    for index, (offset, held) in enumerate(meetings):
+        old, new = changes[index % len(changes)]
+        case.write(model.ADDRESS_CHECK, old)
+        regions(2)
+        told_apart += case.meet_check(offset, case.random.getrandbits(32) & ~3 | new, held)
+        case.drain()
+    case.write(model.ADDRESS_CHECK, model.RESET_CHECK)
+    case.idle_checks()
+
+    # Count checked pixels by T and winner distance, outside the meetings
+    counts = {}
+    for index, entry in enumerate(case.passes):
+        paired = index + 1 < len(case.passes) and case.passes[index + 1]["flags"] & PASS_BY_BEAT
+        if entry["flags"] or paired:
+            continue
+        for spread in checked_spreads(entry, disparities):
+            key = (entry["source"]["tolerance"], min(spread, 5))
+            counts[key] = counts.get(key, 0) + 1
+    for value in range(4):
+        row = ", ".join(f"{counts.get((value, spread), 0)} at {spread}" for spread in range(5))
+        print(f"    T = {value}: checked pixels {row}, {counts.get((value, 5), 0)} further apart")
+    missing = [(value, spread) for value in range(4) for spread in range(5) if (value, spread) not in counts]
+    if missing:
+        raise ValueError(f"tolerance at D = {disparities}: no checked pixel at T and distance {missing}")
+    print(f"    {len(meetings)} CHECK meetings, {told_apart} beats that the old and the new T tell apart")
+    return case
+
+
 def regions_wrap(seed, disparities):
     """REGIONS through 65535, 0 and 1, from eight regions sent again and again"""
     case = Case("regions_wrap", seed, disparities)
@@ -842,7 +993,7 @@
 
 RUNS = [
     (traffic, 1), (traffic, 2), (errors, 1), (registers, 1), (core_reset, 1), (reg_reset, 1),
-    (both_resets, 1), (reset_sweep, 1), (directed, 1), (workload, 1), (order_free, 1),
+    (both_resets, 1), (reset_sweep, 1), (directed, 1), (workload, 1), (order_free, 1), (tolerance, 1),
 ]
 
 # Runs outside the bench of design.json, for a long make target
--- a/tests/sgm_tb.sv
+++ b/tests/sgm_tb.sv
@@ -39,10 +39,12 @@
   localparam logic [7:0] OP_SLOTS = 8'h10;
   localparam logic [7:0] FLAG_NO_WAIT = 8'h01;
   localparam logic [7:0] PASS_ALTERNATIVE = 8'h01;
+  localparam logic [7:0] PASS_BY_BEAT = 8'h02;
 
   localparam int MEET_ERRORS = 1;
   localparam int MEET_PENALTY = 2;
   localparam int MEET_CONTROL = 3;
+  localparam int MEET_CHECK = 4;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
@@ -51,7 +53,8 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h14;
   localparam logic [7:0] ADDRESS_ERRORS = 8'h18;
   localparam logic [7:0] ADDRESS_REGIONS = 8'h1C;
-  localparam logic [7:0] ADDRESS_UNUSED = 8'h20;
+  localparam logic [7:0] ADDRESS_CHECK = 8'h20;
+  localparam logic [7:0] ADDRESS_UNUSED = 8'h24;
   localparam logic [31:0] RESET_PENALTY = 32'h0000_1004;
 
   // Ports
@@ -122,6 +125,7 @@
   int pass_received [PASS_LIMIT];
   bit pass_done [PASS_LIMIT];
   int pass_alternative [PASS_LIMIT];
+  bit pass_by_beat [PASS_LIMIT];
   int pass_choice [PASS_LIMIT];
   int pass_pending [PASS_LIMIT];
   int pass_completions [PASS_LIMIT];
@@ -170,6 +174,11 @@
   realtime meet_accept_time = -1.0;
   bit control_off = 1'b0;
   int meet_tally [4][4];
+  realtime check_beat_time [$];
+  int check_beat_match [$];
+  int check_told = 0;
+  int check_untold = 0;
+  int check_waiting [4] = '{default: 0};
 
   // Register master state
   typedef struct {
@@ -446,7 +455,12 @@
       fail($sformatf("result mismatch in pass %0d of region %03x, row %0d group %0d", p, region, index / 4, index % 4));
       return;
     end
-    pass_choice[p] &= matched;
+    if (pass_by_beat[p]) begin
+      check_beat_time.push_back($realtime);
+      check_beat_match.push_back(matched);
+    end else begin
+      pass_choice[p] &= matched;
+    end
 
     if (pass_received[p] == 0) begin
       pass_first_beat_time[p] = $realtime;
@@ -1128,6 +1142,98 @@
       $display("[%0t] CONTROL meetings: %0d beats accepted before reg_ack, %0d held until enable was set", $time,
                meet_tally[MEET_CONTROL][1], meet_tally[MEET_CONTROL][0]);
     end
+    if (check_told + check_untold > 0) begin
+      $display("[%0t] CHECK meetings: %0d beats told the two T apart, %0d could not", $time, check_told, check_untold);
+      $display("[%0t] CHECK meetings: of the waiting beats %0d kept the old T, %0d took the new", $time,
+               check_waiting[1], check_waiting[2]);
+    end
+  endtask
+
+  // CHECK write while the passes in flight leave, with or without res_ready held low across the access
+  // Each beat of those passes matched the old T, the new T or both, and is judged on the time it
+  // left. The first three beats after a hold may take either T, because they waited in the output.
+  task automatic meet_check(input int offset, input logic [31:0] data, input bit held);
+    logic [31:0] unused;
+    bit completed;
+    longint done_cycle;
+    realtime request_time;
+    realtime ack_rise;
+    real lead;
+    int ahead;
+    int during;
+    int behind;
+    int waiting [4];
+    int match;
+
+    // Start the write once offset beats of the meeting have left
+    wait_beats_accepted();
+    while (check_beat_time.size() < offset && !aborted()) begin
+      @(posedge core_clk);
+      last_progress_cycle = core_cycle;
+    end
+
+    // Vary the lead of the hold and its end with the offset
+    if (held) begin
+      ready_low_until = 64'h7FFF_FFFF_FFFF_FFFF;
+      repeat (3 * (offset % 4)) @(posedge core_clk);
+    end
+    take_port(1'b0);
+    register_start(1'b1, ADDRESS_CHECK, data);
+    register_finish(unused, completed, done_cycle);
+    reg_lock = 1'b0;
+    if (!completed) fail($sformatf("op %0d: the CHECK meeting write was abandoned", pc));
+    request_time = last_outcome.issue_time;
+    ack_rise = last_outcome.done_time - reg_period;
+    if (held) begin
+      repeat (5 * (offset % 3)) @(posedge core_clk);
+      ready_low_until = core_cycle;
+    end
+
+    // Wait for every pass of the meeting, closed before it
+    for (int p = 0; p < pass_count; p++) begin
+      while (pass_by_beat[p] && pass_close_op[p] < pc && !pass_done[p] && !aborted()) begin
+        @(posedge core_clk);
+        last_progress_cycle = core_cycle;
+      end
+    end
+
+    // Judge the beats in the order they left
+    ahead = 0;
+    during = 0;
+    behind = 0;
+    waiting = '{default: 0};
+    for (int i = 0; i < check_beat_time.size(); i++) begin
+      match = check_beat_match[i];
+      lead = (check_beat_time[i] - request_time) / core_period;
+      if (check_beat_time[i] < request_time) begin
+        ahead++;
+        if ((match & 1) == 0) begin
+          fail($sformatf("CHECK meeting, offset %0d: beat %0d took the new T, %0.1f cycles before reg_req",
+                         offset, i, -lead));
+        end
+      end else if (check_beat_time[i] <= ack_rise) begin
+        during++;
+      end else begin
+        behind++;
+        if (held && behind <= 3) begin
+          waiting[match]++;
+        end else if ((match & 2) == 0) begin
+          fail($sformatf("CHECK meeting, offset %0d: beat %0d took the old T as beat %0d after reg_ack, %0.1f cycles after reg_req",
+                         offset, i, behind, lead));
+        end
+      end
+      if (match == 3) check_untold++;
+      else check_told++;
+    end
+    for (int m = 1; m < 4; m++) check_waiting[m] += waiting[m];
+    $display("[%0t] CHECK meeting, offset %0d%s: %0d beats before reg_req, %0d during the access, %0d after reg_ack",
+             $time, offset, held ? " with res_ready held low" : "", ahead, during, behind);
+    if (held) begin
+      $display("[%0t] CHECK meeting, offset %0d: of the three waiting beats %0d kept the old T, %0d took the new, %0d agree",
+               $time, offset, waiting[1], waiting[2], waiting[3]);
+    end
+    check_beat_time.delete();
+    check_beat_match.delete();
   endtask
 
   // Send the regions of ops first to last again, count regions in all, cycling through them
@@ -1494,8 +1600,11 @@
           endcase
         end
         OP_TRIGGER: trigger_queue.push_back(int'(payload[7:0]));
-        OP_MEET: meet(int'(payload[59:56]), int'($signed(payload[55:40])), payload[39:32], payload[31:0],
-                      int'(payload[63:60]));
+        OP_MEET: begin
+          if (int'(payload[59:56]) == MEET_CHECK) meet_check(int'($signed(payload[55:40])), payload[31:0], payload[60]);
+          else meet(int'(payload[59:56]), int'($signed(payload[55:40])), payload[39:32], payload[31:0],
+                    int'(payload[63:60]));
+        end
         OP_SLOTS: begin
           wait_beats_accepted();
           check_slots(int'(payload[7:0]));
@@ -1525,7 +1634,7 @@
   // Load the cases of this run
   task automatic load_cases();
     string stem;
-    stem = $sformatf("tests/cases/d%0d/%s_%0d", disparities, test_name, seed);
+    stem = $sformatf("build/eco-tolerance/source/tests/cases/d%0d/%s_%0d", disparities, test_name, seed);
     for (int i = 0; i < INFO_WORDS + 2 * PASS_LIMIT; i++) info[i] = '0;
     $readmemh({stem, ".info"}, info);
     $readmemh({stem, ".stim"}, stim);
@@ -1542,6 +1651,7 @@
       pass_segment[p] = int'(info[INFO_WORDS + 2 * p][23:16]);
       pass_close_op[p] = int'(info[INFO_WORDS + 2 * p + 1]);
       pass_alternative[p] = -1;
+      pass_by_beat[p] = 1'b0;
       pass_pending[p] = 0;
       pass_completions[p] = 0;
       close_accepted[p] = 0;
@@ -1554,6 +1664,7 @@
       if ((info[INFO_WORDS + 2 * p][31:24] & PASS_ALTERNATIVE) != 0) begin
         if (p == 0) fail("case files start with an alternative pass");
         pass_alternative[p - 1] = p;
+        pass_by_beat[p - 1] = (info[INFO_WORDS + 2 * p][31:24] & PASS_BY_BEAT) != 0;
         pass_done[p] = 1'b1;
       end else begin
         pass_next[p] = region_head[pass_region[p]];
@@ -1586,7 +1697,7 @@
     read_value(ADDRESS_STATUS, data);
     if (data !== 32'h0001_0000) fail($sformatf("first STATUS read gave %08x, expected 00010000", data));
     read_timed(ADDRESS_ID, id_value, access_latency);
-    if (id_value[31:8] !== 24'h5347_01) fail($sformatf("ID reads %08x", id_value));
+    if (id_value[31:8] !== 24'h5347_02) fail($sformatf("ID reads %08x, expected revision 02", id_value));
     $display("[%0t] a register access takes %0d reg_clk cycles", $time, access_latency);
     disparities = int'(id_value[7:0]);
     $display("[%0t] ID %08x, DISPARITIES %0d", $time, id_value, disparities);
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=both_resets +seed=1",
       "+test=reset_sweep +seed=1",
       "+test=directed +seed=1",
-      "+test=order_free +seed=1"
+      "+test=order_free +seed=1",
+      "+test=tolerance +seed=1"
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
+    if (reg_rdata[31:8] !== 24'h5347_02) report($sformatf("ID reads %08x", reg_rdata));
     reg_req <= 1'b0;
     $display("[%0t] ID read, %0d core cycles watched", $time, core_cycles);
 
