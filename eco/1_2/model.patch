diff -ruN -x tb -x rtl -x design.json a/model/iqm_model.py b/model/iqm_model.py
--- a/model/iqm_model.py	2026-12-26 05:25:32.784618716 +0000
+++ b/model/iqm_model.py	2026-12-26 05:49:14.717716157 +0000
@@ -622,9 +622,18 @@
         return flight
 
     def charge(self, flight, operation=None):
-        """Charge of a dequeued descriptor, merged with a same-cycle operation on its queue."""
+        """Charge of a dequeued descriptor, merged with a same-cycle operation on its queue.
+
+        A configuration read works on the QUEUE_SELECT queue, so it merges
+        with that queue's charge.
+        """
         if self.in_flight.get(flight.queue) is not flight:
             raise ValueError("no such descriptor in flight")
+        read = None
+        if operation is not None and operation.kind == CONFIG_READ:
+            if self.registers.queue_select != flight.queue:
+                raise ValueError("a read merges only with a charge of the QUEUE_SELECT queue")
+            read, operation = operation, None
         if operation is not None:
             if operation.queue != flight.queue or operation.kind not in MERGEABLE:
                 raise ValueError("only ENQ, GRANT, PAUSE, RESUME or SCAN of the same queue merge")
@@ -642,8 +651,14 @@
         if not parity_good:
             self._count("PARITY_ERRORS")
         descriptor = descriptor_from_words(flight.queue, self.lower[flight.slot], self.upper[flight.slot])
+        answer_place = len(self.requests)
         self._update(flight.queue, operation, charge=(flight, descriptor_length(descriptor), next_slot))
 
+        # Release 1.2: the answer sees the charge and leaves ahead of the
+        # charge's request. Releases 1.0 and 1.1 lose that request word.
+        if read is not None:
+            self.requests.insert(answer_place, read_data_word(read.tag, self.register_value(read.address)))
+
         self.slot_free[flight.slot] = True
         self.free_slots.append(flight.slot)
         self.delivered.append(descriptor)
diff -ruN -x tb -x rtl -x design.json a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 05:25:32.785119726 +0000
+++ b/model/test_model.py	2026-12-26 05:49:34.560702540 +0000
@@ -4,10 +4,10 @@
 import pytest
 
 from iqm_model import (
-    BALANCE_MAX, BALANCE_MIN, BANK_ROWS, BANKS, COUNTER_ADDRESS, COUNTER_MAX, ENQ, GRANT,
+    BALANCE_MAX, BALANCE_MIN, BANK_ROWS, BANKS, CONFIG_READ, COUNTER_ADDRESS, COUNTER_MAX, ENQ, GRANT,
     LINK_FIFO_DEPTH, PAUSE, PAYLOAD_WORDS, QUEUE_BALANCE, QUEUE_SELECT, QUEUE_STATE,
     QUEUES, READ_DATA_KIND, READY_FIFO_DEPTH, REQ_SIZE, REQ_THRESHOLD, REQUEST_BYTES_MAX,
-    REQUEST_FIFO_DEPTH, REQUEST_KIND, RESUME, SCAN, SIZE_RESET, SLOTS, STATUS,
+    REQUEST_FIFO_DEPTH, REQUEST_FIFO_HOLD_OFF, REQUEST_KIND, RESUME, SCAN, SIZE_RESET, SLOTS, STATUS,
     THRESHOLD_RESET, CellError, LaneReceiver, Operation, QueueManager, QueueState,
     Registers, cell_crc, cell_from_lane_words, crc16, decode_cell, descriptor_from_words,
     descriptor_queue, flow_cell, grant_cell, idle_cell, lane_words, lower_word,
@@ -739,6 +739,105 @@
     assert [(word["tag"], word["data"]) for word in words] == [(1, 0), (2, 1), (3, 1)]
 
 
+# Reads merged with a charge (release 1.2)
+
+OTHER = queue_id(38, 2)
+SATURATIONS = COUNTER_ADDRESS["SATURATIONS"]
+
+
+def selected_in_flight(model, credit=100):
+    # 100 bytes and two descriptors: the charge of the first leaves 900
+    # bytes owed with one queued, so it requests 12,900 bytes
+    model.grant(QUEUE, credit)
+    model.enqueue(descriptor(QUEUE, 1000, 1))
+    model.enqueue(descriptor(QUEUE, 500, 2))
+    model.write_register(QUEUE_SELECT, QUEUE)
+    requests_of(model)
+    return model.start_dequeue()
+
+
+def read(address, tag):
+    return Operation(CONFIG_READ, address=address, tag=tag)
+
+
+def words_of(model):
+    return [(word["kind"], word.get("tag", word.get("queue")), word.get("data", word.get("size")))
+            for word in requests_of(model)]
+
+
+@pytest.mark.parametrize("address, data", [
+    (QUEUE_BALANCE, -900 & 0xFFFFFFFF),
+    (QUEUE_STATE, 1 | 1 << 18),
+    (QUEUE_SELECT, QUEUE),
+    (SATURATIONS, 0),
+])
+def test_read_merged_with_a_charge_sends_answer_then_request(model, address, data):
+    flight = selected_in_flight(model)
+    assert model.charge(flight, read(address, 5)) == descriptor(QUEUE, 1000, 1)
+    assert words_of(model) == [(READ_DATA_KIND, 5, data), (REQUEST_KIND, QUEUE, 12900)]
+    assert model.queues[QUEUE].request_outstanding
+
+
+@pytest.mark.parametrize("order", ["before", "merged", "after"])
+def test_read_around_a_charge_keeps_the_order_of_updates(model, order):
+    flight = selected_in_flight(model)
+    if order == "before":
+        model.read_register(QUEUE_BALANCE, tag=9)
+        model.charge(flight)
+    elif order == "merged":
+        model.charge(flight, read(QUEUE_BALANCE, 9))
+    else:
+        model.charge(flight)
+        model.read_register(QUEUE_BALANCE, tag=9)
+    answer = (READ_DATA_KIND, 9, (100 if order == "before" else -900) & 0xFFFFFFFF)
+    request = (REQUEST_KIND, QUEUE, 12900)
+    assert words_of(model) == ([request, answer] if order == "after" else [answer, request])
+
+
+def test_read_merged_with_a_charge_that_asks_nothing(model):
+    flight = selected_in_flight(model, credit=5000)
+    model.charge(flight, read(QUEUE_STATE, 3))
+    assert words_of(model) == [(READ_DATA_KIND, 3, 1 | 1 << 16)]
+
+
+def test_read_merges_only_with_the_selected_queue(model):
+    flight = selected_in_flight(model)
+    model.write_register(QUEUE_SELECT, OTHER)
+    with pytest.raises(ValueError):
+        model.charge(flight, read(QUEUE_STATE, 3))
+
+
+def test_merged_read_between_requests_of_another_queue(model):
+    flight = selected_in_flight(model)
+    model.enqueue(descriptor(OTHER, 700, 3))
+    model.charge(flight, read(QUEUE_STATE, 4))
+    model.enqueue(descriptor(OTHER, 700, 4))
+    model.grant(OTHER, -100)
+    assert words_of(model) == [(REQUEST_KIND, OTHER, 12000), (READ_DATA_KIND, 4, 1 | 1 << 18),
+                               (REQUEST_KIND, QUEUE, 12900), (REQUEST_KIND, OTHER, 12100)]
+
+
+def test_merged_counter_read_counts_its_own_saturation(model):
+    # The negative grant asks for the deficit itself, so the charge that
+    # saturates asks nothing more
+    flight = selected_in_flight(model)
+    model.grant(QUEUE, BALANCE_MIN)
+    model.charge(flight, read(SATURATIONS, 6))
+    assert model.queues[QUEUE].balance == BALANCE_MIN
+    assert words_of(model) == [(REQUEST_KIND, QUEUE, -(100 + BALANCE_MIN) + 12000), (READ_DATA_KIND, 6, 1)]
+
+
+@pytest.mark.parametrize("held, allowed", [(REQUEST_FIFO_HOLD_OFF - 2, True), (REQUEST_FIFO_HOLD_OFF - 1, False)])
+def test_merged_words_take_two_request_fifo_entries(model, held, allowed):
+    flight = selected_in_flight(model)
+    for tag in range(held):
+        model.read_register(STATUS, tag=tag)
+    assert model.issue_allowed()
+    model.charge(flight, read(QUEUE_STATE, 100))
+    assert len(model.requests) == held + 2
+    assert model.issue_allowed() == allowed
+
+
 # Random operations
 
 def check_queue(model, queue, pending):
