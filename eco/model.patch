--- a/model/iqm_model.py	2026-12-25 10:42:44.631433091 +0000
+++ b/model/iqm_model.py	2026-12-25 12:06:00.042476329 +0000
@@ -248,7 +248,7 @@
 COUNTER_BASE = 0x100
 COUNTERS = ("CRC_ERRORS", "BAD_CELLS", "LINK_DROPS", "INIT_DROPS",
             "DESKEW_RESTARTS", "LOCK_LOSSES", "SATURATIONS", "RETRIES",
-            "LISTING_DEFERRED", "PARITY_ERRORS")
+            "LISTING_DEFERRED", "PARITY_ERRORS", "LATE_GRANTS")
 COUNTER_ADDRESS = {name: COUNTER_BASE + index for index, name in enumerate(COUNTERS)}
 
 THRESHOLD_RESET = 0x0001_0004
@@ -800,6 +800,10 @@
             self._link(state, operation)
             decide = True
         elif kind == GRANT:
+            # Late grant. The block counts it one cycle after its U stage, and
+            # reads and writes in link order see the same count.
+            if not state.request_outstanding:
+                self._count("LATE_GRANTS")
             credit += operation.credit
             balance_changed = True
             state.request_outstanding = False
--- a/model/test_model.py	2026-12-25 10:42:44.632630053 +0000
+++ b/model/test_model.py	2026-12-25 12:06:00.043147458 +0000
@@ -581,6 +581,164 @@
     assert states == [False, False, False, True, True, True, True, True, False, False]
 
 
+# Late grants
+
+LATE_GRANTS = COUNTER_ADDRESS["LATE_GRANTS"]
+
+
+def late_grants(model):
+    return model.counter("LATE_GRANTS")
+
+
+def test_late_grants_address():
+    assert LATE_GRANTS == 0x10A
+
+
+def test_grant_to_a_queue_that_never_requested(model):
+    model.grant(QUEUE, 5000)
+    assert late_grants(model) == 1
+    model.grant(QUEUE, 5000)
+    assert late_grants(model) == 2
+    assert model.queues[QUEUE].balance == 10000 and not model.requests
+
+
+def test_second_of_two_grants_after_a_request_is_late(model):
+    model.enqueue(descriptor(QUEUE))
+    assert [word["size"] for word in requests_of(model)] == [12000]
+    model.grant(QUEUE, 12000)
+    assert late_grants(model) == 0
+    model.grant(QUEUE, 3000)
+    assert late_grants(model) == 1
+    assert model.dequeue() == descriptor(QUEUE)
+    assert model.queues[QUEUE].balance == 15000 - 1500
+
+
+@pytest.mark.parametrize("first", [-500, 0, 300])
+def test_grant_that_leaves_a_deficit_asks_again(model, first):
+    model.grant(QUEUE, -1000)
+    model.enqueue(descriptor(QUEUE))
+    requests_of(model)
+    assert late_grants(model) == 1
+
+    # The first grant finds the request and makes a new one at once, so the
+    # second is not late
+    model.grant(QUEUE, first)
+    assert [word["size"] for word in requests_of(model)] == [1000 - first + 12000]
+    assert model.queues[QUEUE].request_outstanding
+    model.grant(QUEUE, 20000)
+    assert late_grants(model) == 1
+
+
+def test_grants_after_a_retry(model):
+    answered, short = queue_id(700, 5), queue_id(701, 5)
+    for queue in (answered, short):
+        model.enqueue(descriptor(queue))
+    requests_of(model)
+    model.scan_pass()
+    model.scan_pass()
+    words = requests_of(model)
+    assert [(word["queue"], word["retry"]) for word in words] == [(answered, 1), (short, 1)]
+
+    # The first grant after the retry is not late, the second one is
+    model.grant(answered, 12000)
+    assert late_grants(model) == 0
+    model.grant(answered, 12000)
+    assert late_grants(model) == 1
+
+    # A first grant that leaves a deficit asks again, and the second is not late
+    model.grant(short, -200)
+    assert [word["size"] for word in requests_of(model)] == [12200]
+    model.grant(short, 12200)
+    assert late_grants(model) == 1
+
+
+@pytest.mark.parametrize("requested", [False, True])
+def test_grant_merged_with_a_charge(model, requested):
+    model.grant(QUEUE, 2000)
+    model.enqueue(descriptor(QUEUE, 1500, 1))
+    model.enqueue(descriptor(QUEUE, 1500, 2))
+    flight = model.start_dequeue()
+    if requested:
+        model.grant(QUEUE, -2500)
+        assert model.queues[QUEUE].request_outstanding
+    before = late_grants(model)
+    assert model.charge(flight, Operation(GRANT, QUEUE, credit=3000)) == descriptor(QUEUE, 1500, 1)
+    assert late_grants(model) == before + (not requested)
+
+
+@pytest.mark.parametrize("order", ["before", "merged", "after"])
+def test_unasked_grant_around_a_charge_that_requests(model, order):
+    # 100 bytes of balance and two descriptors: the charge of the first
+    # leaves a deficit and requests, unless the grant came first
+    model.grant(QUEUE, 100)
+    model.enqueue(descriptor(QUEUE, 1500, 1))
+    model.enqueue(descriptor(QUEUE, 1500, 2))
+    flight = model.start_dequeue()
+    grant = Operation(GRANT, QUEUE, credit=5000)
+    if order == "before":
+        model.apply(grant)
+        model.charge(flight)
+    elif order == "merged":
+        model.charge(flight, grant)
+    else:
+        model.charge(flight)
+        model.apply(grant)
+    assert late_grants(model) == 1 + (order != "after")
+    assert model.queues[QUEUE].balance == 100 + 5000 - 1500
+
+
+def test_grants_dropped_at_the_link_are_not_late(model):
+    model.core_reset()
+    assert model.receive_cell(grant_cell(QUEUE, 100)) is None
+    model.finish_initialization()
+    assert model.receive_cell(grant_cell(QUEUE, 100) ^ 1 << 50) is None
+    for _ in range(LINK_FIFO_DEPTH + 1):
+        model.receive_cell(grant_cell(QUEUE, 100))
+    while model.issue_link_operation():
+        pass
+    assert model.counter("INIT_DROPS") == 1 and model.counter("CRC_ERRORS") == 1
+    assert model.counter("LINK_DROPS") == 1
+    assert late_grants(model) == LINK_FIFO_DEPTH
+
+
+def test_late_grants_saturate(model):
+    for _ in range(COUNTER_MAX - 1):
+        model.grant(QUEUE, 0)
+    assert model.register_value(LATE_GRANTS) == COUNTER_MAX - 1
+    model.grant(QUEUE, 0)
+    assert model.register_value(LATE_GRANTS) == COUNTER_MAX
+    model.grant(QUEUE, 0)
+    assert model.register_value(LATE_GRANTS) == COUNTER_MAX
+    model.write_register(LATE_GRANTS, 0)
+    model.grant(QUEUE, 0)
+    assert model.register_value(LATE_GRANTS) == 1
+
+
+def test_late_grant_clear_in_its_counting_cycle(model):
+    # The event of a grant in U at t is counted at the end of t + 1, where a
+    # write in U at t + 1 clears the counter and wins
+    registers = Registers()
+    for _ in range(3):
+        registers.count("LATE_GRANTS")
+    registers.write(LATE_GRANTS, 0, concurrent_events=["LATE_GRANTS"])
+    assert registers.read(LATE_GRANTS) == 0
+    registers.count("LATE_GRANTS")
+    assert registers.read(LATE_GRANTS) == 1
+
+    # In link order a write clears every grant before it and none after it,
+    # and a read counts every grant before it
+    model.grant(QUEUE, 100)
+    model.write_register(LATE_GRANTS, 0x1234)
+    model.read_register(LATE_GRANTS, tag=1)
+    model.grant(QUEUE, 100)
+    model.read_register(LATE_GRANTS, tag=2)
+    model.write_register(LATE_GRANTS, 0)
+    model.grant(QUEUE, 100)
+    model.read_register(LATE_GRANTS, tag=3)
+    words = requests_of(model)
+    assert [(word["tag"], word["data"]) for word in words] == [(1, 0), (2, 1), (3, 1)]
+
+
 # Random operations
 
 def check_queue(model, queue, pending):
