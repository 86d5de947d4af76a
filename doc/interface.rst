Sedge-IQM interface
===================

This is what the block's users see: its ports, the formats that cross them,
the configuration registers and the outcome wherever two requests meet on one
queue, register or resource. Everything here can be checked from the ports.
Times are in core_clk cycles unless stated.

Ports
-----

All ports are scalars or packed vectors. Every valid, ready and data output
comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 850 MHz (900 MHz in the 900 MHz grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     -
     - west
     - recovered lane clocks, 805.66 MHz
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - async
     - west
     - lane resets, active low
   * - ``rx_lane0`` .. ``rx_lane3``
     - in
     - 32
     - own ``rx_clkN``
     - west
     - one word per cycle from the SerDes
   * - ``creq_valid``, ``creq_data``
     - out
     - 1, 48
     - core_clk
     - west
     - credit requests and configuration read data
   * - ``creq_ready``
     - in
     - 1
     - core_clk
     - west
     -
   * - ``enq_valid``, ``enq_desc``
     - in
     - 1, 64
     - core_clk
     - east
     - descriptors from the packet processor
   * - ``enq_ready``
     - out
     - 1
     - core_clk
     - east
     -
   * - ``deq_valid``, ``deq_desc``
     - out
     - 1, 64
     - core_clk
     - east
     - descriptors to fabric transmit
   * - ``deq_ready``
     - in
     - 1
     - core_clk
     - east
     -
   * - ``pbuf_in``
     - in
     - 576
     - core_clk
     - north
     - packet-buffer read bus of the neighbouring block
   * - ``pbuf_out``
     - out
     - 576
     - core_clk
     - south
     - the same bus, two cycles later
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - south
     - scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     -
     - south
     - scan chains

Valid/ready ports follow the usual rule: a transfer happens on a rising edge
of core_clk where both valid and ready are high. A valid output never falls
and its data never changes until the transfer. ``enq_ready`` and ``deq_valid``
may depend only on flops, never on the same-cycle value of the other side.

``pbuf_out`` equals ``pbuf_in`` delayed by exactly two core_clk cycles, in
every mode and through every reset. It has no handshake and no reset.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:54
     - destination port (0 to 1,023)
   * - 53:51
     - class (0 to 7)
   * - 50:37
     - packet length in bytes (0 to 16,383)
   * - 36:0
     - buffer handle

The queue of a descriptor is ``{port, class}``, a 13-bit queue id. A
descriptor leaves on ``deq_desc`` bit for bit as it came in on ``enq_desc``.

Descriptor flow
---------------

A descriptor is accepted on ``enq_*`` and joins the tail of its queue. A queue
is *eligible* while it holds a descriptor, its balance is above zero and it is
not paused. An eligible queue sends its head descriptor on ``deq_*`` and is
then charged the packet length. The charge may take the balance below zero, so
one packet can overdraw the queue. The next descriptor of that queue waits
until grants bring the balance above zero again.

Order rules:

- Descriptors of one queue leave in the order in which they arrived.
- No descriptor is lost, duplicated or changed.
- The order between different queues is free. In practice queues are served
  in the order in which they became eligible, one descriptor per turn.
- A descriptor is sent only if, when its queue was served, the balance was
  above zero and the queue was not paused. Grants, pauses and resumes take
  effect in the order in which their cells arrived, interleaved with the
  dequeues in an order that the block chooses.

Rates and limits:

- Peak rate is one enqueue and one dequeue per two cycles. ``enq_ready`` is
  high at least every other cycle while a descriptor slot is free and issue
  is not held (queue-state cache at its high-water mark, request FIFO above 8
  entries, link-operation FIFO above its watermark).
- Traffic that keeps every queue on one state bank (see the specification,
  "State pipeline") runs at half of peak.
- The block holds exactly 8,192 descriptors. With all of them in use,
  ``enq_ready`` stays low until a descriptor has been served. A served
  descriptor frees its slot when it enters the four-entry output buffer, so
  ``enq_ready`` can rise while it still waits for ``deq_ready``.
- An eligible queue that was empty before its descriptor arrived sends it
  within 10 cycles when nothing else is in flight: if the enqueue handshake
  happens at rising edge *t*, ``deq_valid`` is high for that descriptor by
  edge *t* + 10 with ``deq_ready`` held high.
- ``enq_ready`` is low during core reset and during initialization (2,048
  cycles after ``core_rst_n`` is released), while the link-operation FIFO is
  above its watermark, and for a few cycles at a time when the queue-state
  cache reaches its high-water mark.

Credit requests and read data on ``creq_*``
-------------------------------------------

``creq_data[47:46]`` gives the kind of word.

.. list-table:: Credit request (``creq_data[47:46]`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 45:33
     - queue id
   * - 32:13
     - requested credit in bytes, unsigned, saturating at 1,048,575
   * - 12
     - retry: the request repeats one that has had no grant for a timeout
   * - 11
     - backlog mode of the queue (hysteresis on)
   * - 10:0
     - zero

.. list-table:: Configuration read data (``creq_data[47:46]`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 45:40
     - zero
   * - 39:32
     - tag of the read cell
   * - 31:0
     - register data

Each queue has a request-outstanding flag. After every enqueue, charge, grant,
resume and scan visit of a queue, a request is sent if the queue holds a
descriptor, its balance is at most zero and no request is outstanding, and the
flag is then set. A grant to the queue clears the flag before this test, so a
grant that leaves the balance at or below zero is answered with a new request.

The requested amount is the deficit (minus the balance) plus a size that
depends on the queue's backlog mode. A queue enters backlog mode when its
depth reaches its class's ON threshold, and leaves it when the depth falls to
the OFF threshold. Outside backlog mode the size is the class's minimum
request. In backlog mode it is the larger of the minimum request and the depth
shifted left by the class's backlog shift.

A grant lost on the link (a failed CRC, a lane reset, a deskew restart or a
link FIFO overflow) would leave the flag set for ever. The background scan
visits every queue in turn. A visit that finds the flag set marks the queue
as aged, and the next visit that still finds it set and aged sends the request
again with the retry bit set. A grant clears both marks. So a lost grant is
repeated after one to two scan passes: 8,192 to 16,384 cycles when the block
is idle, and at most 1,048,576 cycles at peak load, where the scan gets one
slot in 64. A stretch in which the scan cannot issue adds its own length to
that bound: ``creq_ready`` low long enough to fill the request FIFO, link
operations above their watermark, or ``deq_ready`` low while the ready FIFO
is full. The scheduler must treat a request as the present need of the
queue, replacing any earlier request for it, not as an addition.

Requests and read data leave in the order in which they were made, through a
16-entry FIFO, and the answer of a read merged with a charge leaves right
before the charge's request word, showing that charge in QUEUE_STATE and
QUEUE_BALANCE. Releases 1.0 and 1.1 have one known exception, which release
1.2 fixes: a read merged with a charge of the QUEUE_SELECT queue (see "Where
requests meet"). While ``creq_ready`` is low nothing is dropped: once the FIFO
holds more than 8 entries the block issues no further queue operation, so
``enq_ready`` falls and link cells collect in the link-operation FIFO (see
"Configuration and link cells" for its overflow).

Fabric control link
-------------------

Each lane carries one 32-bit word per ``rx_clkN`` cycle. The words form
metaframes: an alignment marker, then *k* skip words (0 to 3, as the marker
says), then 2,048 payload words. Each lane's transmitter inserts markers and
skip words on its own, so lanes may drift by ±100 ppm and be skewed by up to
16 words.

.. list-table:: Alignment marker word
   :header-rows: 1

   * - Bits
     - Value
   * - 31:8
     - ``24'hA35CE1``
   * - 7:6
     - zero
   * - 5:4
     - lane number (0 to 3)
   * - 3:2
     - zero
   * - 1:0
     - *k*, the number of skip words that follow

Skip words carry any value and are dropped. A marker with another lane's
number is not a marker for this lane.

Lane lock:

- A lane out of lock hunts for a marker. After one, it checks that the word
  1 + *k* + 2,048 words later is a marker too, and is then locked. Otherwise
  it hunts again.
- A locked lane checks every marker at its expected place. A miss marks the
  lane suspect at once: its words carry a suspect flag to the core side, which
  stops decoding and restarts deskew. While suspect, a marker found at any
  place sets the expected place again, and the next marker found there clears
  the suspect flag. Three misses in a row drop lock.
- A lane that is reset, or whose buffer would overflow, loses lock or turns
  suspect in the same way.

Deskew and cells: word *i* of the metaframe on all four lanes forms one
128-bit cell, lane *N* giving ``cell[32N+31:32N]``. The core side starts
decoding when all four lanes are locked and the first payload words of one
metaframe are at the heads of all four lane buffers. Decoding stops and deskew
restarts when any lane loses lock, turns suspect, or when the metaframe starts
of the lanes no longer line up. The link locks and deskews within three
metaframes of the last lane's lock, for any lane skew under 16 words.

.. list-table:: Cell (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - type: 0 idle, 1 credit grant, 2 flow control, 3 configuration write, 4 configuration read
   * - 123:16
     - fields of the type, below; unused bits zero
   * - 15:0
     - CRC

.. list-table:: Cell fields by type
   :header-rows: 1

   * - Type
     - Bits
     - Field
   * - credit grant
     - 123:111, 110:91
     - queue id, credit in bytes (signed, two's complement)
   * - flow control
     - 123:111, 110
     - queue id, 1 to pause and 0 to resume
   * - configuration write
     - 123:112, 111:80
     - register address, data
   * - configuration read
     - 123:112, 111:104
     - register address, tag

The CRC is CRC-16 with polynomial ``0x1021``, initial value ``0xFFFF``, no
reflection and no final inversion, over ``cell[127:16]`` taken most
significant bit first. For example, an idle cell with all fields zero has CRC
``0xA96A``.
A cell whose CRC fails is dropped and counted, and no operation issues from
it. A lost grant is recovered by the request timeout, but the block cannot
recover a lost resume, so the flow-control source must repeat a queue's pause
or resume state from time to time. A grant that arrives with no request
outstanding (a late answer to a repeated request, or a grant sent unasked) is
applied as any other grant. From release 1.1 such a grant is also counted in
LATE_GRANTS, so that the scheduler can tune its request timeout from how often
its answers arrive late; release 1.0 applies it without counting it. A cell of types 5 to 15 with a good CRC is dropped and counted. Each cell
gives at most one operation.

Configuration and link cells
----------------------------

Cells that give an operation enter a 16-entry link-operation FIFO in arrival
order. Operations leave it in order, each in one issue slot of the state
pipeline. Above 8 entries (the watermark), link operations take every slot,
and enqueues and dequeues wait. Below the watermark a link operation waits for
a slot that enqueues, dequeues and the scan leave free, so under full load it
can wait until the FIFO passes its watermark. There is no other bound. When
the FIFO is full, a new operation is dropped and counted. Cells are also
dropped and counted while the block initializes after a core reset.

Balances are 20-bit signed and saturate at -524,288 and 524,287. Each
saturation is counted.

Registers
---------

Registers are 32 bits wide at 12-bit word addresses. A read of an unused
address returns zero, and a write to it or to a read-only register does
nothing. Bits outside a register's fields read as zero, and writes to them are
ignored. Counters are 16 bits, saturate at 65,535 and are cleared by a write
of any value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - STATUS
     - RO
     - 0
     - [3:0] lane locked, [4] deskewed, [5] initialization done
   * - 0x010 + c
     - REQ_THRESHOLD (class c)
     - RW
     - 0x0001_0004
     - [13:0] ON threshold (depth), [29:16] OFF threshold
   * - 0x018 + c
     - REQ_SIZE (class c)
     - RW
     - 0x0B00_2EE0
     - [19:0] minimum request in bytes (12,000), [27:24] backlog shift (11)
   * - 0x020
     - QUEUE_SELECT
     - RW
     - 0
     - [12:0] queue id for the two registers below
   * - 0x021
     - QUEUE_BALANCE
     - RO
     -
     - balance of the selected queue, sign-extended
   * - 0x022
     - QUEUE_STATE
     - RO
     -
     - [13:0] depth, [16] listed, [17] paused, [18] request outstanding, [19] aged, [20] backlog mode
   * - 0x100
     - CRC_ERRORS
     - counter
     - 0
     - cells dropped for a failed CRC
   * - 0x101
     - BAD_CELLS
     - counter
     - 0
     - cells of an unknown type
   * - 0x102
     - LINK_DROPS
     - counter
     - 0
     - operations dropped at a full link-operation FIFO
   * - 0x103
     - INIT_DROPS
     - counter
     - 0
     - cells dropped during initialization
   * - 0x104
     - DESKEW_RESTARTS
     - counter
     - 0
     - times that decoding stopped and deskew restarted
   * - 0x105
     - LOCK_LOSSES
     - counter
     - 0
     - times that a lane dropped lock
   * - 0x106
     - SATURATIONS
     - counter
     - 0
     - balance saturations
   * - 0x107
     - RETRIES
     - counter
     - 0
     - requests sent again after a timeout
   * - 0x108
     - LISTING_DEFERRED
     - counter
     - 0
     - eligible queues left unlisted because the ready FIFO was full
   * - 0x109
     - PARITY_ERRORS
     - counter
     - 0
     - descriptor next-pointer parity failures
   * - 0x10A
     - LATE_GRANTS
     - counter (release 1.1)
     - 0
     - grants applied to a queue with no request outstanding: a late answer to a repeated request, or a grant sent unasked. On release 1.0 the address is unused and reads zero.

The reset values of REQ_THRESHOLD and REQ_SIZE are the same for every class:
ON 4, OFF 1, a minimum request of 12,000 bytes (eight packets of 1,500 bytes)
and a backlog shift of 11 (2,048 bytes a descriptor).

Software must program a minimum request of at least one byte. Outside backlog
mode a request asks for the deficit plus the minimum, so with a minimum of 0
a grant of exactly the amount asked leaves the balance at zero, the queue is
not eligible, and its next request asks for 0 bytes. A scheduler that grants
what was asked then never lets the queue send. This holds for every release
(L7 in the Sedge-IQM design review).

QUEUE_BALANCE and QUEUE_STATE are read through the state pipeline, so they
give the queue's state after every operation that came before the read cell. From
release 1.1, a read of LATE_GRANTS likewise counts every late grant among the
cells before the read cell, and a write to it clears the count of every cell
before the write and none after it. Every grant counts whatever the sign or
size of its credit, a negative grant that takes back credit included.
CRC_ERRORS, BAD_CELLS, LINK_DROPS, INIT_DROPS, DESKEW_RESTARTS and LOCK_LOSSES
count when the link side sees the event, ahead of the link-operation FIFO, so
a read or clear also covers events seen after its cell arrived, while it
waited there.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Enqueue and dequeue of one queue in the same cycle pair
     - Both apply. A dequeue that finds the queue ineligible sends nothing and unlists it.
   * - Dequeue of a queue's last descriptor, then an enqueue to it before the charge
     - The new descriptor becomes the head and is sent next.
   * - Grant, pause or resume to a queue whose descriptor is in flight
     - Applied in cell order. The charge and the grant both count, once each.
   * - Pause of a listed queue
     - No descriptor of the queue is served after the pause has been applied (a descriptor served before it still leaves). Its listing is dropped when it comes up, and a resume lists it again.
   * - Negative grant that leaves a listed queue at or below zero
     - As a pause, and a request follows at once.
   * - Two grants to one queue in consecutive cycles
     - Both apply. The second sees the first (requirement 7).
   * - Grant to a queue with no request outstanding, and an enqueue, charge, resume or scan visit of that queue that makes a request
     - The order is the block's. If the grant is applied first, it is counted in LATE_GRANTS (release 1.1), and the other update makes its request only if the queue still needs one. If the other update is applied first, its request is sent and the grant is not counted. A grant is counted exactly when no request of its queue was made since the queue's previous grant was applied.
   * - Configuration write then read of one register in later cells
     - The read returns the written value.
   * - Configuration write to a threshold while traffic runs
     - Operations issued after the write's slot use the new value.
   * - Counter write (clear) in the cycle that the counter counts
     - The clear wins, and that one event is not counted.
   * - Ready FIFO full as a queue becomes eligible
     - The queue stays unlisted and is counted. The scan lists it at its next visit, within one scan pass, longer by such a stretch, because the FIFO keeps places that only the scan fills. Releases 1.0 to 1.2 (known fault): the scan waits while the FIFO is at its room limit, so at full load the queue can wait three scan passes.
   * - Configuration read of any register (STATUS, the class registers, QUEUE_SELECT, the queue registers or a counter) whose update meets the charge of a descriptor of the QUEUE_SELECT queue, when that charge makes a request
     - Release 1.2: both words are sent, in the same cycle order as any answer, the read data first and the request word right after it. The request's fields are those of the update with the charge applied. A read of QUEUE_STATE or QUEUE_BALANCE gives the state with the charge applied (for QUEUE_STATE, the request flag already set). Releases 1.0 and 1.1 (known fault): the read data is sent and the request word is lost. The queue's request-outstanding flag is set all the same, so the request is sent again, with the retry bit, after one to two scan passes.
   * - The same read and charge, and requests of other queues made in the cycles around it
     - No other request can be made in the read's U cycle, because its U stage and its C stage both belong to the merged update. In release 1.2 the answer and the request are the only words of that cycle, and requests made in earlier cycles leave before them and those made in later cycles after them. Releases 1.0 and 1.1 lose the merged charge's request word as above.
   * - ``creq_ready`` low
     - Requests and read data wait in order. None is dropped.
   * - Link-operation FIFO full
     - The new operation is dropped and counted. A lost grant is repeated by the request timeout.
