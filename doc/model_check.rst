Model checking
==============

Two Murphi models check the parts of the engine where requests meet on one table entry or one credit. The insert pipeline model follows one ``hagg_bucket`` cycle by cycle, from the landing queue through read, compare, accumulate and write-back, with its forwarding entry, partial queue and sweep. The sweep message model follows the messages between ``hagg`` and its partitions: the tuple link, partials, sweep start, sweep credits, swept sets and sweep done, with the spill buffer, the output and the triggers. Both are checked with rumur at the smallest sizes at which requests collide.

Running the models
------------------

rumur comes from Debian's ``rumur`` package (version 2025.02.02 was used). ``make model`` generates each verifier into ``build/model/``, compiles it with ``cc -O2 -mcx16`` and runs it on two threads with a limit of five minutes. A run passes only when rumur reports no error. A missing tool, a crash or a run that reaches the limit fails the target. ``make model-variants`` runs the faulty variants listed under `Faults that the checks catch`_, and fails unless each of them is caught by a property. Neither target is part of CI.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``insert_pipeline``
     - 1 set of 2 ways, 3 keys, landing queue 2, partial queue 2
     - 513,300
     - 2,625,526
     - 37 s
   * - ``sweep_messages``
     - 1 partition of 2 sets, 2 link credits, 2 pq credits, spill buffer of 1 word
     - 90,968
     - 389,696
     - 2 s
   * - ``sweep_messages_two``
     - 2 partitions of 1 set, 1 link credit and 1 pq credit each, spill buffer of 1 word
     - 750,872
     - 3,994,725
     - 38 s

The times are from one run with two threads. The whole of ``make model`` and ``make model-variants`` took 3 minutes 11 seconds.

Insert pipeline model
---------------------

One rule is one clock cycle. Its parameters are the choices of the surroundings in that cycle: a tuple from the feed, the merge taking a partial, a sweep start, a sweep credit, and whether a waiting tuple bypasses. The stages are evaluated from write-back back to the read, so that every stage uses the registers as they stood at the start of the cycle. The state holds every table of the partition:

* the key, accumulator and valid/age words of the table, as the macros hold them
* the read data, captured in the read cycle, so that a later write-back is not seen
* the compare, accumulate and write registers, the write register being the forwarding entry (set, way, key, accumulator and the whole valid/age word)
* the landing queue with the feed's credits and the registered credit pulse
* the occupancy of the partial queue with its reservation
* the sweep state (idle, drain, read, clear pass)

Reads start in even cycles only, and write-back falls three cycles later in an odd cycle. Issue stalls for the partial-queue reservation and during a sweep, and no other stall exists. Sums run from -2 to 1 with values of -1 and 1, counts from 1 to 2, and the hit-age saturates at 1, so that both overflow causes and the age update are reached within a few tuples.

A reference beside the pipeline applies the aggregation rules of the interface document one tuple at a time, at the moment the tuple is read. It keeps its own table and the list of partials that it expects.

.. list-table:: Properties of the insert pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A key holds at most one valid way, in every state. At every write-back, an allocation never lands on a valid way of another key, and no valid bit is cleared.
   * - Data
     - Whenever the pipeline is empty, every valid way equals the reference in key, sum, count and hit-age, and the reference expects no further partial. Every swept set equals the reference.
   * - Order
     - Every partial is compared with the reference's oldest expected partial as it enters the partial queue, and at most one partial enters per cycle.
   * - Schedule
     - No read and write share a cycle, write-back falls in odd cycles, a sweep read needs an empty pipeline, and the clear pass never meets a write-back.
   * - Stale data
     - Invalid ways and idle registers are undefined, so a compare or add that uses them is an error.
   * - Credits
     - Feed credits, landing queue and credit pulse always add up to the landing queue depth, and a tuple never finds the landing queue full.
   * - Deadlock
     - From every reachable state the landing queue, the pipeline and the partial queue can empty and the sweep can end (liveness).

Sweep message model
-------------------

Each rule is one event at the top or in a partition, taken in any order. Tuples, sweep starts and sweep credits travel from the top to a partition on separate channels, and a tuple can therefore reach the partition before or after a sweep start sent in another cycle. A sweep credit never overtakes its sweep start. Everything that a partition sends to the top travels on one channel in order: link credits, partials, swept sets, sweep done, and the rise of its fill and of its idle status. The fill and idle status are levels at the boundary, and the model sends a message when they change.

A partition holds a landing queue, a pipeline of up to two tuples, a table of one entry per set and its pq credits. A tuple that reaches a full set leaves as a partial. The top holds the dispatch FIFO and link credits of each partition, the merge queue of each partition, the spill buffer, one output entry, the sweep and re-arm state and the flush state. Watermark and interval triggers are one event that may start a sweep of any partition whose fill the top sees as nonzero, so that heat and the register values are left free. The output takes an entry whenever the rule fires, so ``out_ready`` can stall for any time.

.. list-table:: Properties of the sweep message model
   :header-rows: 1

   * - Property
     - Check
   * - Credits
     - Link credits, pq credits and spill words are each conserved over the top, the channels and the partition, and none goes below 0 or above its start.
   * - Unexpected messages
     - A sweep start during a sweep, a sweep credit outside the drain and read steps or beyond the number of sets, a swept set or sweep done from a partition that is not swept, a sweep done before every set, a tuple with no landing entry, a partial with no merge entry, and a fill or idle rise that the top already sees, are errors.
   * - Tuples
     - Every accepted tuple is counted in exactly one place (FIFO, link, landing queue, pipeline, table, channel, merge queue, spill buffer, output) until it leaves the output. Table updates happen only outside sweep reads.
   * - Sweeps
     - One partition sweeps at a time, a partition with zero fill is never swept, and the sweep reads leave no entry in the table.
   * - Flush
     - A flush ends with no tuple left in the engine, and from every state a flush can end (liveness).
   * - Deadlock
     - From every state the engine can empty and end its sweep (liveness), and rumur finds no state without a move.

What the models leave out
-------------------------

The insert pipeline model has one set, so every forwarding entry matches the set being compared. A run with two sets and four keys (the fourth in set 1) was made once outside ``make model``. It explored 8,055,708 states in 803 s with no error, and is too long for the five-minute limit. The model also leaves out:

* the clear pass after reset and any reset during traffic
* the stale key and accumulator of an invalid way, which the model leaves undefined
* the contents of the partial queue, because a FIFO cannot reorder and every entry is checked as it enters
* the merge, the pq credit delay and the spill buffer, which appear as a free choice of taking a partial or granting a sweep credit in each cycle
* the full widths, the 3-place landing queue and the 4-entry partial queue

The sweep message model leaves out:

* the table contents and the partial order, which the pipeline model covers
* heat, the watermark and interval values, the interval count and ``CTRL.enable``
* the register port, resets and the clear pass after reset
* the two output lanes, since the output takes one entry per transfer
* the delay of ``pq_credit``, because a later credit only lengthens a stall that the model already allows
* the full sizes: 256 sets, 3 link credits, 4 pq credits, 128 spill words and 8-entry dispatch FIFOs

Decisions
---------

The models settle these points, which the specification leaves open. The RTL must follow them.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - Forwarding entry
     - The forwarding entry is the write register and is valid only in its own write-back cycle. An entry held longer restores the valid word of a swept set.
   * - Forward merge
     - The forwarded way's key and accumulator replace the read data before the compare, and the forwarded valid/age word replaces the word read. The SRAM compare result of the forwarded way is replaced at the hit vector, not ORed with the forward compare, because the stale key of a way that was free when read can equal the tuple's key. The model cannot show this case.
   * - Set full
     - A new key in a full set writes nothing back. The forwarding entry is then invalid, and the next tuple uses the word read from the macros.
   * - Reservation
     - A read starts only when the free partial-queue entries at the start of the cycle outnumber the tuples in compare and accumulate.
   * - Sweep start
     - At ``sw_start`` the partition stops issuing and waits only for the pipeline to empty. Tuples in the landing queue wait and bypass after the last write-back, until ``sw_done``.
   * - Bypass rate
     - The model lets a bypass take any cycle, so the RTL may pace it freely. At most one partial enters the partial queue per cycle, and every bypass needs a free partial-queue entry.
   * - Empty sets
     - A sweep takes one credit and sends one swept set for every set, including sets with no valid way, and the top frees the word of an all-zero mask at once.
   * - Fill at sweep done
     - The fill is 0 in the cycle of ``sw_done``. The top's view of the fill falls to 0 with ``sw_done``.
   * - Re-arm
     - The re-arm test (fill of the swept partition at the top is 0) is made in every cycle. See `Counterexample found`_.
   * - Boundary latency
     - ``lk_credit``, ``pq_valid``, ``sw_valid``, ``sw_done``, ``st_fill`` and ``st_idle`` cross the boundary through the same number of flops, so the top sees them in the order they were sent. A repeater stage on ``st_idle`` or ``st_fill`` alone would let the flush see a stale idle or the re-arm a stale fill. The link from the feed may be slower than ``sw_start`` only if the feed's limit and the landing queue grow with it (Plan, Feed credits), and ``sw_credit`` must never be faster.
   * - Idle status
     - ``st_idle`` is low from the cycle a tuple enters the landing queue until its write-back, so it is low when the tuple's ``lk_credit`` is sent.
   * - Flush drained
     - The flush sees the engine drained when every dispatch FIFO is empty, every link credit has returned and every partition shows ``st_idle``. A watermark or interval sweep may start while a flush waits for this.

Faults that the checks catch
----------------------------

Every variant below is the planned model with one constant set to false, and ``make model-variants`` runs it without rumur's stuck-state search, so that the model's own properties must find it. Each was seen to fail in the run recorded above.

.. list-table::
   :header-rows: 1

   * - Variant
     - Property that fails
     - Trace
   * - ``FORWARD_VALID_WORD`` (pipeline without the forwarded valid/age word)
     - Data: table differs from the reference
     - Key 2 is read and allocates way 0. A second tuple of key 2 is read two cycles later, before the write-back. The forwarded entry holds key 2 in way 0, but the valid word read from the macro shows way 0 free, so the second tuple misses and allocates way 0 again with a count of 1. The first tuple is lost. A run that goes on after the first error also reports "way allocated twice", the last-free-way case of the design review.
   * - ``BYPASS_AFTER_DRAIN`` (bypass from the cycle of ``sw_start``)
     - Order: partial out of tuple order
     - Keys 2 and 1 fill both ways. Key 3 is read and will leave as a set-full partial. While key 3 is in compare, ``sw_start`` arrives and a queued tuple of key 1 bypasses at once, so its partial enters the queue ahead of key 3's.
   * - ``RESERVE_PARTIAL`` (issue without the reservation)
     - Partial with no free entry in the partial queue
     - Tuples of key 2 with a value of 1 arrive back to back while the merge takes nothing. From the second tuple on, every add overflows the sum and sends the stored entry as a partial, so the fourth tuple's partial finds both entries full.
   * - ``DRAIN_PIPELINE_ONLY`` (sweep waits for the landing queue too)
     - Deadlock: the pipeline cannot drain
     - A tuple waits in the landing queue at ``sw_start``. The sweep waits for the landing queue to empty, and the landing queue empties only by bypass, which waits for the sweep.
   * - ``FORWARD_WRITE_CYCLE_ONLY`` (forwarding entry held after its write-back)
     - Data: partial that the reference does not make
     - Key 2 is allocated in way 0 and the set is swept and cleared. Key 3 arrives after the sweep. The held entry still marks way 0 valid, so key 3 takes way 1 and its write-back sets the valid bit of way 0 over a cleared entry.
   * - ``ZERO_MASK_RETURNED`` (top keeps the word of an all-zero mask)
     - Deadlock: the engine cannot drain
     - Set 0 is empty and set 1 holds an entry. The sweep reads set 0 first, its reserved word is never freed, and the credit for set 1 is never sent.
   * - ``EMPTY_SET_CREDIT`` (empty sets skipped without a credit)
     - Unexpected message: ``sw_done`` before every swept set
     - The top counts one swept set per credit and receives ``sw_done`` while it still expects the empty set.
   * - ``BYPASS_TAKES_CREDIT`` (bypass without a pq credit)
     - Partial with no pq credit
     - Two bypass partials hold both pq credits, and a third tuple bypasses before the merge takes either.
   * - ``FLUSH_WAITS_DRAIN`` (flush sweeps before the engine is drained)
     - Flush ended with tuples still in the engine
     - A tuple is accepted into a dispatch FIFO and a flush is written. The flush finds no filled partition and ends while the tuple is still in the FIFO.
   * - ``REARM_EVERY_CYCLE`` (re-arm tested only now and then)
     - Deadlock: the flush cannot end
     - The counterexample below.

Counterexample found
--------------------

The first version of the sweep message model made the re-arm test an event of its own at the top, and rumur found a stuck state with two tuples of one partition:

#. Two tuples are sent to the partition. The first is written to set 0, and the top sees the fill rise and starts a sweep. The second waits in the landing queue.
#. A flush is written. The sweep reads set 0 (one entry) and set 1 (empty), runs its clear pass and sends ``sw_done``.
#. The waiting tuple is issued and written back at once, so the fill rises again behind ``sw_done``.
#. The top takes ``sw_done`` and then the fill rise before its re-arm test runs. From then on it sees the swept partition filled, the re-arm never happens, and the flush, which waits for the re-arm, never starts. ``in_ready`` stays low and ``STATUS.flush_busy`` stays high.

The rule in the Sweep and flush section of the interface document (no trigger until the swept partition's fill, as seen at the top, has fallen to 0) holds only if the top sees the zero fill. The design must make the re-arm test in every cycle on the registered ``st_fill``, which has the latency of ``sw_done``. The partition keeps its fill at 0 from ``sw_done`` until the first write-back after it, at least three cycles, so the top sees the zero. The model now makes the test together with every message the top takes, and ``REARM_EVERY_CYCLE`` keeps the failing form.

Bench cases
-----------

Each counterexample and each decision that a variant guards is a directed case for the testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
     - Bench run
   * - Re-arm after a sweep under load
     - A watermark sweep of a partition that keeps receiving tuples while ``out_ready`` is held low in stretches, so that its tuples wait in the landing queue until ``sw_done``, then a flush
     - The flush ends, and a later watermark sweep of the same partition starts
     - ``+test=watermark``, summary ``model case: re-arm after a sweep under load``
   * - New key twice back to back
     - Two tuples of one new key in one beat, then two new keys in a set with one free way
     - One entry with count 2, and the second new key leaves as a partial
     - ``+test=hazards``, summary ``model case: new key twice back to back``
   * - Set-full partial as a sweep starts
     - A new key of a full set is read in the cycle before ``sw_start``, with another tuple of the partition queued
     - The set-full partial leaves before the bypass partial
     - ``+test=watermark``, summary ``model case: set-full partial as a sweep starts``
   * - Allocation after a sweep
     - A set is swept, and the next tuple of that set is a new key
     - The new key takes way 0, and no swept entry returns
     - ``+test=watermark``, summary ``model case: allocation after a sweep``
   * - Flush against queued tuples
     - A flush written while tuples sit in the dispatch FIFOs and on the link
     - Every tuple is in the flushed sums and counts
     - ``+test=registers``, summary ``model case: flush against queued tuples``
