Sedge-IQM specification
=======================

Sedge-IQM keeps 8,192 virtual output queues (1,024 destination ports by 8
classes) for one 200 Gb/s ingress pipe of the line card. Descriptors arrive
from the packet processor on the east edge, wait in per-queue linked lists over
8,192 descriptor slots, and leave on the east edge towards fabric transmit once
their queue holds positive credit. Remote egress schedulers send credit over a
four-lane control link on the west edge, each lane on its own recovered clock,
and the block asks them for credit on a 48-bit request port beside it. A
576-bit packet-buffer read bus of a neighbouring block passes north to south
through two register stages. The chip has eight of these blocks.

The block is one flat ASAP7 level of about 50,000 cells and 21 SRAMs, closed
at the slow corner (SS, 0.63 V, 100 C). What the ports show is given in the
Sedge-IQM interface document. This document says how the block does it, and
fixes every stage boundary, rate and reset rule that verification needs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - chip PLL
     - everything but the lane write sides, and 21 SRAM clock pins
   * - ``rx_clk0`` .. ``rx_clk3``
     - 1.241 ns (805.66 MHz + 100 ppm)
     - SerDes, one a lane
     - lane logic and the write port of the lane's 32x46 buffer

The five clocks are asynchronous to each other. The lane clock period is the
nominal 25.78125 Gb/s / 32 = 805.66 MHz, shortened by 100 ppm. In scan shift
every clock port runs at 10 ns.

Timing targets: 35 ps setup and 10 ps hold uncertainty, 80 ps skew and 350 ps
insertion delay per domain (SRAM clock pins included).

Crossings
~~~~~~~~~

Every signal between domains goes through ``iqm_sync`` (two flops) or is a
reset pin into ``iqm_reset_sync``:

- the write pointer of each lane buffer into core_clk and its read pointer into
  that lane's clock, as 6-bit Gray codes (the eight Gray buses),
- each lane's lock flag into core_clk,
- ``core_rst_n`` into each lane clock and each ``rx_rst_nN`` into core_clk, for
  the buffer reset handshake.

Each crossing is bounded to 0.9 ns by ``set_max_delay -ignore_clock_latency``
with its hold check removed. Gray buses must also arrive with a bit-to-bit
spread under 100 ps, so that a captured value is never more than one step
from a true one.

The first stage of an ``iqm_sync`` can go metastable, and it has the rest of
the receiving clock's period to settle before the second stage samples it.
The first stage holds its input inverted, because the library's flops have an
inverting output alone. Its QN then drives the second stage's D pin directly,
with no cell between them. The scan stitch keeps the first stage right
before its second stage, but links it to the second stage's SI through a
buffer of its own, which takes any hold delay that shift needs, and the net
from QN to D is marked don't touch, so that no repair adds a cell on it.
After the tree is built, a first stage that hangs on another leaf than its
second stage joins its second stage's leaf. The settling time is then the
period less the first stage's clock-to-output delay, the wire between the
stages and the second stage's setup time.

The MTBF estimate uses MTBF = exp(t / tau) / (T0 x f_clock x f_data), with t
the settling time. The kit gives no metastability data, so tau = 25 ps and
T0 = 50 ps are assumptions, chosen on the pessimistic side for a 7 nm flop at
0.63 V. Gray bit k of a pointer changes at the pointer's rate over 2^(k+1)
(bit 5 as bit 4). A write pointer moves at most once a lane word, 805.74
million times a second with 100 ppm, and a read pointer at most once a core
cycle. The table gives each bit's settling time from release 1.3's final
database at SS, without derates or uncertainty (``make r13-sync-stages`` on
release 1.3's development run, commit 618fd6b, and again in its release run
at 082d72f, on a final database equal byte for byte).

.. list-table:: Settling time of each bit at SS (ps) and MTBF at 850 MHz
   :header-rows: 1

   * - Bus
     - bit 0
     - bit 1
     - bit 2
     - bit 3
     - bit 4
     - bit 5
     - MTBF, years
   * - lane 0 write pointer, into ``core_clk``
     - 1,082.9
     - 1,084.0
     - 1,083.7
     - 1,083.8
     - 1,083.9
     - 1,083.0
     - 6,110
   * - lane 1 write pointer, into ``core_clk``
     - 1,086.9
     - 1,086.4
     - 1,087.0
     - 1,087.1
     - 1,085.5
     - 1,083.7
     - 6,970
   * - lane 2 write pointer, into ``core_clk``
     - 1,086.9
     - 1,081.4
     - 1,087.8
     - 1,087.7
     - 1,081.6
     - 1,083.5
     - 6,600
   * - lane 3 write pointer, into ``core_clk``
     - 1,087.6
     - 1,087.2
     - 1,087.3
     - 1,087.4
     - 1,087.5
     - 1,087.6
     - 7,200
   * - lane 0 read pointer, into ``rx_clk0``
     - 1,152.2
     - 1,151.6
     - 1,153.1
     - 1,152.2
     - 1,152.8
     - 1,151.2
     - 95,700
   * - lane 1 read pointer, into ``rx_clk1``
     - 1,152.1
     - 1,152.9
     - 1,152.4
     - 1,151.3
     - 1,153.4
     - 1,151.2
     - 96,300
   * - lane 2 read pointer, into ``rx_clk2``
     - 1,152.3
     - 1,153.1
     - 1,153.1
     - 1,149.2
     - 1,152.0
     - 1,151.5
     - 96,500
   * - lane 3 read pointer, into ``rx_clk3``
     - 1,152.5
     - 1,152.5
     - 1,151.4
     - 1,143.6
     - 1,152.4
     - 1,152.7
     - 94,100

All four write-pointer buses together give 1,670 years at 850 MHz, and all
four read-pointer buses 23,900 years. The write-pointer bits settle in
1,081.4 to 1,087.8 ps, about 12 ps more than release 1.2's best bits, whose
inverter is gone. The lock flags and reset status settle in 1,055.3 to
1,153.2 ps and change rarely, so they get no MTBF. Lane 0's lock flag is the
least, because placement put its first stage farther from its second stage
than the others. The figures rest on tau. Each 25 ps less settling time
divides them by e.

Resets
------

Each domain has its own active-low reset pin, asynchronous at the pin and
synchronized by two flops in its domain. Flops take the synchronized reset
synchronously, because the ASAP7 scan flops have no reset pin. The logic
enters and leaves reset on the third rising edge of its own clock after the
pin changes, one more if the change meets the synchronizer's setup window.
``test_mode`` holds every synchronized reset inactive, so scan shift and
capture never see the reset pins.

Minimum length: every reset pin must stay low for at least 10 ns, eight cycles
of the slowest clock. That covers two synchronizer cycles in the reset's own
domain, one cycle for the synchronous reset to act, and the buffer handshake
below (the reset crossing into the other clock, and the zeroed pointer crossing
back), each on the slower clock.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears every core register. All five sides of the lane buffers in the core domain hold their read pointers at zero, and each lane holds its write pointer at zero while it sees the core reset. After release, the core initializes for 2,048 cycles (below). The lanes keep their lock. The core side restarts deskew.
   * - ``rx_rst_nN``
     - Clears lane *N*'s registers, so the lane hunts for lock again. Its buffer's read pointer is held at zero while the core sees the lane in reset. The core side drains all four buffers and restarts deskew once the lane locks again. Queue state and descriptors are untouched.

Buffer reset handshake: each side of a lane buffer holds its own pointer at
zero while either side is in reset, and ignores the other side's crossed
pointer until it has seen that side's reset released. So a pointer that jumps
to zero in one edge is never used while it crosses.

No port accepts a transfer while the logic behind it is in reset:
``enq_ready``, ``deq_valid`` and ``creq_valid`` are low during core reset and
initialization, and lane words are ignored during that lane's reset. A lane
takes its words from the second ``rx_clkN`` edge after ``rx_rst_nN`` rises, and
``enq_ready``, ``deq_valid`` and ``creq_valid`` fall at the third core_clk edge
after ``core_rst_n`` falls. ``pbuf_out`` keeps following ``pbuf_in``.

Initialization
~~~~~~~~~~~~~~

After ``core_rst_n`` is released the state pipeline takes every slot for 2,048
cycles. Each cycle it writes one row of zeros into all four state banks and
all four pointer banks, and the descriptor store writes one row of each upper
descriptor bank, threading the bank's free list through the next pointers.
No queue operation issues, ``enq_ready`` stays low, and the link side drops and
counts every cell, until initialization is done (STATUS bit 5).

Link receive
------------

Each ``iqm_lane_rx`` works in its own ``rx_clkN``. It hunts for alignment
markers, checks lock and drops marker and skip words, as the interface
document states. Payload words go into the lane's 32x46 buffer with two flags.

.. list-table:: Lane buffer entry (46 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - payload word
   * - 32
     - metaframe start: the first payload word after a marker
   * - 33
     - suspect: the lane missed a marker since its last good one
   * - 45:34
     - zero

A lane writes payload words only while locked. A locked lane that finds its
buffer full drops the word and writes its next word with the suspect flag, so
the core side restarts deskew. This does not happen on a deskewed link, as
shown under Rates.

The buffer is 32 words deep. Write and read pointers are six bits (five of
address and a wrap bit), crossed as Gray codes through ``iqm_sync``. The write
side sees the read pointer two or three of its cycles late, and the read side
the write pointer two or three core cycles late, so each side sees the buffer
fuller (write) or emptier (read) than it is, never the reverse.

``iqm_link_rx`` owns the four read sides. Its deskew state machine works per
core cycle:

- While any lane is out of lock (synchronized lock flags), every non-empty
  buffer is popped and its word dropped.
- While deskewing, a head without the start flag, or with the suspect flag, is
  popped and dropped. A head with the start flag is held. When all four heads
  hold the start flag, all four are popped as the first cell and the link is
  deskewed. A head that has been held for 24 cycles while another lane's head
  has not reached its start flag is dropped and the search goes on. 24 cycles
  cover 16 words of skew (about 17 core cycles), the difference in skip words
  and the pointer synchronization. A held head is also dropped once its buffer
  holds 22 words as the core side sees it. Without that rule the earliest
  lane, which already holds the skew, can fill its 32 words while it waits
  after a restart.
- While deskewed, all four buffers are popped together whenever all four hold
  a word, one cell per pop. If the four heads do not agree on the start flag,
  or any carries the suspect flag, the link restarts deskew and counts it.

A cell is then checked and decoded in a three-cycle pipeline: the popped words
are registered, the CRC is computed and compared, and the operation enters the
link-operation FIFO. Deskew runs during initialization, but every cell decoded
then (idle and failing cells included) is dropped and counted in INIT_DROPS
alone.

A lane that misses its marker writes the missed word as suspect, without a
start flag, and keeps its last skip count. When several lanes lose lock in
one cycle, LOCK_LOSSES counts each of them. DESKEW_RESTARTS counts exits from
the deskewed state.

The reset status of each side crosses with the same 0.9 ns bound as the Gray
buses. Each side exports its synchronized reset, which leads its own pointer
reset by one cycle, so with a bound under one period the other side always
sees the reset before any value of the jumping pointer.

Link-operation FIFO: 16 entries of flops. Above 8 entries the arbiter gives
link operations every slot. It counts as full with 16 entries at the start of
a cycle, so an operation arriving then is dropped even if the head leaves in
that cycle. Each entry holds the type, queue id, credit,
pause flag, register address, data and tag of one cell.

State pipeline
--------------

``iqm_state_pipe`` issues one queue operation per core cycle and keeps queue
state coherent through the queue-state cache.

Queue state
~~~~~~~~~~~

Every queue has a pointer entry and a state entry, each one 39-bit row in a
bank. The queue id is ``q = {port[9:0], class[2:0]}``. Both kinds of entry are
banked on ``bank = port[1:0] ^ class[1:0]``, at row ``{port[9:2], class[2:0]}``,
so one class or one port spreads over all four banks.

.. list-table:: Pointer entry
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - head slot
   * - 25:13
     - tail slot
   * - 37:26
     - ``desc[50:39]`` of the tail descriptor
   * - 38
     - zero

.. list-table:: State entry
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - depth (0 to 8,192)
   * - 33:14
     - balance, signed bytes
   * - 34
     - listed: the queue is in the ready FIFO or has a descriptor in flight
   * - 35
     - paused
   * - 36
     - request outstanding
   * - 37
     - aged (request timeout)
   * - 38
     - backlog mode (request hysteresis)

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - Update
   * - ENQ (q, slot)
     - ``iqm_enqueue``
     - link slot behind the tail, or head and tail := slot when depth is 0; depth + 1
   * - DEQ (q)
     - ready FIFO pop
     - if eligible, depth - 1 and start the descriptor read; else listed := 0
   * - GRANT (q, credit)
     - link
     - balance + credit; request outstanding and aged := 0
   * - PAUSE, RESUME (q)
     - link
     - paused := 1 or 0
   * - CFG (address)
     - link
     - register write or read; reads of QUEUE_* read queue QUEUE_SELECT
   * - SCAN (q)
     - scan counter
     - request timeout and relist
   * - INIT (row)
     - after reset
     - zero one row of every bank

After the update of ENQ, GRANT, RESUME and SCAN, and at a charge, the queue is
pushed to the ready FIFO and marked listed if it is eligible, not listed, and
the FIFO has room. Otherwise it stays unlisted and LISTING_DEFERRED counts. A
SCAN visit lists without room, into places that the FIFO keeps for the scan
(Ready FIFO). The same updates test the request rule of the interface document.
The backlog mode is updated at every update from the new depth and the class
thresholds: it is set when the depth is at least ON, kept while the depth is
above OFF, and cleared otherwise.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - I (issue)
     - t
     - every candidate's queue id is compared with the cache tags and with the queue in U, the arbiter picks the operation and its grant selects that candidate's results, and the state and pointer banks of its queue are read
   * - U (update)
     - t + 1
     - newest copy of the entries from the cache or the banks; new entries computed and written into the cache; list and request decisions; a DEQ starts the descriptor read of the head slot
   * - D (descriptor)
     - t + 2
     - descriptor banks give the head descriptor, registered with write-buffer forwarding
   * - C (charge)
     - t + 3
     - balance - length, head := next (only if the pop left descriptors behind), free the slot, relist; the descriptor goes to the output buffer

The charge comes exactly two cycles after its DEQ's U stage. It takes no issue
slot.

Cache and bypass
~~~~~~~~~~~~~~~~

The cache has ``CACHE_ENTRIES`` entries (a parameter, 8 to 32, and 17 in this
build). A trial synthesis of the RTL with the parallel compare below gave
49,351 cells at 16 entries, 50,010 at 17, 51,149 at 18 and 52,850 at 20, and
17 is the nearest to the planned 50,000. Each holds a valid flag, the queue id, its
bank as a four-bit one-hot code, the state and pointer entries, and a pinned
flag. The bank code is written with the tag at allocation. Every U and C
writes into the cache. The U stage takes its entries from, in order of
priority:

1. the cache entry that the previous cycle's U stage wrote, when the queue is
   the same (the bypass that requirement 7 asks for),
2. the cache entry found by the tag compare at I,
3. the banks.

A cache entry is read in U, not at I, so it already holds every U and C write
of earlier cycles, the charge of the same queue included. A miss allocates a
free entry.

The compare at I runs on every issue candidate in parallel, before the arbiter
decides. The ENQ candidate, the ready FIFO head, the link head, the
configuration queue (``QUEUE_SELECT``) and the scan queue each get their own
hit vector over the tags, their own compare with the queue in U, and their own
bank and row. The grant comes late in the cycle, and it only picks one
candidate's results with AND-OR selects: the entry select and the source
selects loaded into U, and the bank read enable and address. In a cycle that
issues nothing the U registers load the scan queue's results, which U then
ignores, and no bank is read. We spend 85 13-bit compares (five
candidates by 17 tags) where one set of 17 would do, because the compare
behind the grant was the worst path of the first route at SS (-32.9 ps into
``update_from_bank`` and the state bank addresses).

Head rule: the charge writes head := next only when the depth before its pop
was above one. When the pop took the queue's last descriptor, the next pointer
is stale, and an ENQ between the pop and the charge has already set head and
tail to its own slot (it found depth 0).

Charge merge: when the C stage and the U stage work on the same queue in one
cycle, they are merged into one result. The balance adds three inputs (the
entry, the operation's credit and minus the length). Except for a read, the
operation applies first and the charge after it, so a pause in the charge
cycle keeps the queue from being relisted, and a scan visit ages only a
request sent before the charge. A read answers with the merged result, the
charge included. The credit applies first, saturating, and the length is then
taken off, saturating again. So a grant that saturates the balance in the
cycle of a charge leaves 524,287 minus the length, and the merged update
counts one saturation.

A DEQ pins its queue's entry until its charge, and the queue stays listed in
that time, so the queue cannot be popped twice and its entry cannot retire
before the charge.

Retirement: in each cycle one entry may retire, being written to its state and
pointer banks and freed. It must be valid and unpinned, and it must not be the
entry that U or C writes in that cycle. Its bank must be outside a mask of
every bank that an operation could read at I in that cycle: the ENQ
candidate's in even cycles, the ready FIFO head's where a DEQ may issue, the
link head's and the scan queue's. The oldest such entry retires first. The
mask is built from flops alone, because the issue decision itself comes late
in the cycle, and it is empty in a cycle that cannot issue (initialization,
the high-water mark or a request hold-off). Every operation that issues is
one of the masked candidates, so the rule is stricter than "not the bank read
at I". The pipeline model checks the mask rule, modelled as the issued bank or
every bank. It costs a few more high-water stalls
and about 1.4% of one-bank throughput in the unit bench.

The mask test uses the stored bank code, so each entry needs a four-bit AND
against the mask, and the retiring entry's bank is an OR of its code, with no
decode after the tag select.

High-water mark: while the valid entries number ``HIGH_WATER`` or more, the
arbiter leaves the slot empty, so that an entry can retire. The mark is a
register, loaded at the end of every cycle from the count that includes that
cycle's allocation and retirement. ``HIGH_WATER`` is
``CACHE_ENTRIES - SPARE_ENTRIES``, and the spare count follows from the
pipeline. An operation that issues at I in cycle t allocates at U in cycle
t + 1, at most one entry retires in a cycle, and a charge at C never
allocates. Take the worst case, a count of ``HIGH_WATER - 1`` at the start of
cycle t. The mark is clear, so an operation issues. The operation in U in
cycle t (issued in t - 1) allocates, the count reaches ``HIGH_WATER`` at the
end of t, and the mark is set. Cycle t + 1 issues nothing, but the operation
issued in t allocates in t + 1 and needs a free entry at its start, when the
count is ``HIGH_WATER``. Nothing allocates in t + 2. No retirement helps,
because one in cycle t can be held back by the mask, and one in t + 1 frees
its entry only at the end of the cycle, after the allocation has chosen. So
the count peaks at ``HIGH_WATER + 1``, one spare entry is enough, and
``SPARE_ENTRIES`` is 1. With 17 entries the mark is 16, and the last free
entry goes to the operation issued in the cycle that set the mark.

Note that the mask is empty in the cycle after the mark is set, and at most
two entries are pinned then (the DEQs at D and C), so an entry always retires
in that cycle. The count at the start of a cycle therefore never exceeds
``HIGH_WATER``. All 17 entries are in use only within a cycle in which the
last free entry is allocated while another retires.

Issue arbiter
~~~~~~~~~~~~~

In priority order, each cycle gives its slot to:

1. INIT, while initializing,
2. nothing, while the cache is at its high-water mark or the request FIFO
   holds more than 8 entries,
3. a link operation, while the link-operation FIFO holds more than 8,
4. SCAN, in one odd cycle of every 64 (counted from the end of
   initialization, which is cycle 0), while the ready FIFO has scan room.
   When items 2 or 3 take that cycle or the FIFO has no scan room, one SCAN
   is owed and takes the next odd cycle that can issue it. Any SCAN, item 7's
   included, pays the owed one,
5. ENQ in even cycles and DEQ in odd cycles (cycles counted from the end of
   initialization), if one is waiting and, for DEQ, the output buffer has
   room; a DEQ also takes an even cycle with no ENQ waiting when the odd cycle
   before it went to SCAN,
6. a link operation,
7. SCAN, if the ready FIFO has room.

Descriptor store, enqueue and dequeue
-------------------------------------

Descriptor slot ``d`` lives in bank ``d[1:0]`` at row ``d[12:2]``, in two
macros.

.. list-table:: Descriptor banks
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - lower
     - 38:0
     - ``desc[38:0]`` (buffer handle and length bits 1:0)
   * - upper
     - 11:0
     - ``desc[50:39]``
   * - upper
     - 24:12
     - next slot
   * - upper
     - 25
     - even parity over bits 24:0
   * - upper
     - 38:26
     - zero

The stored 51 bits and the queue id give back the whole descriptor.

Free slots are threaded through the next pointers, one free list per bank,
built by initialization, each ending by its count rather than a null pointer.
A flop FIFO of eight recently freed slots feeds allocation first, so steady
traffic allocates without reading memory. While that FIFO holds four or more,
its head goes back to its bank's free list. Two registers hold slots ready for
allocation, taken from the recycle FIFO or else from a spare slot prefetched
from each bank's list, so no memory read is on the allocation path. The DEQ
read is known only late in U, too late to steer allocation away from its bank,
so the slot is bound at the head of the skid buffer instead, and its
descriptor is written through the bank's write buffer before or in its ENQ
cycle.

Each descriptor bank has a two-entry write buffer that forwards to a read of
the same slot, and a DEQ read has priority over buffered writes. Every DEQ in
U reads its head slot, before its eligibility is known, because the
eligibility test comes too late in the cycle to steer the macro port. A read
whose DEQ turns out ineligible is dropped at D, and it costs the bank's port
exactly as an eligible one would. The buffers
and the recycle FIFO cannot overflow as long as ENQ issues only in even
cycles and DEQ only in odd ones (or in the even cycle after an odd SCAN), as
the arbiter guarantees. Parity is checked on DEQ reads.

``iqm_enqueue`` registers the input in a two-entry skid buffer, allocates a
slot, writes the descriptor and presents the ENQ operation. Linking behind the
tail is a plain write of the tail's upper half, made from the tail bits kept in
the pointer entry, with no read of descriptor memory.

``iqm_dequeue`` reassembles the descriptor at C and holds it in a four-entry
output buffer. A DEQ issues only while the output buffer has room for every
descriptor in flight.

Ready FIFO
~~~~~~~~~~

``iqm_ready_fifo`` holds up to 512 queue ids, two per 32-bit word of its
256x32 single-port macro, with a four-entry flop stage at its input and a
two-entry one at its output. Pushes come from U and C, so two may arrive in
one cycle, and the charge's push goes first. The input stage has four entries
because the macro may have to read in a cycle in which two pushes arrive. A
push is registered at the FIFO's input, and a registered push into an empty
FIFO is its head in the cycle it arrives, so the pop can follow in the next
DEQ slot as before. The macro is under
50% busy at peak. It reports room while it holds at most 508 ids, so every
push already in flight fits, and scan room while it holds at most 510. Ordinary
pushes need room, so they never fill the FIFO past 510, and the reserved SCAN
slot is never held off by them. A SCAN visit pushes without room, and finds
at most 511 ids at U, so the FIFO never holds more than 512. At full load the
ordinary pushes refill every pop and hold the FIFO at its room limit, and the
reserved SCAN slot still lists its queue.

The event pulses for SATURATIONS and LISTING_DEFERRED are one bit, but U and
C can both give one in a cycle. The second is owed and pulsed in a later
cycle, so the counters stay exact.

Scan
~~~~

A 13-bit counter walks all queues. A SCAN visit of queue q does the
following: if a request is outstanding and the queue is aged, the request is
sent again with the retry bit and aged is cleared; if a request is outstanding
and the queue is not aged, aged is set; if the queue is eligible and not
listed, it is listed. The reserved slot gives the scan one visit every 64
cycles whatever the load, and a visit always lists. So a deferred listing is
made within one scan pass, 524,288 cycles, and a lost grant's request is sent
again within two, 1,048,576 cycles. These bounds hold in plain cycles while
the block issues and the output drains. A stretch in which issue is held
(the cache's high-water mark, the request FIFO above 8 entries) or link
operations above the watermark take every slot keeps only one visit owed, so
it lengthens the pass by about its own length, and ``deq_ready`` held low
stops the FIFO's drain.

Late grants (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the LATE_GRANTS counter of the interface document, at
counter address 0x10A. Release 1.0 has no such counter: there the address is
unused and reads zero, and a late grant is applied without being counted. In
both releases such a grant is applied as any other.

The event is a GRANT in its U stage whose request-outstanding flag (bit 36 of
the state entry) is clear. The flag is the one that the U stage's credit
engine (``iqm_credit``) reads for its own decision, from the newest copy of
the entry given by Cache and bypass: the bypass from the previous cycle's U
stage first, then the cache entry, then the banks. The credit engine gives
the event itself, beside its other outputs, so the count always agrees with
the state that the grant was applied to. In particular:

- Two grants to one queue in consecutive slots, the first answering an
  outstanding request: the first finds the flag set and clears it, the second
  takes the entry through the bypass, finds the flag clear and is counted. The
  pair counts one. If the first grant leaves the balance at or below zero with
  a descriptor queued, a new request is sent at once and the flag is set again,
  so the second grant is not late and the pair counts none.
- A grant to a queue that never sent a request counts one, and a grant that
  follows it counts one more.
- A SCAN visit that sends a request again (a retry) keeps the flag set. The
  first grant after it is not late, whichever of the two requests it answers.
  A second grant for the same deficit, arriving after the first has cleared
  the flag, is late, unless the first left the balance at or below zero with
  a descriptor queued and so set the flag again.
- A charge merged into the grant's U stage does not change the flag before
  the grant reads it. A charge alone at C writes the cache at the end of its
  cycle, so a request that it makes keeps a later grant from being counted.
  For example, a queue with 100 bytes of balance and two descriptors, one of
  them dequeued, gets an unasked grant of 5,000 bytes. If the grant's U stage
  comes one slot before the charge or merges with it, the grant counts. If it
  comes two or more slots after, the charge has already sent a request and
  the grant does not count. Enqueues, resumes and scan visits race a grant in
  the same way, and the interface document gives the outcome.
- A grant dropped at the link (CRC, full link-operation FIFO, initialization)
  never reaches U and is not counted.

The event is registered once (``u_state_pipe.late_grant``) before it reaches
the counter, in the same way as the RETRIES event, so that the flag's path,
which comes late in U through the cache select, does not also feed the
counter's increment. A grant whose U stage is cycle t is therefore counted at
the end of cycle t + 1. The order of reads and writes on the link still holds:

- A configuration read selects its data in the cycle after its U stage, from
  the counters as they stand at the start of that cycle. A read cell after the
  grant cell has its U stage at t + 1 or later, selects at t + 2 or later, and
  sees the grant counted.
- A write to LATE_GRANTS clears it at the end of its U stage, and wins over an
  event counted in the same cycle. A write whose U stage is t + 1, right after
  the grant, clears that grant's event as well, as link order asks (the grant
  came before the write). A grant right after a write (U stages t and t + 1)
  is counted at the end of t + 2, after the clear.

So a read gives the number of late grants between the last write to
LATE_GRANTS (or the core reset) and the read, in link order, held at 65,535
when there are more. A read and a grant never share a U stage, since each
slot issues one operation.

Requests
--------

A configuration read is answered from registers sampled at its U stage and
reaches the request FIFO two cycles later. Requests take the same extra
cycle, through an input stage of ``iqm_request_gen``, so words still leave in
the order made. A counter read includes an event of its own U cycle.

Known fault, in releases 1.0 and 1.1: when a configuration read merges in U
with the charge of the queue that QUEUE_SELECT names, and that charge makes a
request, the request word is lost. The merged update puts its request on the
request generator's first lane, and the read answer reaches the same stage in
the same cycle and takes its place. The queue's request-outstanding flag stays
set, so the scan sends the request again as a retry after one to two scan
passes. No run of the bench of releases 1.0 and 1.1 places a read beside a
charge of the selected queue. Release 1.2's bench does (merged_reads, under
Verification). The fault was found by the review of release 1.1 (Sedge-IQM design
review, LATE_GRANTS counter), and release 1.1 leaves it, since it changes
only the counter. Release 1.2 fixes it (below).

``iqm_request_gen`` turns request decisions from U and C (up to two a cycle)
into request words, and merges configuration read data, through a 16-entry
FIFO onto ``creq_*``. The requested bytes are computed from the depth, balance
and backlog mode of the updated entry and the class registers, as the
interface document gives.

Where requests meet (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 sends every request that an update decides exactly once, in the
order of the updates, and loses no read answer. The request generator has
two lanes, each with an input, a sizing and a balance stage, and both enter
the request FIFO in one cycle, lane 0 first. Lane 0 carries the request of
the U stage and the read answer, lane 1 the request of a charge alone at C.
A cycle decides at most two requests, and only U and C decide them:

- A read alone in U makes its answer and no request (a configuration access
  decides a request only when a charge merges with it). The answer joins
  lane 0 at the balance stage, which carries no request of that U stage.
- A charge alone at C makes its request on lane 1, whatever U does in the
  same cycle.
- A configuration read merged in U with the charge of the QUEUE_SELECT queue
  makes the answer and, if the merged update decides one, the charge's
  request. In release 1.2 that request moves to lane 1 at the sizing stage,
  a cycle before the answer reaches lane 0 at the balance stage and takes
  lane 0's slot there. Lane 1 is free: its word would be the request of a
  charge alone at C in the read's U cycle, and that cycle's only charge is
  the merged one. So the answer and the request enter the FIFO in the same
  cycle, the answer first, and the request goes with the queue, depth,
  balance and backlog mode of the merged update, as it would on lane 0. Its
  retry bit is clear, as it is on lane 0, because only a scan visit repeats
  a request and a scan makes no read answer.

This is the charge-on-its-own-lane rule that the review of release 1.1
proposed, made in ``iqm_request_gen`` rather than in the state pipeline. The
steer comes from two registers, the read flag of ``iqm_config`` (``rsp_next``,
which is the answer's valid flag a cycle early) and lane 0's input-stage
valid flag, and it only selects which lane's input-stage registers lane 1's
sizing stage loads. The state pipeline's U-stage outputs, which hold the
block's worst paths, are not touched, and the request is sized on lane 1
from the same values as on lane 0. A word of another queue's request can
never need lane 1 in the same cycle, so no third word ever has to enter the
FIFO in one cycle, and no stall, holding register or wider FIFO is needed. The words that enter the FIFO in each cycle are those of a read
of one queue beside a charge alone of another, which releases 1.0 and 1.1
already meet, at the same cycles, so the bound of the hold under Issue
arbiter (no operation issues while the FIFO holds more than 8 entries, and
it never holds more than 15) is unchanged, and the change costs no slot at
peak. The merged read and charge words take two of the FIFO's entries
where releases 1.0 and 1.1 wrote one. The sustained workload of the bench
runs at 95.14% of peak on release 1.2 (Verification, below).

Order: the answer and the request of a merged update are both made at its U
stage, and the answer is written first. Every other word keeps its cycle, so
words leave in the order of the updates that made them, and within one
update the answer leaves before the request.

Rates
-----

Peak: the arbiter gives ENQ every even and DEQ every odd cycle, so one enqueue
and one dequeue per two cycles. The reserved SCAN slot costs 1/64 of the
slots. With grants sized by the minimum request of eight packets, grants use
about 0.9 / 8 = 0.11 slots per two cycles at 90% load. So 90% of peak leaves
2 - 1.8 - 0.11 - 0.03 = 0.06 slots per cycle pair free.

Banks: under traffic spread over the banks each 2048x39 state or pointer bank
is read about once per four cycles, and retirement needs one free cycle of the
bank per write, so each bank stays under 75% busy.

One bank: when every operation reads one bank, no entry can retire in a cycle
with an issue. The cache fills to its high-water mark and then every other
slot is left empty, so one-bank traffic runs at half of peak: one operation
per two cycles, or one enqueue and one dequeue per four cycles.

Link: cells arrive at most 805.74 / 850 = 0.948 per core cycle. The link side
pops at most one cell a cycle, so a deskewed link never fills a lane buffer.
Link operations drain at one per cycle above the watermark, so the FIFO grows
only when slots are lost to the high-water mark or the request FIFO. A grant
burst to one bank arrives at 0.948 a cycle and drains at 0.5, so the FIFO
passes its watermark after about 18 cells, is full after about 34, and then
drops and counts about one operation in two.

Latency
-------

For an empty queue with positive balance and nothing else in flight, counted
from the edge of the enqueue handshake as the interface document counts, with
*e* the cycle in which the ENQ issues (1 or 2):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - enqueue handshake, descriptor into the skid buffer
   * - *e* (1 or 2)
     - ENQ in I, in the first even cycle
   * - *e* + 1
     - ENQ in U, queue pushed to the ready FIFO
   * - *e* + 2
     - DEQ in I, in the cycle in which the pushed id is the FIFO's head. This even cycle is open to the DEQ because the odd cycle before it went to a scan visit.
   * - *e* + 3
     - DEQ in U, descriptor read starts
   * - *e* + 4
     - D
   * - *e* + 5
     - C, descriptor into the output buffer
   * - *e* + 6
     - ``deq_valid`` high

So the latency is 7 or 8 cycles, within the limit of 10. A reserved SCAN slot
in the way adds nothing. It only ever takes an odd cycle, the ENQ and the DEQ
here both take even ones, and the odd cycle between them goes to a scan visit
anyway, because the scan takes every slot that nothing else uses. Under other
traffic, a DEQ that loses its odd cycle to the reserved SCAN slot takes the
next even cycle if no ENQ takes it, one cycle later, and otherwise the next
odd cycle, two cycles later.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Instances
   * - state banks
     - fakeram7_2048x39
     - 4
     - ``u_state_pipe/u_state_bank0..3``
   * - pointer banks
     - fakeram7_2048x39
     - 4
     - ``u_state_pipe/u_pointer_bank0..3``
   * - descriptor banks
     - fakeram7_2048x39
     - 8
     - ``u_descriptor_store/u_descriptor_lower0..3``, ``u_descriptor_upper0..3``
   * - lane buffers
     - fakeregfile_32x46
     - 4
     - ``u_lane0..3/u_buffer``
   * - ready FIFO
     - fakeram7_256x32
     - 1
     - ``u_ready_fifo/u_ram``

The macros have typical views only. Timing treats them with a 10% derate, and
every figure that rests on them is an estimate. The 2048x39 gives read data
about 0.23 ns after its clock edge (0.25 ns derated).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Domain
     - Job
   * - ``sedge_iqm``
     -
     -
     - top: the units, the resets and the scan ports
   * - ``iqm_lane_rx``
     - ``u_lane0..3``
     - rx_clkN
     - lock, marker and skip removal, buffer write side
   * - ``iqm_link_rx``
     - ``u_link_rx``
     - core
     - deskew, CRC, decode, link-operation FIFO
   * - ``iqm_lane_read``
     - ``u_link_rx/u_lane_read0..3``
     - core
     - read side of one lane buffer, pointer crossing and reset handshake
   * - ``iqm_state_pipe``
     - ``u_state_pipe``
     - core
     - arbiter, cache, state and pointer banks, scan, initialization
   * - ``iqm_credit``
     - inside ``u_state_pipe``
     - core
     - the U-stage update and the charge merge
   * - ``iqm_ready_fifo``
     - ``u_ready_fifo``
     - core
     - ready-queue FIFO
   * - ``iqm_descriptor_store``
     - ``u_descriptor_store``
     - core
     - descriptor banks, free lists, write buffers
   * - ``iqm_enqueue``
     - ``u_enqueue``
     - core
     - input skid buffer, allocation, descriptor write
   * - ``iqm_dequeue``
     - ``u_dequeue``
     - core
     - descriptor reassembly, output buffer
   * - ``iqm_request_gen``
     - ``u_request_gen``
     - core
     - request words, request FIFO, read-data merge
   * - ``iqm_config``
     - ``u_config``
     - core
     - registers and counters
   * - ``iqm_passthru``
     - ``u_passthru``
     - core
     - the two ``pbuf`` stages

Floorplan
---------

The 16 2048x39 macros take 16 x 20.33 x 166.6 = 54,190 um2, and the five
small macros 770 um2 more, 54,951 um2 in all. The first synthesis set the
cell area, and the die was sized for a starting utilization of 53% at 1.5 : 1
(width : height). Since RTL freeze the die is fixed at 422.820 x 281.880 um,
so a later netlist changes the starting utilization a little (0.533 with the
netlist of 52,850 cells) but never the outline.

- A north strip about 15 um high holds the input buffers and the first
  ``pbuf`` stage.
- Under it, the macro row holds all 16 2048x39 macros in R0 or MY, pins facing
  inwards. The west and east macros stand flush with the core edges, and the
  other 14 back to back in pairs. That leaves eight channels of about 12 um,
  each facing the pins of two macros: west to east, state banks 0-1 and 2-3,
  pointer banks 0-1 and 2-3, and descriptor banks 0 to 3 (lower and upper of
  one bank share a channel). Channels hold each bank's address and data
  registers and hold buffers.
- A south band about 100 um high holds the lanes and their buffers at the west
  edge by the lane pins, the link side, credit and configuration logic, the
  state pipeline and cache and the ready FIFO centre-west under the state and
  pointer banks, and enqueue, dequeue and the descriptor datapath in the east
  at their pins. The second ``pbuf`` stage sits at the south edge.
- ``pbuf`` pins are centred on the north and south edges, bit i at the same x
  on both, on M5. The full-cycle segment between the stages runs over the
  macros on M5 and M7, which the macros leave free (they block M1 to M4).
- The first ``pbuf`` stage is held to the north strip and the second to a
  strip 4.32 um high along the south edge. Each strip is a placement region,
  but the global placer holds no cell by region membership alone, and with a
  group on the region it counts every fixed cell of the core against the
  region and diverges. So before global placement each of the 576 flops of a
  stage, found by name, is set at its port's x in one of the six rows nearest
  its port edge (rank among the ports modulo six) and held fixed while the
  placer runs; legalization then moves it to a free site nearby, and the
  placement stage fails if any flop lies outside its region. Without this the
  placer spread the first stage into the band on the first route (up to
  0.54 ns of slew on the input nets) and into the south strip on the second.
- Each constant load gets a tie cell of its own next to it. Synthesis leaves
  one tie cell for each constant, and on the first route one tie cell in the
  band drove the port buffer of ``creq_data[47]`` at 6.85 ns of slew.
- Electrical repair at placement and at global routing buffers every wire
  over 100 um, whatever the estimate of its slew. On the third and fourth
  routes repair buffers 141 to 161 um apart down the channels met the
  320 ps limit on the estimates and missed it in the extraction (up to
  391 ps); the fifth route had no pin over the limit after detailed routing.

Read data pins are at the bottom of each macro, next to the south band, and
address pins at the top, where a whole cycle is available.

Clock trees
-----------

core_clk enters at the south edge centre, where a root buffer drives two
branches. The first is the register tree over the band, 7,505 of the 8,544
core flops, which the tree builder makes. The second is a trunk along the band,
symmetric about the pin, that feeds one spine up each channel. A spine is
three SLVT buffers from the band to the top of its channel, where the clock
pins of the two banks beside it sit (top left of an unflipped macro). There it
ends in a driver for those two pins. Flops in a channel or the north strip
take a tap on the stage of their column's spine nearest to them, and a small
tree below it. The ready FIFO and each lane buffer's core clock pin hang on the
nearest leaf of the register tree that has no other macro, since a macro
clock pin loads a leaf like 25 flops.

The branches differ in depth, so each is first balanced to the latest one by
a chain of delay buffers at its root. Branch means still leave the register
tree's own spread and the spread between a spine's leaves, 57 ps at the
sinks on the first route's tree, so every leaf is then brought to the
latest leaf, level by level from the root: delay buffers (BUFx2 LVT, about
19 ps each) for the bulk of its gap and one faster buffer (BUFx2 SLVT, about
14 ps) where half of that is left. A net that drives sinks and buffers at
once first gets a buffer of its own for its sinks, so that delay for them
does not also delay the leaves below. At the slow corner, with placement
parasitics and no derate, the sinks then lie within about 25 ps. Leaves
hold at most 24 sinks within 50 um, where 30 within 60 um gave 63.5 ps of
clock-pin slew at TT on the first route, against the 60 ps limit of the
sign-off. Clock wiring is on M5 and above, and its delay is estimated on M5.
The trunk, its repeaters, the spines, the taps and the bank drivers (51
nets) are routed at double spacing on M5 to M7, at the layers' own width,
which their width tables require. Without that rule the spines' delay
depended on their neighbours: on the fourth route their extracted
capacitance differed by up to 2.5 times, and column 2's north taps came out
40 ps later than column 3's. With it the fifth route's sinks lay within
44.1 ps at SS after detailed routing, at 340.3 ps at the latest
(runs record "Fifth route", "Detailed routing").
Each lane tree is local to the west edge, with the lane buffer's write clock
pin on a leaf of its own.

No flop is clocked early for useful skew. On the second and third routes
``u_dequeue.deq_room``, which launches paths into the state and pointer banks
and had setup slack to spare at its own input, was clocked by a buffer of its
own above its leaf (49.8 and 60.6 ps early). On the third route it was then
the domain's earliest sink by 34 ps and alone took the skew to 85.1 ps,
against 51.2 ps over the other sinks, so the flow keeps the step (a list of
flops, empty) but lists none.

Skew and insertion delay are measured over every sink of a domain, macro
clock pins included, at both corners with the routed parasitics. Insertion
delay is the latest clock arrival from the clock port, and skew the spread
of arrivals. Both are taken without the 5% OCV derates, which are a margin of
the timing checks and not part of the tree.

Power grid
----------

M1 and M2 rails, M5 and M6 straps over the core and across the macros' M4
supply pins, then M7, M8 and M9 straps. Signals stay on M2 to M7. The chip's
bumps, on a 50 um pitch for each rail, are the power sources, the ground bumps
offset from the power bumps by half a pitch in x and y. Static IR drop must
stay within 3% per rail, with 5 mW for each 2048x39, 1 mW for each 32x46 and
2 mW for the 256x32 added to each macro.

The grid is sized from the current it carries. On the workload the block
draws 174 mW at TT, 249 mA on each rail, and 3% of 0.7 V leaves 21 mV. The
die average is 1.46 uW/um2, so a bump feeds about 3.7 mW (5.2 mA). The lane
buffers are the exception: each 32x46 draws 4.6 mW by its Liberty view plus
the stated 1 mW, 5.6 mW on 6.08 x 16.8 um, 37 times the die average, and all
four sit in the south-west corner, where the nearest ground bump is 50 um
away (the ground bumps start half a pitch in).

.. list-table:: Straps (width, pitch for one net) and their sheet resistance in one direction
   :header-rows: 1

   * - Layer
     - First route
     - Now
     - Sheet (ohm/sq), now
   * - M5 (vertical)
     - 0.12 um, 5.4 um
     - 0.12 um, 5.4 um
     - 20.8
   * - M6 (horizontal)
     - 0.288 um, 5.4 um
     - 0.288 um, 5.4 um
     - 7.1
   * - M7 (vertical)
     - 0.544 um, 21.6 um
     - 0.544 um, 10.8 um
     - 8.0
   * - M8 (horizontal)
     - 1.6 um, 25 um
     - 2.0 um, 5 um
     - 1.0
   * - M9 (vertical)
     - 1.6 um, 25 um
     - 2.0 um, 5 um
     - 1.0

The sheet of a net's straps is the layer's 0.401 ohm/sq (M7 to M9 in the
sign-off resistances) times pitch over width. M8 and M9 carry no signals, so
they are almost solid: 2.0 um is the widest strap that the technology allows
on them, and two nets at a 5 um pitch cover 80% of each layer. That cuts the
top mesh from 6.3 to 1.0 ohm/sq. At the first route's 6.3 ohm/sq, a bump's
5 mA spreading to the middle of its cell already cost about 11 mV, and the
corner's current, led 50 um to its ground bump, far more. M7 also carries
signals, so its straps only come twice as close, which uses 10% of its
tracks. Each lane buffer has a grid of its own over it (M5 0.216 um at
1.08 um, M6 0.288 um at 2.16 um, M7 0.544 um at 2.4 um), so that its M4 pins
reach M8 through short straps and many vias, where the core grid gave it one
M5 strap of 0.12 um for each net.

The macro grids have no halo. A macro grid's halo also keeps the core grid's
vias from the rails to M5 out of it, and with a halo of 2 um the two rows of
rails under the macro row had no via for the width of each macro. Fed only
from the channels, they gave the worst drop of the second route on VDD
(26.6 mV at the foot of the macro row) and of VSS (22.1 mV at the west end of
the same rows); elsewhere the drop was 11.2 mV on VDD and 18.8 mV on VSS.

Results by rail (worst drop, its location and the whole-die map) are kept in
the run records, for the first route and for each grid since.

DFT
---

Flops are replaced by scan flops after synthesis and stitched by placement
into 20 chains of at most 600 flops, each within one domain: chain *N* (0 to
3) holds the flops of ``rx_clkN``, and chains 4 to 19 the core flops. The
first placement counted 9,036 flops, 123 in each lane and 8,544 on core_clk,
so 16 core chains of about 534 leave room for growth. In shift
mode ``scan_en`` and ``test_mode`` are 1, and every clock port runs at 10 ns.
The block has no clock gates: the registers that dominate its clock power
(the ``pbuf`` stages) load every cycle, so gating would save little.

Verification
------------

A Python reference model follows this document. Two Murphi models check the
queue protocol and the state pipeline, as described in "Sedge-IQM protocol
models". The self-checking SystemVerilog testbench is written from the
interface document and this one, and has these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - smoke
     - a few descriptors through one queue and a grant, and a backlog request that saturates at 1,048,575 bytes
   * - workload
     - sustained uniform traffic over many queues with grants through the link; prints ``FIGURE throughput_pct`` and ends with every descriptor delivered
   * - one_class
     - one class only, at 90% of peak, and 1,024 queues on one state bank at no less than half of peak; prints ``FIGURE one_bank_throughput_pct``
   * - latency
     - single descriptors to empty queues with credit; prints ``FIGURE latency_cycles``
   * - lanes
     - 15 words of skew, independent ppm offsets, a slipped and an inserted word
   * - lane_limits
     - missed and false alignment markers, a lane buffer overflow at two read counts one word apart, and each lane in turn beyond the deskew hold window
   * - reset_alone
     - each reset alone in mid-traffic, and an access in the first cycle after each reset ends
   * - reset_min
     - every reset at its minimum length, alone and together, from a random start and at each cycle of a pointer crossing (run with ``+verilator+rand+reset+2``)
   * - hazards
     - same-queue operations at offsets 0 to 4 around a dequeue and its charge, a read answer in the cycle of a charge's request, and saturating grants around a charge
   * - limits_fill
     - ``creq_ready`` held low, all descriptors in use; in release 1.1 also eight rounds that free a few slots at a time while every slot is in use, after which the last slot must take a descriptor for an empty queue with credit within the latency limit and the block takes exactly one more
   * - limits_link
     - full ready FIFO, grant bursts at link rate to one bank, a lost grant and its retry, balance saturation, and deferred listings counted against the queues left unlisted
   * - late_grants (release 1.1)
     - LATE_GRANTS read back with exact counts after two grants to a queue that never requested, two grants to one queue in consecutive slots (the first answering a request, and again with a first grant that leaves a deficit), the same two pairs after a lost grant and its SCAN retry, a clearing write in the slot after a grant, a grant in the slot after a clearing write, a read in the slot after a grant, and the counter held at 65,535. Cells are put in consecutive slots by holding issue with ``creq_ready`` low behind nine reads, which fill the request FIFO past its hold-off level, until they wait in the link-operation FIFO above its watermark. Sign-off takes at most twelve runs, so late_grants follows latency in one simulation (``+test=latency,late_grants``). Every run compares LATE_GRANTS with the bench's own prediction wherever it reads the counters, exactly in workload and limits_link, and within a bound where a request and a grant of one queue race or a grant may be dropped.
   * - lane_faults (release 1.1)
     - follows lane_limits (``+test=lane_limits,lane_faults``): three missed markers on lane 1 and then two from the third marker after it locks again, so that only a third miss in a row drops lock; a third lane 0 buffer overflow eight words after the second, so that the read counts at the fills also differ in bit 3; and lane 3 crowded at a deskew restart, whose start word must give way at once although the others follow within the hold window
   * - paused_listing (release 1.1)
     - follows hazards (``+test=hazards,paused_listing``): 160 listed queues paused behind a blocker that fills the output buffer, then 320 enqueues streamed while each paused queue is dequeued as ineligible; every paused queue keeps both descriptors unchanged until its resume
   * - merged_reads (release 1.2)
     - follows paused_listing (``+test=hazards,paused_listing,merged_reads``): a paused queue with 100 bytes of credit and two descriptors, named by QUEUE_SELECT, is resumed, and a configuration read follows behind 0 to 7 idle cells, so that it falls before the dequeue, between the dequeue and the charge, in the charge's cycle, or after it; the charge leaves 900 bytes owed and must request 12,900 bytes once. Merged reads of QUEUE_STATE, QUEUE_SELECT, QUEUE_BALANCE and the SATURATIONS counter, beside another queue's enqueue whose request must enter the FIFO right before or after the pair, behind 6, 7 and 8 answers held with ``creq_ready`` low, and in a row of twelve reads behind 8 held answers until the hold stops issue. Every merged read must be answered with the charged state and be followed at once by the request word.
   * - cache_fill
     - one-bank traffic beside a grant burst at link rate to 160 other queues of bank 0, which takes the cache to its mark; then grants cycling at link rate over 15 queues of bank 0 (one fewer than the mark) with none dropped, and over 17 queues with drops that LINK_DROPS counts exactly

In the sign-off run of the bench (``signoff run ... --only
lock,design,bench,coverage,mutants``, on the RTL with 17 cache entries and one
spare) the workload gave 95.02% of peak and one_class 63.97% of peak for 1,024
queues on one state bank. One-bank traffic stays above the half of peak that
Rates gives, because a DEQ often finds its queue still cached from the ENQ
that listed it, so fewer than one operation in two allocates. The bench holds
it to no less than 50%. The ring in cache_fill tests the high-water mark
itself: 15 cached queues must never cost a slot, and 17 must. With the
earlier 20 entries and mark of 16, a mutant that kept one cache entry from ever retiring
dropped 16 grants of a ring of 15 queues, against none without it, but moved
one_class only from 63.97% to 63.93% of peak, so a rate bound cannot catch
such a fault.

Release 1.1 was checked on the copy that its patches make (``make eco-src``,
then ``signoff run signoff/sedge_iqm_eco.toml --only
design,bench,coverage,mutants``). The workload gave 95.14% of peak
(test=workload), one_class 63.80% (test=one_class) and the latency 8 cycles at
worst (test=latency,late_grants). The release 1.1 bench reads one counter more
at bring-up, which moves its traffic by a cycle, and on release 1.0's RTL it
gives the same figures. LATE_GRANTS read as predicted in every run: 0 in
workload, where all 1,097 grants answered a request, 1,270 in limits_link, and
every directed count in late_grants. Coverage was 99.80% of lines and 98.92%
of branches, the bench caught 30 of 30 mutants and 20 of 20 in control logic,
and the twelve runs took 3.6 s, 0.80 s of it in test=latency,late_grants.

With the review draw ``--seed 3`` that bench caught 25 of 30, one short of the
bar, as release 1.0's bench does on release 1.0. Release 1.0's bench stays as
released, but release 1.1's bench has three more cases for those survivors
(lane_faults, paused_listing and the free-slot rounds of limits_fill, in the
table above), and now catches 28 of 30 in the draw ``--seed 3`` (19 of 20 in
control logic) and still 30 of 30 and 20 of 20 in the sign-off draw, with
the same coverage and 3.8 s for the twelve runs. Each new case was run
against the RTL with its mutant put in by hand and failed. Three mutants of
the draw ``--seed 3`` survive, and none can be seen from the ports by the
reasoning below, which is not a proof:

- An inverted ``bank_writable`` test on the two write-buffer entries of
  descriptor bank 3 only makes a buffer that holds one entry refuse a
  descriptor unless no ENQ issued in the two cycles before. A buffer holds
  two entries only after a link write, which follows its ENQ by a cycle, so
  the change delays the binding of a bank 3 slot by about a cycle, inside
  the latency limit.
- A write-buffer entry of descriptor bank 0 that keeps its valid flag
  through a core reset drains within two cycles of the reset's end, while no
  operation can run. It leaves at most two rows of the lower half with old
  data, which no dequeue reads, since every slot is written again at its
  next allocation.
- A cache entry's age row rewritten in cycles that allocate nothing is read
  only when that entry is valid and may retire, and an entry becomes valid
  only by an allocation, which writes the same row in both designs.

The term of the credit engine that the draw also reached (a grant that
overflows always leaves a positive sum) was proved redundant by a SAT
compare of the two versions of ``iqm_credit``, and sign-off proved it
equivalent too.

The sign-off bench may not reach inside the design, so the cache occupancy is
watched by a probe that only ``make bench-cache`` binds into
``iqm_state_pipe``. It fails a run in which an allocation finds every entry
valid, prints ``FIGURE cache_peak_entries`` with the entries that were ever
allocated, and fails cache_fill unless every entry was allocated. In
``make bench-cache`` on the RTL with 17 entries and one spare, workload,
one_class, reset_alone, reset_min, limits_link and cache_fill reached 16 valid
entries and allocated all 17, and no run allocated into a full cache. With the
earlier 20 entries and mark of 16, no run went past 16 valid entries, and
cache_fill failed because entries 17 to 19 were never allocated.
``make bench-cache-bad`` builds a copy of ``iqm_state_pipe`` whose mark is
``CACHE_ENTRIES``, and it passes only if the probe fails cache_fill with
"cache allocation with all 17 entries valid". In that run the bench's own
checks failed as well, on a queue whose grant of 100,000 bytes was lost.

Release 1.2 was checked on the copy that its patches make over release
1.1's (``make eco12-src``, then ``signoff run signoff/sedge_iqm_1_2.toml
--only lock,design,bench,coverage,mutants -j 4``). The bench finds where each
merged_reads read fell from the ports alone. A QUEUE_STATE answer shows the
queue before the dequeue, in flight, or charged with its request
outstanding, and the answer leaves ahead of the request only if the read was
not later than the charge. The first merged read is timed against the
dequeued descriptor, and the answer's cycle then gives the offset of the
others. The reads reached offsets -4 to +7 around the charge (the dequeue's
own cycle cannot hold a read, since each cycle issues one operation). The
workload gave 95.14% of peak, one_class 63.80% and the latency 8 cycles at
worst. Coverage was 99.80% of lines and 98.96% of branches, and the bench
caught 30 of 30 mutants and 20 of 20 in control logic, in about 6 minutes at
4 threads on the RTL of commit 960e864, and the same in the whole sign-off
runs of 1.2's development database.

The sign-off bench may not reach inside the design, and a flat netlist has
no ``iqm_request_gen``, so the words are counted by a probe that only ``make
eco12-bench-probes`` binds into ``iqm_request_gen`` of release 1.2's copy,
beside the cache probe. It keeps the list of words decided at U and C (read
answers, lane 0 and lane 1 requests, in that order within a cycle) and
matches it with the words on ``creq_*``. It fails a run on a word sent that
was never decided or sent twice, on a word sent ahead of an older one, on the
oldest word not leaving within 8 cycles of ``creq_ready`` high, and on a FIFO
of more than 15 words. Every run of the bench passed with every decided word
sent once and in order, and the request FIFO peaked at 13 words. ``make
eco12-bench-bad`` runs release 1.2's bench and probe on release 1.1's RTL. It
passes only if every group of merged_reads cases fails on the charge's
missing request word and the probe finds a word decided and never sent,
which they do.

Neither the bench nor the probe can see the steer's mux of lane 1's fields,
because in a merged cycle the state pipeline already drives lane 1's inputs
with the merged queue's fields (L8 in the Sedge-IQM design review). So
``make eco12-unit`` tests ``iqm_request_gen`` of release 1.2's copy alone, in
a Verilator testbench under ``eco/1_2/unit``. A model of the issue rules
drives both lanes and the read answer inputs, with random lane 1 fields
unrelated to lane 0's in every cycle, ``creq_ready`` throttled, no issue
while ``creq_hold`` is high, core resets at random and one to six cycles
after a steer, and class registers rewritten by configuration writes. The
scoreboard predicts every word of each U cycle (answer, lane 0, lane 1) with
its fields and credit. A run fails on a word lost, sent twice, out of order
or changed, on ``creq_*`` changing before its transfer, on a FIFO of more
than 15 words, on a word still unsent after the drain, and on reaching its
time limit or running fewer cycles than asked. An assertion stops the run
if a steer meets a lane 1 word at the input stage (L9). It watches only the
model's own traffic and does not guard the state pipeline. On release 1.2's
RTL, at the commit that added the test, seeds 1 to 8 of 1,000,000 cycles each passed with 50,640
steers (7,266 with ``creq_ready`` low and 1,078 with the hold set), 3,278
class writes in the three cycles before a steer and 1,036 resets within six
cycles after one. The FIFO reached 15 words in six runs and 14 in two. The
target took about 11 s at two threads, its build included.

``make eco12-unit-bad`` runs seed 1 for 200,000 cycles on each bad input
below, and passes only if every run fails with the error given. It took
about 35 s, its six builds included.

.. list-table::
   :header-rows: 1

   * - Bad input
     - First error of its kind
   * - Release 1.1's generator (1.2's copy with 1.2's patch taken out)
     - moved request never sent (866 words lost, 881 steers)
   * - Lane 1 keeps its own backlog flag
     - moved request differs in credit and backlog (452 words wrong, 944 steers)
   * - Lane 1 keeps its own minimum
     - moved request differs in credit (619 words wrong, 944 steers)
   * - Hold level 10 instead of 8
     - request FIFO holds 16 words
   * - Head word moved on without ``creq_ready``
     - ``creq_data`` changed before its transfer
   * - Lane 1 words forced into steer cycles, on 1.2's generator
     - the assertion, in cycle 1,061
   * - No drain, on 1.2's generator
     - 3 predicted words never sent
   * - No time allowed, on 1.2's generator
     - time limit reached, with 0 of 200,000 cycles run

Two checks are too slow for the sign-off bench, whose runs mutants and gate
simulation repeat many times:

- ``make r13-bench-relist`` runs relist_peak and retry_peak at full load.
  Both grant 100,000 bytes to each of 600 queues and enqueue three empty
  descriptors to each with ``deq_ready`` low, which leaves about 90 eligible
  queues unlisted behind a full ready FIFO. Then ``deq_ready`` is held high
  and ``enq_valid`` high with empty descriptors, each for a random queue
  among those already served, so only the scan can list the others, and the
  block runs at about 97% of peak. relist_peak requires every one of the 600
  queues to send its first descriptor within 525,312 cycles of ``deq_ready``
  rising, 31 cycles inside the relist bound (``FIGURE relist_wait_cycles``).
  retry_peak, one scan pass into the same load, gives 64 queues spread over
  the scan order a descriptor and no credit, and the bench's scheduler loses
  each of their grants. Each retry must follow its lost request within
  1,048,576 cycles (``FIGURE retry_wait_cycles``). ``make
  r13-bench-relist-bad`` runs the same bench on release 1.2's RTL, where both
  must fail. The two runs take about 25 s and 70 s.
- ``make bench-gates`` runs smoke and latency on the final netlist
  (``GATE_NETLIST``, by default ``build/flow/12_final.v``) from three random
  starts (``+verilator+rand+reset+2``), with the kit's cell models renamed
  for LVT and SLVT. The kit's scan flop model is built from table primitives
  that Verilator cannot read, so ``tb/models/asap7_scan_flop.v`` stands in
  for it. Cells have no delays. On an earlier routed netlist, built before
  the change of the high-water mark, all six runs passed, in 1.2 to 2.4 s
  each after a build of about 100 s.

Reset cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - How it is covered
   * - Each reset alone
     - reset_alone
     - Each lane reset alone (25 to 40 ns), then the core reset alone (40 ns). After a lane reset the link must return within 2.1 metaframes, the grants sent during it must be lost, and every queue must keep its state and descriptors. After the core reset every queue starts empty.
   * - In mid-traffic
     - reset_alone, reset_min
     - Traffic at 60% (reset_alone) or 50% (reset_min) of peak runs through every reset, with ``deq_ready`` and ``creq_ready`` taken at random. Every descriptor accepted must leave in order, unless a core reset cleared it.
   * - Access in the first cycle after the reset ends
     - reset_alone, reset_min
     - ``enq_valid`` and ``deq_ready`` are held high over the last two core cycles of each lane reset and the four after it, and an enqueue must be taken then. After a core reset the enqueue waits from the first cycle and must be taken 2,048 to 2,064 cycles after release. Grants sent from the first cycle on must be dropped and counted in INIT_DROPS. ``enq_ready``, ``deq_valid`` and ``creq_valid`` are checked low in every cycle of core reset and initialization.
   * - Minimum length alone
     - reset_min
     - The core reset at 10 ns four times, and each lane reset at 10 ns.
   * - Minimum length together
     - reset_min
     - All five resets at 10 ns, released together and then one core cycle apart. The link must return within 5.1 metaframes.
   * - From a random start state
     - reset_min
     - reset_min runs with ``+verilator+rand+reset+2``, so that the RTL's flops and memories start from random values, and its bring-up holds all five resets for exactly 10 ns after the last lane clock starts. The other runs start the RTL from zeros. Gate simulation in sign-off repeats every run from three random starts and from all ones, and ``make bench-gates`` runs smoke and latency from random starts. The bench judges no output before the core reset has acted.
   * - In each cycle of a transfer between clocks
     - reset_min
     - The core reset is asserted and released at 0, 1, 2 and 3 core cycles after a lane 0 clock edge, while the lane's write pointer moves on nearly every lane cycle, so both edges fall in each cycle of the two-flop crossing. The lane resets start at successive quarter core cycles.

900 MHz grade
-------------

The 900 MHz grade is release 1.2 with ``core_clk`` at 1.111 ns instead of
1.176 ns. Its function, outline, pins and pin order, port budgets in ps,
lane clocks, uncertainty, skew and insertion limits, Gray-bus bounds and scan
shift at 10 ns are those of release 1.2, and so are its errata (Sedge-IQM
integration notes, "Errata by release"). Its RTL is release 1.2's with one
change inside the ready FIFO (Head registers in the ready FIFO, below), which
leaves the behaviour at every port the same cycle for cycle. It is
implemented from synthesis on, with constraints that differ from the block's
only in the core clock's period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - chip PLL
     - everything but the lane write sides, and 21 SRAM clock pins
   * - ``rx_clk0`` .. ``rx_clk3``
     - 1.241 ns (805.66 MHz + 100 ppm)
     - SerDes, one a lane
     - lane logic and the write port of the lane's 32x46 buffer

The five clocks stay asynchronous to each other. Because the port budgets are
kept in ps, the block's own share of every core_clk port path is 65 ps
shorter than at 850 MHz. For example, ``enq_desc`` is valid 470 ps after the
edge, which now leaves the block 641 ps instead of 706 ps, less the 35 ps
uncertainty.

Every figure that this document gives in core cycles stays as it is, since the
grade's RTL behaves at its ports as release 1.2's does. That holds for the pipeline stages, the 24-cycle
deskew hold, the 2,048 cycles of initialization, the latency of 7 or 8
cycles, the scan slot of one in 64, and every FIFO depth and watermark. What
changes is how long those cycles take, and the lane rates counted in core
cycles. The sections below give each such figure at 1,111 ps beside its value
at 1,176 ps. The bench figures under Verification were measured with
``core_clk`` at 1.176 ns and are not restated here.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing keeps its 0.9 ns bound. The bound must stay under one period
of the sending clock, so that a side's reset status, which leads its pointer
reset by one cycle of that clock, reaches the other side before any value of
the jumping pointer (Link receive). The core reset status and the read
pointers are sent on core_clk, so the crossings into the lane clocks are the
ones that tighten. At 1.111 ns the bound takes 81.0% of a core cycle and
leaves 211 ps, or 131 ps after 80 ps of core skew, where at 1.176 ns it took
76.5% and left 276 ps. Crossings into core_clk are sent on the lane clocks and
keep their 341 ps. A read pointer can change
once a core cycle, so the 100 ps bit-to-bit spread of the Gray buses is now
9.0% of the shortest time between two changes, against 8.5%.

The first stage of each ``iqm_sync`` can go metastable, and it has the rest of
the receiving clock's period to settle before the second stage samples it.
We take that settling time as the period less the first stage's
clock-to-output delay and the second stage's setup time. Both stages are
SDFHx1_ASAP7_75t_L scan flops in release 1.2's final netlist (release run),
and we assume the same cell here. The kit's SS Liberty view of the LVT
sequential cells (0.63 V, 100 C) gives this cell 78 ps from clock to QN at a
40 ps clock slew and 2.88 fF of load, and 23 ps of setup for a 20 ps data
slew, 101 ps in all. The sum changes by about 1 ps between 40 and 80 ps of
clock slew. The inverter that follows QN, the wire between the stages and the
clock skew also take some of the settling time. The table below leaves them
out, and the paragraph after it counts the bits whose stages hold repair
buffers as well.

The estimate uses MTBF = exp(t / tau) / (T0 x f_clock x f_data), with t the
settling time. The kit gives no metastability data, so tau = 25 ps and
T0 = 50 ps are assumptions, chosen on the pessimistic side for a 7 nm flop at
0.63 V. A write-pointer bus changes one bit for each word written, at most
805.74 million times a second. A read-pointer bus changes at most once a core
cycle. Lock flags and reset status change rarely and are left out.

.. list-table:: Synchronizer settling time and MTBF (tau = 25 ps and T0 = 50 ps assumed)
   :header-rows: 1

   * - Crossing
     - Settling time, 850 MHz
     - Settling time, 900 MHz
     - MTBF, 850 MHz
     - MTBF, 900 MHz
   * - one write-pointer bus, into ``core_clk``
     - 1,075 ps
     - 1,010 ps
     - 4,400 years
     - 310 years
   * - all four write-pointer buses
     - 1,075 ps
     - 1,010 ps
     - 1,100 years
     - 77 years
   * - one read-pointer bus, into ``rx_clkN``
     - 1,140 ps
     - 1,140 ps
     - 59,000 years
     - 56,000 years

For a crossing into ``core_clk`` the faster clock gives 65 ps less settling
time and 1.06 times as many samples a second, which divides the MTBF by
exp(65 / 25) x 1.06 = 14 whatever T0 is. The figures rest on tau. Each 25 ps
less settling time divides them by e, and with tau = 20 ps the four
write-pointer buses would reach about 1.9 million years at 900 MHz.

The table takes every bit at the best case. In release 1.2's final database,
7 of the 24 write-pointer bits have one or two hold buffers between their
stages, where the scan chain links a first stage to its own second stage or
the stages hang on different clock leaves. Those bits settle in 1,010 to
1,042 ps at 850 MHz and 945 to 977 ps at 900 MHz. Counting each Gray bit at
its own share of the word rate, the four write-pointer buses then give 427
years at 850 MHz and 30 years at 900 MHz (Sedge-IQM design review, "900 MHz
grade", G3). The grade keeps release 1.2's stitching and hold repair, so we
expect the same kind of bits in its database. ``make grade900-settle`` takes
each bit's settling time from a database's own timing at SS without derates
and adds up the buses' failure rates with the tau and T0 above.

Reset length and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum reset length stays at 10 ns. It is eight cycles of the slowest
clock, and the lane clocks remain the slowest (8 x 1.241 = 9.93 ns). Each
step of the buffer handshake that it covers is counted on the slower clock of
its pair, which is still the lane clock. 10 ns is now 9.0 core cycles instead
of 8.5. Initialization still takes 2,048 cycles, which is 2.28 us instead of
2.41 us.

Lane rates and deskew
~~~~~~~~~~~~~~~~~~~~~

Lane words arrive at most at 805.74 MHz (805.66 MHz + 100 ppm), so cells
arrive at most 805.74 / 900 = 0.895 per core cycle, against 0.948 at
850 MHz. The link side still pops at most one cell a cycle, so under
±100 ppm the elastic buffers drain with 10.5% of the core cycles to spare
(1 - 0.895), against 5.2% (1 - 0.948). As under Rates, ``core_clk`` is taken
at its nominal period.

The deskew hold is counted in core cycles, so it now lasts 24 x 1.111 =
26.7 ns, or 21.5 lane words, against 28.2 ns and 22.7 words. It must
still cover 16 words of skew and the difference in skip words (at most
three), both at the slowest lane rate (1.2413 ns a word), and the difference
between the arrivals of the four write pointers at their first stages. The
0.9 ns crossing bound and 80 ps of core skew put that last term at 0.98 ns at
most. The sampling cycle itself is already inside the 24, since a late head
that is valid in the 24th cycle after the early one still makes the cell
(Sedge-IQM design review, "900 MHz grade", G5).

.. list-table:: Deskew hold (core cycles)
   :header-rows: 1

   * - Part
     - 850 MHz
     - 900 MHz
   * - 16 words of lane skew
     - 16.89
     - 17.88
   * - 3 skip words
     - 3.17
     - 3.35
   * - write-pointer arrival difference, 0.98 ns at most
     - 0.83
     - 0.88
   * - total
     - 20.89
     - 22.11
   * - left of the 24-cycle hold
     - 3.11
     - 1.89

The margin rests on the 900 ps bound. With release 1.2's arrivals (157 to
214 ps, core skew 43.9 ps) it is 2.68 cycles at 900 MHz.

A grant burst to one bank arrives at 0.895 a cycle and still drains at 0.5,
so the link-operation FIFO gains 1 - 0.5 / 0.895 = 0.44 entries per cell,
against 0.47. It passes its watermark of 8 entries after about 19 cells
(8 / 0.44 = 18.1) and is full after about 37 (16 / 0.44 = 36.2), where the
same count gives 17 and 34 at 850 MHz. Once it is full it drops about 44% of
the operations instead of 47%.

Rates, latency and scan times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Peak is one enqueue and one dequeue per two cycles, so each rate is half the
clock frequency, and the sustained and one-bank rates follow from it as under
Rates. The relist bound is one scan pass at one slot in 64 plus 1,055 cycles
behind a full ready FIFO, 525,343 cycles: with an ENQ in every even cycle,
the reserved slot leaves the DEQ 31 odd cycles in 64, so the 511 ids ahead
take up to 1,055 cycles. A scan pass takes 8,192 cycles when
the scan gets every slot, and a request whose grant was lost is sent again
after one to two scan passes (Scan and Requests).

.. list-table::
   :header-rows: 1

   * - Figure
     - Core cycles
     - 850 MHz
     - 900 MHz
   * - peak, enqueues and also dequeues
     - 1 per 2 cycles
     - 425 million a second
     - 450 million a second
   * - sustained, 90% of peak
     - 0.9 per 2 cycles
     - 382.5 million a second
     - 405 million a second
   * - one-bank traffic, half of peak
     - 1 per 4 cycles
     - 212.5 million a second
     - 225 million a second
   * - latency, empty queue with positive balance
     - 7 or 8 (limit 10)
     - 8.23 or 9.41 ns (limit 11.76 ns)
     - 7.78 or 8.89 ns (limit 11.11 ns)
   * - ``pbuf`` pass-through
     - 2
     - 2.35 ns
     - 2.22 ns
   * - scan pass, every slot
     - 8,192
     - 9.63 us
     - 9.10 us
   * - scan pass, one slot in 64
     - 524,288
     - 617 us
     - 582 us
   * - relist bound
     - 525,343
     - 618 us
     - 584 us
   * - request retry, idle
     - 8,192 to 16,384
     - 9.63 to 19.27 us
     - 9.10 to 18.20 us
   * - request retry at peak, at most
     - 1,048,576
     - 1.23 ms
     - 1.16 ms

SRAM power for the IR-drop check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's static IR-drop check adds 5.3 mW for each 2048x39, 1.06 mW for
each 32x46 and 2.12 mW for the 256x32. These are the figures of Power grid
scaled with the clock by 900 / 850 and rounded. The block's own power, and
the bump currents that Power grid derives from it, were measured at 850 MHz
and are not restated here.

Closing timing at 1,111 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed release 1.2's final database against the grade's constraints, each
mode and corner in a session of its own, with its extraction and propagated
clocks (``make grade900-evidence``, on the release run of 1.2 at 16ca45e).
Shift mode and hold pass everywhere, with hold at +28.1, +16.7 and +5.9 ps at
SS, TT and FF as in release 1.2, since hold does not depend on the period.
Setup fails only in functional mode at SS, at 894 of 19,152 endpoints. TT and
FF keep +124.2 and +198.8 ps. Release 1.0's placed database, with ideal clocks
and estimated wires, fails at 1,726 endpoints with a worst of -93.1 ps.

.. list-table:: Failing setup classes of release 1.2 at 1,111 ps (functional mode, SS)
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Total (ps)
     - Endpoints
   * - ready FIFO, dequeue, issue and link logic into the pointer banks' inputs
     - -56.5
     - -3,071
     - 144
   * - ready FIFO, dequeue, issue and link logic into the state banks' inputs
     - -56.4
     - -4,523
     - 192
   * - state pipeline into the descriptor store's write buffer
     - -46.1
     - -6,436
     - 374
   * - descriptor store, its read check (``read_c_parity``)
     - -40.1
     - -156
     - 10
   * - state pipeline into the request generator, ready FIFO and config
     - -35.8
     - -123
     - 7
   * - state pipeline registers (cache entries)
     - -29.5
     - -1,524
     - 137
   * - state pipeline and descriptor store into the descriptor banks' inputs
     - -25.7
     - -152
     - 18
   * - ``creq_ready`` and ``deq_ready`` into their units
     - -21.2
     - -74
     - 12

The endpoint histogram has 5 endpoints below -50 ps, 136 from -50 to -30 ps
and 753 from -30 to 0 ps, with 1,125 more within +50 ps. The banks' read
paths show where the time can come from. Paths out of the pointer banks keep
+141 to +184 ps and paths out of the descriptor banks +378 to +481 ps, while
paths out of the state banks, into ``u_ready_fifo.room``, miss by 2.0 to 6.8
ps. The state banks thus sit inside a loop that misses on both sides, and the
other banks do not.

The fixes, at each class's cause:

- Pointer and descriptor banks clock late. Each of their column drivers gets
  delay buffers once the leaves are balanced (``CLOCK_BANK_DELAYS``), two for
  the pointer banks and one for the descriptor banks, about 37 and 19 ps at
  the placement estimate. Their read paths keep at least +100 ps. The insertion
  limit sets the amount: in release 1.2 these clock pins were extracted at
  296 to 319 ps without derates, against registers from 298 to 340 ps and the
  limit of 350 ps.
- The state banks' inputs are launched by ``u_dequeue.deq_room``. On the
  grade's first tree every endpoint that still failed after the tree's repair
  was one of them (-22.3 ps), while the banks' read paths kept +25.6 ps and
  more and the flop's own input +36 ps. The flop sits with the dequeue unit,
  160 um east of the issue logic that it feeds, and its input logic is there
  too, so it is clocked 30 ps early from a buffer of its own
  (``CLOCK_EARLY_FLOPS``) and the state banks took one delay buffer. On the
  third route a 60 ps advance of the same flop took the core skew to 85.1 ps,
  and half of that is expected to stay within 80 ps. Once the ready FIFO's
  head was registered the state banks took none (State bank clocks after
  the change, below).
- Band flip-flops east of 240 um are clocked from the first stage of their
  column's spine (``CLOCK_BAND_TAP_X``). On the grade's first tree the
  register tree reached them through long-wire buffers up to 80 ps late,
  which would have set the insertion delay near 400 ps.
- Electrical repair at global routing was tried with wires buffered from
  160 um on (``GRT_MAX_WIRE_LENGTH``), since on the grade's first global
  route two such buffers put 64 ps on the address of state bank 0, 130 um
  from the issue logic. The wire that it left whole took 150.9 ps in the
  extraction, so the grade keeps the release's 100 um.
- The rest is logic and wire, which the flow repairs against 1,111 ps from
  placement on, with the Vt mix as the main lever: 9.4% SLVT of the 28%
  allowed in release 1.2.

The grade's second run reached +14.1 ps after the tree's repair and -18.7 ps
after global routing, and read -58.0 ps on the routed extraction. Every
failing endpoint was an input of a state or pointer bank launched by the
ready FIFO's counts, which the next two sections take up.

Head registers in the ready FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the second run's extraction the 147 failing endpoints all started at the
ready FIFO's counts. The worst path left ``word_count[5]`` at 424 ps, took
162 ps through the zero tests that give ``head_valid``, crossed the issue
arbiter and the bank select, and reached state bank 0's address 951 ps after
the flop's output changed, 170 ps of it on the final address wire.

.. list-table:: Launching flip-flops of the failing class (second run, routed, SS)
   :header-rows: 1

   * - Flip-flop
     - Worst slack from its output (ps)
     - Slack at its own input (ps)
   * - ``word_count[5]``, ``[4]``, ``[3]``
     - -58.0, -54.6, -52.7
     - +129.6, +169.1, +194.1
   * - ``output_count[1]``, ``[0]``
     - -49.9, -33.0
     - +127.9, +148.6
   * - ``input_count[2]``, ``[1]``, ``[0]``
     - -16.0, -14.8, -10.4
     - +137.9, +97.2, +172.6
   * - ``arrival[0]`` bits, ``arrival_count``
     - -9.8 to -2.1
     - +40.1 to +59.0

The physical means did not reach this class. Its cells were SLVT already,
and the ECO stage's sizing made it worse (-69.0 ps). The same state banks'
read paths kept only +51.9 to +69.0 ps, so moving their clocks trades one
side for the other, and for state bank 0 the two sides summed to -3 ps. The
counts' flip-flops clock among the latest register sinks (341 ps without
derates) and would need about 60 ps of early clock each, twice what the
early-clock buffer gave ``deq_room``.

The grade therefore registers the two values that the arbiter reads from
the counts. Both load from the counts' next values and reset with them, so
from the cycle after the first reset edge they equal at every cycle what
the counts give, and the module's ports behave as in release 1.2.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Loaded with
   * - ``head_ready``
     - ``head_valid``
     - next ``output_count`` not 0, or the next ``word_count``, the next
       ``input_count`` and the next ``read_pending`` all 0 with a push this
       cycle
   * - ``head_held``
     - the select of ``head_queue`` (``output_count`` not 0)
     - next ``output_count`` not 0

The change is the grade's own patch over release 1.2's sources. ``make
grade900-compare`` proves the cycle equivalence with Yosys. The SRAM is cut
out of both copies, its inputs compared as the SRAM sees them and its read
data shared. All 468 signals that the two copies share by name are proven
equal by induction, on the assumption that all of them were equal in the
cycle before, and two bounded runs of 5 cycles from one reset cycle, each
copy from power-up values of its own, give the induction its base (outputs
equal from the second cycle, shared registers from the third). ``make
grade900-compare-bad`` loads ``head_held`` from the present count, a cycle
late, and the compare fails on ``head_queue``. On the grade's sources the
locked bench passed 19 of 19 runs, with 99.80% of lines and 98.96% of
branches covered and 30 of 30 mutants caught, 20 of 20 in control logic
(``signoff run signoff/sedge_iqm_900.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit cdf3cd1). The four-state
reset check passed (4,414 cycles judged). The state pipeline's Murphi model
and the reference model see the ready FIFO only at its ports, which behave
as before, so they were not run again. The grade's placement improved from
-16.0 ps with 158 failing endpoints to -5.7 ps with 9, all from
``head_held`` into pointer bank 0.

State bank clocks after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the head registered, the tree's repair on the third run's placement
left the state banks' read paths as the worst class. They run from the
banks' read data through the update stage's merge into the cache entries
and the charge stage's owed counts (``entry_state``, ``deferred_owed``,
``saturation_owed``). With the state banks clocked one delay buffer late, as
in the second run, they missed by up to 35.6 ps while the banks' inputs kept
at most 16 ps, so the state banks now take no delay buffer. On the same
placement that gave -16.6 ps at the tree's repair.

.. list-table:: State bank pins after the tree's repair (third run, placement estimate, SS)
   :header-rows: 1

   * - Bank
     - Read paths (ps)
     - Address (ps)
     - Write data (ps)
   * - state bank 0
     - -16.6
     - +19.2
     - +25.9
   * - state bank 1
     - -12.4
     - +14.8
     - +27.2
   * - state bank 2
     - -9.1
     - +24.3
     - +29.6
   * - state bank 3
     - +22.5
     - +33.0
     - +31.0

Moving the state banks next to the logic did not help. A trial floorplan
with the pointer banks in channels 0 and 3 and the state banks in channels 1
and 2 (``MACRO_BANK_ORDER``) gave -27.1 ps after the tree's repair, with the
reads at -26.7, -23.4, -27.1 and +5.9 ps, so the grade keeps release 1.2's
macro placement. The read paths hold about 800 ps of logic after the SRAM's
240 ps clock-to-output, and the same paths on the second run's netlist kept
+29.8 to +40.5 ps at this stage with the bank one buffer later, so the
netlist that synthesis gives for the merge decides much of this class.

On the extraction of the routed third run the state banks came out about
60 ps earlier than the tree's estimate had them, so their reads passed
(+21.1 to +45.2 ps) and their inputs missed instead, with the worst setup
at -26.2 ps over 66 bank inputs, against -58.0 ps on the second run. Both
sides of each state bank sum to -2.7 to +19.0 ps. The grade is not closed.
The launching flip-flops of the failing inputs keep 100 ps and more at their
own inputs, so an early clock on them, and a shorter merge, are the levers
left (runs record of the grade).

Releases
--------

Release 1.0 is the block as first handed off. Release 1.1 differs from it
only by the LATE_GRANTS counter (Late grants, above), which the scheduler
needs to tune its request timeout. Release 1.1 is made as an engineering
change on release 1.0's routed layout, with 1.0's RTL, constraints and bench
kept as released and the change applied over them, so that 1.0 can still be
rebuilt exactly. Release 1.2 differs from release 1.1 only in the
request generator's lane rule and the read flag that ``iqm_config`` gives it
(Where requests meet (release 1.2), above), which fix the lost request word
of releases 1.0 and 1.1. It is made as an
engineering change on release 1.1's routed layout in the same way, with
1.1's patches applied first and 1.2's over them. The Sedge-IQM integration notes give how the change was laid
out.
Release 1.2 is also implemented as a second speed grade with core_clk at
900 MHz (900 MHz grade, above). Release 1.3 differs from release 1.2 in the
scan's reserved slot and the ready FIFO's places for it (Issue arbiter, Ready
FIFO and Scan), which keep the relist and retry bounds at full load, and in
the synchronizers, whose two stages have no cell between them (Crossings).
It is implemented afresh from synthesis with 1.2's patches applied first and
1.3's over them, on the block's flow scripts, and keeps 1.2's outline, pins
and pin order.

RTL freeze
----------

The RTL was frozen as it stood at commit 1a4248a. From there on an RTL change
needs a reason from a report, a review or a failing test, and the commit that
makes it names that reason. Synthesis maps register arrays to flip-flops word
by word right after reading, so that every register keeps its RTL name.

The high-water mark was moved from ``CACHE_ENTRIES - 4`` to the one spare
entry derived under Cache and bypass, because with four spare entries the
last three of the 20 entries were never allocated. The tag compare at I was
moved ahead of the arbiter's grant, one compare per candidate, because the
first route missed setup at SS by 32.9 ps on paths from the arbiter through
the tag match into ``update_from_bank`` and the state bank addresses. The
extra compares then put 20 entries at 52,850 cells, so the cache went down to
the 17 entries that a new trial synthesis puts nearest to 50,000 cells. With
one spare entry 17 entries serve exactly as the 17 that the old mark of 16
left in use.

The 900 MHz grade carries one more change, over release 1.2's sources and in
the grade alone. The ready FIFO's head valid flag and head select became
registers, because on the grade's second route every failing path left the
FIFO's counts through them (900 MHz grade, "Head registers in the ready
FIFO"). The releases keep the head as it was.

Release 1.3 makes two more, over release 1.2's sources. The reserved SCAN
slot issues whatever ordinary listings leave in the ready FIFO, and the FIFO
keeps places for the scan (Issue arbiter, Ready FIFO and Scan), because at
full load the relisting run left queues unlisted for three scan passes. And
``iqm_sync`` holds its first stage inverted, so that the first flop's QN
drives the second flop's D pin with no inverter between them (Clock-domain
crossings).
