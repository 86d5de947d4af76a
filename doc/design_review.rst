Sedge-IQM design review
=======================

The plan was reviewed before any design work, by working concrete cases
through it, and a second set of cases came later from reading the plan and the
requirements. Each finding below held for the plan as it then stood, and the
specification carries its fix. The last column names the bench run or model
that covers it (runs as in the specification's Verification table).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. The request rule strands queues. With ON 1 and OFF 0, two descriptors, a small grant and one dequeue leave a queue at depth 1 with a negative balance and its request flag still set, so it waits for ever. Idle queues can also gather credit until a 20-bit balance wraps.
     - high
     - Request-outstanding flag per queue, cleared by a grant. After every update a request goes out if the queue is non-empty, its balance is at most zero and none is outstanding. Hysteresis only sizes the request. The balance saturates and counts.
     - ``hazards`` (three descriptors and a small grant), ``workload`` (every descriptor delivered), message model (the stranded state is an error)
   * - R2. Banking on the low queue bits puts one-class traffic on one bank. Writes retire only when no read needs the bank, so the cache fills and a write is lost, or throughput halves. A grant burst to one bank overflows the link FIFO.
     - high
     - Bank = port[1:0] ^ class[1:0]. A high-water mark makes the arbiter leave a slot for a retire. The one-bank rate (half of peak) and the link FIFO depth are stated, and an overflow is dropped and counted.
     - ``one_class`` at 90%, ``limits_link`` (one-bank grant burst, LINK_DROPS), pipeline model (cache at its high-water mark)
   * - R3. A dequeue's charge needs the descriptor, one stage after every other update. A grant to the same queue one cycle after its dequeue writes in the same cycle as the charge, so either the packet is not charged or the grant is lost.
     - high
     - The dequeue applies depth - 1 at its update, and a separate charge merges balance - length and head := next with any same-cycle operation on the queue (three-input add).
     - ``hazards`` (dequeue then grant, enqueue or pause at offsets 0 to 4), pipeline model
   * - R4. A core reset alone in mid-traffic lets link grants take most slots, so initialization stretches to about 39,000 cycles and grants hit rows not yet cleared.
     - high
     - Initialization takes every slot for 2,048 cycles, and the link side drops and counts cells until it ends.
     - ``reset_alone``, ``reset_min`` (INIT_DROPS, no operation before STATUS shows initialization done)
   * - R5. A reset of one side of a lane buffer moves its Gray pointer by several bits in one edge, and the other side can capture a false value. Other lanes' buffers overflow during the relock.
     - high
     - Both-sided buffer reset with a handshake, a flagged-head timeout of 24 cycles, and all buffers drained while any lane is out of lock.
     - ``reset_min`` (each reset released at each cycle of a pointer crossing), ``reset_alone``, ``lanes``
   * - R6. A one-word slip on one lane keeps lock, because the lane counts its own metaframes, so thousands of cells decode with a wrong word.
     - medium
     - The first missed marker marks the lane suspect, which stops decoding and restarts deskew. Every cell carries a CRC that is checked before any operation.
     - ``lanes`` (dropped and inserted word, CRC_ERRORS, DESKEW_RESTARTS)
   * - R7. A single-port ready FIFO at one id per word is fully busy at peak, and 150% busy while the eligible set grows, so the relist scan never runs.
     - medium
     - Two ids per word with two-entry flop stages at each end, so the port is under 50% busy at peak and holds 512 ids.
     - ``workload``, ``limits_link`` (full ready FIFO)
   * - S1. The charge overwrites the head when a queue's last descriptor leaves as a new one arrives, so the new descriptor is lost and a stale slot is sent.
     - high
     - The charge writes the head only when the depth before the pop was above one. An enqueue that finds depth 0 sets head and tail itself, and wins over a same-cycle charge.
     - ``hazards`` (last descriptor leaves as a new one arrives), pipeline model
   * - S2. One lost grant (CRC drop, lane reset, deskew restart or link FIFO overflow) leaves the request flag set, so the queue never asks again and its descriptors stay allocated until reset.
     - high
     - The scan ages outstanding requests and repeats one that is still outstanding a pass later, with the retry bit. The scheduler treats a request as the queue's present need.
     - ``limits_link`` (lost grant, RETRIES), message model (grants can be lost)
   * - S3. An operation that reads its queue in the cycle of that queue's charge updates from the old copy and erases the charge.
     - high
     - The cache is read in U, not at I, and the queue's entry stays pinned from its dequeue to its charge, so a read in U sees the charge of the cycle before.
     - ``hazards`` (enqueue one cycle after the charge), pipeline model
   * - S4. A queue paused, or given a negative grant, while listed still sends when it is popped, and an enqueue between a pop and its charge lists it again on a stale balance.
     - high
     - The dequeue checks eligibility again at its update and unlists the queue if it fails. The listed flag stays set from a pop to its charge.
     - ``hazards`` (pause and negative grant to a listed queue)
   * - S5. With one grant per descriptor, grants need a third slot per pair and throughput falls to 67% of peak. A bench that hands out large grants hides this.
     - high
     - A minimum request of 12,000 bytes (eight 1,500-byte packets) whatever the backlog. The bench's scheduler grants only what was requested, through the link.
     - ``workload`` (throughput figure with request-sized grants)
   * - S6. The relist scan gets no slot at peak load, so queues left unlisted while the ready FIFO was full can starve.
     - medium
     - One odd slot in 64 is reserved for the scan while the ready FIFO has room.
     - ``limits_link`` (600 eligible queues with ``deq_ready`` low, then traffic at 80% of peak; full peak is not run, since a scan pass then takes about 524,000 cycles)

High-water mark of one spare entry and parallel tag compare
-----------------------------------------------------------

This change moves the high-water mark to one spare entry, compares every issue
candidate with the cache tags, the queue in U and the queue at D before the
grant, and stores each entry's bank as a one-hot code. It was reviewed against
the specification's sections Stages, Cache and bypass, Issue arbiter and RTL
freeze, with the RTL of ``iqm_state_pipe`` and the pipeline model as they
stand. The cache now has 17 entries, so the mark is 16.

We found no failing case in the pipeline's rules or in the RTL. The one fault
below was in the specification's figures, and the specification now gives
them for 17 entries.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1. Three places still give the figures of 20 entries. The Verification table asks cache_fill for a ring of 18 queues of bank 0, "one fewer than the mark", with no grant dropped, and the text after it says that 18 cached queues must never cost a slot. With a mark of 16 at most 16 queues are cached at the start of a cycle, so a ring of 18 can never be held. The bench cycles over 15 and 17 queues. The cache probe paragraph gives its message and results for 20 entries, and Cache and bypass counts five candidates by 20 tags, where 17 entries need 85 compares.
     - low
     - The figures restated for 17 entries (rings of 15 and 17 queues, the probe's message and results at 17 entries, 85 tag compares), done.
     - ``cache_fill`` (rings of ``HIGH_WATER - 1`` and ``HIGH_WATER + 1`` queues)

These cases were worked cycle by cycle through the specification and the RTL,
with no fault found.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What was checked
   * - Allocation at the mark
     - 15 valid entries at the start of cycle t and one-bank traffic, so that nothing retires while operations issue. The operation in U allocates and the mark is set at the end of t. In t + 1 the slot and the mask are empty, the operation issued in t takes the 17th entry, and the oldest unpinned entry retires, since at most two are pinned (the DEQs at D and C). In t + 2 another retires and the mark clears. No allocation finds the cache full, and the count at the start of a cycle never passes 16.
   * - No spare entry
     - With a mark of 17, 16 valid entries at the start of t leave the mark clear and the allocation in t fills the cache. Unless an entry retired in t, which the mask can prevent, the operation issued in t finds no free entry in t + 1. One spare entry is the least that works.
   * - Mark set in the cycle of a retirement
     - The mark register is loaded from the count after the cycle's allocation and retirement, so an allocation at 15 with a retirement leaves the mark clear, and one at 16 with a retirement keeps it set. The arbiter never acts on a stale count.
   * - Configuration access after a QUEUE_SELECT write
     - The write issues in t - 1 and is in U in t, and the register takes the value at the end of t. A configuration read at the link head in t uses the written queue for its tag compare, its U compare, its bank row and the link bank of the mask. If the read loses the slot in t, it uses the register in t + 1, which then holds the same queue.
   * - Charge merge with the parallel compare
     - DEQ of q at I in cycle 0, charge at C in cycle 3. A GRANT of q issued in 2 is marked merged by its own compare with the queue at D, so U in 3 applies the grant and then the charge in one write. A GRANT issued in 1 takes the bypass from U, and one issued in 3 hits the pinned entry and reads it in U after the charge. A candidate on q that is not granted drops its merged flag with its other results.
   * - Retirement against the bank read
     - In every branch of the arbiter the mask holds the bank of the operation that issues, so a retirement never meets a read on one bank. The stored bank code equals the decode of the tag at every write.
   * - Retirement of an entry whose queue is a candidate that is not granted
     - Odd cycle, a DEQ on bank 0 issues and the link head on bank 1, not urgent, is outside the mask. Its entry retires, and its hit is dropped with the grant. In the next cycle the link head misses and reads the row written at the end of the cycle before. The granted candidate's own entry can't retire, because its bank is masked.
   * - Slot with no issue
     - The grant is empty, so U loads no entry select, no bank source and no merge, no bank is read, and no entry is held back from retirement. The scan candidate's hit and bypass flags reach U, but nothing uses them without a valid operation.
   * - A queue popped again before its charge
     - This is kept out by the listed rule, not by the cache. If the ready FIFO presented such a queue, the first charge would unpin the shared entry, which could then retire in the cycle of the second charge and lose it.

Besides these cases we ran a random-stimulus simulation of ``iqm_state_pipe``
alone (Verilator), which is not kept in the repository. It models the ready
FIFO, the heads of the link-operation FIFO and the enqueue unit, and the
QUEUE_SELECT register. It checks every U copy against a reference of each
queue's entries, the bank row of every uncached queue, the count and the mark,
duplicate tags, the bank codes and retirement against the bank read. Every run
also compares the ports with the module as it was before the change. 40 runs
of 300,000 cycles over 2 to 100 queues, on one bank or on all four, passed at
8, 17 and 32 entries against the old module with its mark moved to one spare
entry. At 17 entries they also gave the same outputs as the old module at 20
entries with its mark of 16. The one-bank runs held the cache at its mark in
a quarter to a third of their cycles. Mutants with no spare entry, with the mark
loaded from the count before the cycle, without the retirement mask, without
the bypass in the compare, with a wrong bank code, and with the configuration
queue taken from the register alone each failed it. A run whose ready FIFO
head was random lost a charge in the way the last case above describes.

Not checked: the timing of the parallel compare and the trial synthesis cell
counts (no synthesis or timing run was made for this review), the pipeline
model and the bench (read, not run), initialization and resets in mid-traffic
(the simulation starts once, after initialization), and whether the inputs of
the retirement mask from other units come straight from flops.
