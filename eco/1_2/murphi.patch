diff -ruN a/model/murphi/lanes_1_1.sed b/model/murphi/lanes_1_1.sed
--- a/model/murphi/lanes_1_1.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/model/murphi/lanes_1_1.sed	2026-12-26 05:28:24.405547631 +0000
@@ -0,0 +1,3 @@
+# Release 1.1's lane rule in state_pipeline.m: the request of a read merged
+# with a charge stays on lane 0 and gives way to the read answer.
+s/^  MERGED_REQUEST_LANE: 1;$/  MERGED_REQUEST_LANE: 0;/
diff -ruN a/model/murphi/state_pipeline.m b/model/murphi/state_pipeline.m
--- a/model/murphi/state_pipeline.m	2026-12-26 05:27:10.354301814 +0000
+++ b/model/murphi/state_pipeline.m	2026-12-26 06:02:03.230153377 +0000
@@ -14,6 +14,11 @@
   CREDIT_LOW: -1;
   CREDIT_HIGH: 2;
 
+  -- Lane that carries the request of a read merged with a charge from the
+  -- request generator's balance stage on. Release 1.1 leaves it on lane 0,
+  -- where the read answer takes its place and the request is lost.
+  MERGED_REQUEST_LANE: 1;
+
   -- Scenario covers apply to this configuration only. The cache-pressure
   -- configuration has one slot and a mark of one entry, so it issues only into
   -- an empty cache, a charge can't merge and the ready FIFO never fills.
@@ -35,6 +40,9 @@
   fifo_count: 0..FIFO_DEPTH;
   position: 0..SLOTS-1;
   bank_mask: 0..(1 << BANKS) - 1;
+  lane_id: 0..1;
+  word_index: 0..2;
+  word_count: 0..3;
 
   -- state entry and pointer entry of one queue, read and written together
   queue_row: record
@@ -56,7 +64,7 @@
     age: age_t;
   end;
 
-  op_kind: enum { ENQ, DEQ, GRANT, PAUSE, RESUME, SCAN };
+  op_kind: enum { ENQ, DEQ, GRANT, PAUSE, RESUME, SCAN, CFG };
 
   operation: record
     kind: op_kind;
@@ -85,6 +93,25 @@
     entry: entry_id;
   end;
 
+  -- both lanes of the request generator, with the read answer beside lane 0
+  generator_stage: record
+    request: array[lane_id] of boolean;
+    queue: array[lane_id] of queue_id;
+    answer: boolean;
+  end;
+
+  word_kind: enum { REQUEST, ANSWER };
+
+  request_word: record
+    kind: word_kind;
+    queue: queue_id;
+  end;
+
+  word_list: record
+    count: word_count;
+    word: array[word_index] of request_word;
+  end;
+
 var
   -- design
   bank_row: array[queue_id] of queue_row;
@@ -411,6 +438,81 @@
 end;
 
 
+-- Request generator
+
+function same_word(a: request_word; b: request_word): boolean;
+begin
+  if a.kind != b.kind then
+    return false;
+  elsif a.kind = ANSWER then
+    return true;
+  end;
+  return a.queue = b.queue;
+end;
+
+procedure add_word(var words: word_list; kind: word_kind; queue: queue_id);
+begin
+  words.word[words.count].kind := kind;
+  if kind = REQUEST then
+    words.word[words.count].queue := queue;
+  end;
+  words.count := words.count + 1;
+end;
+
+-- The words made in one cycle meet at the balance stage, and nothing else
+-- meets them there, because the three stages delay every word equally and
+-- never stall. So the model takes them straight to the balance stage.
+procedure send_words(made: generator_stage; decided: word_list);
+var
+  balance: generator_stage;
+  written: word_list;
+  matched: boolean;
+begin
+  balance := made;
+
+  -- The answer takes lane 0. A request of the same U stage beside it, from a
+  -- read merged with a charge, moves to lane 1 and overwrites what is there,
+  -- as the RTL's select does.
+  if balance.answer & balance.request[0] then
+    if MERGED_REQUEST_LANE = 1 then
+      balance.request[1] := true;
+      balance.queue[1] := balance.queue[0];
+    end;
+    balance.request[0] := false;
+    undefine balance.queue[0];
+  end;
+
+  -- FIFO write port, lane 0 first
+  undefine written;
+  written.count := 0;
+  if balance.answer then
+    add_word(written, ANSWER, 0);
+  elsif balance.request[0] then
+    add_word(written, REQUEST, balance.queue[0]);
+  end;
+  if balance.request[1] then
+    add_word(written, REQUEST, balance.queue[1]);
+  end;
+
+  matched := written.count = decided.count;
+  for i: word_index do
+    if matched & i < written.count then
+      matched := same_word(written.word[i], decided.word[i]);
+    end;
+  end;
+  assert matched "request FIFO words differ from the words decided at U and C";
+
+  -- the scheduler holds each request sent
+  for i: word_index do
+    if i < written.count then
+      if written.word[i].kind = REQUEST then
+        request_pending[written.word[i].queue] := true;
+      end;
+    end;
+  end;
+end;
+
+
 -- Checks on a queue that a cycle touched
 
 procedure check_queue(queue: queue_id);
@@ -475,10 +577,21 @@
   candidate: boolean;
   queue: queue_id;
   touched: array[queue_id] of boolean;
+  made: generator_stage;
+  decided: word_list;
+  charge_request: boolean;
 begin
   for q: queue_id do
     touched[q] := false;
   end;
+  undefine made;
+  for l: lane_id do
+    made.request[l] := false;
+  end;
+  made.answer := false;
+  undefine decided;
+  decided.count := 0;
+  charge_request := false;
   undefine issued;
   issued.valid := false;
   undefine popped;
@@ -560,8 +673,10 @@
       push_ready(charge.queue);
     end;
     if request then
-      request_pending[charge.queue] := true;
+      made.request[1] := true;
+      made.queue[1] := charge.queue;
     end;
+    charge_request := reference_request;
   end;
 
   -- Update: compute and write the cache entry
@@ -582,6 +697,7 @@
       !SCENARIO_COVERS | (merged & update.op.kind = ENQ & copy.depth = 0);
     cover "pause merged with a charge" !SCENARIO_COVERS | (merged & update.op.kind = PAUSE);
     cover "scan merged with a charge" !SCENARIO_COVERS | (merged & update.op.kind = SCAN);
+    cover "read merged with a charge" !SCENARIO_COVERS | (merged & update.op.kind = CFG);
     if merged then
       apply_merged(row, update.op, charge, room, push, request);
       apply_op(reference[queue], update.op, room, reference_push, reference_request, reference_send);
@@ -650,10 +766,32 @@
       push_ready(queue);
     end;
     if request then
-      request_pending[queue] := true;
+      made.request[0] := true;
+      made.queue[0] := queue;
+    end;
+    made.answer := update.op.kind = CFG;
+
+    -- ghost record, the answer ahead of the request
+    cover "read merged with a charge that makes a request"
+      !SCENARIO_COVERS | (merged & update.op.kind = CFG & reference_request);
+    if update.op.kind = CFG then
+      add_word(decided, ANSWER, queue);
+    end;
+    if reference_request then
+      add_word(decided, REQUEST, queue);
     end;
   end;
 
+  -- A charge alone makes its request on lane 1, after the U stage's words
+  if charge_request then
+    add_word(decided, REQUEST, charge.queue);
+  end;
+  cover "requests of two queues made in one cycle"
+    !SCENARIO_COVERS | (made.request[0] & made.request[1]);
+  cover "read answer made beside a charge's request"
+    !SCENARIO_COVERS | (made.answer & made.request[1]);
+  send_words(made, decided);
+
   -- Charge frees its slot
   if charge.valid then
     slot_free[charge.slot] := true;
@@ -852,6 +990,25 @@
     op.queue := q;
     cycle(true, op, issue_mask(bank_of(q), wide));
   end;
+end;
+
+-- A configuration access works on the QUEUE_SELECT queue, whatever register
+-- it reads, and the environment picks that queue for each read. A read issues
+-- only when a DEQ is at D, so that its U stage meets that DEQ's charge. Its
+-- answer can meet another word only there, and elsewhere the read leaves its
+-- entry as a pause of a paused queue does.
+ruleset q: queue_id; wide: boolean do
+  rule "configuration read"
+    !high_water & (!wide | retire_candidate_outside(true, bank_of(q)))
+    & charge_wait.valid
+  ==>
+  var op: operation;
+  begin
+    undefine op;
+    op.kind := CFG;
+    op.queue := q;
+    cycle(true, op, issue_mask(bank_of(q), wide));
+  end;
 end;
 
 -- A grant dropped on the link (CRC error, lane reset, link FIFO overflow)
