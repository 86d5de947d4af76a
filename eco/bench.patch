diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 18:24:11.226274173 +0000
+++ b/design.json	2026-12-25 18:24:11.230494257 +0000
@@ -92,14 +92,14 @@
       "+test=smoke",
       "+test=workload",
       "+test=one_class",
-      "+test=latency",
+      "+test=latency,late_grants",
       "+test=lanes",
       "+test=reset_alone",
       "+test=reset_min +verilator+rand+reset+2",
-      "+test=hazards",
+      "+test=hazards,paused_listing",
       "+test=limits_fill",
       "+test=limits_link",
-      "+test=lane_limits",
+      "+test=lane_limits,lane_faults",
       "+test=cache_fill"
     ]
   },
diff -ruN a/tb/iqm_tb_pkg.sv b/tb/iqm_tb_pkg.sv
--- a/tb/iqm_tb_pkg.sv	2026-12-25 18:24:11.225425733 +0000
+++ b/tb/iqm_tb_pkg.sv	2026-12-25 18:24:11.229561157 +0000
@@ -22,7 +22,8 @@
   localparam logic [11:0] REG_QUEUE_BALANCE = 12'h021;
   localparam logic [11:0] REG_QUEUE_STATE = 12'h022;
   localparam logic [11:0] REG_COUNTERS = 12'h100;
-  localparam int COUNTERS = 10;
+  localparam int COUNTERS = 11;
+  localparam longint COUNTER_MAX = 65535;
 
   // Counter order, from address 0x100
   localparam int CNT_CRC_ERRORS = 0;
@@ -35,6 +36,8 @@
   localparam int CNT_RETRIES = 7;
   localparam int CNT_LISTING_DEFERRED = 8;
   localparam int CNT_PARITY_ERRORS = 9;
+  localparam int CNT_LATE_GRANTS = 10;
+  localparam logic [11:0] REG_LATE_GRANTS = REG_COUNTERS + 12'(CNT_LATE_GRANTS);
 
   // Register reset values
   localparam logic [31:0] REQ_THRESHOLD_RESET = 32'h0001_0004;
diff -ruN a/tb/sedge_iqm_tb.sv b/tb/sedge_iqm_tb.sv
--- a/tb/sedge_iqm_tb.sv	2026-12-25 18:24:11.226090720 +0000
+++ b/tb/sedge_iqm_tb.sv	2026-12-25 18:24:11.230374031 +0000
@@ -76,7 +76,10 @@
   localparam int CACHE_ENTRIES = 17;
   localparam int CACHE_HIGH_WATER = CACHE_ENTRIES - 1;
   localparam int LINK_FIFO = 16;
+  localparam int LINK_WATERMARK = 8;
+  localparam int REQUEST_HOLD_OFF = 8;
   localparam int MAX_ERRORS = 20;
+  localparam logic [11:0] REG_UNUSED = 12'h7FF;
 
   localparam int PROBE_NONE = 0;
   localparam int PROBE_APPLIED = 1;
@@ -396,6 +399,28 @@
   longint      counter_low [COUNTERS];
   longint      counter_high [COUNTERS];
 
+  // Late grants. The bench sees a request when it leaves on creq, some
+  // cycles after the U stage that set the request-outstanding flag, and a
+  // grant when it leaves the link, some cycles before the U stage that tests
+  // the flag. A grant sent while no request of its queue has been seen stays
+  // open for LATE_WINDOW cycles. If a request of the queue is seen in that
+  // time, it may have been made before or after the grant's U stage, and the
+  // grant counts 0 to 1. Otherwise it counts 1.
+  localparam int LATE_WINDOW = 80;
+
+  typedef struct packed {
+    logic [12:0] queue;
+    logic        unsure;
+    longint      due;
+  } open_grant_t;
+  open_grant_t open_grants [$];
+  longint      request_seen_cycle [QUEUES];
+  longint      last_grant_cycle [QUEUES];
+  logic        last_grant_answered [QUEUES];
+  logic        burst_queue [QUEUES];
+  longint      burst_grants = 0;
+  logic        grant_may_drop [QUEUES];
+
   // Scheduler model
   logic        sched_auto = 1'b1;
   logic        sched_hold = 1'b0;
@@ -514,6 +539,11 @@
     sched_waiting[queue] = 1'b0;
     sched_due[queue] = 0;
     sched_amount[queue] = 0;
+    request_seen_cycle[queue] = 0;
+    last_grant_cycle[queue] = 0;
+    last_grant_answered[queue] = 1'b1;
+    burst_queue[queue] = 1'b0;
+    grant_may_drop[queue] = 1'b0;
   endfunction
 
   function automatic void reset_class_model();
@@ -537,6 +567,62 @@
     counter_high[index] = counter_high[index] + high;
   endfunction
 
+  // A request seen since the queue's last grant was made after that grant's
+  // U stage if that grant is known to have found the flag set, because no
+  // new request can be made while the flag is set. This grant then finds
+  // the flag set as well. Grants around a core reset may be dropped.
+  function automatic void predict_late_grant(input int queue);
+    open_grant_t open;
+    if (reset_low_edges > 0 || cycle < quiet_until + LINK_SETTLE) begin
+      expect_counter(CNT_LATE_GRANTS, 0, 1);
+      last_grant_answered[queue] = 1'b0;
+    end else if (burst_queue[queue]) begin
+      burst_grants = burst_grants + 1;
+      expect_counter(CNT_LATE_GRANTS, 0, 1);
+      last_grant_answered[queue] = 1'b0;
+    end else if (grant_may_drop[queue]) begin
+      expect_counter(CNT_LATE_GRANTS, 0, 1);
+      last_grant_answered[queue] = 1'b0;
+    end else if (request_seen[queue]) begin
+      if (!last_grant_answered[queue] && request_seen_cycle[queue] - last_grant_cycle[queue] <= LATE_WINDOW) begin
+        expect_counter(CNT_LATE_GRANTS, 0, 1);
+        last_grant_answered[queue] = 1'b0;
+      end else begin
+        last_grant_answered[queue] = 1'b1;
+      end
+    end else begin
+      open.queue = 13'(queue);
+      open.unsure = 1'b0;
+      open.due = cycle + LATE_WINDOW;
+      open_grants.push_back(open);
+      last_grant_answered[queue] = 1'b0;
+    end
+    last_grant_cycle[queue] = cycle;
+  endfunction
+
+  // A grant still open when the counters are read counts 0 to 1
+  function automatic void close_open_grants(input logic all);
+    while (open_grants.size() > 0 && (all || open_grants[0].due <= cycle)) begin
+      if (open_grants[0].unsure || open_grants[0].due > cycle)
+        expect_counter(CNT_LATE_GRANTS, 0, 1);
+      else
+        expect_counter(CNT_LATE_GRANTS, 1, 1);
+      open_grants.delete(0);
+    end
+  endfunction
+
+  // Grants of a burst may be dropped at a full link-operation FIFO, so each
+  // counts 0 to 1 until the run knows how many were applied
+  function automatic void settle_burst_grants(input int queues [$], input longint applied);
+    if (applied > burst_grants)
+      fail($sformatf("%0d burst grants applied of %0d sent", applied, burst_grants));
+    counter_low[CNT_LATE_GRANTS] = counter_low[CNT_LATE_GRANTS] + applied;
+    counter_high[CNT_LATE_GRANTS] = counter_high[CNT_LATE_GRANTS] - (burst_grants - applied);
+    burst_grants = 0;
+    foreach (queues[index])
+      burst_queue[queues[index]] = 1'b0;
+  endfunction
+
   // Everything the design loses in a core reset
   function automatic void reset_model();
     int token;
@@ -555,6 +641,8 @@
     end
     outstanding = 0;
     late_grants.delete();
+    open_grants.delete();
+    burst_grants = 0;
     sched_order.delete();
     request_log.delete();
     for (int tag = 0; tag < 256; tag++)
@@ -690,6 +778,10 @@
     request.when = cycle;
     request_log.push_back(request);
     requests_seen = requests_seen + 1;
+    request_seen_cycle[queue] = cycle;
+    foreach (open_grants[index])
+      if (int'(open_grants[index].queue) == queue)
+        open_grants[index].unsure = 1'b1;
     if (data[10:0] != 0)
       fail($sformatf("request word %h has nonzero bits 10:0", data));
     if (queue_count[queue] == 0)
@@ -783,6 +875,10 @@
       counter_low[address - REG_COUNTERS] = 0;
       counter_high[address - REG_COUNTERS] = 0;
     end
+    if (address == REG_LATE_GRANTS) begin
+      open_grants.delete();
+      burst_grants = 0;
+    end
   endfunction
 
   function automatic void on_transmit(input cell_meta_t meta);
@@ -806,6 +902,7 @@
           late.due = cycle + LINK_SETTLE;
           late_grants.push_back(late);
         end
+        predict_late_grant(queue);
         request_seen[queue] = 1'b0;
         starved_since[queue] = -1;
         touched[queue] = 1'b1;
@@ -813,6 +910,8 @@
       end
       META_PROBE: begin
         probe_sent[queue] = probe_sent[queue] + credit;
+        if (probe_expect[queue] == PROBE_APPLIED)
+          predict_late_grant(queue);
       end
       META_PAUSE: begin
         paused_model[queue] = 1'b1;
@@ -1009,6 +1108,7 @@
       late_grants.delete(0);
       balance_upper[late.queue] = balance_upper[late.queue] + sign_extend_credit(late.credit);
     end
+    close_open_grants(1'b0);
     if (cycle % 1024 != 0)
       return;
     for (int queue = 0; queue < QUEUES; queue++) begin
@@ -1197,16 +1297,22 @@
 
   task automatic check_counters(input string when);
     string names [COUNTERS];
+    longint low;
     longint high;
     names = '{"CRC_ERRORS", "BAD_CELLS", "LINK_DROPS", "INIT_DROPS", "DESKEW_RESTARTS",
-              "LOCK_LOSSES", "SATURATIONS", "RETRIES", "LISTING_DEFERRED", "PARITY_ERRORS"};
+              "LOCK_LOSSES", "SATURATIONS", "RETRIES", "LISTING_DEFERRED", "PARITY_ERRORS",
+              "LATE_GRANTS"};
+    close_open_grants(1'b1);
     read_counters();
     for (int index = 0; index < COUNTERS; index++) begin
-      high = counter_high[index] > 65535 ? 65535 : counter_high[index];
-      if (longint'(counter_value[index]) < counter_low[index] || longint'(counter_value[index]) > high)
+      low = counter_low[index] > COUNTER_MAX ? COUNTER_MAX : counter_low[index];
+      high = counter_high[index] > COUNTER_MAX ? COUNTER_MAX : counter_high[index];
+      if (longint'(counter_value[index]) < low || longint'(counter_value[index]) > high)
         fail($sformatf("%s: %s reads %0d, expected %0d to %0d", when, names[index],
-                       counter_value[index], counter_low[index], high));
+                       counter_value[index], low, high));
     end
+    note($sformatf("%s: LATE_GRANTS reads %0d, expected %0d to %0d", when,
+                   counter_value[CNT_LATE_GRANTS], counter_low[CNT_LATE_GRANTS], counter_high[CNT_LATE_GRANTS]));
   endtask
 
   task automatic clear_counters();
@@ -1564,6 +1670,21 @@
     note($sformatf("core reset %0.1f ns, link back %0d cycles after release", length_ns, up_cycle - released));
   endtask
 
+  task automatic expect_class_registers(input logic [31:0] threshold, input logic [31:0] size);
+    int ids [16];
+    logic [31:0] value;
+    for (int class_id = 0; class_id < 8; class_id++) begin
+      issue_read(REG_REQ_THRESHOLD + 12'(class_id), 1'b0, ids[class_id]);
+      issue_read(REG_REQ_SIZE + 12'(class_id), 1'b0, ids[8 + class_id]);
+    end
+    for (int index = 0; index < 16; index++) begin
+      wait_read(ids[index], 4000, value);
+      if (value !== (index < 8 ? threshold : size))
+        fail($sformatf("register %h reads %h, expected %h", index < 8 ? REG_REQ_THRESHOLD + 12'(index)
+                       : REG_REQ_SIZE + 12'(index - 8), value, index < 8 ? threshold : size));
+    end
+  endtask
+
   // Runs
 
   task automatic run_smoke();
@@ -1610,6 +1731,12 @@
     send_write(REG_QUEUE_SELECT, 32'h0000_1ABC);
     expect_register(REG_QUEUE_SELECT, 32'h0000_1ABC);
 
+    // The class registers keep their values across writes elsewhere
+    for (int step = 0; step < 2; step++) begin
+      expect_class_registers(REQ_THRESHOLD_RESET, REQ_SIZE_RESET);
+      send_write(REG_QUEUE_SELECT, 32'h0000_0ABC - 32'(step));
+    end
+
     // One queue, three descriptors and one grant
     sched_auto = 1'b0;
     pick_queues(4, 2, queues);
@@ -2099,16 +2226,25 @@
     pause_words[lane] = words;
   endtask
 
-  // Markers hidden on one lane for some metaframes in a row. Two misses keep
-  // the lane locked and the next marker clears its suspect flag. The third
-  // drops lock, and the lane locks again at the second marker after that.
-  task automatic missed_markers(input int lane, input int count);
+  // Markers hidden on one lane for some metaframes in a row, from the given
+  // metaframe or else the one after next. Two misses keep the lane locked
+  // and the next marker clears its suspect flag. The third drops lock, and
+  // the lane locks again at the second marker after that.
+  longint      missed_first = 0;
+
+  task automatic missed_markers(input int lane, input int count, input longint from = -1);
     longint first;
     longint back;
     int queues [$];
     int lost;
     quiesce_grants();
     first = next_metaframe() + 1;
+    if (from >= 0) begin
+      if (from < first)
+        fail($sformatf("markers from metaframe %0d are already sent", from));
+      first = from;
+    end
+    missed_first = first;
     lost = count == 3 ? 4 : count;
     back = count == 3 ? first + 5 : first + count;
     pick_queues(lost + 2, -1, queues);
@@ -2204,6 +2340,10 @@
     claim_queues(45, -1, kept);
     claim_queues(24, -1, filler);
     claim_queues(12, -1, lost);
+    // A filler cell may go with the dropped words, which its zero credit
+    // does not show, so each counts 0 to 1 in LATE_GRANTS
+    foreach (filler[index])
+      grant_may_drop[filler[index]] = 1'b1;
     foreach (kept[index])
       place_probe(base - 24 + index, kept[index], 3000 + 7 * index, PROBE_APPLIED);
     foreach (filler[index])
@@ -2225,6 +2365,46 @@
     check_counters("after a lane buffer overflow");
   endtask
 
+  // The other lanes stop for 34 words, 72 words before the end of a
+  // metaframe, so that this lane's buffer fills and drops words. The
+  // suspect word after the drops restarts deskew shortly before the next
+  // metaframe, and this lane's start word then reaches its head with a
+  // crowded buffer. It must give way at once, although the other start
+  // words follow within the hold time (11 to 14 cycles later), so the link
+  // may deskew only at the metaframe after. The lane then waits 34 words
+  // to get back in step.
+  task automatic crowded_restart(input int lane);
+    longint first;
+    longint base;
+    int kept [$];
+    int lost [$];
+    quiesce_grants();
+    first = next_metaframe() + 1;
+    base = first * PAYLOAD_WORDS - 72;
+    claim_queues(4, -1, kept);
+    claim_queues(6, -1, lost);
+    place_probe(base - 100, kept[0], 2100, PROBE_APPLIED);
+    place_probe(base + 10, kept[1], 2200, PROBE_APPLIED);
+    for (int index = 0; index < 4; index++)
+      place_probe(first * PAYLOAD_WORDS + 2 + 4 * index, lost[index], 2300 + index, PROBE_DROPPED);
+    place_probe(first * PAYLOAD_WORDS + 600, lost[4], 2400, PROBE_DROPPED);
+    place_probe(first * PAYLOAD_WORDS + 1500, lost[5], 2500, PROBE_DROPPED);
+    place_probe((first + 1) * PAYLOAD_WORDS + 300, kept[2], 2600, PROBE_APPLIED);
+    place_probe((first + 1) * PAYLOAD_WORDS + 1500, kept[3], 2700, PROBE_APPLIED);
+    for (int other = 0; other < 4; other++)
+      if (other != lane)
+        pause_lane(other, base, 34);
+    expect_counter(CNT_DESKEW_RESTARTS, 1, 1);
+    wait_lanes_past(first * PAYLOAD_WORDS + 100);
+    pause_lane(lane, first * PAYLOAD_WORDS + 200, 34);
+    wait_lanes_past((first + 1) * PAYLOAD_WORDS + 1600);
+    release_grants();
+    settle();
+    kept = {kept, lost};
+    check_queues(kept, 0, $sformatf("lane %0d crowded at a restart", lane));
+    check_counters($sformatf("after lane %0d was crowded at a restart", lane));
+  endtask
+
   // One lane's start word comes 35 words ahead of the others', and the lane
   // then stops for 45 words, so its buffer stays nearly empty. Its head must
   // still give way after the 24-cycle hold, and the link may deskew only at
@@ -2287,6 +2467,42 @@
         fail("the link transmitter ran out of cells");
   endtask
 
+  // More lane cases, after lane_limits: missed markers on lane 1, a third
+  // lane 0 buffer overflow, and lane 3 crowded at a restart
+  task automatic run_lane_faults();
+    int queues [$];
+    int all [$];
+    if (!clocks_running) begin
+      configure_lanes_steady();
+      start_clocks();
+      bring_up();
+    end
+    pick_queues(64, -1, queues);
+    start_traffic(queues, 40);
+
+    // Three misses on lane 1, then two from the third marker after it locks
+    // again. Only a third miss in a row drops lock, whatever number of good
+    // markers came before the first.
+    missed_markers(1, 3);
+    missed_markers(1, 2, missed_first + 7);
+
+    // A third fill, eight words on from the second, so that the read count
+    // at the fill also differs in bit 3
+    lane_reset(0, 20.0, 0.0, 2);
+    lane_overflow(709);
+
+    crowded_restart(3);
+
+    drain(10000);
+    settle();
+    touched_queues(400, all);
+    check_queues(all, 0, "end of run");
+    check_counters("end of run");
+    for (int lane = 0; lane < 4; lane++)
+      if (lane_underruns[lane] != 0)
+        fail("the link transmitter ran out of cells");
+  endtask
+
   task automatic run_reset_alone();
     int queues [$];
     int probes [$];
@@ -2539,6 +2755,7 @@
     int blocker;
     int listed_paused;
     int listed_negative;
+    int listed_zero;
     int first_delay;
     longint pause_sent;
     configure_lanes(1'b0);
@@ -2645,14 +2862,17 @@
     settle();
     check_queues(queues, 0, "negative grant around a dequeue");
 
-    // Pause and negative grant to queues waiting in the ready FIFO
-    pick_queues(3, -1, queues);
+    // Pause and negative grants to queues waiting in the ready FIFO, one of
+    // them taken to a balance of exactly zero
+    pick_queues(4, -1, queues);
     blocker = queues[0];
     listed_paused = queues[1];
     listed_negative = queues[2];
+    listed_zero = queues[3];
     send_grant(blocker, 100000);
     send_grant(listed_paused, 100000);
     send_grant(listed_negative, 3000);
+    send_grant(listed_zero, 3000);
     settle();
     deq_ready_percent = 0;
     for (int index = 0; index < OUTPUT_BUFFER + 2; index++)
@@ -2661,23 +2881,28 @@
     wait_cycles(20);
     enqueue(listed_paused, 1000);
     enqueue(listed_negative, 1000);
+    enqueue(listed_zero, 1000);
     wait_enqueued();
     wait_cycles(40);
     send_flow(listed_paused, 1'b1);
     send_grant(listed_negative, -4000);
+    send_grant(listed_zero, -3000);
     settle();
     expect_request(listed_negative, 1000 + 12000, 1'b0, 200);
+    expect_request(listed_zero, 12000, 1'b0, 200);
     deq_ready_percent = 100;
     wait_empty(blocker, 400);
     wait_cycles(200);
-    if (queue_count[listed_paused] != 1 || queue_count[listed_negative] != 1)
+    if (queue_count[listed_paused] != 1 || queue_count[listed_negative] != 1 || queue_count[listed_zero] != 1)
       fail("a listed queue sent after a pause or a negative grant");
-    all = {listed_paused, listed_negative};
+    all = {listed_paused, listed_negative, listed_zero};
     check_queues(all, 0, "listed queues after pause and negative grant");
     send_flow(listed_paused, 1'b0);
     send_grant(listed_negative, 13000);
+    send_grant(listed_zero, 12000);
     wait_empty(listed_paused, 400);
     wait_empty(listed_negative, 400);
+    wait_empty(listed_zero, 400);
 
     // ON 1 and OFF 0, three descriptors and a small grant: the rest must
     // not strand after the first charge
@@ -2781,6 +3006,73 @@
     check_counters("end of run");
   endtask
 
+  // Listed queues paused while descriptors stream in. A blocker fills the
+  // output buffer, the queues behind it are paused, and the stream starts
+  // as the output buffer drains, so that every dequeue of a paused queue
+  // reads its head slot beside enqueues that write new descriptors. Each
+  // paused queue must keep its descriptors unchanged until its resume.
+  localparam int PAUSED_QUEUES = 160;
+
+  task automatic run_paused_listing();
+    int paused [$];
+    int streamed [$];
+    int blocker [$];
+    int all [$];
+    if (!clocks_running) begin
+      configure_lanes(1'b0);
+      start_clocks();
+      bring_up();
+    end
+    sched_auto = 1'b0;
+    claim_queues(1, -1, blocker);
+    claim_queues(PAUSED_QUEUES, -1, paused);
+    claim_queues(32, -1, streamed);
+    send_grant(blocker[0], 100000);
+    foreach (paused[index])
+      send_grant(paused[index], 100000);
+    foreach (streamed[index])
+      send_grant(streamed[index], 400000);
+    settle();
+
+    deq_ready_percent = 0;
+    for (int index = 0; index < OUTPUT_BUFFER + 2; index++)
+      enqueue(blocker[0], 100);
+    wait_enqueued();
+    wait_cycles(20);
+    foreach (paused[index]) begin
+      enqueue(paused[index], random_range(64, 1518));
+      enqueue(paused[index], random_range(64, 1518));
+    end
+    wait_enqueued();
+    wait_cycles(40);
+    foreach (paused[index])
+      send_flow(paused[index], 1'b1);
+    settle();
+
+    for (int index = 0; index < 2 * PAUSED_QUEUES; index++)
+      enqueue(streamed[index % 32], random_range(64, 1518));
+    deq_ready_percent = 100;
+    wait_enqueued();
+    foreach (streamed[index])
+      wait_empty(streamed[index], 2000);
+    wait_empty(blocker[0], 400);
+    foreach (paused[index])
+      if (queue_count[paused[index]] != 2) begin
+        fail($sformatf("paused queue %0d holds %0d descriptors, expected 2", paused[index], queue_count[paused[index]]));
+        break;
+      end
+    check_queues(paused, 0, "paused queues after their listings came up");
+
+    foreach (paused[index])
+      send_flow(paused[index], 1'b0);
+    foreach (paused[index])
+      wait_empty(paused[index], 2000);
+    settle();
+    all = {blocker, paused, streamed};
+    check_queues(all, 0, "end of run");
+    check_counters("end of run");
+  endtask
+
   // creq_ready held low, then every descriptor slot in use
   task automatic run_limits_fill();
     int queues [$];
@@ -2853,6 +3145,7 @@
     if (enqueued - accepted != DESCRIPTOR_SLOTS)
       fail($sformatf("block took %0d descriptors with no credit anywhere, expected %0d",
                      enqueued - accepted, DESCRIPTOR_SLOTS));
+    reuse_slots(queues, all);
     sched_hold = 1'b0;
     drain(3 * DESCRIPTOR_SLOTS);
     settle();
@@ -2862,6 +3155,85 @@
     check_counters("end of run");
   endtask
 
+  // Slots freed while every slot is in use, a few at a time. Each round
+  // serves one descriptor from each of some held queues, so that freed
+  // slots queue up for reuse and spill back to the free lists, and then
+  // offers descriptors until one slot is left. That slot must take a
+  // descriptor for an empty queue with credit, which leaves within the
+  // latency limit, and the block must then take exactly one more and hold
+  // the next one.
+  localparam int REUSE_ROUNDS = 8;
+
+  task automatic reuse_slots(input int held [$], output int used [$]);
+    int waiting;
+    int credited;
+    int served;
+    int freed;
+    int latency;
+    longint start;
+    longint mark;
+    longint taken;
+    claim_queues(2, -1, used);
+    waiting = used[0];
+    credited = used[1];
+    send_grant(credited, 100000);
+    settle();
+    served = 0;
+    for (int round = 0; round < REUSE_ROUNDS; round++) begin
+      freed = 7 + round % 6;
+
+      // One descriptor from each of the next held queues
+      mark = dequeued;
+      for (int index = 0; index < freed; index++) begin
+        send_grant(held[served % held.size()], 1 - balance_model[held[served % held.size()]]);
+        served++;
+      end
+      start = cycle;
+      while (dequeued - mark < freed && cycle - start < 4000)
+        @(posedge core_clk);
+      if (dequeued - mark != freed)
+        fail($sformatf("round %0d: %0d of %0d held queues served one descriptor", round, dequeued - mark, freed));
+      settle();
+
+      // The descriptor held from the last round took one slot
+      for (int index = 0; index < freed - 2; index++)
+        enqueue(waiting, 64);
+      wait_enqueued();
+      wait_cycles(40);
+      if (outstanding != DESCRIPTOR_SLOTS - 1)
+        fail($sformatf("round %0d: %0d descriptors held, expected %0d", round, outstanding, DESCRIPTOR_SLOTS - 1));
+
+      // The last slot, to an empty queue with credit
+      mark = enqueued;
+      enqueue(credited, 64);
+      start = cycle;
+      while (enqueued == mark && cycle - start < 200)
+        @(posedge core_clk);
+      if (enqueued == mark) begin
+        fail($sformatf("round %0d: a descriptor was not taken with one slot free", round));
+        continue;
+      end
+      taken = queue_enqueue_cycle[credited];
+      while (queue_count[credited] > 0 && cycle - taken < 200)
+        @(posedge core_clk);
+      latency = int'(last_dequeue_cycle - taken);
+      if (queue_count[credited] > 0)
+        fail($sformatf("round %0d: the descriptor in the last free slot did not leave in 200 cycles", round));
+      else if (latency > LATENCY_LIMIT)
+        fail($sformatf("round %0d: the descriptor in the last free slot took %0d cycles to leave", round, latency));
+
+      // Its slot takes one more, and the next one waits
+      enqueue(waiting, 64);
+      enqueue(waiting, 64);
+      wait_cycles(300);
+      if (outstanding != DESCRIPTOR_SLOTS)
+        fail($sformatf("round %0d: %0d descriptors held after the slots were reused, expected %0d",
+                       round, outstanding, DESCRIPTOR_SLOTS));
+      if (enq_plan.size() != 0 || !enq_valid)
+        fail($sformatf("round %0d: the next descriptor was not held with every slot in use", round));
+    end
+  endtask
+
   // Charges that find the ready FIFO full. An eligible queue that is left
   // unlisted was refused a listing after the counter was cleared, and every
   // refusal counts, so LISTING_DEFERRED cannot read below the number of
@@ -2951,8 +3323,10 @@
     foreach (all[index])
       if (queue_bank(13'(all[index])) == 0 && burst.size() < count)
         burst.push_back(all[index]);
-    foreach (burst[index])
+    foreach (burst[index]) begin
+      burst_queue[burst[index]] = 1'b1;
       send_probe(burst[index], 100 + index, PROBE_APPLIED);
+    end
     settle();
   endtask
 
@@ -2969,8 +3343,10 @@
     settle();
     pick_queues(16 * width + 64, -1, all);
     foreach (all[index])
-      if (queue_bank(13'(all[index])) == 0 && ring_queues.size() < width)
+      if (queue_bank(13'(all[index])) == 0 && ring_queues.size() < width) begin
         ring_queues.push_back(all[index]);
+        burst_queue[all[index]] = 1'b1;
+      end
     for (int round = 0; round < rounds; round++)
       foreach (ring_queues[index])
         send_probe(ring_queues[index], 1, PROBE_APPLIED);
@@ -2990,6 +3366,7 @@
     if (applied != longint'(width * rounds - drops))
       fail($sformatf("grants cycling over %0d queues: %0d applied and %0d counted as dropped, of %0d",
                      width, applied, drops, width * rounds));
+    settle_burst_grants(ring_queues, width * rounds - drops);
   endtask
 
   // Reads the burst's queues back, with no traffic on their bank, so that
@@ -3013,6 +3390,7 @@
     if (drops != zeros)
       fail($sformatf("LINK_DROPS reads %0d but %0d grants were lost", drops, zeros));
     expect_counter(CNT_LINK_DROPS, zeros, zeros);
+    settle_burst_grants(burst, burst.size() - zeros);
   endtask
 
   // Full ready FIFO, grant burst to one bank, lost grant, saturation
@@ -3099,6 +3477,229 @@
     clear_each_counter();
   endtask
 
+  // Late grants
+
+  int          hold_reads [$];
+  longint      hold_value = 0;
+  longint      hold_mark = 0;
+
+  // Stops issue until release_issue. With creq_ready low, reads of
+  // LATE_GRANTS fill the request FIFO past its hold-off level, so the block
+  // issues nothing while the cells sent next gather in the link-operation
+  // FIFO.
+  task automatic hold_issue(input longint late_count);
+    int read_id;
+    settle();
+    creq_ready_percent = 0;
+    wait_cycles(2);
+    hold_reads.delete();
+    for (int index = 0; index <= REQUEST_HOLD_OFF; index++) begin
+      issue_read(REG_LATE_GRANTS, 1'b0, read_id);
+      hold_reads.push_back(read_id);
+    end
+    wait_sent();
+    wait_cycles(40);
+    hold_value = late_count;
+    hold_mark = produced + longint'(pending_cells.size());
+  endtask
+
+  // Writes to an unused address behind the held cells keep the
+  // link-operation FIFO above its watermark, where link operations take
+  // every slot, so the first HOLD_CELLS - LINK_WATERMARK cells issue in
+  // consecutive slots once the request FIFO drains.
+  localparam int HOLD_CELLS = 14;
+
+  task automatic release_issue();
+    longint queued;
+    logic [31:0] value;
+    queued = produced + longint'(pending_cells.size()) - hold_mark;
+    if (queued > HOLD_CELLS - LINK_WATERMARK)
+      fail($sformatf("%0d cells held, more than can issue in consecutive slots", queued));
+    for (longint index = queued; index < HOLD_CELLS; index++)
+      send_write(REG_UNUSED, 32'h0);
+    wait_sent();
+    wait_cycles(40);
+    creq_ready_percent = 100;
+    foreach (hold_reads[index]) begin
+      wait_read(hold_reads[index], 400, value);
+      if (longint'(value) != hold_value) begin
+        fail($sformatf("LATE_GRANTS reads %0d while issue is held, expected %0d", value, hold_value));
+        break;
+      end
+    end
+    settle();
+  endtask
+
+  task automatic expect_late_grants(input longint expected, input string when);
+    logic [31:0] value;
+    read_register(REG_LATE_GRANTS, value);
+    if (longint'(value) != expected)
+      fail($sformatf("%s: LATE_GRANTS reads %0d, expected %0d", when, value, expected));
+  endtask
+
+  task automatic expect_read(input int read_id, input longint expected, input string what);
+    logic [31:0] value;
+    wait_read(read_id, 400, value);
+    if (longint'(value) != expected)
+      fail($sformatf("%s: LATE_GRANTS reads %0d, expected %0d", what, value, expected));
+  endtask
+
+  task automatic expect_retry(input int queue, input int timeout);
+    request_t request;
+    wait_request(queue, timeout, request);
+    if (!request.retry || request.amount != 20'd12000)
+      fail($sformatf("queue %0d requested %0d (retry %0b), expected a retry of 12000",
+                     queue, request.amount, request.retry));
+  endtask
+
+  // Grants of no credit at link rate, a few cells ahead of the lanes
+  task automatic send_empty_grants(input int queue, input int count);
+    for (int index = 0; index < count; index++) begin
+      while (pending_cells.size() >= 64)
+        @(posedge core_clk);
+      send_grant(queue, 0);
+    end
+  endtask
+
+  // Directed cases with exact counts. The run may follow another in the
+  // same simulation, with the link already up.
+  task automatic run_late_grants();
+    int queues [$];
+    int unasked;
+    int answered;
+    int asked_again;
+    int retry_answered;
+    int retry_short;
+    int cleared;
+    int saturated;
+    int first_read;
+    int second_read;
+    longint count;
+    longint retry_start;
+    if (!clocks_running) begin
+      configure_lanes(1'b0);
+      start_clocks();
+      bring_up();
+    end
+    sched_auto = 1'b0;
+    claim_queues(7, -1, queues);
+    unasked = queues[0];
+    answered = queues[1];
+    asked_again = queues[2];
+    retry_answered = queues[3];
+    retry_short = queues[4];
+    cleared = queues[5];
+    saturated = queues[6];
+    send_write(REG_LATE_GRANTS, 32'h0);
+    count = 0;
+
+    // Requests left unanswered, which the scan sends again. Three
+    // descriptors keep the queue from emptying before its next request is seen.
+    enqueue(retry_answered, 1000);
+    for (int index = 0; index < 3; index++)
+      enqueue(retry_short, 1000);
+    expect_request(retry_answered, 12000, 1'b0, 400);
+    expect_request(retry_short, 12000, 1'b0, 400);
+    retry_start = cycle;
+
+    // A queue that never requested, twice
+    send_grant(unasked, 5000);
+    send_grant(unasked, 5000);
+    count = count + 2;
+    settle();
+    expect_late_grants(count, "two grants to a queue that never requested");
+
+    // Consecutive slots: the first grant answers the request, the second is late
+    enqueue(answered, 1000);
+    expect_request(answered, 12000, 1'b0, 400);
+    hold_issue(count);
+    send_grant(answered, 12000);
+    send_grant(answered, 3000);
+    release_issue();
+    count = count + 1;
+    wait_empty(answered, 400);
+    expect_late_grants(count, "two grants in consecutive slots");
+
+    // The first grant leaves a deficit and asks again at once, so the second
+    // is not late
+    for (int index = 0; index < 3; index++)
+      enqueue(asked_again, 1000);
+    expect_request(asked_again, 12000, 1'b0, 400);
+    hold_issue(count);
+    send_grant(asked_again, -500);
+    send_grant(asked_again, 12500);
+    release_issue();
+    expect_request(asked_again, 12500, 1'b0, 400);
+    // The second grant answered it
+    request_seen[asked_again] = 1'b0;
+    wait_empty(asked_again, 400);
+    expect_late_grants(count, "a grant after a grant that asked again");
+
+    // A clear right after a grant takes that grant too, a read right after a
+    // grant sees it, and a grant right after a clear counts
+    hold_issue(count);
+    send_grant(cleared, 100);
+    send_write(REG_LATE_GRANTS, 32'h0);
+    issue_read(REG_LATE_GRANTS, 1'b0, first_read);
+    send_grant(cleared, 100);
+    issue_read(REG_LATE_GRANTS, 1'b0, second_read);
+    release_issue();
+    expect_read(first_read, 0, "read after a clear in the grant's counting cycle");
+    expect_read(second_read, 1, "read right after a grant");
+    count = 1;
+    hold_issue(count);
+    send_write(REG_LATE_GRANTS, 32'hFFFF_FFFF);
+    send_grant(cleared, 100);
+    issue_read(REG_LATE_GRANTS, 1'b0, first_read);
+    release_issue();
+    expect_read(first_read, 1, "read after a grant right after a clear");
+    count = 1;
+
+    // The next address stays unused
+    send_write(REG_COUNTERS + 12'(COUNTERS), 32'h0);
+    expect_register(REG_COUNTERS + 12'(COUNTERS), 32'h0);
+    expect_late_grants(count, "after a write to the next address");
+
+    // Grants racing a retry, in consecutive slots. The first grant after the
+    // retry is not late, the second is, unless the first left a deficit.
+    expect_retry(retry_answered, 3 * SCAN_PASS);
+    expect_retry(retry_short, 3 * SCAN_PASS);
+    note($sformatf("retries seen %0d cycles after the requests", cycle - retry_start));
+    hold_issue(count);
+    send_grant(retry_answered, 12000);
+    send_grant(retry_answered, 12000);
+    send_grant(retry_short, -200);
+    send_grant(retry_short, 12200);
+    release_issue();
+    count = count + 1;
+    expect_request(retry_short, 12200, 1'b0, 400);
+    request_seen[retry_short] = 1'b0;
+    wait_empty(retry_answered, 400);
+    wait_empty(retry_short, 400);
+    expect_late_grants(count, "grants after a retry");
+
+    // Held at 65,535, and cleared from there
+    send_write(REG_LATE_GRANTS, 32'h0);
+    send_empty_grants(saturated, int'(COUNTER_MAX) - 1);
+    settle();
+    expect_late_grants(COUNTER_MAX - 1, "one grant short of saturation");
+    send_empty_grants(saturated, 1);
+    settle();
+    expect_late_grants(COUNTER_MAX, "at saturation");
+    send_empty_grants(saturated, 4);
+    settle();
+    expect_late_grants(COUNTER_MAX, "past saturation");
+    send_write(REG_LATE_GRANTS, 32'h0);
+    send_empty_grants(saturated, 1);
+    settle();
+    expect_late_grants(1, "after a clear at saturation");
+
+    drain(1000);
+    settle();
+    check_queues(queues, 0, "end of run");
+    check_counters("end of run");
+  endtask
+
   // Top
 
   task automatic start_clocks();
@@ -3125,41 +3726,30 @@
     $finish;
   endtask
 
-  initial begin
-    if ($value$plusargs("test=%s", test_name))
-      ;
-    if ($value$plusargs("seed=%d", seed))
-      ;
-    if ($value$plusargs("period_ns=%f", core_period_ns))
-      ;
-    random_state = random_state ^ (seed * 64'hD1B5_4A32_D192_ED03);
-    void'(next_random());
-    $display("%s: seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);
-    case (test_name)
-      "smoke": watchdog_ns = 40000.0;
-      "workload": watchdog_ns = 60000.0;
-      "one_class": watchdog_ns = 60000.0;
-      "latency": watchdog_ns = 30000.0;
-      "lanes": watchdog_ns = 60000.0;
-      "reset_alone": watchdog_ns = 80000.0;
-      "reset_min": watchdog_ns = 80000.0;
-      "hazards": watchdog_ns = 60000.0;
-      "limits_fill": watchdog_ns = 80000.0;
-      "limits_link": watchdog_ns = 160000.0;
-      "lane_limits": watchdog_ns = 200000.0;
-      "cache_fill": watchdog_ns = 80000.0;
-      "relist_peak": watchdog_ns = 900000.0;
-      default: ;
+  function automatic real run_watchdog_ns(input string name);
+    case (name)
+      "smoke": return 40000.0;
+      "workload": return 60000.0;
+      "one_class": return 60000.0;
+      "latency": return 30000.0;
+      "lanes": return 60000.0;
+      "reset_alone": return 80000.0;
+      "reset_min": return 80000.0;
+      "hazards": return 60000.0;
+      "limits_fill": return 80000.0;
+      "limits_link": return 160000.0;
+      "lane_limits": return 200000.0;
+      "cache_fill": return 80000.0;
+      "paused_listing": return 40000.0;
+      "lane_faults": return 120000.0;
+      "late_grants": return 200000.0;
+      "relist_peak": return 900000.0;
+      default: return 60000.0;
     endcase
-    fork
-      begin
-        #(watchdog_ns);
-        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
-        finish_run();
-      end
-    join_none
-    check_crc_example();
-    case (test_name)
+  endfunction
+
+  task automatic run_named(input string name);
+    case (name)
       "smoke": run_smoke();
       "workload": run_throughput(1024, -1, 20000, 97, 1'b1);
       "one_class": begin
@@ -3175,9 +3765,52 @@
       "limits_link": run_limits_link();
       "lane_limits": run_lane_limits();
       "cache_fill": run_cache_fill();
+      "late_grants": run_late_grants();
+      "paused_listing": run_paused_listing();
+      "lane_faults": run_lane_faults();
       "relist_peak": run_relist_peak();
-      default: fail($sformatf("no run named %s", test_name));
+      default: fail($sformatf("no run named %s", name));
     endcase
+  endtask
+
+  // +test takes a comma-separated list, run in order in one simulation.
+  // Sign-off allows twelve runs, so late_grants follows latency.
+  string run_names [$];
+
+  function automatic void split_run_names();
+    int start;
+    start = 0;
+    for (int index = 0; index <= test_name.len(); index++)
+      if (index == test_name.len() || test_name[index] == ",") begin
+        run_names.push_back(test_name.substr(start, index - 1));
+        start = index + 1;
+      end
+  endfunction
+
+  initial begin
+    if ($value$plusargs("test=%s", test_name))
+      ;
+    if ($value$plusargs("seed=%d", seed))
+      ;
+    if ($value$plusargs("period_ns=%f", core_period_ns))
+      ;
+    random_state = random_state ^ (seed * 64'hD1B5_4A32_D192_ED03);
+    void'(next_random());
+    $display("%s: seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);
+    split_run_names();
+    watchdog_ns = 0.0;
+    foreach (run_names[index])
+      watchdog_ns = watchdog_ns + run_watchdog_ns(run_names[index]);
+    fork
+      begin
+        #(watchdog_ns);
+        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
+        finish_run();
+      end
+    join_none
+    check_crc_example();
+    foreach (run_names[index])
+      run_named(run_names[index]);
     finish_run();
   end
 
