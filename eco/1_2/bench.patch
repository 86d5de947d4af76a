diff -ruN -x model -x rtl a/design.json b/design.json
--- a/design.json	2026-12-26 05:25:32.779719159 +0000
+++ b/design.json	2026-12-26 05:47:14.598497218 +0000
@@ -96,7 +96,7 @@
       "+test=lanes",
       "+test=reset_alone",
       "+test=reset_min +verilator+rand+reset+2",
-      "+test=hazards,paused_listing",
+      "+test=hazards,paused_listing,merged_reads",
       "+test=limits_fill",
       "+test=limits_link",
       "+test=lane_limits,lane_faults",
diff -ruN -x model -x rtl a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk	2026-12-26 05:25:32.769618308 +0000
+++ b/tb/bench.mk	2026-12-26 05:47:20.945924683 +0000
@@ -1,4 +1,4 @@
-# Bench builds outside sign-off: cache probe, relisting at full peak, gate-level runs
+# Bench builds outside sign-off: internal probes, relisting at full peak, gate-level runs
 
 BENCH_OUT := build/tb-bench
 BENCH_THREADS := 4
@@ -23,11 +23,16 @@
 	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(BENCH_THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
 		> $(1)/compile.log 2>&1 || { tail -n 20 $(1)/verilator.log $(1)/compile.log; exit 1; }
 
-# RTL with the cache probe bound into the state pipeline
-$(BENCH_OUT)/rtl/obj/bench: $(BENCH_RTL) $(BENCH_TB) tb/iqm_cache_probe.sv
-	$(call bench_build,$(BENCH_OUT)/rtl,$(BENCH_RTL) $(BENCH_TB) tb/iqm_cache_probe.sv)
+# RTL with the probes bound into the state pipeline and the request
+# generator. The sign-off bench may not reach inside the design, and a
+# netlist has neither module, so the probes run here alone.
+BENCH_PROBES := tb/iqm_cache_probe.sv tb/iqm_word_probe.sv
 
-# Every run of design.json, with the probe's peak occupancy and entries
+$(BENCH_OUT)/rtl/obj/bench: $(BENCH_RTL) $(BENCH_TB) $(BENCH_PROBES)
+	$(call bench_build,$(BENCH_OUT)/rtl,$(BENCH_RTL) $(BENCH_TB) $(BENCH_PROBES))
+
+# Every run of design.json, with the cache's peak occupancy and entries and
+# the request words decided against those sent
 bench-cache: $(BENCH_OUT)/rtl/obj/bench
 	$(BENCH_RUNNER) $< $(BENCH_OUT)/rtl/logs
 
@@ -39,7 +44,7 @@
 	sed 's/^\(\s*localparam int HIGH_WATER = \).*;/\1CACHE_ENTRIES;/' rtl/iqm_state_pipe.sv > $(BAD_RTL)/iqm_state_pipe.sv
 	grep -q '^\s*localparam int HIGH_WATER = CACHE_ENTRIES;' $(BAD_RTL)/iqm_state_pipe.sv
 	$(call bench_build,$(BAD_RTL),$(patsubst rtl/iqm_state_pipe.sv,$(BAD_RTL)/iqm_state_pipe.sv,$(BENCH_RTL)) \
-		$(BENCH_TB) tb/iqm_cache_probe.sv)
+		$(BENCH_TB) $(BENCH_PROBES))
 	! $(BENCH_RUNNER) $(BAD_RTL)/obj/bench $(BAD_RTL)/logs +test=cache_fill
 	grep -q 'BENCH FAIL cache_fill at .*: cache allocation with all 17 entries valid' $(BAD_RTL)/logs/run.test=cache_fill.log
 
diff -ruN -x model -x rtl a/tb/bench_runs.py b/tb/bench_runs.py
--- a/tb/bench_runs.py	2026-12-26 05:25:32.769693369 +0000
+++ b/tb/bench_runs.py	2026-12-26 05:47:20.946446632 +0000
@@ -55,7 +55,7 @@
     if status == -1:
         problems.insert(0, "time-out")
     shown = [line for line in log_text.splitlines()
-             if line.startswith(("FIGURE", "cache entries", "BENCH FAIL"))]
+             if line.startswith(("FIGURE", "cache entries", "request words", "BENCH FAIL"))]
     return name, problems, seconds, shown[:12]
 
 
diff -ruN -x model -x rtl a/tb/iqm_word_probe.sv b/tb/iqm_word_probe.sv
--- a/tb/iqm_word_probe.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/iqm_word_probe.sv	2026-12-26 05:47:14.598090325 +0000
@@ -0,0 +1,184 @@
+// Request words decided against words sent, bound into every iqm_request_gen
+module iqm_word_probe (
+  input logic        core_clk,
+  input logic        core_reset_n,
+  input logic        req0_valid,
+  input logic [12:0] req0_queue,
+  input logic        req0_retry,
+  input logic        req1_valid,
+  input logic [12:0] req1_queue,
+  input logic        rsp_valid,
+  input logic [7:0]  rsp_tag,
+  input logic        creq_valid,
+  input logic [47:0] creq_data,
+  input logic        creq_ready,
+  input logic [4:0]  fifo_count
+);
+
+  // The oldest word not yet sent must leave within this many cycles of
+  // creq_ready high after its decision and after the word before it left,
+  // since only the generator's stages then lie ahead of it.
+  localparam int SEND_LIMIT = 8;
+  localparam int MAX_FAILS = 5;
+
+  // No operation issues while the FIFO holds more than 8 words, and at most
+  // six are on their way when that hold rises
+  localparam int FIFO_BOUND = 15;
+
+  typedef struct {
+    logic        answer;
+    logic [12:0] queue;
+    logic        retry;
+    logic [7:0]  tag;
+    longint      ready_mark;
+  } word_t;
+
+  string  test_name = "";
+  word_t  expected [$];
+  longint decided = 0;
+  longint sent = 0;
+  longint ready_cycles = 0;
+  longint head_mark = 0;
+  longint merged = 0;
+  int     fifo_peak = 0;
+  int     fails = 0;
+
+  // Requests wait two cycles for the answer of a read in the same U stage,
+  // which the registers give two cycles after U
+  logic        delayed_valid [2][2];
+  logic [12:0] delayed_queue [2][2];
+  logic        delayed_retry [2][2];
+
+  initial begin
+    if ($value$plusargs("test=%s", test_name))
+      ;
+  end
+
+  function automatic void fail(input string message);
+    fails++;
+    if (fails <= MAX_FAILS)
+      $display("BENCH FAIL %s at %0t: request words: %s", test_name, $time, message);
+  endfunction
+
+  function automatic string describe(input word_t word);
+    if (word.answer)
+      return $sformatf("read data with tag %0d", word.tag);
+    if (word.retry)
+      return $sformatf("retry of queue %0d", word.queue);
+    return $sformatf("request of queue %0d", word.queue);
+  endfunction
+
+  function automatic void decide(input logic answer, input logic [12:0] queue, input logic retry,
+                                 input logic [7:0] tag);
+    word_t word;
+    word.answer = answer;
+    word.queue = queue;
+    word.retry = retry;
+    word.tag = tag;
+    word.ready_mark = ready_cycles;
+    expected.push_back(word);
+    decided++;
+  endfunction
+
+  function automatic logic same_word(input word_t word, input logic [47:0] data);
+    if (word.answer)
+      return data[47:46] == 2'd1 && data[39:32] == word.tag;
+    return data[47:46] == 2'd0 && data[45:33] == word.queue && data[12] == word.retry;
+  endfunction
+
+  // A sent word must be the oldest one decided. One found further back
+  // means that the words before it were lost or overtaken.
+  function automatic void send(input logic [47:0] data);
+    word_t word;
+    int found;
+    sent++;
+    word.answer = data[47:46] == 2'd1;
+    word.queue = data[45:33];
+    word.retry = data[12];
+    word.tag = data[39:32];
+    found = -1;
+    foreach (expected[index])
+      if (found < 0 && same_word(expected[index], data))
+        found = index;
+    if (found < 0) begin
+      fail($sformatf("%s sent, never decided or sent twice", describe(word)));
+      return;
+    end
+    for (int index = 0; index <= found; index++) begin
+      if (index < found)
+        fail($sformatf("%s decided, %s sent in its place (lost or reordered)", describe(expected[0]),
+                       describe(word)));
+      expected.delete(0);
+    end
+    head_mark = ready_cycles;
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (core_reset_n !== 1'b1) begin
+      expected.delete();
+      for (int stage = 0; stage < 2; stage++)
+        for (int lane = 0; lane < 2; lane++)
+          delayed_valid[stage][lane] = 1'b0;
+    end else begin
+      if (creq_valid === 1'b1 && creq_ready === 1'b1)
+        send(creq_data);
+
+      // Order of one U cycle: read answer, U request, C request
+      if (rsp_valid === 1'b1) begin
+        decide(1'b1, '0, 1'b0, rsp_tag);
+        if (delayed_valid[1][0])
+          merged++;
+      end
+      for (int lane = 0; lane < 2; lane++)
+        if (delayed_valid[1][lane])
+          decide(1'b0, delayed_queue[1][lane], delayed_retry[1][lane], '0);
+      delayed_valid[1] = delayed_valid[0];
+      delayed_queue[1] = delayed_queue[0];
+      delayed_retry[1] = delayed_retry[0];
+      delayed_valid[0][0] = req0_valid === 1'b1;
+      delayed_queue[0][0] = req0_queue;
+      delayed_retry[0][0] = req0_retry;
+      delayed_valid[0][1] = req1_valid === 1'b1;
+      delayed_queue[0][1] = req1_queue;
+      delayed_retry[0][1] = 1'b0;
+
+      if (int'(fifo_count) > fifo_peak) begin
+        fifo_peak = int'(fifo_count);
+        if (fifo_peak > FIFO_BOUND)
+          fail($sformatf("the FIFO holds %0d words", fifo_peak));
+      end
+      if (creq_ready === 1'b1)
+        ready_cycles++;
+      if (expected.size() > 0 && ready_cycles - expected[0].ready_mark > SEND_LIMIT
+          && ready_cycles - head_mark > SEND_LIMIT) begin
+        fail($sformatf("%s decided, not sent within %0d cycles of creq_ready", describe(expected[0]), SEND_LIMIT));
+        expected.delete(0);
+      end
+    end
+  end
+
+  final begin
+    $display("FIGURE request_fifo_peak %0d", fifo_peak);
+    $display("request words: %0d decided, %0d sent, %0d in flight at the end, %0d reads merged with a request",
+             decided, sent, expected.size(), merged);
+    if (fails > 0)
+      $display("BENCH FAIL %s: %0d request word mismatches", test_name, fails);
+  end
+
+endmodule
+
+bind iqm_request_gen iqm_word_probe u_word_probe (
+  .core_clk     (core_clk),
+  .core_reset_n (core_reset_n),
+  .req0_valid   (req0_valid),
+  .req0_queue   (req0_queue),
+  .req0_retry   (req0_retry),
+  .req1_valid   (req1_valid),
+  .req1_queue   (req1_queue),
+  .rsp_valid    (rsp_valid),
+  .rsp_tag      (rsp_tag),
+  .creq_valid   (creq_valid),
+  .creq_data    (creq_data),
+  .creq_ready   (creq_ready),
+  .fifo_count   (count)
+);
diff -ruN -x model -x rtl a/tb/sedge_iqm_tb.sv b/tb/sedge_iqm_tb.sv
--- a/tb/sedge_iqm_tb.sv	2026-12-26 05:25:32.780624477 +0000
+++ b/tb/sedge_iqm_tb.sv	2026-12-26 05:47:14.597258635 +0000
@@ -384,6 +384,7 @@
     logic        retry;
     logic        backlog;
     longint      when;
+    longint      index;
   } request_t;
   request_t    request_log [$];
   longint      requests_seen = 0;
@@ -438,6 +439,8 @@
   longint      grant_sent_cycle [QUEUES];
   longint      trigger_cycle = -1;
   longint      queue_enqueue_cycle [QUEUES];
+  longint      queue_dequeue_cycle [QUEUES];
+  longint      creq_words = 0;
 
   // Link cells waiting for the transmitter
   cell_t       pending_cells [$];
@@ -454,6 +457,7 @@
   longint      tag_sent_cycle [256];
   longint      tag_reply_cycle [256];
   longint      tag_issue_cycle [256];
+  longint      tag_reply_index [256];
   int          read_order [$];
   logic [31:0] read_results [int];
   int          reads_outstanding = 0;
@@ -509,6 +513,7 @@
       sched_lose[queue] = 1'b0;
       grant_sent_cycle[queue] = 0;
       queue_enqueue_cycle[queue] = 0;
+      queue_dequeue_cycle[queue] = 0;
       clear_queue_model(queue);
     end
     for (int tag = 0; tag < 256; tag++) begin
@@ -521,6 +526,7 @@
       tag_sent_cycle[tag] = 0;
       tag_reply_cycle[tag] = 0;
       tag_issue_cycle[tag] = 0;
+      tag_reply_index[tag] = 0;
     end
     for (int index = 0; index < 3; index++)
       pbuf_history[index] = '0;
@@ -735,6 +741,7 @@
     end
     queue_head[queue] = token_next[token];
     queue_count[queue] = queue_count[queue] - 1;
+    queue_dequeue_cycle[queue] = cycle;
     if (queue_count[queue] == 0)
       queue_tail[queue] = -1;
     free_tokens.push_back(token);
@@ -776,6 +783,7 @@
     request.retry = data[12];
     request.backlog = data[11];
     request.when = cycle;
+    request.index = creq_words;
     request_log.push_back(request);
     requests_seen = requests_seen + 1;
     request_seen_cycle[queue] = cycle;
@@ -842,6 +850,7 @@
     tag_done[tag] = 1'b1;
     tag_value[tag] = data[31:0];
     tag_reply_cycle[tag] = cycle;
+    tag_reply_index[tag] = creq_words;
     if (!tag_lossy[tag])
       read_results[owner] = data[31:0];
     reads_outstanding = reads_outstanding - 1;
@@ -855,6 +864,7 @@
       2'd1: record_reply(data);
       default: fail($sformatf("creq word %h of unknown kind", data));
     endcase
+    creq_words = creq_words + 1;
   endfunction
 
   // Cells as they leave the last lane
@@ -3700,6 +3710,433 @@
     check_counters("end of run");
   endtask
 
+  // Release 1.2: configuration reads merged with a charge
+
+  // Each step pauses a queue with 100 bytes of credit and two descriptors
+  // (1,000 and 500 bytes) and points QUEUE_SELECT at it. A resume lists the
+  // queue, and a read follows the resume on the link behind some idle cells,
+  // so that its U stage lands at some offset from the first descriptor's
+  // charge. The charge leaves 900 bytes owed with a descriptor queued, so it
+  // requests 12,900 bytes. Offsets below count from the charge: -1 is the
+  // cycle between the dequeue and the charge, and -2 is the dequeue's own
+  // slot, which a read cannot take.
+  localparam longint MERGE_CREDIT = 100;
+  localparam int MERGE_FIRST = 1000;
+  localparam int MERGE_SECOND = 500;
+  localparam longint MERGE_REQUEST = 12900;
+  localparam int MERGE_OTHER_LENGTH = 700;
+  localparam int MERGE_SWEEP = 8;
+  localparam int MERGE_ROW = 12;
+  localparam int OFFSET_BEFORE_DEQUEUE = -3;
+  localparam int OFFSET_EARLY = -9;
+  localparam int OFFSET_LATE = 9;
+  localparam logic [31:0] STATE_LISTED = 32'h0001_0002;
+  localparam logic [31:0] STATE_IN_FLIGHT = 32'h0001_0001;
+  localparam logic [31:0] STATE_CHARGED = 32'h0004_0001;
+  localparam logic [31:0] STATE_AGED = 32'h0008_0000;
+
+  int     merge_idles = -1;
+  logic   merge_calibrated = 1'b0;
+  longint merge_answer_delay = 0;
+  longint merge_descriptor_delay = 0;
+  int     other_place = 0;
+  logic   other_beside = 1'b0;
+
+  // Waits for a request of the queue, which must come once
+  task automatic find_request(input int queue, input int timeout, output logic found, output request_t request);
+    longint start;
+    start = cycle;
+    found = 1'b0;
+    request = '0;
+    while (!found && cycle - start < timeout) begin
+      foreach (request_log[index])
+        if (!found && int'(request_log[index].queue) == queue) begin
+          request = request_log[index];
+          request_log.delete(index);
+          found = 1'b1;
+        end
+      if (!found)
+        @(posedge core_clk);
+    end
+  endtask
+
+  // Where the read fell, from what it saw and from the order of its answer
+  // and the charge's request. Once a merged read has been timed, the answer's
+  // cycle gives the exact offset where no other word shares the FIFO.
+  function automatic int read_offset(input string label, input logic [11:0] address, input int queue,
+                                     input logic [31:0] value, input logic answer_first,
+                                     input logic timed, input longint answer_delay);
+    int offset;
+    int exact;
+    logic known;
+    logic after_charge;
+    known = 1'b1;
+    after_charge = 1'b0;
+    offset = answer_first ? OFFSET_EARLY : OFFSET_LATE;
+    case (address)
+      REG_QUEUE_STATE: begin
+        if (value == STATE_LISTED) begin
+          offset = OFFSET_BEFORE_DEQUEUE;
+        end else if (value == STATE_IN_FLIGHT) begin
+          offset = -1;
+        end else if ((value & ~STATE_AGED) == STATE_CHARGED) begin
+          after_charge = 1'b1;
+        end else begin
+          fail($sformatf("%s: QUEUE_STATE reads %h", label, value));
+          known = 1'b0;
+        end
+      end
+      REG_QUEUE_BALANCE: begin
+        if (longint'(signed'(value)) == MERGE_CREDIT) begin
+          after_charge = 1'b0;
+        end else if (longint'(signed'(value)) == MERGE_CREDIT - MERGE_FIRST) begin
+          after_charge = 1'b1;
+        end else begin
+          fail($sformatf("%s: QUEUE_BALANCE reads %0d", label, signed'(value)));
+          known = 1'b0;
+        end
+      end
+      REG_QUEUE_SELECT: begin
+        if (value != 32'(queue))
+          fail($sformatf("%s: QUEUE_SELECT reads %h, expected %h", label, value, queue));
+        known = 1'b0;
+      end
+      default: begin
+        if (longint'(value) < counter_low[address - REG_COUNTERS] || longint'(value) > counter_high[address - REG_COUNTERS])
+          fail($sformatf("%s: counter %h reads %0d, expected %0d to %0d", label, address, value,
+                         counter_low[address - REG_COUNTERS], counter_high[address - REG_COUNTERS]));
+        known = 1'b0;
+      end
+    endcase
+
+    // A read that saw the charge and answered first shared its update
+    if (known && after_charge)
+      offset = answer_first ? 0 : OFFSET_LATE;
+    if (known && !after_charge && !answer_first)
+      fail($sformatf("%s: the read saw the state before the charge but left after its request", label));
+    if (timed && merge_calibrated) begin
+      exact = int'(answer_delay - merge_answer_delay);
+      if ((offset == 0 && exact != 0) || (offset == -1 && exact != -1) || (offset == OFFSET_LATE && exact < 1)
+          || (offset == OFFSET_EARLY && exact > 0) || (offset == OFFSET_BEFORE_DEQUEUE && exact > OFFSET_BEFORE_DEQUEUE))
+        fail($sformatf("%s: answer timed at offset %0d, which its value and order do not allow", label, exact));
+      offset = exact;
+    end
+    return offset;
+  endfunction
+
+  // One read near the charge. Fill puts that many read answers in the
+  // request FIFO ahead of it with creq_ready low, and an other_delay of 0 or
+  // more enqueues a descriptor of another queue without credit that many
+  // cycles after the resume leaves the link, so that its request is made
+  // near the charge.
+  task automatic merged_step(input string label, input logic [11:0] address, input int lead, input int idles,
+                             input int fill, input int other_delay, output int offset);
+    int queues [$];
+    int queue;
+    int other;
+    int read_id;
+    int tag;
+    int fill_ids [$];
+    logic [31:0] value;
+    logic found;
+    logic other_found;
+    request_t request;
+    request_t other_request;
+    cell_t trigger;
+    longint earlier;
+    longint answer_delay;
+
+    pick_queues(2, -1, queues);
+    queue = queues[0];
+    other = queues[1];
+    send_grant(queue, MERGE_CREDIT);
+    send_flow(queue, 1'b1);
+    send_write(REG_QUEUE_SELECT, 32'(queue));
+    settle();
+    enqueue(queue, MERGE_FIRST);
+    enqueue(queue, MERGE_SECOND);
+    wait_enqueued();
+    wait_cycles(8);
+
+    if (fill > 0) begin
+      creq_ready_percent = 0;
+      wait_cycles(2);
+      for (int index = 0; index < fill; index++) begin
+        issue_read(REG_STATUS, 1'b0, read_id);
+        fill_ids.push_back(read_id);
+      end
+      wait_sent();
+      wait_cycles(20);
+    end
+
+    wait_cycles(lead);
+    trigger = idle_cell();
+    trigger.meta.tag = 8'h01;
+    earlier = trigger_cycle;
+    send(trigger);
+    send_flow(queue, 1'b0);
+    send_idle(idles);
+    issue_read(address, 1'b0, read_id);
+    while (trigger_cycle == earlier)
+      @(posedge core_clk);
+    if (other_delay >= 0) begin
+      wait_cycles(other_delay);
+      enqueue(other, MERGE_OTHER_LENGTH);
+    end
+    wait_sent();
+    wait_cycles(40);
+    creq_ready_percent = 100;
+
+    foreach (fill_ids[index])
+      wait_read(fill_ids[index], 400, value);
+    tag = read_id % 256;
+    wait_read(read_id, 400, value);
+    find_request(queue, 200, found, request);
+    if (!found) begin
+      fail($sformatf("%s: no request word from queue %0d after its charge", label, queue));
+      // The block set the queue's flag all the same
+      request_seen[queue] = 1'b1;
+    end else if (request.amount != 20'(MERGE_REQUEST) || request.retry || request.backlog) begin
+      fail($sformatf("%s: queue %0d requested %0d (retry %0b, backlog %0b), expected %0d", label, queue,
+                     request.amount, request.retry, request.backlog, MERGE_REQUEST));
+    end
+    other_found = 1'b0;
+    if (other_delay >= 0) begin
+      find_request(other, 200, other_found, other_request);
+      if (!other_found)
+        fail($sformatf("%s: no request word from queue %0d after its enqueue", label, other));
+    end
+
+    answer_delay = tag_reply_cycle[tag] - queue_dequeue_cycle[queue];
+    offset = read_offset(label, address, queue, value, !found || tag_reply_index[tag] < request.index,
+                         fill == 0 && other_delay < 0, answer_delay);
+    if (offset == 0 && found && request.index != tag_reply_index[tag] + 1)
+      fail($sformatf("%s: %0d words between the merged read's answer and its request", label,
+                     request.index - tag_reply_index[tag] - 1));
+    if (offset == 0 && !merge_calibrated && fill == 0 && other_delay < 0) begin
+      merge_calibrated = 1'b1;
+      merge_answer_delay = answer_delay;
+      merge_descriptor_delay = queue_dequeue_cycle[queue] - trigger_cycle;
+    end
+    other_place = 0;
+    other_beside = 1'b0;
+    if (other_found) begin
+      other_place = int'(other_request.index - tag_reply_index[tag]);
+      if (offset == 0 && found && other_place == 1)
+        fail($sformatf("%s: queue %0d's request came between the merged answer and request", label, other));
+      other_beside = offset == 0 && (other_place == -1 || other_place == (found ? 2 : 1));
+    end
+    if (other_found)
+      note($sformatf("%s: offset %0d, other request %0d words from the answer", label, offset, other_place));
+    else
+      note($sformatf("%s: offset %0d", label, offset));
+
+    send_grant(queue, MERGE_REQUEST);
+    if (other_delay >= 0)
+      send_grant(other, class_min_request[other % 8]);
+    wait_empty(queue, 400);
+    if (other_delay >= 0)
+      wait_empty(other, 400);
+  endtask
+
+  // The request FIFO is filled with read answers to its hold level with
+  // creq_ready low, and a row of QUEUE_STATE reads follows the resume, so
+  // that the charge falls among the reads made while the hold rises. The
+  // first read that saw the charge must have answered first and be followed
+  // by the request, or else the charge found no read in its cycle.
+  task automatic merged_burst(input string label, input int fill, input int idles, input int reads,
+                              output logic merged);
+    int queues [$];
+    int queue;
+    int read_id;
+    int tag;
+    int fill_ids [$];
+    int read_ids [$];
+    logic [31:0] value;
+    logic found;
+    request_t request;
+    int first_charged;
+    longint charged_index;
+
+    pick_queues(1, -1, queues);
+    queue = queues[0];
+    send_grant(queue, MERGE_CREDIT);
+    send_flow(queue, 1'b1);
+    send_write(REG_QUEUE_SELECT, 32'(queue));
+    settle();
+    enqueue(queue, MERGE_FIRST);
+    enqueue(queue, MERGE_SECOND);
+    wait_enqueued();
+    wait_cycles(8);
+
+    creq_ready_percent = 0;
+    wait_cycles(2);
+    for (int index = 0; index < fill; index++) begin
+      issue_read(REG_STATUS, 1'b0, read_id);
+      fill_ids.push_back(read_id);
+    end
+    wait_sent();
+    wait_cycles(20);
+    send_flow(queue, 1'b0);
+    send_idle(idles);
+    for (int index = 0; index < reads; index++) begin
+      issue_read(REG_QUEUE_STATE, 1'b0, read_id);
+      read_ids.push_back(read_id);
+    end
+    wait_sent();
+    wait_cycles(60);
+    creq_ready_percent = 100;
+
+    foreach (fill_ids[index])
+      wait_read(fill_ids[index], 400, value);
+    first_charged = -1;
+    charged_index = 0;
+    foreach (read_ids[index]) begin
+      wait_read(read_ids[index], 400, value);
+      tag = read_ids[index] % 256;
+      if ((value & ~STATE_AGED) == STATE_CHARGED) begin
+        if (first_charged < 0) begin
+          first_charged = index;
+          charged_index = tag_reply_index[tag];
+        end
+      end else if (first_charged >= 0 || (value != STATE_LISTED && value != STATE_IN_FLIGHT)) begin
+        fail($sformatf("%s: read %0d of the row gives QUEUE_STATE %h", label, index, value));
+      end
+    end
+    find_request(queue, 200, found, request);
+    merged = 1'b0;
+    if (!found) begin
+      fail($sformatf("%s: no request word from queue %0d after its charge", label, queue));
+      request_seen[queue] = 1'b1;
+    end else if (first_charged < 0) begin
+      fail($sformatf("%s: no read of the row saw the charge", label));
+    end else if (request.index == charged_index + 1) begin
+      merged = 1'b1;
+      note($sformatf("%s: read %0d of %0d shared the charge's update", label, first_charged, reads));
+    end else if (request.index == charged_index - 1) begin
+      note($sformatf("%s: the charge fell between reads %0d and %0d", label, first_charged - 1, first_charged));
+    end else begin
+      fail($sformatf("%s: the request is %0d words from the first answer that saw the charge", label,
+                     request.index - charged_index));
+    end
+    if (found && (request.amount != 20'(MERGE_REQUEST) || request.retry || request.backlog))
+      fail($sformatf("%s: queue %0d requested %0d (retry %0b, backlog %0b), expected %0d", label, queue,
+                     request.amount, request.retry, request.backlog, MERGE_REQUEST));
+
+    send_grant(queue, MERGE_REQUEST);
+    wait_empty(queue, 400);
+  endtask
+
+  // Steps near the calibrated distance until one merges. Cells reach the
+  // core about every 1.06 cycles and a dequeue issues only in an odd cycle,
+  // so one count of idle cells gives two or three offsets. Each try also
+  // starts the cells one cycle later than the last, which moves them against
+  // the odd cycles.
+  localparam int MERGE_TRIES = 8;
+
+  task automatic merged_near(input string label, input logic [11:0] address, input int fill, input int other_delay,
+                             output logic merged);
+    int offset;
+    int idles;
+    int shift [3];
+    shift = '{0, -1, 1};
+    merged = 1'b0;
+    for (int attempt = 0; attempt < MERGE_TRIES && !merged; attempt++) begin
+      idles = merge_idles + shift[attempt % 3];
+      if (idles < 0)
+        continue;
+      merged_step($sformatf("%s, %0d idle cells, lead %0d", label, idles, attempt), address, attempt, idles, fill,
+                  other_delay, offset);
+      merged = offset == 0;
+    end
+  endtask
+
+  task automatic run_merged_reads();
+    int offset;
+    logic reached [int];
+    logic swept;
+    logic merged;
+    logic adjacent;
+    logic [11:0] addresses [$];
+    string names [$];
+    int levels [$];
+    int all [$];
+    if (!clocks_running) begin
+      configure_lanes(1'b0);
+      start_clocks();
+      bring_up();
+    end
+    sched_auto = 1'b0;
+    deq_ready_percent = 100;
+    creq_ready_percent = 100;
+
+    // Offsets around the charge, which also time the merged read
+    swept = 1'b0;
+    for (int pass = 0; pass < 3 && !swept; pass++) begin
+      for (int idles = 0; idles < MERGE_SWEEP; idles++) begin
+        merged_step($sformatf("QUEUE_STATE read, %0d idle cells, lead %0d", idles, pass), REG_QUEUE_STATE, pass,
+                    idles, 0, -1, offset);
+        reached[offset] = 1'b1;
+        if (offset == 0 && merge_idles < 0)
+          merge_idles = idles;
+      end
+      swept = reached.exists(OFFSET_BEFORE_DEQUEUE);
+      for (int wanted = -1; wanted <= 2; wanted++)
+        swept = swept && reached.exists(wanted);
+    end
+    if (merge_idles < 0) begin
+      fail("no QUEUE_STATE read shared the charge's update");
+      merge_idles = MERGE_SWEEP / 2;
+    end
+    if (!reached.exists(OFFSET_BEFORE_DEQUEUE))
+      fail("no read before the dequeue");
+    for (int wanted = -1; wanted <= 2; wanted++)
+      if (!reached.exists(wanted))
+        fail($sformatf("no read at offset %0d from the charge", wanted));
+
+    // Each queue register and a counter in the charge's update
+    addresses = {REG_QUEUE_SELECT, REG_QUEUE_BALANCE, REG_COUNTERS + 12'(CNT_SATURATIONS)};
+    names = {"QUEUE_SELECT", "QUEUE_BALANCE", "SATURATIONS"};
+    foreach (addresses[index]) begin
+      merged_near($sformatf("%s read", names[index]), addresses[index], 0, -1, merged);
+      if (!merged)
+        fail($sformatf("no %s read shared the charge's update", names[index]));
+    end
+
+    // A request of another queue made next to the merged update
+    adjacent = 1'b0;
+    for (int delay = 0; delay < 8 && !adjacent; delay++) begin
+      merged_step($sformatf("QUEUE_STATE read beside a request, enqueue %0d cycles on", delay), REG_QUEUE_STATE,
+                  delay / 4, merge_idles, 0, int'(merge_descriptor_delay) - 10 + delay, offset);
+      adjacent = other_beside;
+    end
+    if (!adjacent)
+      fail("no request of another queue entered the FIFO next to a merged read and request");
+
+    // Request FIFO two and one short of its hold level, and at it
+    levels = {REQUEST_HOLD_OFF - 2, REQUEST_HOLD_OFF - 1, REQUEST_HOLD_OFF};
+    foreach (levels[index]) begin
+      merged_near($sformatf("QUEUE_STATE read behind %0d answers", levels[index]), REG_QUEUE_STATE,
+                  levels[index], -1, merged);
+      if (!merged)
+        fail($sformatf("no read behind %0d answers shared the charge's update", levels[index]));
+    end
+
+    // Request FIFO filled as far as the hold lets it
+    merged = 1'b0;
+    for (int idles = 0; idles < 3 && !merged; idles++)
+      merged_burst($sformatf("row of reads behind %0d answers, %0d idle cells", REQUEST_HOLD_OFF, idles),
+                   REQUEST_HOLD_OFF, idles, MERGE_ROW, merged);
+    if (!merged)
+      fail("no read of a row shared the charge's update");
+
+    drain(1000);
+    settle();
+    touched_queues(400, all);
+    check_queues(all, 0, "end of run");
+    check_counters("end of run");
+  endtask
+
   // Top
 
   task automatic start_clocks();
@@ -3743,6 +4180,7 @@
       "paused_listing": return 40000.0;
       "lane_faults": return 120000.0;
       "late_grants": return 200000.0;
+      "merged_reads": return 80000.0;
       "relist_peak": return 900000.0;
       default: return 60000.0;
     endcase
@@ -3766,6 +4204,7 @@
       "lane_limits": run_lane_limits();
       "cache_fill": run_cache_fill();
       "late_grants": run_late_grants();
+      "merged_reads": run_merged_reads();
       "paused_listing": run_paused_listing();
       "lane_faults": run_lane_faults();
       "relist_peak": run_relist_peak();
