Sedge-IQM protocol models
=========================

Two Murphi models check the queue protocol and the state pipeline before the
pipeline's RTL is written. The message model, ``model/murphi/queue_messages.m``,
puts the state of a queue against a remote egress scheduler and a
flow-control source, over a link that loses cells. The pipeline model,
``model/murphi/state_pipeline.m``, steps the state pipeline of the
specification cycle by cycle, with its queue-state cache, banks, charge stage
and ready FIFO. Both are explored completely by rumur at the smallest size at
which operations on one queue collide.

``make model`` generates each verifier with rumur, compiles it with
``gcc -std=c11 -O2 -mcx16``, runs it on two threads (release 1.3's pipeline
model on four), and fails on any error, on
a cover that is never reached, or on a run longer than five minutes. The
pipeline model runs twice, at its own size and in a cache-pressure
configuration that ``model/murphi/pressure.sed`` derives from it (generated
into ``build/model/``). ``make model-faults`` runs broken copies of both models
(``model/murphi/faults/``) and requires each to fail on the check that it
names, so every check below has been seen to fail.

Results of ``make model`` (rumur 2025.02.02, two threads):

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``queue_messages``
     - 1,972,085
     - 15,627,972
     - 42 s
     - no error, every cover reached
   * - ``state_pipeline``
     - 799,189
     - 7,512,500
     - 158 s
     - no error, every cover reached
   * - ``state_pipeline_pressure``
     - 1,222,992
     - 4,708,512
     - 63 s
     - no error

The times are those of the verifier alone. Rumur's liveness pass after the
search takes about 60% of each pipeline run (the search ends after 59 s and
22 s).


Message model
-------------

Every queue operation is atomic here, except that a dequeue is a pop followed
later by its charge, and any other event can fall between the two. The model
holds these parts:

.. list-table::
   :header-rows: 1

   * - Part
     - State and behaviour
   * - queue
     - depth, balance (-2 to 2, saturating), listed, paused, request outstanding, aged, head and tail, as in the specification's state and pointer entries
   * - descriptor slots
     - three slots with next pointers and lengths of 1 or 2, free slots in a free set
   * - dequeue in flight
     - popped slot, depth before the pop, next pointer read at the pop
   * - request path
     - at most one request per queue in flight to the scheduler, which can be lost
   * - scheduler
     - holds one request per queue, replaced by a newer one, and answers it with a grant of -1, +1 or +2
   * - flow-control source
     - sends up to four pauses and resumes in all, and may repeat its present state at any time
   * - link
     - three cells in order (grant, pause, resume), any of which can be lost

The IQM side applies the rules of the specification: requests after every
enqueue, charge, grant, resume and scan, the scan's aging and repeat, and
listing whenever a queue becomes eligible. The source's bound on pauses and
resumes puts a source that has gone quiet into the state space, so that
liveness can't lean on a source that keeps toggling.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Kind
   * - no queue holds a descriptor with a balance at or below zero and no request outstanding
     - invariant
   * - every slot is free, queued once in one queue, or in flight
     - invariant
   * - a descriptor is in flight only from a listed queue
     - invariant
   * - a sent descriptor is the oldest of its queue
     - assertion at the pop
   * - a descriptor leaves only from a queue that is not paused and has credit
     - assertion at the pop
   * - from every state the queue can still send, or it is empty
     - liveness
   * - some rule always changes the state (no deadlock)
     - rumur's deadlock check

Each grant cell is applied once because the link delivers or loses a cell and
never repeats one. Duplicated cells are a link-receive fault, covered by the
bench's lane runs, and the model doesn't produce them.

The model runs one queue. Queues share only descriptor slots and link cells,
and a second queue adds interleavings that delay the first one but give it no
new case, while it takes the run well past five minutes at three slots. The
model also leaves out the backlog mode and the requested amount (the
scheduler grants any of its three amounts whatever was asked), configuration
cells, and ``creq_ready`` held low.


Pipeline model
--------------

One rule of the model is one core cycle. The rule names the operation that the
arbiter issues in that cycle, or none, and the cycle then does the work of
every stage in this order:

1. I: the operation's queue id is compared with the cache tags, its bank row
   is read, a DEQ pops the ready FIFO and an ENQ takes a free slot.
2. U: the operation that issued a cycle earlier takes the newest copy of its
   entries (the entry found at I, the entry that the previous U allocated for
   the same queue, or the bank data) and computes the new entries. A miss
   allocates an entry. A DEQ that finds its queue eligible pins the entry and
   reads the head slot's length and next pointer.
3. C: the DEQ whose U was two cycles earlier is charged. If the U stage works
   on the same queue, both are merged into one result.
4. Listing and requests from C and U, the charge's push first.
5. Retire of the oldest entry that is valid, unpinned, not written by U or C,
   and outside the cycle's bank mask.

The bank mask stands for the specification's mask of every bank that an
operation could read at I. In a cycle that issues, the model lets it hold the
issued operation's bank alone or every bank, in an idle cycle any set of
banks, and no bank while the arbiter stalls at the high-water mark. With two
banks the design's mask is always one of these.

While the valid entries are at the high-water mark the arbiter issues nothing.
The environment issues ENQ, DEQ, GRANT (of -1 or +2, only while the scheduler
holds a request), PAUSE, RESUME and SCAN in any cycle, which includes the
arbiter's pattern of enqueue, dequeue and link slots. A SCAN issues only while
the ready FIFO has room. Grants can be lost on the link.

A reference copy of every queue's entries is updated atomically at each U and
C, and a ghost list keeps each queue's slots in arrival order. The model
checks the following, within the cycle, on each queue that the cycle touched,
or as invariants of every state:

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - What it shows
   * - the U stage's copy equals the reference, and the entry it was given is still valid
     - the bypass and the tag compare give the newest copy (data)
   * - cache entry, else bank row, equals the reference after the cycle
     - no write is lost by retirement or by a merge, so no credit is applied twice or lost (data)
   * - at most one entry per queue, pinned exactly while a charge is pending, bank row idle while the queue is cached
     - the cache never holds two versions of a queue, and a pinned entry never retires
   * - the count of valid entries that the arbiter compares with the mark is right
     - the high-water stall sees the true fill
   * - an update miss finds a free entry
     - the high-water margin is enough
   * - a merged update lists and requests as the update followed by the charge
     - the merge has one meaning
   * - listed exactly when the queue is in the ready FIFO or has a dequeue in flight, and at most once
     - no listing is lost or doubled
   * - a sent descriptor is the head of the ghost list
     - order
   * - every slot is free, enqueuing, queued once in one queue, or in flight (invariant)
     - ownership
   * - a descriptor leaves only from a queue that is not paused and has credit
     - a paused or emptied queue doesn't send
   * - no queue holds a descriptor with a balance at or below zero and no request outstanding (invariant)
     - requests
   * - from every state each queue can still send, or it is empty (liveness)
     - no deadlock, no queue blocked for ever by a lost grant or a full ready FIFO

The model undefines every field that is idle: stage registers without an
operation, free cache entries and slots, a bank row while its queue is cached,
and the head and tail of an empty queue. Any read of such a field stops the
run with an error, so the model also shows that the design never uses a stale
pointer or a stale bank row.

.. list-table:: Configurations
   :header-rows: 1

   * - Constant
     - ``state_pipeline``
     - ``state_pipeline_pressure``
   * - queues
     - 2
     - 3
   * - banks (queue mod 2)
     - 2
     - 2
   * - descriptor slots
     - 3
     - 1
   * - cache entries
     - 3
     - 2
   * - high-water mark
     - 2
     - 1
   * - ready FIFO
     - 1
     - 1
   * - balance
     - -1 to 2
     - -1 to 2
   * - packet length
     - 1
     - 1

With two queues the cache never holds more than two entries, so the main
configuration can't reach a full cache. The pressure configuration has more
queues than entries, two of them on one bank, and shows that an update miss
always finds a free entry. With its mark of one entry the arbiter issues only
into an empty cache, so entries retire in stall cycles alone, a charge can't
merge with an update and the ready FIFO never fills. Its scenario covers are
waived, and retirement against reads is checked by the main configuration.

The main configuration reaches every one of these scenarios (rumur covers):
an update that takes the forwarded entry, a retire held off by the bank read at
I and one held off by a masked bank that is not read, an empty slot at the high-water mark, a grant, pause and scan merged
with a charge, a grant that saturates in the charge cycle, an enqueue into an
emptied queue before its charge and in its charge cycle, a dequeue that finds
its listed queue paused and one that finds it without credit, a listing
refused by the full ready FIFO, a lost grant while the queue waits, and a scan
that repeats a request.

The model leaves out the READ and configuration operations (a READ writes its
entry back unchanged, as a PAUSE to a paused queue does), the backlog mode,
initialization and resets, the request FIFO and output-buffer stalls of the
arbiter, the link-operation FIFO, the descriptor write buffers and the
structure of the free lists, the ready FIFO's flop stages and packing, and
packet lengths above one unit. Its scheduler grants only while it holds a
request, so grants that cross a repeated request are left to the message
model.

Two features of the specification are modelled by their effect. A DEQ reads
its head slot before its eligibility is known, and the read of an ineligible
DEQ is dropped at D without changing any state, so the model reads the slot
for an eligible DEQ only. A push to the ready FIFO is registered and is the
FIFO's head in the cycle it arrives, so the model enters it in its own cycle,
which gives the same pop timing. The model's FIFO reports room exactly, where
the design's holds room back for pushes in flight, and a refused push only
leaves its queue to the scan.


Design review cases
-------------------

The cases of the Sedge-IQM design review that concern queue state are covered
as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Covered by
   * - R1, a stranded request
     - the request invariant in both models
   * - R2, a full cache
     - the pressure configuration (an update miss always finds an entry) and the cover of an empty slot at the high-water mark
   * - R3 and S3, an update in the charge cycle
     - the merged covers, the data checks and the merge check
   * - R7, the ready FIFO
     - the FIFO of one entry, the cover of a refused listing, the listing check and liveness
   * - S1, the last descriptor leaves as a new one arrives
     - the covers of an enqueue into an emptied queue before and in its charge cycle, and the order check
   * - S2, a lost grant
     - lost grants in both models, the cover of a repeated request, and liveness
   * - S4, a listed queue paused or left without credit
     - the covers of a dequeue that finds its queue paused or without credit, the check that such a queue sends nothing, and the listing check


Decisions
---------

These points are not fixed by the specification's text, and the models needed
an answer. Those marked with a finding below came from a counterexample.

- A charge and an update of one queue in the same cycle give the result of the
  update followed by the charge (finding 3).
- In that merged update the credit saturates before the length is taken off
  (finding 4).
- A grant to a queue with no request outstanding is applied as usual (finding
  1).
- The flow-control source must repeat its state, because the IQM has no way to
  recover a lost resume (finding 2).
- The high-water margin must cover every operation that can issue after the
  count reaches the mark. The model's mark is a register loaded from the count
  at the end of each cycle, with the RTL's timing, so that is one operation and
  the mark is one below the cache size (finding 5), as the specification
  derives for the RTL.
- Two pushes to the ready FIFO in one cycle take the charge's first. A push
  that finds no room leaves the queue unlisted for the scan.
- The ready FIFO's room counts the pop of the same cycle.
- Outside the mask, retirement is eager: in every cycle the oldest entry that
  may retire does so, and the oldest entry does not block a younger one that
  may retire.
- Every U writes its entry, a SCAN that changes nothing and a DEQ that finds
  its queue ineligible included.
- A miss allocates from entries free at the start of the cycle, so an entry
  that retires is reused from the next cycle on.
- The DEQ reads the head slot's next pointer at its U. When the pop takes the
  last descriptor the pointer is never used.


Findings
--------

Cycle numbers count from the DEQ's issue, so its U is cycle 1 and its charge
cycle 3. Each counterexample is reproduced by the fault named with it under
``make model-faults``.

1. A grant with no request outstanding (message model, fault
   ``messages_grant_needs_request``). We first treated such a grant as an
   unexpected message. The checker found: enqueue (request sent), scan (aged),
   request arrives, scan (request repeated), scheduler grants +1, the repeated
   request arrives, scheduler grants -1, both grants arrive. The repeated
   request crossed the first grant, so the scheduler answered it too, and the
   second grant finds the flag cleared. This is normal after a retry. Fix: the
   grant is applied like any other and counts as no error. Its credit is
   surplus for the queue, at most one grant for each retry.

2. A lost resume (message model, fault ``messages_no_repeat``). With a
   flow-control source that never repeats its state, the checker found a queue
   whose last resume was lost: it stays paused with its descriptors, no
   operation of the IQM can resume it, and the run stops on a deadlock. Fix:
   the source repeats each queue's flow-control state, which the model does.
   The interface document must state this as a requirement on the far end.

3. Update order in the charge cycle (pipeline model, fault
   ``reference_charge_first``). We first wrote the reference to take the
   charge before the update. Enqueue q0 and grant +2, DEQ q0 at cycle 0 (its
   last descriptor), enqueue q0 at cycle 1 and PAUSE q0 at cycle 2, so that
   the pause's U falls in the charge cycle. Charge first relists q0 (depth 1,
   balance 1) and the pause then leaves a paused queue in the ready FIFO. The
   merged update, which decides the listing on the final entry, leaves q0
   unlisted. With a SCAN instead of the PAUSE, charge first would also age the
   request that the charge had just sent, so the retry would come one scan
   pass early. Fix: a merged cycle is defined as the update followed by the
   charge, which is what the merged logic computes.

4. Saturation in the merged balance (pipeline model, fault
   ``single_saturation``). Enqueue q0, two scans (the second repeats the
   request), grant +2 (balance 2), DEQ q0 at cycle 0, grant +2 at cycle 2. The
   three-input add gives 2 + 2 - 1 = 3, saturated to 2, while the grant
   followed by the charge gives 2 - 1 = 1, as it would with the grant one cycle
   earlier. A transaction-level reference can't tell the two apart, and the
   queue keeps up to one packet of credit too many. Fix: in a merged cycle the
   credit applies first with its own saturation, and the length is then taken
   off, saturating again, as the specification's charge merge states. A grant
   that saturates in the charge cycle then leaves ``BALANCE_MAX - length``.

5. No high-water margin (pressure configuration, fault ``no_margin``). With
   the mark equal to the cache size, ENQ q0, PAUSE q1 and PAUSE q2 in three
   consecutive cycles fill both entries. The entry of q0 can't retire while
   PAUSE q2 reads bank 0 at I, and the PAUSE q2 update then finds no free
   entry. Fix: the specification's margin, here one entry.

The head rule of the specification (the charge writes the head only when the
pop left descriptors behind), the pinning of a dequeuing queue's entry and the
retirement mask held in every run.


Directed bench cases
--------------------

Each counterexample gives a directed case for the bench's ``hazards`` or
``limits`` run. Cycles count from the DEQ's issue as above.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Expected outcome
   * - late grant
     - Enqueue to q with balance 0. Hold the request at the scheduler for two scan visits, so that it is repeated with the retry bit. Then return a grant for each request.
     - Both grants apply, in cell order, and the balance is their sum less the charges. No error counter moves. A new request follows only if the balance is still at or below zero.
   * - lost resume
     - Pause q while it holds descriptors. Drop the resume cell with a CRC error. Later send the resume again.
     - Nothing of q is sent until the second resume, which lists q, and its descriptors then leave in order.
   * - pause in the charge cycle
     - q holds one descriptor and a balance above its length. DEQ q at cycle 0, enqueue to q so that its update is at cycle 2, PAUSE q with its update at cycle 3. Then RESUME q.
     - The first descriptor leaves. q is not relisted at the charge and sends nothing while paused. The resume lists it, and the second descriptor leaves.
   * - scan in the charge cycle
     - q holds two descriptors and a balance equal to the first one's length. DEQ q at cycle 0, SCAN q with its update at cycle 3. No grant follows.
     - One request at the charge, with the retry bit clear. The retry comes two scan visits later, not one.
   * - grant saturation at the charge
     - q has a balance near the maximum and two descriptors. DEQ q at cycle 0, then a grant that would pass the maximum, with its update at cycle 2, 3 and 4 in three runs.
     - At cycles 2 and 3 the balance is ``BALANCE_MAX - length``. At cycle 4 it is the charged balance plus the grant, saturated at ``BALANCE_MAX``. SATURATIONS counts once in each run.
   * - cache margin
     - Operations on three queues of one bank in consecutive cycles, with the cache at one entry below its high-water mark.
     - No operation is lost, and the cache never holds more than ``CACHE_ENTRIES`` entries (the bench reports the peak).


Checks seen to fail
-------------------

``make model-faults`` runs each fault on one thread and requires the error
that the fault names:

.. list-table::
   :header-rows: 1

   * - Fault
     - Error
   * - ``no_forward``: the update after a same-queue miss takes the bank data
     - update read a stale copy
   * - ``retire_during_read``: an entry retires whatever the mask, even while its bank is read at I
     - update entry lost
   * - ``retire_pinned``: an entry retires while pinned for its charge
     - cache holds the queue wrongly
   * - ``charge_keeps_pin``: a charge leaves its entry pinned
     - cache holds the queue wrongly
   * - ``count_not_decremented``: a retire leaves the count of valid entries as it was
     - cache fill count wrong
   * - ``no_margin``: finding 5
     - cache full at an update miss
   * - ``update_overwrites_charge``: an update in the charge cycle ignores the charge
     - merged update differs from update then charge
   * - ``reference_charge_first``: finding 3
     - merged update differs from update then charge
   * - ``single_saturation``: finding 4, one saturation after the three-input add
     - cache and banks differ from the reference
   * - ``charge_keeps_listed``: the charge keeps the listed flag
     - listed flag disagrees with the ready FIFO
   * - ``listing_without_flag``: a push to the ready FIFO leaves the listed flag clear
     - listed flag disagrees with the ready FIFO
   * - ``enqueue_replaces_head``: an enqueue makes its slot the head
     - descriptor out of order
   * - ``head_by_current_depth``: the charge moves the head whenever the queue is non-empty
     - read of the undefined next pointer of the popped slot
   * - ``charge_keeps_slot``: the charge does not free its slot
     - every slot free, enqueuing, queued once or in flight
   * - ``dequeue_ignores_pause``: a dequeue tests only the depth
     - descriptor sent from a queue that may not send
   * - ``no_request_after_grant``: a grant does not test the request rule
     - non-empty queue without credit has a request outstanding
   * - ``no_request_timeout``: the scan never repeats a request
     - liveness: queue can send or is empty
   * - ``messages_grant_needs_request``: finding 1
     - grant with no request outstanding
   * - ``messages_no_repeat``: finding 2
     - deadlock
   * - ``messages_no_timeout``: the scan never repeats a request
     - liveness: queue can send or is empty
   * - ``messages_no_request_after_grant``: a grant does not test the request rule
     - non-empty queue without credit has a request outstanding
   * - ``messages_pop_unlists``: the pop clears the listed flag
     - descriptor in flight only from a listed queue
   * - ``messages_charge_keeps_slot``: the charge does not free its slot
     - every slot free, queued once or in flight
   * - ``messages_enqueue_replaces_head``: an enqueue makes its slot the head
     - descriptor out of order
   * - ``messages_head_by_current_depth``: as ``head_by_current_depth``
     - read of the undefined next pointer of the popped slot
   * - ``messages_dequeue_ignores_pause``: as ``dequeue_ignores_pause``
     - descriptor sent from a queue that may not send


Release 1.2 model
-----------------

Release 1.2 changes the request generator's lane rule, so its copy of the
pipeline model adds configuration reads and the generator's two lanes. The
copy is ``model/murphi/state_pipeline.m`` with ``eco/1_2/murphi.patch``
applied, and the released model stays as it is.

A configuration read works on the QUEUE_SELECT queue whatever register it
reads, and the environment picks that queue for each read. The read's update
leaves the entry unchanged and makes an answer. When its U stage meets the
charge of the same queue, the two merge like any other update, and the
merged update can make the charge's request. The request generator is
modelled at its balance stage. Lane 0 carries the U stage's request and the
read answer, and lane 1 carries the request of a charge alone at C. The
request FIFO takes lane 0's word first. The constant ``MERGED_REQUEST_LANE``
selects the lane rule for a request that meets the answer on lane 0. With 1,
release 1.2's rule, it moves to lane 1. With 0, release 1.1's rule, the answer
takes its place. ``model/murphi/lanes_1_1.sed`` in the copy derives the
release 1.1 variant into ``build/model12/``.

A ghost record takes the words that the reference decides in each cycle:
the read answer, the request of the U stage's update and the request of a
charge alone, in that order. The words that enter the request FIFO must be
exactly these. The scheduler holds a request from the cycle in which its
word enters the FIFO, so a lost word also means a lost request there.

.. list-table:: Checks added
   :header-rows: 1

   * - Check
     - What it shows
   * - the words written to the request FIFO in a cycle are exactly the words decided in that cycle, in the order answer, U stage's request, charge's request
     - every request decided at U or C is sent once and in the order of the updates, and no read answer is lost

The checks of the released model now also apply to reads. A read's U stage
must take the newest copy of its entry, and a read merged with a charge must
list and request as the read followed by the charge.

``make eco12-model`` builds the patched copy with ``make eco12-src`` and runs
the release 1.2 model with ``check_model.sh``, which must end with no error
and every cover reached. ``make eco12-model-l1`` runs the release 1.1 variant
on one thread, so that the counterexample is always the same, and passes only
when the run stops on the new check. Results of one ``make -j2 eco12-model
eco12-model-l1`` (rumur 2025.02.02):

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - States
     - Rules fired
     - Time
     - Result
   * - ``state_pipeline``, release 1.2 rule
     - 2
     - 819,791
     - 7,661,208
     - 175 s
     - no error, every cover reached
   * - ``state_pipeline_1_1``, release 1.1 rule
     - 1
     - 147,694
     - 840,255
     - 14 s
     - request FIFO words differ from the words decided at U and C

The search of the release 1.2 run ends after about 65 s, and rumur's liveness
pass takes the rest.

The release 1.2 run reaches the covers of the released model and four more:
a read merged with a charge, a read merged with a charge that makes a
request, requests of two queues made in one cycle (the U stage's and a
charge's), and a read answer made beside the request of a charge alone of
another queue.

The counterexample of the release 1.1 variant is fault L1 of the design
review. Cycles count from the first issue, and each line gives the operation
issued at I and what the U stage does in that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Issued
     - U stage
   * - 0
     - ENQ q0
     -
   * - 1
     - SCAN q0
     - q0 has one descriptor and a balance of 0, so a request is sent
   * - 2
     - SCAN q0
     - the request ages
   * - 3
     - GRANT q0, +2
     - the request is sent again
   * - 4
     - ENQ q0
     - balance 2, q0 is listed and its flag cleared
   * - 5
     - DEQ q0
     - depth 2
   * - 6
     - GRANT q0, -1
     - the DEQ pops one descriptor
   * - 7
     - configuration read of q0
     - the second grant (an answer to the retry) leaves a balance of 1
   * - 8
     - nothing
     - the read merges with the DEQ's charge, which leaves a balance of 0 with one descriptor, so the merged update makes a request, and the answer takes its place on lane 0

The request-outstanding flag of q0 is set at cycle 8, but only the answer
enters the FIFO. Under release 1.2's rule the same cycle writes the answer and
then the request.

The counterexample asks the bench for the case below, which release 1.2's
merged_reads run makes (Sedge-IQM specification, Verification):

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Expected outcome
   * - read in the charge cycle
     - QUEUE_SELECT names q. q holds two descriptors and a balance equal to the first one's length, and no request is outstanding. DEQ q at cycle 0, then a read of QUEUE_STATE with its U stage at cycle 3, and in other runs at cycles 1 to 5.
     - Release 1.2: at cycle 3 the read data and then the request word of q leave on ``creq_*``, next to each other, the request with the retry bit clear and the state of the charged update. RETRIES does not move. At the other cycles the read does not merge, and both releases send the answer and the request in the order of their U stages.

The model leaves out the following, to stay within five minutes:

- The generator's input, sizing and balance stages. The words made in one
  cycle go to the balance stage in that cycle. The three stages delay every
  word equally and never stall, so only words made in one cycle meet there,
  and the order between cycles holds by construction in the model and is not
  checked. A trial run of a version with all three stages and unrestricted
  reads had not finished after 1,200 s and 10 million states.
- Reads whose U stage meets no charge. A read issues only while a DEQ is at D,
  so that its U stage falls in that DEQ's charge cycle. Elsewhere its answer
  is the only word of lane 0 and meets nothing, and its update leaves the
  entry as a pause of a paused queue does. A trial run with unrestricted
  reads passed with 1,029,961 states in 247 s and in 260 s, too close to the
  limit.
- The request FIFO's storage and depth, its hold above eight entries, and
  ``creq_ready``. A word counts as sent when it is written, in the FIFO's
  order.
- The fields of a word. A request carries its queue, and an answer nothing,
  so the size, depth, balance, backlog mode, retry flag, tag and read data
  are not checked.
- Configuration writes. A write of QUEUE_SELECT is the environment's choice
  of queue for each read, and other writes leave queue state alone.

The cache-pressure configuration is not run for release 1.2. With its mark of
one entry a DEQ at D keeps its pinned entry, so the arbiter stalls and no read
can issue. A run of ``pressure.sed`` over the release 1.2 model gave 1,222,992
states, the same as release 1.0's. The faults of ``make model-faults`` still
change the release 1.2 model, but they were run on the released model only.


Release 1.3 model
-----------------

Release 1.3 keeps places in the ready FIFO for the scan (Sedge-IQM
specification, Ready FIFO and Scan). Ordinary pushes need room, at most 508
ids held at the start of the cycle, so they never fill the FIFO past 510. The
reserved SCAN slot issues only while the FIFO holds at most 510 ids, and its
visit then lists an eligible unlisted queue whatever the FIFO holds at U. The
release's copies of both models are release 1.2's with
``release13/model.patch`` and ``release13/murphi.patch`` applied, and the
released models stay as they are.

The pipeline model's ready FIFO has one place that any push may fill
(``FIFO_DEPTH``) and one above it that only a scan visit's push takes
(``SCAN_PLACES``). A SCAN issues only while that second place is free, as the
reserved slot waits for scan room. At U a scan visit, merged with a charge or
not, pushes whatever the FIFO holds, while every other push and the relisting
at a charge need a free place below it. A push beyond both places would stop
the run on a range error.

.. list-table:: Checks added
   :header-rows: 1

   * - Check
     - What it shows
   * - a scan visit leaves no eligible queue unlisted, merged with a charge or not
     - the place kept for the scan is free whenever a visit has a queue to list, so a deferred listing waits for one scan visit and no longer for a pop

The reference model (``model/iqm_model.py``) counts its limits in ids held
before a push or a visit. An ordinary listing needs at most 508
(``ROOM_LIMIT``). A scan visit takes place only while at most 510 are held
(``SCAN_ROOM_LIMIT``) and then lists without a limit. Otherwise ``scan()``
returns None and changes nothing, which stands for the owed visit, and a
charge merged with a SCAN is then an error. The RTL tests scan room when the
scan issues and lists at U, where the model tests and lists in one step. The
model's pushes also come one at a time, so ordinary listings stop at 509 ids
where the RTL's two pushes of one cycle can reach 510, and its FIFO holds at
most 511 ids against the RTL's 512. LISTING_DEFERRED counts ordinary listings
alone in both models. ``make r13-refmodel`` passes its 77 tests. Seven of the
release's tests fail on release 1.2's model, given the two limits' names so
that the tests import. Three fail because release 1.2's scan finds no room:
the scan into a FIFO held at the room limit and the two runs at full load.
Four fail on release 1.2's room of 512 ids before they reach the scan, among
them the owed visit that lists after a pop and the merged scan that waits for
scan room.

``make r13-model`` builds the copy with ``make r13-src`` and runs the release
1.3 pipeline model with ``check_model.sh``, which must end with no error and
every cover reached, at four threads (``R13_MODEL_THREADS`` in
``release13/model.mk``), since its state space is the largest. Results of two
runs (rumur 2025.02.02), the first at the two threads that the target used
before:

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - States
     - Rules fired
     - Time
     - Result
   * - ``state_pipeline``, release 1.3 rule
     - 2
     - 1,462,284
     - 14,330,702
     - 283 s
     - no error, all 20 covers reached
   * - ``state_pipeline``, release 1.3 rule
     - 4
     - 1,462,284
     - 14,330,702
     - 189 s
     - no error, all 20 covers reached

The search ends after about 110 s, and rumur's liveness pass takes the rest.
Two earlier runs, of a copy that differed from this one in a comment alone,
took 265 s and 277 s at two threads. All of them ran beside other jobs on
the host (the four-thread run beside a placement of 8 threads). At two threads
the margin to the five-minute limit was under 10%, so a busier host could
take the run past it; at four it is 111 s. The covers are those of the release 1.2 model and one more, a
scan visit's push into the place kept for the scan.

Two broken copies were each run once with ``check_model.sh`` on one thread,
with the covers disabled as ``make model-faults`` does. Neither is in a make
target.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Error
     - States
   * - a scan visit pushes only with room, alone or merged with a charge
     - scan visit left an eligible queue unlisted
     - 25,811
   * - the merged update of a scan and a charge lists only with room, and the reference keeps the scan's rule
     - merged update differs from update then charge
     - 107,016

The first counterexample enqueues to q0 and q1 and grants both. The grant of
q0 lists it and fills the place for ordinary pushes, the grant of q1 finds no
room, and the next scan visit of q1 leaves it unlisted.

The model leaves out the following:

- The issue arbiter. The SCAN rule may fire in any cycle while the scan's
  place is free, so the owed slot, its odd cycles and the scans in idle
  slots, which wait for room, are not modelled. Their runs are a subset of
  the model's.
- A scan visit that finds the FIFO full. With two queues a full FIFO holds
  both of them, and a scan has nothing to list. The bound of 511 ids at a
  visit's U rests on the specification's count (Ready FIFO), which neither
  model checks.
