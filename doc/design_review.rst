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
     - One odd slot in 64 is reserved for the scan. Releases 1.0 to 1.2 give it only while the ready FIFO has room, which at full load it seldom has, so a queue can still wait three passes there. Release 1.3 gives it whatever ordinary listings leave in the FIFO (R1 to R3 below).
     - ``limits_link`` (600 eligible queues with ``deq_ready`` low, then traffic at 80% of peak), and at full peak ``make r13-bench-relist``, which fails on release 1.2 (``make r13-bench-relist-bad``)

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

LATE_GRANTS counter (release 1.1)
---------------------------------

This change adds the LATE_GRANTS counter at 0x10A. The plan takes the event
from ``iqm_credit`` (a GRANT whose request-outstanding flag is clear), registers
it once in ``iqm_state_pipe`` as ``late_grant`` and counts it in ``iqm_config``
as counter 10. We reviewed it against the requirements and the specification's
Queue state, Operations, Stages, Cache and bypass, Issue arbiter, Scan, Late
grants, Requests and Releases sections. We also checked the interface
document's grant and request rule, its register table and QUEUE_* paragraph,
and "Where requests meet". The release 1.0 RTL of ``iqm_credit``,
``iqm_state_pipe``, ``iqm_config``, ``iqm_request_gen``, ``sedge_iqm`` and the
decode and FIFO of ``iqm_link_rx`` was read against them.

The planned event and its single register count every case below correctly.
Two faults were found, and one rule needs clearer wording. L1 is a release
1.0 fault in the read path, which the LATE_GRANTS reads make more frequent.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1. A configuration read whose U stage merges with the charge of the QUEUE_SELECT queue loses that charge's request word. A configuration access works on the QUEUE_SELECT queue, so it merges with that queue's charge, and the merged update makes the charge's request at U on the U stage's request lane. The read answer is made at the same U and reaches the balance stage of ``iqm_request_gen`` in the same cycle on the same lane, where it takes the only slot. The queue's flag is then set with no request sent, so it waits one to two scan passes for the retry. The hazards run reads next to a charge of a queue that is not QUEUE_SELECT, so the charge there is alone and its request goes on its own lane.
     - medium
     - Specification, under Requests: "When a configuration access merges with a charge, the charge's request is made on the charge's own lane, so it and the read answer enter the request FIFO in the same cycle, the answer first." This needs an RTL change in ``iqm_state_pipe``, which the Releases section must then name, or else the loss must be listed as a limitation of both releases. Outcome: listed as a known fault of both releases under Requests in the specification, and not fixed in release 1.1, which changes only the counter.
     - Nothing in the bench yet. A hazards case with QUEUE_SELECT set to the dequeued queue and a read at offsets 0 to 4 around its charge is needed. The review harness below shows it.
   * - L2. The interface document does not say what the count is when a grant to a queue with no request outstanding meets an enqueue, charge, resume or scan visit of the same queue that makes a request. The block chooses that order, so the count depends on it. Take a queue with 100 bytes, two descriptors, one of them dequeued (charge of more than 100 bytes due), and an unasked grant of 5,000 bytes. If the grant's U stage comes one slot before the charge, or merges with it, the grant finds the flag clear and is counted, and the charge sends no request. If the grant comes two or more slots after the charge, the charge has sent a request and set the flag, so the grant is not counted.
     - medium
     - Interface document, a row in "Where requests meet". Requests: "Grant to a queue with no request outstanding, and an enqueue, charge, resume or scan visit of that queue that makes a request". Outcome: "The order is free. If the grant is applied first, it is counted in LATE_GRANTS, and the other update makes its request only if the queue still needs one. If the other update is applied first, its request is sent and the grant is not counted. A grant is counted exactly when no request of its queue was made since the queue's previous grant was applied, including a request made by that grant's own update." The specification's Late grants section should give the charge example as above. Outcome: the row and the example are in both documents.
     - Review harness (grant placed 0 to 13 cycles after the enqueues: counted at the two placements before or at the charge, not counted after it). The bench must accept both outcomes, or take the order from the request words.
   * - L3. The interface paragraph after the register table says that a read of LATE_GRANTS "counts every grant cell that came before the read cell", but it counts only the late ones. Neither document says whether a negative grant or a grant of zero credit counts. The plan counts every GRANT whose flag is clear, whatever its credit.
     - low
     - Interface document: "From release 1.1, a read of LATE_GRANTS counts every late grant among the cells before the read cell, and a write to it clears the count of every cell before the write and none after it. Every grant counts, whatever the sign or size of its credit, a negative grant that takes back credit included." Outcome: the interface document has this wording.
     - Review harness (negative and zero grants in the random phases). The bench must send negative and zero grants to a queue with no request outstanding.

We worked these cases cycle by cycle through the specification and the RTL.
The last column names what ran them. "Review harness" is a Verilator
simulation written for this review and not kept in the repository. It joins
``iqm_state_pipe`` with 17 entries, ``iqm_config`` and ``iqm_request_gen`` with
the planned change applied to copies of them. The link-operation FIFO, the
enqueue head, the ready FIFO and the descriptor store are stubs. Its reference
rebuilds each queue's flag from the U-stage grant and the request strobes
alone, not from the cache data path, and checks every LATE_GRANTS answer
against the count of late grants in U order since the last write.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome
     - Covered by
   * - Two grants to one queue in consecutive slots, the first answering a request
     - The second takes the previous U result through the bypass, finds the flag clear and is counted. The pair counts one.
     - Review harness (directed after a retry, and 61 to 73 such pairs in each random run). A mutant that took the flag from the entry before the previous update failed it.
   * - The same, when the first grant leaves the balance at or below zero with a descriptor queued
     - The first grant's update sends a request and sets the flag again, so the second is not counted and the pair counts none.
     - Review harness (directed, a grant of -100 bytes after a retry)
   * - Grant after a cache hit, and grant after a bank read
     - The flag comes from the cache entry or the bank row that U uses for the update.
     - Review harness (about 17,000 late grants from the cache and 67,000 from the banks in each run, with the cache retiring under a wide spread of queues)
   * - Charge merged into the grant's U stage
     - The flag is read before the operation and the charge, and the grant is counted when it is clear. A request made by the merged charge sets the flag for the next grant.
     - Review harness (about 1,350 merged late grants in each run)
   * - Charge alone at C, then a grant to the queue in a later slot
     - The charge writes the cache entry at the end of its cycle, and U reads the entry after it, so a request made by the charge keeps the grant from being counted. See L2 for the order.
     - Review harness (grant placements 2 to 13 cycles after the enqueues)
   * - Retry by the scan before the grant, and the grant before the scan
     - A retry keeps the flag set, so the first grant after it is not counted, and a second grant through the bypass is. If the grant comes first, the scan finds the flag clear and sends no retry.
     - Review harness (retry then one grant, and retry then two). The grant before the scan was read in the RTL, not run.
   * - Grants during initialization, and grants dropped at the link
     - ``iqm_link_rx`` pushes an operation only when ``init_done`` is set, the same flag that lets the arbiter issue. A grant dropped for its CRC, a full FIFO or initialization never reaches U.
     - RTL read, not run (the harness has no link receive)
   * - Slot that issues nothing
     - U loads the scan candidate's results, but ``update_grant`` is low, so no event is made.
     - RTL read
   * - Read of LATE_GRANTS in the slot after a grant, and two slots after
     - A grant in U at t pulses ``late_grant`` in t + 1 and is counted at the end of t + 1. A read in U at t + 1 selects its data in t + 2 and sees the grant. The single register has no slack: a second stage makes the read in t + 1 miss it.
     - Review harness (in each run about 16,000 reads or writes of LATE_GRANTS one slot after a grant and 11,500 two slots after). A mutant with the event registered twice failed it.
   * - Clearing write in the slot after a grant, and a grant in the slot after a write
     - A write in U at t + 1 clears at the end of t + 1 and wins over the pulse of the grant at t, as link order asks. A grant right after a write is counted at the end of t + 2, after the clear.
     - Review harness (directed, and random writes)
   * - Counter at 65,535, with a clear in the cycle that counts an event
     - 65,540 unasked grants leave it at 65,535. A grant followed by a clearing write in the next slot then reads zero.
     - Review harness (directed)
   * - Core reset in mid-count
     - The counter and the ``late_grant`` flop clear in reset, as RETRIES does, and no grant issues until initialization ends.
     - Review harness (one core reset in a random run, counter zero after it). A pulse pending at the reset was read in the RTL, not run.
   * - Read of LATE_GRANTS merged with a charge of the QUEUE_SELECT queue
     - The count is right, but the charge's request word is lost (L1).
     - Review harness (37 lost words in nine runs without the reset. In each of them the words made less the words sent equalled the number of these merges.)

Nine random runs of about 470,000 cycles each (seeds 1 to 9) passed every
LATE_GRANTS check, with about 43,000 reads each. Each run had about 197,000
grants and 156,000 late ones. Most of them came from the directed run of
65,540 grants to one queue through the bypass. Both mutants failed on seed 1,
one with 775 wrong reads and the other with 14,558. The same nine seeds were
run again without the core reset and with a 200-cycle drain at the end, to
count request words against the words sent, and they also passed every
LATE_GRANTS check.

Not checked: the bench, the Python reference model and the two Murphi models
were read, not run, and none of them yet has the counter. The protocol models
leave out configuration operations, so they cannot show L1. The harness stubs
link receive, lanes, the descriptor store and the ready FIFO. It does not
follow the valid/ready rule at the enqueue head. No synthesis, timing or gate
simulation of the event path was made. The integration notes and the
engineering change flow for release 1.1 were not read.

Request lane rule (release 1.2)
-------------------------------

Release 1.2 fixes L1. When a configuration read merges in U with a charge of
the QUEUE_SELECT queue that makes a request, ``iqm_request_gen`` moves that
request from lane 0 to lane 1 at the balance stage, in the cycle in which the
read answer takes lane 0, and both enter the request FIFO in that cycle, the
answer first. We reviewed the rule against the requirements, the
specification's Stages, Cache and bypass, Issue arbiter, Scan, Late grants,
Requests and Releases sections with the new "Where requests meet (release
1.2)", and the interface document's section on credit requests and read data
and its "Where requests meet" table. The release 1.1 RTL of
``iqm_state_pipe``, ``iqm_credit``, ``iqm_config`` and ``iqm_request_gen``
was read against them.

The RTL of release 1.2 makes the move a stage earlier than the rule that we
reviewed, at the sizing stage, steered by the read flag of ``iqm_config``
(the answer's valid flag a cycle early) and lane 0's input-stage valid flag,
so that the engineering change does not copy the sizing logic. The words,
their order and the cycle in which they enter the FIFO are those of the rule
below. Our harnesses ran the balance-stage form, and the sizing-stage form
was checked by the bench and the Murphi model (Sedge-IQM specification,
Verification, and Sedge-IQM protocol models).

The rule holds. The answer's valid flag and lane 0's sizing-stage valid flag
are set together exactly when the read's own U stage made a request, since
both come from that U stage two flops later. Lane 1 is then empty, because
``iqm_state_pipe`` makes a lane 1 request only for a charge that is not
merged, and a cycle has one charge. So no third word ever enters the FIFO.
We recomputed the hold bound. The hold rises at the end of cycle k when the
count passes 8, and nothing issues after k. Every operation issued in k - 5
to k makes at most one word still on its way, a DEQ at its charge (issue + 6)
and any other operation at U (issue + 4). A merged read and charge are two
operations, and the moved request is written in the same cycle as the charge
alone would have been. So at most six words follow a count of 9. A count that
reaches 10 in one cycle wrote the U word of the operation issued in k - 4,
which then has nothing left on its way, so at most five follow it. The FIFO
never holds more than 15 entries, as before. The faults below are in the
documents, not in the rule.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - L4. The first new row of the interface document's "Where requests meet" table names a read "of a queue register or a counter". Every configuration access issues on the QUEUE_SELECT queue and merges with its charge, whatever the address. With the 1.1 request generator, one harness run (seed 3) lost 139 request words, one for each merged read whose charge made a request, and 13 of those reads were of QUEUE_SELECT and 23 of REQ_SIZE. A bench written from the row would leave these reads out, and the row understates the known fault of releases 1.0 and 1.1.
     - low
     - Interface document, the first cell of the row: "Configuration read of any register (STATUS, the class registers, QUEUE_SELECT, the queue registers or a counter) whose update meets the charge of a descriptor of the QUEUE_SELECT queue, when that charge makes a request".
     - Review harness (full), for release 1.1 and 1.2. In release 1.2, 72 of the 710 merged reads with a request read QUEUE_SELECT and 99 a class register, and none lost a word.
   * - L5. The second new row asks for "a request of another queue made in the same cycle" as the merged read and charge. No such request can exist. In the read's U cycle the U stage and the C stage both belong to the merged update, and the row's own outcome then says that the other request comes from an earlier or later cycle. A verifier cannot build the case the row names, and may read "all three words" as three words entering the FIFO in one cycle.
     - low
     - Interface document, the row replaced by: "The same read and charge, and requests of other queues made in the cycles around it" with the outcome "No other request can be made in the read's U cycle, because its U stage and its C stage both belong to the merged update. In release 1.2 the answer and the request are the only words of that cycle, and requests made in earlier cycles leave before them and those made in later cycles after them. Releases 1.0 and 1.1 lose the merged charge's request word as above."
     - Review harness (abstract, a lane 1 word in the cycle before or after the pair in about 116,000 cases). The check for a third word never fired on legal inputs.
   * - L6. No bench run exercises the rule. The specification says that no run of the bench places a read beside a charge of the selected queue, and the Verification table's hazards run places its read beside a charge of another queue. So the 1.1 request generator, with the rule removed, would pass every run that the table names, and a mutant of the steer would survive.
     - medium
     - Specification, Verification table, hazards: "in release 1.2 also reads of a queue register, a counter and a class register with QUEUE_SELECT set to the dequeued queue, at offsets 0 to 4 around its charge, where the charge makes a request, once with ``creq_ready`` high and once with the request FIFO above its hold threshold. Every word is sent once, and the request word follows the answer." The sentence under Requests that no run places such a read then names this case for release 1.2.
     - The bench's merged_reads run (release 1.2, under Verification in the specification), which fails on release 1.1's RTL (``make eco12-bench-bad``). Both review harnesses also fail with the 1.1 request generator, and the abstract harness with two mutants of the steer.

We worked these cases cycle by cycle through the specification and the RTL.
"Review harness" means two Verilator simulations written for this review and
not kept in the repository, each with a copy of the 1.1 ``iqm_request_gen``
to which we applied the rule as described. The full harness joins
``iqm_state_pipe`` with 17 entries, ``iqm_config`` and that copy, with stubs
for the link-operation FIFO, the enqueue head, the ready FIFO and the
descriptor store, and a scheduler stub that answers request words with
grants, drops some of them and sends unasked ones. Its scoreboard predicts
every word at U and C, in the order answer, lane 0, lane 1 of its cycle, with
the request's credit computed in the harness from the request fields and the
class registers, and compares every word that leaves ``creq_*``. Answers
are compared by tag, and by data for the queue registers only. It also
checks that every request flag set at U or C and every retry has its strobe.
The abstract harness drives ``iqm_request_gen`` alone from a model of the
issue rules (one operation a cycle, none while ``creq_hold`` is high, ENQ in
even cycles, DEQ in odd cycles or after an odd SCAN, charges at issue + 3,
merged or alone, answers two cycles after U) in which nearly every operation
and charge makes a word, so that the FIFO reaches its bound.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome
     - Covered by
   * - Read of QUEUE_STATE merged with a charge that makes a request, ``creq_ready`` high
     - The read of tag 0x29 is in U in cycle 2,120 with the charge of queue 0 (depth 7, balance -1,787). Its answer and lane 0's request meet at the balance stage input in 2,122, both words are written in 2,123, and they leave in 2,124 and 2,125, the answer first. The request carries the merged update's fields.
     - Review harness (full, traced), and 710 such merges in ten runs
   * - Lane 1 in the steer cycle
     - Empty, since a merged charge makes no lane 1 request. A lane 1 word of another queue enters in the cycle before or after and keeps its place.
     - Review harness (both). A run that let a charge alone meet the merge, which the state pipeline cannot do, fired the third-word check.
   * - Request FIFO near full, ``creq_ready`` low, hold set
     - The pair is written without a stall. The FIFO peaked at exactly 15 entries in each of the 12 abstract runs that throttle ``creq_ready``, and never held 16.
     - Review harness (full: 157 merges with ``creq_ready`` low and 7 with the hold set; abstract: about 608,000 steers, up to 12 entries already in the FIFO)
   * - Configuration write merged with a charge that makes a request
     - The request stays on lane 0 and nothing moves, since no answer is made. A write to a class register lands at the end of U, so the request is sized with the values before the write, as for any operation issued before the write's slot.
     - Review harness (full, 116 cases over every register that the harness writes). The sizing after a class-register write was read in the RTL.
   * - Merged read whose charge makes no request
     - The answer goes alone on lane 0, as in release 1.1.
     - Review harness (full, about 34,000 cases)
   * - Read of LATE_GRANTS or another counter merged with a charge
     - The same as a queue register read. A grant never shares the read's U stage, so the count is as in release 1.1.
     - Review harness (full, 183 counter reads, 93 of them LATE_GRANTS, checked for tag and order). The count itself was read in the RTL, not checked by this harness.
   * - Scan retry and aged flags
     - A read's update never makes a retry, and the moved request sets the flag as any request does. The retry that releases 1.0 and 1.1 rely on is no longer needed, and a later lost grant is retried as usual.
     - Review harness (full, 72 retries in a run with 60% of grants dropped). A scan and a read never share U, and the aged rule was read in the RTL.
   * - Core reset in mid-flight
     - ``read_valid`` and ``rsp_valid`` in ``iqm_config`` and every valid flop of the request generator clear on the same core reset, so a pair in flight is dropped whole and no half of it is left.
     - Review harness (full, two resets; abstract, 2,413 resets at random cycles)

The full harness ran ten random runs (seeds 1 to 10, eight of 500,000 cycles
and two of 2,000,000, two with a core reset) and the abstract harness 14 runs
of 2,000,000 cycles. Every run passed with every word sent once and in order.
The abstract harness failed with the 1.1 request generator, with a steer
that does not set lane 1's valid flag and with a steer taken one stage early,
and the full harness failed with the 1.1 request generator. The first
release 1.2 RTL patch (commit aecf67e), which made the move at the balance
stage as above, gave the same passing results in four runs of each harness.
The RTL that release 1.2 ships makes the move at the sizing stage, and these
harnesses did not run it. The next section reviews that form.

Not checked: the bench, the Python reference model and the Murphi models were
neither read for this change nor run, and the protocol models still leave out
configuration operations. The full harness stubs link receive, the lanes, the
descriptor store and the ready FIFO, and its traffic kept the FIFO at 13
entries or fewer. Only the abstract harness reached 15, and it trusts our
reading of the issue rules. No synthesis, timing or gate simulation of the
steer mux was made, and the engineering change flow and the integration
notes for release 1.2 were not read.

Request lane rule at the sizing stage (release 1.2)
---------------------------------------------------

This review covers the form of the rule that release 1.2 ships, with the move
at the sizing stage. We read the specification's Resets, Stages, Cache and
bypass, Issue arbiter, Scan, Late grants, Requests, "Where requests meet
(release 1.2)", Verification and Releases sections, the interface
document's sections on credit requests and read data, configuration and link
cells, registers and "Where requests meet", and the section above. The RTL
is release 1.0's with the patches of releases 1.1 and 1.2 applied, equal to
the project's own patched copy. ``iqm_request_gen``, ``iqm_config``,
``iqm_state_pipe`` and ``iqm_credit`` were read in full, ``sedge_iqm`` for
its wiring and the shared core reset, and the other units for their ports
and handshakes only.

The rule holds. Take a configuration read in U in cycle t whose update merges
with the charge of the QUEUE_SELECT queue and makes a request. The read
strobe and lane 0's request come from that U stage, and lane 1 is empty,
because a lane 1 request needs a charge alone and the only charge of t is the
merged one. At the end of t, ``read_valid`` in ``iqm_config`` and lane 0's
input-stage valid flag are set together, so the steer is taken in t + 1 and
lane 1's sizing stage loads lane 0's fields at its end, while lane 0 keeps a
copy. ``rsp_valid`` follows ``read_valid`` by one flop, so at the end of
t + 2 the answer takes lane 0's balance-stage slot in place of that copy.
Both words enter the request FIFO at the end of t + 3, the answer first. The
converse holds too. A steer needs a read and a lane 0 request from the same
U stage, which holds one operation, so the request is the read's own and the
answer always comes a cycle later. A core reset that clears ``rsp_valid``
clears both sizing stages at the same edge, so lane 0's copy is never sent.
The hold bound is that of releases 1.0 and 1.1: the move changes only the
lane of a word that was already its DEQ's one word, so the FIFO never holds
more than 15 entries.

No failing case of the rule was found, in the RTL or in any run. The table
lists the weaknesses that we found. L7 lies in the request sizing of every
release, outside the change. L8 to L10 concern the change's testability and
robustness, and L11 was a fault in the text of the section above.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - L7. A class whose REQ_SIZE minimum is 0 asks for its deficit alone outside backlog mode. A scheduler that grants what was asked leaves the balance at zero, which is not eligible, and the grant's update then asks for 0 bytes, again and again. The queue never sends. With a minimum of 0 in every class and the ON thresholds at 16,383, two runs on release 1.2 sent 466,936 and 475,783 requests for 0 bytes and still held all 8,192 descriptors when they stopped, and one run on release 1.1 sent 466,936. Release 1.0 sizes requests in the same way.
     - medium
     - No RTL change in release 1.2, because the fix would reach the request generator's sizing beyond the change. The interface document gives the minimum request a lower limit of one byte as a programming rule, and the errata list of the integration notes names L7 for every release. A later release can size every request at one byte or more.
     - Review harness (full, zero-minimum traffic), seeds 1 and 2 on release 1.2 and seed 1 on release 1.1, each failing as it should. Release 1.0 by reading. No bench run programs a minimum of 0 (the smallest is 7 bytes).
   * - L8. The steer's mux of lane 1's fields cannot be seen at the block's ports. ``iqm_state_pipe`` drives lane 1's inputs from the charge engine whether or not the charge is alone, so in a merged cycle they already hold the merged queue's id, depth, balance and backlog mode (13,503 of 13,503 steers in the full harness), and the class values follow from the queue. Mutants that keep lane 1's own backlog flag or minimum pass every block-level run.
     - low
     - None in the RTL, because the unit's own rule needs the mux. Only a unit-level test of ``iqm_request_gen`` with lane 1's inputs unrelated to lane 0's can kill such a mutant. The project's unit test of the request generator (``make eco12-unit``, specification, Verification) drives them so, and ``make eco12-unit-bad`` runs it on both mutants.
     - Unit test of the request generator: seeds 1 to 8 of 1,000,000 cycles pass on release 1.2, and a run of 200,000 cycles fails on the moved request with each mutant (452 and 619 words wrong in 944 steers). Abstract harness (both mutants fail 10 of 10 runs). The full harness and the bench cannot see them.
   * - L9. Nothing guards or asserts that lane 1 is free when the steer is taken. If a lane 1 word ever met a steer, the moved request would overwrite it. The state pipeline cannot make that case. Forced into the abstract harness in three runs, it lost 1,212, 1,673 and 1,001 words.
     - low
     - None in release 1.2. An assertion in the bench's probe that the steer and lane 1's input valid flag are never set together would make a later change to the charge lane fail a test instead of losing words.
     - Abstract harness with forced lane 1 words (3 of 3 runs fail as they should)
   * - L10. Lane 0 keeps its copy of a moved request, and only the answer, a cycle later, keeps it from being sent. That is correct while ``rsp_valid`` is ``read_valid`` delayed by one flop on the same reset. A later change that delays the answer (a wait state for a slow register, for example) would send the request twice.
     - low
     - None needed now. An assertion that ``rsp_valid`` equals the previous cycle's ``read_valid`` would guard it.
     - Both harnesses: the mutants without lane 0's valid term and with the steer a cycle late send words twice. A mutant that clears lane 0's copy on a move is equivalent in both.
   * - L11. The section above said that its harnesses ran the balance-stage form, and also that the release 1.2 RTL patch passed four runs of each harness, and its L6 row credited the full harness with failing on steer mutants.
     - low
     - The section now says that the patch those harnesses ran was the first, balance-stage one, and which harness failed on which build.
     - Reading

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome
     - Covered by
   * - Read merged with a charge that makes a request, ``creq_ready`` high
     - A read of STATUS (tag 0x9e) is in U in cycle 2,663 with the charge of queue 4,926 (depth 112, balance -1,178, backlog mode). The steer is taken in 2,664, and in 2,666 lane 1 holds the request and lane 0 the answer. The answer leaves in 2,667 and the request in 2,668, with the merged update's fields.
     - Full harness, traced (seed 5), and 13,503 such merges in 40 runs
   * - Every register kind read in such a merge
     - Each answer has its tag and data, and the request follows it. By address: STATUS 1,554, QUEUE_SELECT 1,518, QUEUE_BALANCE 1,465, QUEUE_STATE 1,612, REQ_THRESHOLD 1,457, REQ_SIZE 1,514, counters 0x100 to 0x109 1,434, LATE_GRANTS 1,467, unused addresses 1,482.
     - Full harness
   * - Merged read whose charge makes no request, and a merged write
     - The answer goes alone on lane 0, and a write's request stays on lane 0. Nothing moves.
     - Full harness (170,459 reads, 5,316 writes), abstract harness (115,794 reads)
   * - Back-to-back reads, and steers one or two cycles apart
     - A read beside a merged one has no lane 0 request of its own U stage, so its flag moves nothing.
     - Full harness (3,910 merges next to another read), abstract harness (2,937 close steers)
   * - Lane 1 word of another queue in the cycle before or after a steer
     - It enters in its own cycle and keeps its place.
     - Full harness (20 cases), abstract harness (74,553 cases)
   * - ``creq_ready`` low, hold set, FIFO near full
     - The pair is written without a stall. The FIFO reached 15 entries in each of the 40 abstract runs and never held 16. The full harness peaked at 14.
     - Full harness (4,348 merges with ``creq_ready`` low, 144 with the hold set), abstract harness (227,209 steers with ``creq_ready`` low, 32,701 with the hold set)
   * - Class-register or QUEUE_SELECT write in the three cycles before a merged read
     - The moved request is sized with the class values of the read's U cycle, as on lane 0.
     - Full harness (1,011 cases), abstract harness (108,734 cases)
   * - Core reset between the read flag and the answer
     - The pair is dropped whole, and no half of it leaves after the reset.
     - Full harness (147 resets one to six cycles after a merged read with a request), abstract harness (305 resets within five cycles of a steer)
   * - Scan retries, LATE_GRANTS and other counters
     - A scan never shares U with a read, so the moved request's retry bit is clear. Counter reads count the events of the read's U cycle, as for any read.
     - Full harness (23,779 retry words, counter model fed from the event pulses)

"Review harness" here means two Verilator simulations written for this review
and not kept in the repository, both run at two-state with random initial
values. The full harness joins ``iqm_state_pipe`` (17 cache entries),
``iqm_config`` and ``iqm_request_gen`` with the real enqueue, descriptor
store, ready FIFO and dequeue units and the SRAM models. A stub of the
link-operation FIFO feeds it reads of every register kind, writes and
descriptors on one to twelve hot queues, and a scheduler stub answers
request words with grants after 4 to 2,000 cycles, drops up to 15% of them,
halves some and sends unasked and negative grants, pauses and resumes.
``creq_ready`` and ``deq_ready`` are throttled, and core resets come at
random and just after merged reads. Its scoreboard predicts every word from
the U and C decisions in the order answer, lane 0, lane 1, computes each
request's credit and answer from its own model of the registers and
counters, checks that every word leaves once, in order and unchanged, and
that every descriptor leaves once and in order, and ends with a drain that
must empty the block. The abstract harness drives ``iqm_request_gen`` alone
from a model of the issue rules in which nearly every operation makes a
word, so that the FIFO reaches its bound, with random lane 1 inputs in every
cycle.

.. list-table::
   :header-rows: 1

   * - Build
     - Full harness
     - Abstract harness
   * - Release 1.2
     - 40 of 40 runs pass (seeds 1 to 40, 42,383,890 cycles, 4,544,582 words, FIFO peak 14)
     - 40 of 40 pass (seeds 1 to 40, 200,000,000 cycles, 1,620,663 steers, FIFO peak 15)
   * - Release 1.1's request generator
     - 10 of 10 fail, 1,073 request words lost, all of merged reads
     - 10 of 10 fail, 71,247 words lost
   * - Steer inverted
     - 10 of 10 fail
     - 10 of 10 fail
   * - Steer without lane 0's valid term
     - 10 of 10 fail
     - 10 of 10 fail
   * - Steer a cycle late (on ``rsp_valid``)
     - 10 of 10 fail
     - 10 of 10 fail
   * - Move without lane 1's valid flag
     - 10 of 10 fail
     - 10 of 10 fail
   * - Lane 1 keeps its own backlog flag, or its own minimum
     - 10 of 10 pass each (L8)
     - 10 of 10 fail each
   * - Lane 0's copy cleared on a move
     - 10 of 10 pass (equivalent)
     - 10 of 10 pass (equivalent)

The mutant builds ran seeds 1 to 10, with 400,000 cycles of traffic in the
full harness and 1,000,000 cycles in the abstract harness.

Not checked: the link receive side, the lanes and their clocks are replaced
by the FIFO stub, and the harness drives the synchronized core reset
directly. The scoreboard takes request fields and queue-register data from
the state pipeline's own outputs, so a fault in ``iqm_credit`` or the state
pipeline that gave consistent wrong fields would pass it, and only the
descriptor check and the drain are end to end. The full harness reached 14
FIFO entries, not 15, and put a lane 1 word next to a steer in only 20
cases; both were reached in volume only by the abstract harness, which
trusts our reading of the issue rules and leaves out the scan phase, the
room checks and the high-water mark. No formal proof, four-state or
gate-level simulation, synthesis, timing or equivalence check of the steer
was made here, and the bench, its probe, the Python reference model, the
Murphi models and the integration notes were not read or run for this
review. In two of the three forced lane 1 runs of L9, the words lost were
one fewer than the forced cycles, and we did not trace why.

900 MHz grade
-------------

This review covers the 900 MHz grade, release 1.2 with ``core_clk`` at
1,111 ps. We read the requirements, the specification's 900 MHz grade section
and the sections it leans on (Clocks, Crossings, Resets, Link receive, Rates,
Clock trees, Power grid), the grade's constraints, limits and sign-off
configuration, the project's Gray-bus and clock-tree checks, and the lane and
deskew RTL of release 1.2's patched copy, and worked each case by hand against
release 1.2's final database and sign-off reports. Two read-only timing
sessions on that database (OpenROAD with the project's check loader, routed
parasitics, no derates), written for this review and not kept, gave the clock
arrival at every bank clock pin and the settling time of every pointer
synchronizer. No flow stage or sign-off run was made.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1. The late bank clocks break the 350 ps insertion limit. Measured as the clock-tree check measures (SS, routed parasitics, no derates), release 1.2's latest register sink is at 340.4 ps (skew 43.9 ps, as its release record gives), and the bank clock pins lie 21.6 to 43.9 ps ahead of it, not 40 to 60 ps. Pointer banks 0 and 1 (``clock_banks2``) are at 314.4 and 315.5 ps, pointer banks 2 and 3 (``clock_banks3``) at 298.0 and 296.5 ps, and the descriptor banks at 307.1 to 307.9, 317.9 to 318.8, 305.3 to 305.8 and 298.9 to 300.9 ps (banks 0 to 3). Three delay buffers (about 55 ps) put pointer banks 0 and 1 at 369.4 and 370.5 ps and banks 2 and 3 at 353.0 and 351.5 ps, and two (about 37 ps) put descriptor bank 1 at 355.8 ps, although none of its inputs fails. Even the least delay that would close each pointer pair by its clock alone (38.8 ps for banks 0 and 1, 56.5 ps for banks 2 and 3) takes them to 354.3 and 354.5 ps. The skew stays inside 80 ps (370.5 - 297.6 = 72.9 ps).
     - high
     - The grade's bank delays were cut to two buffers for the pointer banks and one for the descriptor banks (about 37 and 19 ps at the placement estimate), and the specification now gives the extracted clock pins (296 to 319 ps) as the bound. The rest of the pointer banks' 56.5 ps must come from logic. The tree stage does not stop on its own estimate, which read the banks 52 to 74 ps later (with the 5% derate) than the extraction read them without derates on release 1.0's tree, so the final check decides.
     - The clock-tree check on the grade's second run, read on its routed database without the ECO repair (runs record of the grade): core_clk 343.2 ps of insertion and 59.8 ps of skew at SS, both within their limits. The grade is not signed off, so this is not yet a sign-off figure.
   * - G2. The grade's sign-off runs its bench at 850 MHz. ``signoff/sedge_iqm_900.toml`` takes release 1.2's design JSON, whose ``core_clk`` has ``period_ns`` and ``target_ns`` of 1.176, and the sign-off adds ``+period_ns`` of the first clock to every bench run. So the twelve runs, the gate simulations and the workload that gives the activity for power all run ``core_clk`` at 1,176 ps, while the functional mode signs off at 1,111 ps. The power check needs the workload to run the clock with the most registers at the SDC's period within 1%, and 1,176 ps is 5.9% longer, so the item that reads "the workload test=workload runs core_clk at 1.176 ns, and the mode func signs it off at 1.176 ns" in release 1.2 fails for the grade, and the grade cannot reach SIGNOFF PASS. Its power and IR drop would also come from 850 MHz activity, since the logic's dynamic power and the SRAMs' Liberty clock power follow the workload's clock and only the added SRAM figures carry the factor 900 / 850.
     - high
     - ``grade900/design_json.py`` writes the grade's design JSON, release 1.2's with ``core_clk`` at 1.111 ns in both fields, and ``sedge_iqm_900.toml`` names it. Every bench run, the gate simulations and the workload then run at 1,111 ps. The clock row of the interface document and the clock table of the integration notes name the grade as well.
     - The bench at 1,111 ps: 19 of 19 items pass, 95.23% throughput, 63.8% one bank, 8 cycles latency (``signoff run --only lock,design,bench``, runs record of the grade). The power check's period items passed in the whole sign-off run of the grade's second run (188.6 mW at TT).
   * - G3. The MTBF table overstates the settling time of the write-pointer buses. Its 1,075 ps is right for the bits whose stages are joined by the inverter alone (1,071 to 1,075 ps measured at 850 MHz). In 7 of the 24 write-pointer bits of release 1.2, hold repair put BUFx2 RVT buffers in the stage-to-stage path. In four of them the scan chain runs from a first stage straight into its own second stage's scan input, and the two buffers that fix that link sit on the net that also feeds the inverter to the D pin. Lane 3's bit 3, for example, runs from ``stage1[3]`` QN through ``hold21634`` and ``hold21120`` to INVx1 and ``q[3]``. In the other three, whose stages hang on different clock leaves, one buffer sits on the D branch itself. These bits settle in 1,040 to 1,042 ps (one buffer) and 1,010 to 1,017 ps (two) at 850 MHz, and 945 to 977 ps at 900 MHz. Counting each Gray bit at its own share of the word rate (a half for bit 0 down to a thirty-second for bits 4 and 5), with the section's tau of 25 ps and T0 of 50 ps, the four write-pointer buses give 427 years at 850 MHz and 30 years at 900 MHz, against the table's 1,100 and 77. The chip's eight blocks then give 3.8 years at 900 MHz. The read-pointer buses have no such buffers (1,118 to 1,141 ps).
     - medium
     - Keep hold buffers off the synchronizers' D paths. Both stages of a synchronizer go on one clock leaf, and the stitch does not link a first stage to its own second stage, or gives such a link its hold delay on the scan input's branch alone. The section then takes each bit's settling time from the grade database's own timing of the stage-to-stage paths and states the chip-level MTBF that the figures must meet.
     - ``make grade900-settle`` (``grade900/settle.tcl``, part of ``make signoff-900``) reports each bit's settling time and the buses' MTBF from a database's own timing. On release 1.2's final database it gives the figures above: 427 years at 850 MHz and 30 years at 900 MHz for the four write-pointer buses. On the grade's second run it gives 37.3 years, with the least settling time 953.8 ps. The grade keeps release 1.2's stitching and hold repair, and no MTBF target is set. Release 1.3 makes the fix from synthesis (release 1.3 section below), and ``make r13-sync-stages`` checks every synchronizer's stages and reports their settling times and MTBF.
   * - G4. Hold at FF is not counted for the late bank clocks, although the descriptor banks' write data holds the block's worst hold path. Scaled by the tree's ratio of FF to SS latency (214.5 / 322.0 = 0.67), the planned delays are about 37 ps at FF for the pointer banks and 25 ps for the descriptor banks. On release 1.2's FF hold slacks, 14 of the 204 pointer-bank inputs then fail (worst -6.7 ps, ``u_pointer_bank0`` ``addr_in[1]`` from ``init_row[1]``) and 74 fall under the flow's 15 ps hold margin. 83 of the 364 descriptor-bank inputs fail (worst -18.7 ps, ``g_bank[1]`` lower ``wd_in[3]`` from ``buffer_entry[1][28]``, +5.9 ps in release 1.2) and 225 fall under the margin.
     - low
     - None in the plan beyond counting it, since the flow's hold repair runs after the tree stage and sees the delays. The descriptor write-data paths that fail keep at least +427 ps of setup at SS, enough for the hold buffers. A pointer bank's address is ``bank_address[b]``, shared with state bank b and carrying the read-row paths of the block's worst setup, so its hold delay belongs on the ``init_row`` branch ahead of the address mux, not at the macro pin. The smaller delays of G1 also shrink this cost.
     - The whole sign-off run of the grade's second run, without the ECO repair: hold at FF +1.8 ps, no bank input failing. The grade is not signed off yet.
   * - G5. The deskew table counts the wrong term for the pointer crossings. From the RTL, a lane's write pointer moves on the lane edge that stores the word, the first stage captures it on the first core edge after it arrives, and the start head is valid three core cycles after that capture in every lane. The hold counter reads 0 in the early head's first cycle and 24 in its 25th cycle, and a late head that is valid in that cycle still makes the cell. So the late head is in time whenever the arrivals differ by at most 24 core cycles, and the sampling cycle that the table adds is already inside the 24. What the table leaves out is the difference between the lanes' write-pointer arrivals, which the 900 ps bound and the 80 ps core skew allow to reach 0.98 ns (0.88 cycles). With 19 words at the slowest lane rate (21.23 cycles), the margin is 24 - 21.23 - 0.88 = 1.89 cycles at the bounds and 2.68 cycles with release 1.2's arrivals (157 to 214 ps, core skew 43.9 ps), not 1.78. The hold still covers the skew.
     - low
     - The row becomes "difference of the four write-pointer arrivals, at most 0.98 ns" (0.83 cycles at 850 MHz and 0.88 at 900 MHz), with a sentence that the late head may arrive in the 24th cycle after the early one. The margins become 3.12 cycles at 850 MHz and 1.89 at 900 MHz, and the section notes that they rest on the 900 ps bound.
     - The bench's lanes runs at 1,111 ps once G2 is fixed, with zero-delay crossings and at most 15 words of skew. No run covers the arrival difference.
   * - G6. The crossing margins are given the wrong way round. Each side zeroes its pointer on the edge after its own synchronized reset falls (``iqm_lane_read``, ``iqm_lane_rx``), so the reset status leads the jumping pointer by one period of the sending clock. The core reset status and the read pointers are sent on ``core_clk``, so the crossings into the lane clocks are the ones that fall to 1,111 - 900 = 211 ps (276 ps at 850 MHz), or 131 ps after 80 ps of core skew between the status flop and the pointer flops. The crossings into ``core_clk`` are sent on the lane clocks and keep 1,241 - 900 = 341 ps. The section says that the crossings into the lane clocks keep 341 ps.
     - low
     - The paragraph says that the bound is held against the sending clock's period and swaps the two figures. The bound still holds in both directions.
     - Reading. The reset_min run releases each reset at each cycle of a pointer crossing, but with zero-delay crossings.

Checked without a finding: the constraints hold no multicycle path, and the
only exceptions are the crossing bounds and, in the flow alone, the 8 ns bound
on the test controls, so no exception counts core cycles. The Gray condition
rests on the sending clock, and the 100 ps spread is 9.0% of the 1,111 ps
between read-pointer changes (release 1.2's worst is 52.3 ps). The reset
handshake needs at most 3 x 0.9 + 3 x 1.111 + 3 x 1.241 = 9.76 ns of reset at
900 MHz (9.95 ns at 850 MHz), under the 10 ns minimum. The earliest lane's
buffer, as its write side sees it, holds at most about 28 of its 32 words, and
the crowded rule ends a wait no sooner than 27 core cycles after the early
start word is captured, while the late head is valid at most 26 cycles after
it. The 65 ps of the port budgets show only in the ``creq_ready`` (-21.2 ps)
and ``deq_ready`` (-4.2 ps) classes that the section lists, and the ``pbuf``
paths keep +220 ps at the input stage, +586 ps between the stages and +333 ps
at the outputs. Scan shift keeps its 10 ns constraints. With every current of
release 1.2 scaled by 900 / 850, an upper bound, the static drop would be
1.70% on VDD and 2.84% on VSS, 1.1 mV under the limit. The section's rates,
latencies, scan times, FIFO counts, MTBF formula and SRAM figures recompute as
given, and its 894 failing endpoints and their histogram follow from release
1.2's sign-off slacks less 65 ps.

Not checked: no database of the grade was read, so every figure above rests
on release 1.2's tree and netlist. Hold at FF after the grade's larger share
of SLVT cells, the read-path slacks out of the banks and the 9.4% SLVT share
that the section quotes were not checked, tau and T0 stay the section's
assumptions, and the interface document and the integration notes were read
only for their clock rows.

900 MHz grade: registered ready-FIFO head
------------------------------------------

This review covers the grade's patch to ``iqm_ready_fifo``, which loads
``head_valid`` (as ``head_ready``) and the head's source select
(``head_held``) from the next values of the counts. We read the patch, both
copies of the module, ``iqm_state_pipe`` and ``sedge_iqm`` of the grade's copy,
the compare script and its make targets. We ran the compare on the two copies
and on five altered copies, two bounded checks with free power-up values
written for this review, the four-state reset check on the grade's copy and on
one altered copy, and ``signoff run --only lock,design,bench,coverage,mutants``
on the grade's sources. Three read-only OpenROAD sessions on the grade's
second run (routed database, SS parasitics, the grade's constraints), also
written for this review and not kept, timed the paths around the ready FIFO.
No flow stage was run for the review, and it read no database built from
the patched sources. The fixes taken since are given in the third column,
and the runs record of the grade gives the patched runs.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Finding
     - Severity
     - Fix or reason
     - Covered by
   * - H1. The patch removes only the paths launched by the counts, and the
       next paths into the banks also fail. On the second run's database the
       worst bank input reads -58.0 ps, as the sign-off reports. With every
       path from the 17 count flops (``word_count``, ``output_count``,
       ``input_count``, ``arrival_count``, ``read_pending``) to the 424 state
       and pointer bank inputs cut, seven bank inputs still fail. The worst is
       state bank 0 ``addr_in[4]`` at -21.8 ps, launched by
       ``u_config.queue_select[4]`` through the configuration candidate and
       the arbiter. The push register ``arrival[0]`` reaches the same pin
       through ``head_queue`` at -9.8 ps, and the patch leaves that path as it
       is. The sign-off's table keeps only the worst path of each endpoint,
       so these paths did not show behind the counts.
     - high
     - The patch stays, since it takes the counts off the failing paths, but
       it cannot be expected to close setup at SS by itself. The patched
       run decides. On its tree, with the state banks unchanged, no launching
       flip-flop had less than +10 ps from its output, and the state banks'
       read paths led instead, which the grade's macro order takes up
       (Sedge-IQM specification, "State banks in the middle channels").
     - OpenROAD session on the second run's final database, SS, propagated
       clocks, ``set_false_path`` from the count flops to the bank inputs as a
       stand-in for the patch. Without the cut the worst slack is -57.99 ps,
       equal to the sign-off's figure. With it the worst is -21.8 ps (7
       inputs fail). From ``arrival[0]`` the worst is -9.8 ps, and from
       ``output_queue`` it is +4.4 ps.
   * - H2. The bounded run treats unknown power-up values as equal. It sets
       every register undefined (``-set-init-undef``), and the miter then
       takes two unknown bits as a match. With free power-up values in each
       copy, the same miter fails in the first cycle after the reset cycle on
       ``ram_write_data``, because the input stage it reads has no reset. The
       macro is idle in that cycle (``ram_enable`` is 0 in both copies), so
       no function is lost.
     - medium
     - Run the bounded check with free initial values, and compare the
       macro's address only when it is enabled and its write data only when
       it writes, which is all that the macro sees. Done in the compare at
       commit cb4b3ff.
     - The compare's own miter with free initial values fails at cycle 2 on
       ``ram_write_data`` alone. With the macro inputs qualified it passes
       cycles 2 to 12. The same qualified check fails on the copy whose head
       registers have lost their reset.
   * - H3. The induction's base is not shown. ``equiv_simple`` proves all 468
       matched signals on the assumption that every matched signal agreed in
       the cycle before, including ``output_queue``, ``input_queue`` and
       ``arrival``, which have no reset. The bounded run compares ports only,
       so nothing showed that these registers agree after a reset from any
       power-up state.
     - medium
     - Add a bounded check that brings every matched register out as a port,
       with ``head_held`` against ``output_count != 0``, and requires them
       equal from the second cycle after the reset cycle. All of them then
       agree from cycle 3 on, the induction carries every later cycle, and
       the bounded run covers cycles 2 and 3. With H2 this completes the
       proof from the first reset edge on. Done in the compare at commit
       cb4b3ff, whose second bounded run brings out every register that the
       copies share (``head_held`` is covered by the outputs).
     - Bounded check with free initial values, one reset cycle and free
       inputs after it. Every matched register and ``head_held`` agree in
       cycles 3 to 12 (pass). The same check from cycle 2 fails, because the
       input stage still holds power-up values there.
   * - H4. The claim says "from the first reset cycle on". In the reset cycle
       itself, before its first edge, the release's ``head_valid`` follows the
       power-up counts and the grade's follows its own power-up flop, so the
       two can differ. The compare skips that cycle (``-prove-skip 1``).
       Nothing can be taken from the block then, because the reset lasts at
       least 10 ns and the arbiter waits for ``init_done``.
     - low
     - Say "from the first cycle after the first reset edge" in the patch's
       comment and in the compare's description. Both say so now, and so
       does the specification. The patch's comment changed after the third
       run's synthesis, which it does not affect.
     - The compare's ``sat`` call, read. The specification's minimum reset
       length, read.
   * - H5. The patch's comment cites the specification's "900 MHz grade"
       section for the registered head. That section still says that the
       grade's RTL is release 1.2's and does not mention the patch.
     - low
     - Add a sentence on the registered head and the compare to the section,
       or cite the section that will hold it. The section now has its own
       part, "Head registers in the ready FIFO".
     - Reading of the specification.
   * - H6. The macro cut is sound from the first cycle after reset. The read
       data is a free input that both copies share, which covers every value
       that a real macro could return, and the macro's inputs are compared in
       every later cycle. In the reset cycle the inputs are not compared, and
       either copy may write a word on its power-up enable. Such a word is
       never read, because a read needs a nonzero ``word_count`` and both
       pointers are reset to 0. The compare relies on that pointer discipline
       but does not prove it.
     - low
     - None, since the release's copy has the same reset-cycle write and the
       pointers are unchanged by the patch.
     - The compare (pass) and the qualified bounded check of H2 (pass),
       read together with the module's pointer logic.
   * - H7. ``head_ready`` is a new endpoint on the late push path. The pushes
       leave the credit update at about 850 to 895 ps with ideal clocks.
       Their existing endpoints in the FIFO keep +38.6 ps (``room``) and
       +40.1 ps (``arrival_count[0]``) at SS. The new term puts one OR of the
       two pushes and one AND-OR ahead of the reset gate, fewer levels than
       the path into ``room``, so we expect the same band, but no run has
       timed it. From ``pop`` the count endpoints keep at least +97 ps, and
       the new zero test of ``word_count_next`` adds about two levels there.
     - low
     - None in the RTL now. The push enters the last gate already. The
       patched run's report must list ``u_ready_fifo.head_ready`` and, if it
       falls short, the two outcomes can be computed ahead and picked by the
       push, as ``room`` does.
     - OpenROAD session on the second run's final database, SS, paths into
       ``room``, ``arrival_count``, ``output_count`` and ``word_count``.
       Estimate only, since the patched netlist does not exist yet.
   * - H8. The four-state reset check does not see the reset of the new
       flops. With the reset of ``head_ready`` and ``head_held`` removed, it
       still passes, because both flops reload from the reset counts within
       the minimum reset length. Only the module-level claim needs their
       reset.
     - low
     - None. The reset stays, and the compare's induction catches its loss,
       since the reset is a free input in every cycle there.
     - Four-state check on the grade's copy, ``RESET_X PASS: 4414 cycles
       judged``. The same on the copy without the reset, also a pass (not
       caught). The compare on that copy fails with 14 matched signals
       unproven.
   * - H9. The compare is stricter than port equivalence. It fails when the
       ``input_count_next == 3'd0`` term is dropped from ``head_ready``,
       because its induction also starts from unreachable states. We believe
       the term only matters when ``output_count`` is 3, which no reset
       sequence reaches, but that was not proven. A failure of the compare
       therefore does not by itself show a port difference.
     - low
     - None, since the strictness only errs on the safe side.
     - The compare on that copy fails on ``head_valid``.
   * - H10. Readers of the head. Only ``iqm_state_pipe`` reads ``head_valid``
       (the issue arbiter and ``dequeue_ready``) and ``head_queue`` (the
       dequeue candidate's tag compare and bank select). Neither copy drives
       these from ``pop`` in the same cycle, so the module-level equivalence
       holds in the block's feedback loop. The bench reaches no signal inside
       the FIFO.
     - low
     - None.
     - Search of the grade's RTL and bench copies, and the compare (pass).
   * - H11. Bench, coverage and mutants on the grade's sources. All pass, and
       the coverage is unchanged. The mutant draw moved by one mutant. Release
       1.2's mutant 22 on ``output_kept + moved`` is no longer drawn, and
       mutant 18 is now ``head_held`` stuck at 1, which the smoke run
       catches.
     - low
     - None.
     - ``signoff run signoff/sedge_iqm_900.toml --only
       lock,design,bench,coverage,mutants``. Bench 19 of 19, lines 99.805%
       (1,023 of 1,025), branches 98.956% (379 of 383), mutants 30 of 30 and
       20 of 20 caught, one equivalent in each.
   * - H12. Models. The port behaviour is proven unchanged, and the Murphi and
       Python model sources of the grade's copy are identical to release
       1.2's. The state-pipeline model holds the ready FIFO as a plain list
       and does not model the head's timing.
     - low
     - None. Neither model needs a new run for this patch.
     - Comparison of the two copies' model folders (identical), and the
       compare of H2 and H3.
   * - H13. Scan. The two new flops join the core chains, which held 514 and
       515 flops on the second run, well under 600. After a scan load they
       can disagree with the counts for one cycle only, because they reload
       from the counts' next values on every functional edge.
     - low
     - None.
     - The second run's scan chain report, read. The equivalence of the
       scanned netlist is the sign-off's own check and was not run here.
   * - H14. The compare has no time-out. A Yosys run that hangs holds up
       ``make grade900-compare`` and ``signoff-900-checks`` rather than
       failing them. One run takes about 150 s, almost all of it in the
       bounded run.
     - low
     - Give the Yosys call a time-out that fails the compare. Done at commit
       cb4b3ff (900 s). Its bounded runs were then cut to 5 cycles, which
       still hold the base (cycles 2 and 3), and the compare takes a few
       seconds.
     - Reading of ``compare_fifo.py``. The compare on the two copies passes
       (468 of 468 proven, 11 cycles after a reset cycle). The make target's
       own bad input, the head select loaded a cycle late, fails with 13
       matched signals unproven, and its expected message matches.

Scan reservation and synchronizer stages (release 1.3)
------------------------------------------------------

Release 1.3 gives the SCAN its reserved odd slot whatever the ready FIFO
holds, keeps places in the FIFO that only a SCAN visit fills, owes one
reserved slot that the scan cannot take, and removes every cell from between
the two stages of each synchronizer (the first stage stored inverted, so that
its QN drives the second stage's D pin, a scan-link buffer of its own into the
second stage's SI, the stage net marked don't touch, both stages on one clock
leaf). We reviewed the change against the requirements and the
specification's Issue arbiter, Ready FIFO, Scan, Rates, Latency and
Clock-domain crossings sections, worked the cases below through the RTL, and
ran them on a Verilator harness of ``iqm_state_pipe``, ``iqm_ready_fifo`` and
``iqm_dequeue`` with a model of the link-operation FIFO, offered enqueues in
every cycle, ``creq_hold`` driven directly and a check of the FIFO's order,
count and overwrites. On release 1.2's RTL the harness shows the fault that
the change mends (a wait of 2,014,190 cycles).

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1. In the first form of the change, the reserved SCAN issued at any
       fill and listed on a scan room of 511 ids. With urgent link operations
       taking about 18 slots in 19, an owed SCAN took the only free odd
       slots, where a DEQ would have popped, so two SCAN pushes came with no
       pop between them and the second visit found 512 ids and deferred its
       queue (seed 7, cycle 1,676,674). Over 12 million cycles 284 visits
       failed, and a queue deferred at cycle 92,008 waited 1,020,569 cycles.
     - medium
     - The reserved or owed SCAN issues only while the FIFO holds at most
       510 ids. Ordinary pushes stop at 508 and leave at most 510, so they
       never hold it off, and at more than 510 the DEQ takes the odd slot and
       pops. A SCAN then finds at most 511 ids at U and always lists.
     - The harness on the mended RTL: no failed visit in 12 million cycles
       with link storms (seed 11), 3 million with storms and a held request
       FIFO (seed 3) and 3 million with seed 7, at most 511 ids held, the
       longest wait 534,080 cycles, over the pass only where R2's stretches
       lost owed slots. ``make r13-bench-relist``.
   * - R2. ``scan_owed`` is one bit. A run of urgent link operations, a
       held request FIFO or a high-water stretch longer than 64 cycles owes
       the first reserved slot and loses the others, so the pass grows by
       about the run's length. With ``creq_ready`` low for 400 cycles every
       5,000, 5,122 slots were lost in 12 million cycles and the longest
       relist wait was 544,284 cycles.
     - medium, documents
     - The specification's Scan section and the interface's retry bound say
       that the bounds hold in plain cycles while the block issues and the
       output drains, and that such a stretch adds its own length. An owed
       count would take DEQ slots after each stretch and was not made.
     - Reading.
   * - R3. The 1,024 cycles behind a full ready FIFO assume a DEQ every
       other cycle. With an ENQ in every even cycle and the reserved odd
       slot taken by the SCAN, a DEQ gets 31 odd cycles in 64, and 511 ids
       take up to 1,055 cycles, so the strict worst case of a relist is
       525,343 cycles, 31 over the stated bound.
     - low
     - The specification and the README give 525,343 cycles as the relist
       bound. The relisting run measures well under it.
     - ``make r13-bench-relist``.
   * - R4. The lock-flag synchronizers of lanes 0 and 3 settle 26 ps and
       12 ps less than the others, since placement put the first stage
       16.5 um from its second stage (4 fF on the stage net). Their stages
       share a leaf and no cell stands between them.
     - low
     - None. Lock flags change rarely and have no MTBF target.
     - The synchronizer check's report (``make r13-sync-stages``).

Checked with no fault: the FIFO never held more than 512 ids in runs of 3
to 12 million cycles in every mode (the macro reached 255 words and the input
stage 4 entries), the retirement mask covered the bank of every issued
operation, ``scan_owed`` resets and the phase stays at 0 until initialization
ends, the owed SCAN never takes an even cycle, and the latency from ENQ issue
to ``deq_valid`` is unchanged. The 65 synchronizer pairs of the run's tree
database are linked directly and each on one leaf, with at least +12.6 ps of
hold at the fast corner from the first stage to the second stage's D pin, on
estimated parasitics. The reset values, the reset synchronizer's
``test_mode`` bypass, the Gray code and the scan data were checked by reading
only. Not checked in this review: hold after routing and in shift mode
through the link buffer, and the four-state reset and scan flush simulations,
which the release's own checks run.
