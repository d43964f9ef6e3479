Interface
=========

Loviisa-HAGG takes (key, value) tuples on a two-lane stream, adds every value into a table entry for its key, and returns the aggregates as partial entries on a second two-lane stream. An entry leaves as a partial when its table set is full, when its sum or count would overflow, when its partition is swept, and when the host flushes the engine. The host sees a sum and a count per key only after it has added up every partial of that key. This document states what is visible at the ports and registers of the top level ``hagg``, and at the boundary of the bucket partition ``hagg_bucket``.

The 1.2 GHz speed grade behaves at its ports exactly as release 1.2 does, ECO 1's registers included. Only the ``core_clk`` period differs, 833 ps against 943 ps, so every latency below that counts ``core_clk`` cycles holds at both grades. From release 2.1 on, the 1.2 GHz grade adds one register bit, ``CTRL.sweep_hold`` (see Sweep hold below).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Datapath clock, 943 ps (1.06 GHz), or 833 ps (1.2 GHz) at the speed grade. Every port but the register port is timed on it.
   * - ``cfg_clk``
     - in
     - Register port clock, 5.0 ns (200 MHz), asynchronous to ``core_clk``. It may be stopped between register transfers, and may start after the core has left reset.
   * - ``core_rst_n``
     - in
     - Asynchronous reset of the ``core_clk`` domain, active low.
   * - ``cfg_rst_n``
     - in
     - Asynchronous reset of the ``cfg_clk`` domain, active low.

Each reset is asserted asynchronously and released synchronously inside its own domain. The two can be asserted in any order and overlap in any way.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - ``core_rst_n``
     - 8 cycles of ``core_clk``
     - Configuration (to its reset values), counters, the bucket tables (by a clear pass), every queue, FIFO, pipeline and partial in flight, the spill buffer, the core side of the register handshake, and the request and acknowledge of the ``cfg_clk`` side
     - The address, data and read data held by the ``cfg_clk`` side
   * - ``cfg_rst_n``
     - 4 cycles of ``cfg_clk``
     - The ``cfg_clk`` side of the register handshake, ``reg_ack`` and ``reg_rdata``
     - Configuration, counters and all traffic

A reset takes effect at the first rising edge of its clock after the pin falls. The ports of its domain close as soon as the pin falls, so that no transfer is made at that edge unless it comes within the time given below. ``in_ready`` and ``out_valid`` fall with ``core_rst_n`` and stay low while the core domain is in reset. ``reg_ack`` falls with either pin and stays low while either domain is in reset, so the register port accepts no transfer until both domains run. The delay from each pin to these ports is given in Integration, Resets, and at an edge that comes sooner after the fall than that delay and the port's budget the port may still be seen open. A transfer made at such an edge counts as made before the reset: a beat is discarded with those in flight, an entry is not offered again, and a register transfer has completed. A reset shorter than its minimum length has no defined effect. After ``core_rst_n`` is released, the partitions clear their valid words in 256 cycles, and ``in_ready`` stays low until that pass has finished.

Tuple input
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid[1:0]``
     - in
     - Lane valid. Lane 1 may be valid only together with lane 0 (``2'b10`` is not allowed).
   * - ``in_ready``
     - out
     - The engine takes the beat in this cycle.
   * - ``in_key0[63:0]``, ``in_value0[31:0]``
     - in
     - Lane 0 tuple: key and signed value
   * - ``in_key1[63:0]``, ``in_value1[31:0]``
     - in
     - Lane 1 tuple

A beat is transferred on a rising edge of ``core_clk`` where ``in_valid[0]`` and ``in_ready`` are both high. It carries one tuple (``in_valid = 2'b01``) or two (``2'b11``). Lane 0 comes before lane 1. The source must hold a beat stable until it is transferred. ``in_ready`` does not depend on ``in_valid`` in the same cycle. ``in_ready`` is low while the core domain is in reset or clearing its tables, while ``CTRL.enable`` is 0, while a flush is in progress, and while the skid buffer ahead of the dispatch is full. A beat that ``in_ready`` allowed in the cycle before counts toward the skid, whether or not it was taken. The skid fills when a dispatch FIFO has no room for the tuples of the beat at its head. At all other times ``in_ready`` is high, from at most four cycles after the last of these conditions has ended. ``in_ready`` falls three cycles after ``CTRL.enable`` is cleared or a flush begins, and the engine takes no beat after that. A key may take any 64-bit value.

Hash
~~~~

Each key is hashed to a partition ``p`` (0 to 3) and a set ``s`` (0 to 255) by an XOR fold of ten-bit slices:

``h[9:0] = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50] ^ {6'b0, key[63:60]}``

with ``p = h[9:8]`` and ``s = h[7:0]``. Keys that differ only by an even number of equal slice flips therefore meet in one set, which the testbench uses to fill a set on purpose.

Partial output
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_valid[1:0]``
     - out
     - Lane valid. Lane 1 is valid only together with lane 0.
   * - ``out_ready``
     - in
     - The sink takes the beat in this cycle.
   * - ``out_entry0[127:0]``, ``out_entry1[127:0]``
     - out
     - Partial entries of lanes 0 and 1

A beat is transferred on a rising edge where ``out_valid[0]`` and ``out_ready`` are both high, and the engine holds it stable until then. ``out_ready`` may stay low for any time. The input then stalls once the queues behind the output are full, and no entry is dropped.

.. list-table:: Partial entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[127:108]``
     - ``count``
     - Number of tuples added into the entry, 1 to 1,048,575
   * - ``[107:64]``
     - ``sum``
     - Sum of their values, 44-bit two's complement
   * - ``[63:0]``
     - ``key``
     - The key

The sum of ``count`` over all partials of a key, and the sum of ``sum`` over them taken as integers, equal the number of tuples with that key and the sum of their values, once the engine has been flushed.

Aggregation rules
-----------------

A partition holds 256 sets of four ways. A way holds a key, a 44-bit sum, a 20-bit count, a valid bit and a 7-bit hit-age. The tuples of one partition are processed one at a time in their order of arrival, lane 0 before lane 1 within a beat. For each tuple, in that order:

.. list-table::
   :header-rows: 1

   * - Case
     - Table
     - Partial
   * - The key is in a valid way of its set (a hit)
     - ``sum += value``, ``count += 1``, hit-age incremented, saturating at 127
     - none
   * - A hit whose new sum would leave the 44-bit signed range, or whose count is 1,048,575
     - The way restarts with ``sum = value`` and ``count = 1``, hit-age incremented as for a hit
     - The stored entry, before the tuple
   * - A new key, and the set has a free way
     - The lowest free way is allocated with ``sum = value``, ``count = 1``, hit-age 0
     - none
   * - A new key, and the set is full
     - unchanged
     - ``{1, value, key}``, the value sign-extended
   * - Any tuple of a partition that is being swept
     - unchanged
     - ``{1, value, key}`` (bypass)

Every tuple sees the effect of every earlier tuple of its partition, however close they follow each other. Two tuples with the same key in one beat, or back to back, give one entry whose count is 2. The last free way of a set goes to the first of two new keys, and the second leaves as a partial. The fill of a partition is its number of valid ways (0 to 1,024), and its heat is the sum of the hit-ages of its valid ways.

Partial order
~~~~~~~~~~~~~

The partials that one partition makes from its own tuples (set full, overflow, bypass) leave the engine in the order of those tuples. Entries of different partitions, and swept entries, may leave in any order relative to each other and to the partials. Within a beat, lane 0 is the earlier entry. With no sweep, the partial sequence of each partition is therefore fixed by the input and the rules above.

Sweep and flush
---------------

A sweep empties one partition. Its entries go through the spill buffer to the output, and its tuples leave as bypass partials until the sweep ends. One sweep runs at a time. A sweep starts on one of three triggers, checked in this order of priority:

.. list-table::
   :header-rows: 1

   * - Trigger
     - Condition
     - Victim
   * - Flush
     - ``CTRL.flush`` written with 1, and the engine drained (below)
     - Every partition with a nonzero fill, in index order
   * - Watermark
     - ``WATERMARK`` is not 0 and the fill of some partition is at or above it
     - The partition with the lowest heat among those at or above the watermark
   * - Interval
     - ``SWEEP_INTERVAL`` is not 0, and that many tuples have been accepted since the last interval sweep or since reset
     - The partition with the lowest heat among those with a nonzero fill

Ties go to the lowest partition index. A partition with zero fill is never swept. After a sweep, no trigger is taken until the swept partition's fill, as seen at the top, has fallen to 0. The interval count is 24 bits wide and saturates at 0xFFFFFF. It runs from reset over every accepted tuple, whatever ``SWEEP_INTERVAL`` holds, and restarts only when an interval sweep starts. Writing a nonzero ``SWEEP_INTERVAL`` at or below the count therefore triggers a sweep at the next decision. An interval that expires while a sweep runs, or while no partition has a nonzero fill, stays pending until it can be taken. A watermark or interval change takes effect at the next trigger decision and does not stop a running sweep.

A sweep takes at least 512 cycles: 256 set reads, paced by the spill buffer's free space, and 256 cycles that clear the valid words.

A flush empties the whole engine. ``in_ready`` falls within five cycles after the write reaches the core and stays low until the flush ends. Tuples accepted in those cycles are part of the flush. The flush waits for a running sweep to end and for every tuple already accepted to reach its table, then sweeps each partition with a nonzero fill, and ends when its last sweep has finished, the spill buffer and every partial queue are empty and the last entry has been transferred at the output. ``STATUS.flush_busy`` is high from the write until that point. A flush written while one is busy is ignored, and the write still loads the other fields of ``CTRL``. A flush does not end while ``out_ready`` is held low.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - Write data
   * - ``reg_ack``
     - out
     - Acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read. It changes only at the ``cfg_clk`` edge at which a read finishes, a read whose acknowledge a falling ``core_rst_n`` hides included, and reads 0 from ``cfg_rst_n`` until the next read finishes.

All register port signals are timed on ``cfg_clk``. A transfer is a four-phase handshake. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds them stable until ``reg_ack`` rises. The host then lowers ``reg_req``, and the engine lowers ``reg_ack``. A new request may start only after ``reg_ack`` is low. While both clocks run and neither reset pin is low, ``reg_ack`` rises within six ``cfg_clk`` cycles of ``reg_req``, or of the fourth ``cfg_clk`` edge after the later reset pin rose, whichever comes later. A write takes effect in the ``core_clk`` domain before ``reg_ack`` rises. A read returns the register as it was in one ``core_clk`` cycle between the rise of ``reg_req`` and the rise of ``reg_ack``.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``CTRL``
     - RW
     - ``0x1``
     - ``[0]`` enable: the engine accepts tuples. ``[1]`` flush: writing 1 starts a flush, reads 0. ``[2]`` sweep_hold: no watermark or interval sweep starts while it is 1 (1.2 GHz grade, from release 2.1 on).
   * - ``0x01``
     - ``WATERMARK``
     - RW
     - 0
     - ``[10:0]`` fill at which a partition is swept, 0 for off
   * - ``0x02``
     - ``SWEEP_INTERVAL``
     - RW
     - 0
     - ``[23:0]`` accepted tuples between interval sweeps, 0 for off
   * - ``0x03``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` ready: tables cleared after reset. ``[1]`` flush_busy. ``[2]`` sweep_active: a sweep runs, from its start to the end of its clear pass. ``[5:4]`` partition of the running or last sweep.
   * - ``0x04``
     - ``TUPLES_IN``
     - RO
     - 0
     - Tuples accepted at the input
   * - ``0x05``
     - ``PARTIALS_OUT``
     - RO
     - 0
     - Entries transferred at the output
   * - ``0x06``
     - ``HITS``
     - RO
     - 0
     - Tuples that found their key, overflow restarts included
   * - ``0x07``
     - ``ALLOCS``
     - RO
     - 0
     - Tuples that took a free way
   * - ``0x08``
     - ``SWEEPS``
     - RO
     - 0
     - Sweeps started
   * - ``0x09``
     - ``IN_STALLS``
     - RO
     - 0
     - ``core_clk`` cycles with ``in_valid[0]`` high and ``in_ready`` low (from ECO 1 on)
   * - ``0x0A``
     - ``OUT_STALLS``
     - RO
     - 0
     - ``core_clk`` cycles with ``out_valid[0]`` high and ``out_ready`` low (from ECO 1 on)
   * - ``0x10`` to ``0x13``
     - ``FILL0`` to ``FILL3``
     - RO
     - 0
     - ``[10:0]`` fill of partitions 0 to 3
   * - ``0x14`` to ``0x17``
     - ``HEAT0`` to ``HEAT3``
     - RO
     - 0
     - ``[16:0]`` heat of partitions 0 to 3

Bits not listed read 0 and ignore writes. Other addresses read 0, and writes to them or to read-only registers are acknowledged and have no effect. The 32-bit counters wrap and are held at 0 while the ``core_clk`` domain is in reset. ``IN_STALLS`` and ``OUT_STALLS`` exist from ECO 1 on, and read 0 in release 1.0, where 0x09 and 0x0A are unused addresses. With them and ``TUPLES_IN`` the host can tell whether the input rate is limited by the engine's own queues or by the sink at the output. ``in_ready`` is also low during the clear pass after a core reset, while ``CTRL.enable`` is 0 and while a flush runs, so ``IN_STALLS`` counts those cycles whenever ``in_valid[0]`` is high. A read after a core reset shows 0 only if ``in_valid[0]`` has stayed low since the reset ended. A counter read while it counts returns its value in the cycle when the read is taken in ``core_clk``, which includes every event of the cycles before it.

Register transfers and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration and counters exist once, in the ``core_clk`` domain, so the registers always read what the engine uses.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``cfg_rst_n`` alone, between transfers
     - Configuration and counters unchanged
   * - ``cfg_rst_n`` during a write
     - The write is applied whole or not at all, and the host repeats it. The host may hold or drop ``reg_req`` during the reset, and a request still raised after the release is taken as a new transfer.
   * - ``cfg_rst_n`` during a read
     - The read is lost, ``reg_ack`` falls, and the host repeats it. The host may hold or drop ``reg_req`` during the reset, and a request still raised after the release is taken as a new transfer.
   * - ``core_rst_n`` alone, between transfers
     - Configuration returns to its reset values, counters to 0, and reads show them
   * - ``core_rst_n`` during a write
     - Unless the host has taken ``reg_ack`` at a ``cfg_clk`` edge before the pin falls or at an edge where ``reg_ack`` may still be seen open (Clocks and resets), the write completes after the core reset ends and is applied to the reset values. It may also have been applied before the reset, which is harmless because every write is idempotent and a second flush finds no filled partition. A write whose acknowledge the host took before the pin fell or at an edge where ``reg_ack`` may still be seen open (Clocks and resets) is cleared by the reset with the rest of the configuration.
   * - ``core_rst_n`` during a read
     - Unless the host has taken ``reg_ack`` at a ``cfg_clk`` edge before the pin falls or at an edge where ``reg_ack`` may still be seen open (Clocks and resets), the read completes after the core reset ends and returns a value taken after it. A read whose acknowledge the host took before the pin fell or at an edge where ``reg_ack`` may still be seen open (Clocks and resets) returns the value taken before the reset. ``reg_rdata`` is never a mix of the two.

Sweeps, flushes and register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A tuple of the swept partition arrives as the sweep starts or ends
     - It either joins the table before the sweep's reads begin, or leaves as a bypass partial, or is added to the emptied table after the clear pass. It is never lost or counted twice.
   * - Flush during a sweep
     - The running sweep finishes, then the flush proceeds
   * - ``WATERMARK`` or ``SWEEP_INTERVAL`` written during a sweep
     - The running sweep finishes; the new value applies to the next decision
   * - ``CTRL.enable`` cleared
     - ``in_ready`` falls three ``core_clk`` cycles after the write takes effect, before ``reg_ack`` rises. Accepted tuples are processed.

Sweep hold
~~~~~~~~~~

``CTRL[2]``, ``sweep_hold``, holds back the sweeps that the engine starts by itself. The bit resets to 0 and reads back at ``CTRL[2]``. While it is 1, the watermark and interval triggers start no sweep, and the flush trigger works as before. A trigger that comes due stays pending and is decided at the first trigger decision after the bit is cleared, by the rules of Sweep and flush above and with the register values in force at that decision.

A write to ``CTRL`` loads ``enable`` and ``sweep_hold`` together, so the host writes ``0x5`` to hold with the input enabled and ``0x1`` to release. A flush written as ``0x3`` also clears the hold, and ``0x7`` starts a flush and keeps it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The fill of a partition reaches ``WATERMARK`` while the bit is 1
     - No sweep starts. The trigger stays pending while some fill is at or above ``WATERMARK``.
   * - The interval count reaches ``SWEEP_INTERVAL`` while the bit is 1
     - No sweep starts. The count runs on and is not restarted, so the trigger stays pending.
   * - The bit is cleared with a trigger pending
     - The sweep starts at the first decision after the write takes effect, on the victim that the rules give at that time.
   * - The bit is set while a sweep runs
     - The sweep finishes. No watermark or interval sweep follows it until the bit is cleared.
   * - A trigger is decided in the cycle before a write of 1 takes effect
     - That sweep starts, since it was decided with the bit at 0. No later decision starts one.
   * - A flush is written while the bit is 1
     - Every partition with a nonzero fill is drained, as with the bit at 0.
   * - ``WATERMARK`` is written while the bit is 1
     - The value in force when the bit is cleared decides. A value above every fill drops a pending watermark trigger, and a value at or below some fill makes one pending.
   * - ``SWEEP_INTERVAL`` is written while the bit is 1
     - The value in force when the bit is cleared decides. Writing 0 drops a pending interval trigger, and a nonzero value at or below the count makes one pending.
   * - ``core_rst_n``
     - The bit returns to 0.
   * - ``cfg_rst_n``
     - The bit keeps its value, as the rest of the configuration does.

The bit exists in the 1.2 GHz grade from release 2.1 on. In the 1.06 GHz grade, and in every release up to 2.0, ``CTRL[2]`` reads 0 and ignores writes, and sweeps start as described in Sweep and flush.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - Test mode: the reset ports drive the internal resets directly
   * - ``scan_in[31:0]``
     - in
     - Chain inputs. Bits 0 to 15 enter the partitions (four chains each, ``u_bucket0`` on bits 0 to 3), bits 16 to 31 the top.
   * - ``scan_out[31:0]``
     - out
     - Chain outputs, numbered as ``scan_in``

Every flop but the reset synchronizers is on a chain. Chains stay in one clock domain: bit 31 is the ``cfg_clk`` chain, and every other chain is on ``core_clk``. Both clocks carry the scan clock in shift mode. The chains are stitched after placement, so their lengths and order are given by the layout's scan report, not here. ASAP7's scan flop has only an inverted output, so a chain may invert the data that it shifts. In functional use ``scan_en`` and ``scan_mode`` are held at 0.

Partition boundary
------------------

The top level connects four copies of ``hagg_bucket``. Every signal is on ``core_clk`` and leaves a flop on one side and enters a flop on the other. Each copy has these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Clock
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the top's reset stage. The top's feed and all partitions leave reset on the same edge, which sets the read slot phase.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan
   * - ``lk_valid``, ``lk_key[63:0]``, ``lk_value[31:0]``, ``lk_set[7:0]``
     - in
     - Tuple link from the feed, one tuple per cycle at most
   * - ``lk_credit``
     - out
     - One pulse for each tuple taken from the landing queue. The feed keeps at most 3 tuples outstanding, the places of the landing queue.
   * - ``pq_valid``, ``pq_entry[127:0]``
     - out
     - Partial toward the merge, one per cycle at most
   * - ``pq_credit``
     - in
     - One pulse for each partial taken by the merge. The partition starts with 4 credits.
   * - ``sw_start``
     - in
     - One-cycle pulse that starts a sweep
   * - ``sw_credit``
     - in
     - One pulse for each spill buffer word reserved for this partition
   * - ``sw_valid``, ``sw_mask[3:0]``, ``sw_data[511:0]``
     - out
     - One swept set: way ``w`` in ``sw_data[128*w +: 128]`` as a partial entry, and its valid bit in ``sw_mask[w]``. All zero when the partition is not sweeping, so that the top merges the four buses with OR gates.
   * - ``sw_done``
     - out
     - One-cycle pulse when the clear pass has finished
   * - ``st_ready``
     - out
     - The clear pass after reset has finished
   * - ``st_idle``
     - out
     - The landing queue, the pipeline and the partial queue are empty
   * - ``st_fill[10:0]``, ``st_heat[16:0]``
     - out
     - Fill and heat
   * - ``st_hit``, ``st_alloc``
     - out
     - One pulse for each hit and each allocation

A sweep uses one credit per set read, including sets with no valid way. The top returns the word of an all-zero mask at once.
