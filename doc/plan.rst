Plan
====

Loviisa-HAGG is the hash aggregation engine of the query offload chip. It adds a stream of (key, value) tuples into per-key sums and counts held in SRAM tables, and returns an entry as a partial whenever it has to leave its table. The engine is built in ASAP7 for 1.06 GHz as one top level, ``hagg``, holding four copies (``u_bucket0`` to ``u_bucket3``) of one hardened bucket partition, ``hagg_bucket``. It uses 44 SRAM macros. Both levels are signed off on their own and then timed flat. What the ports and registers show, the hash and the aggregation rules are specified in Interface and are not repeated here.

Units and data flow
-------------------

A beat of one or two tuples enters at the west end of the top. Each key is hashed to a partition and a set, and the dispatch crossbar writes the tuple into that partition's FIFO. A paced feed sends each FIFO's tuples to its partition, where the bucket table adds the value into the entry of its key. Partials from the four partitions, and entries swept out of a partition into the spill buffer, are merged into the two-lane output at the east end.

.. list-table:: Top-level units, in data-flow order
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Ingress
     - Port registers and a skid buffer for the two-lane input. No logic stands between the pins and the first register.
   * - Hash
     - One per lane, the XOR fold of Interface, Hash, in two register stages.
   * - Dispatch
     - A 2-to-4 crossbar into four FIFOs of 8 entries of 104 bits (key, value, set), with two writes and one read per cycle. A beat is taken only if both of its tuples fit.
   * - Feed
     - One credit-based link per partition, registered at both ends, with no repeater stage (Feed credits). It sends at most one tuple every two cycles, timed to the partition's read slots.
   * - Partial merge
     - Collects the four partial streams and the spill buffer into the two-lane output.
   * - Sweep engine and victim selector
     - Picks the partition to drain, runs the sweep and the bypass, and writes the spill buffer through one register stage after the OR gather of the sweep buses.
   * - Spill buffer
     - Eight ``fakeregfile_128x64``, one 512-bit set per word, 128 words, with a 4-bit valid mask per word in flops.
   * - Register port
     - The request/acknowledge port on ``cfg_clk``, reaching the configuration and counters in ``core_clk`` through one handshake crossing.
   * - Reset stage
     - One ``hagg_reset_sync`` per clock, and the registers that distribute the core reset.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Landing queue
     - 3 places, the input register and two slots. It returns one credit (``lk_credit``) for each tuple taken, and holds more than one tuple only while issue is stalled.
   * - Issue
     - Starts a table read in even cycles only, and only when the partial queue has room for every tuple in flight.
   * - Bucket table
     - Per way a key macro and an accumulator macro (``fakeram_256x64``), and one ``fakeram7_256x32`` holding the valid bit and 7-bit hit-age of every way.
   * - Compare
     - Four 64-bit key compares, the forwarding compare and the hit-way encode, in the cycle after the read.
   * - Accumulate
     - Adds the value to the 44-bit sum and 1 to the 20-bit count of the hit way, or allocates the lowest free way, and tests for overflow.
   * - Write-back
     - Writes the key, accumulator and valid/age words in the following odd cycle.
   * - Partial queue
     - 4 entries of 128 bits toward the merge, with one credit per entry (``pq_credit``).
   * - Sweep reader
     - Reads one set per cycle during a sweep, then clears the valid words.
   * - Counters
     - Fill (valid ways, 0 to 1,024) and heat (sum of the hit-ages of valid ways).

The accumulator word is ``{count[19:0], sum[43:0]}``, so a partial entry is the accumulator word followed by the key.

Partition pipeline
------------------

The bucket table is single-ported, so a read and a write cannot share a cycle. Issue therefore uses a fixed schedule: reads start in even cycles and write-backs take the odd cycles. The parity is set by the synchronous core reset, which reaches the top's feed and every partition on the same edge, so the feed knows each partition's read slots.

.. list-table:: Insert pipeline
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Stage
     - Action
   * - 0
     - Port
     - The tuple is captured by the partition's input register, the head of the landing queue.
   * - 1
     - Read
     - The set address from the landing queue head drives the nine macros (even cycle).
   * - 2
     - Compare
     - Read data, forwarding merge, key compares and hit-way encode, registered.
   * - 3
     - Accumulate
     - Way select, 44-bit add, count increment, overflow test, write data registered.
   * - 4
     - Write
     - Write-back to the hit or allocated way (odd cycle).

The macro read, the key compare and the hit-way encode form one cycle and must stay in one cycle.

Forwarding
~~~~~~~~~~

A tuple read in cycle r is written back in r+3. The next tuple of the partition is read in r+2 at the earliest, before that write, so it takes the earlier tuple's result from the write-stage register. A tuple read in r+4 or later finds the write in the macros. One forwarding entry therefore covers the whole window. It holds the set, the written way, its key and accumulator, and the whole valid/age word of the set. The key compare against the entry is made on the registered entry in parallel with the macro compare and merged into the hit vector, so the path from the macros carries only the XOR-reduce. When the sets match, the forwarded valid/age word replaces the one read, for the free-way choice, for the set-full test and for the word written back. Without it, a second new key in the set would see the last free way still free and overwrite the first.

Partial queue reservation
~~~~~~~~~~~~~~~~~~~~~~~~~

Every tuple can make one partial (set full, overflow or bypass), and the write-back cycle cannot move. Issue starts a read only when the free entries of the partial queue outnumber the tuples already in flight between read and write-back. This stalls issue only when the output falls behind.

Insert latency
~~~~~~~~~~~~~~

The insert latency is counted in ``core_clk`` cycles from the edge that captures a tuple in the partition's input register to the edge that writes its accumulator word. It is measured on every tuple that writes the table (hit, overflow restart or allocation). A set-full tuple and a bypassed tuple write nothing and are not counted.

An unstalled tuple takes 5 cycles, against the specification's limit of 6. The feed sends a tuple so that it reaches the input register one cycle before a read slot, and sends at most one every two cycles, so an unstalled tuple never waits in the landing queue.

Issue stalls for the partial queue reservation and at the start of a sweep. Each read slot lost to a stall adds 2 cycles to every tuple then in the landing queue or on its way to it. The limit of 6 cycles applies to every counted tuple except those that were in the landing queue or on the link during a stalled cycle, or that arrived before the landing queue had emptied after one. The RTL assertion and the insert latency script use this rule.

Feed credits
~~~~~~~~~~~~

The feed counts the tuples outstanding to each partition. A tuple is outstanding from the cycle in which it stands in the feed's link register until its ``lk_credit`` has been registered back, 4 cycles when issue does not stall, because the link has no repeater stage. The feed sends one tuple every two cycles, so at most 2 are outstanding while issue keeps pace, and a third means that the landing queue is backing up.

After a stall the landing queue would stay occupied while the feed goes on at the paced rate, since the feed sends exactly as fast as issue takes, and every later tuple would wait 2 cycles more for each lost read slot. So when a third tuple is outstanding, the feed stops sending to that partition until every credit has returned, and then resumes paced sending on the next matching slot. The next tuple then finds the landing queue empty and takes 5 cycles again.

At most 3 tuples are outstanding, so the landing queue has 3 places, the input register and two slots, and it cannot overflow. A repeater stage each way would make the loop 6 cycles. The feed's limit would then be 3, with a 3-bit count, and the landing queue would need 4 places.

Sweep, bypass and flush
~~~~~~~~~~~~~~~~~~~~~~~

The triggers, victims and port-level rules are in Interface, Sweep and flush. The victim selector reads ``st_fill`` and ``st_heat`` of the four partitions and sends ``sw_start`` to the victim. The partition stops issue, lets its last write-back complete, and reads one set per cycle for as long as it holds ``sw_credit`` credits, one per spill buffer word reserved for it. From that point until ``sw_done`` its tuples leave the landing queue as bypass partials. Each set read drives ``sw_valid``, ``sw_mask`` and ``sw_data`` for one cycle. A partition that is not sweeping drives zeros, so the top merges the four buses with OR gates and registers the result once before the spill buffer. After the 256 reads, a second pass of 256 cycles writes zero valid words, because the valid macro cannot be read and written in one cycle. A sweep therefore takes at least 512 cycles. No trigger is taken again until the victim's ``st_fill``, as registered at the top, reads 0.

A flush first drains the engine. From the third cycle after the write reaches the core, ``in_ready`` is held low. The flush waits for a running sweep to end, and then until ingress, hash, FIFOs, feed links, landing queues, pipelines and partial queues are empty, every feed credit has returned and every partition reports ``st_idle``. Only then are the fills tested, and each partition with a nonzero fill is swept in index order. ``STATUS.flush_busy`` clears when the last sweep has finished, the spill buffer and every partial queue are empty and the last entry has been transferred at the output.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 17 40 18

   * - Macro
     - Size (um)
     - Use
     - Count
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - key and accumulator, one each per way, 8 per partition
     - 32
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - valid bit and hit-age of every way, 1 per partition
     - 4
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - spill buffer, top
     - 8

Every macro obstructs M1 to M4 and has its signal pins on its left edge on M4. Clock to read data is 218 ps and the input setup and hold are 50 ps, from typical views only.

Each way was planned on one ``fakeram_256x128``, which the memory release withdraws. It is rebanked onto two ``fakeram_256x64``, the key beside the accumulator. Both take the same address and enable in the same cycle, so the read latency stays one cycle and a sweep still reads a whole set (four keys, four accumulators and the valid word) in one cycle. The kit set-up makes a run-time copy of the ASAP7 platform outside the repository and removes the ``fakeram_256x128`` views (LEF, Liberty and Verilog) from it, so that no step can pick the withdrawn macro.

The project has its own simulation models of the three macros, behind the SRAM wrappers. The kit's model of ``fakeram_256x64`` ORs each write into the old word, the kit ships only an empty stub for ``fakeram7_256x32``, and it has no usable model for ``fakeregfile_128x64``. In the project's models a read in a write cycle returns the old word, and read data is unknown in the cycle after one with the enable low. The design never uses read data in that cycle.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` mode
     - ``shift`` mode
     - Domain
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - datapath, partitions, spill buffer, configuration and counters
   * - ``cfg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns
     - cfg side of the register port

In ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1) both clock ports carry the scan clock. Uncertainty is 30 ps for setup and 8 ps for hold in every mode. Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. The SRAM views are typical only and sign-off derates them by 10%, so every figure that rests on them is an estimate.

Resets
------

Each domain has its own active-low asynchronous reset pin, ``core_rst_n`` and ``cfg_rst_n``. Each pin enters a ``hagg_reset_sync`` clocked in its domain. Two flops with an asynchronous clear assert the reset at once and release it after two edges. Two plain flops then hold the release for two more edges, so that the release reaches every flop of the domain on one timed edge. The synchronized reset is distributed as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The core reset is one net to the top's units and to the ``rst_n`` port of every partition, with no flop on any branch, so that the feed and every partition leave reset on the same edge and agree on the read-slot parity.

Because the assertion passes at once, every flop of a domain takes the reset on the first edge after the pin falls. A port flop would still offer a transfer at that edge, so each handshake output is its flop ANDed with the synchronized reset, which falls with the pin. ``in_ready`` (``hagg_ingress``) and ``out_valid`` (``hagg_output``) take the core reset, and ``reg_ack`` (``hagg_reg_port``) takes the ``cfg_clk`` reset and the core reset as the ``cfg_clk`` side sees it. In the RTL no beat, entry or acknowledge is therefore transferred at the first edge of a reset. The logic behind the ports keeps using the flops. In the layout the paths to these outputs are bounded in the constraints, and at SS the ports close within a period of the pin's fall, which is not always before the first edge after it (Integration, Resets; Design review, B2). The port gates, the request drop and the core side's arming below are ECO 3's (ECO 3). The levels built from the RTL without that patch (release 1.0's top and ECO 1's and ECO 2's) still offer a transfer at the first edge of a reset and can run the request flops' power-up state.

Skew on the assertion cannot corrupt a register write. The address and data holding flops of the register port have no reset, so a ``cfg_clk`` reset that clears the request flop leaves unchanged what the core may still sample. The register port sees the core reset through a third ``hagg_reset_sync``, clocked by ``cfg_clk`` and fed by ``core_rst_n`` (``core_alive``). While ``core_alive`` is low, the port drops its request and clears its acknowledge, and it takes ``reg_req`` again only once the core is out of reset. The core side runs a request only on the rising edge of its synchronized request, and only once it has seen that request low since its own reset. A flop (``armed``) is cleared by the core reset and set when the synchronized request is low, and both the execution and the acknowledge need it. A write that the core applies just before a core reset is therefore not acknowledged. The host keeps ``reg_req`` high, and the port takes the request again after the reset, so that the core applies it to the reset values. The core never runs the state in which the request flops power up, before ``cfg_rst_n`` has acted, so ``cfg_clk`` may start after the core has left reset.

A reset of the core domain alone clears the configuration to its reset values, the counters, every queue, FIFO, link, pipeline, credit count and slot parity, the spill buffer's valid mask and the sweep state. The key and accumulator words keep their contents, and after the release each partition clears its valid words in 256 cycles before it raises ``st_ready``. The core side of the register handshake returns to idle and runs no request until it has seen the request low. On the ``cfg_clk`` side the request and acknowledge are cleared, and the address, data and read data flops keep their values.

A reset of the ``cfg_clk`` domain alone clears the request flop, ``reg_ack`` and ``reg_rdata``. The address and data holding flops have no reset. The core domain and all traffic go on, and the core side sees the request fall and lowers its acknowledge. The outcome of each reset at the ports, including resets in the middle of a register transfer, is given in Interface, Register transfers and resets.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset pin must stay asserted until every flop that it clears has taken it and the register handshake has settled. The lengths below add up the stages of that path, one edge per flop. The synchronizer is counted at two edges although it asserts at once, so the sum does not rest on the untimed asynchronous path.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_rst_n`` (``core_clk`` edges)
     - ``cfg_rst_n`` (``cfg_clk`` edges)
   * - Synchronizer
     - 2
     - 2
   * - Alignment flops
     - 2
     - 2
   * - Request synchronizer of the register port
     - 2
     - 0
   * - Acknowledge low at the far side
     - 2
     - 0
   * - Minimum length
     - 8 cycles (7.5 ns)
     - 4 cycles (20 ns)

The core side of the register port takes the request through a two-flop synchronizer without reset. Its two edges are added to the core reset, so that the core side leaves reset only after that synchronizer shows the request that the ``cfg_clk`` side holds, and arms only once it has seen that request low. Two more edges let the acknowledge, cleared by the reset, reach the core side's own view before the release. The ``cfg_clk`` side sees the core reset at once through its own synchronizer, and keeps it for four ``cfg_clk`` edges after the pin rises.

The ``cfg_clk`` reset needs no handshake term. Its request flop is cleared on the first edge, the core side lowers the acknowledge within three ``core_clk`` cycles (2.8 ns, less than one ``cfg_clk`` period), and the acknowledge synchronizer has taken the low value during the four edges of the release, before the ``cfg_clk`` side leaves reset. Both resets may be asserted in any order and overlap in any way.

In ``scan_mode`` each ``hagg_reset_sync`` passes its reset pin straight to its output, so the tester controls the reset of both domains. The two asynchronous flops of each synchronizer are the only flops left out of the scan chains.

Clock-domain crossings
----------------------

Apart from the reset synchronizers, every crossing is in the register port. The ``cfg_clk`` side raises a request with the write flag, address and data held in flops without reset. These stay stable from before the request rises until the synchronized acknowledge has been seen. The core side samples them only after its synchronized request has risen. A read loads the holding register in ``core_clk`` before the acknowledge rises, and the ``cfg_clk`` side samples it only after its synchronized acknowledge. The holding register has no reset, so a core reset during the capture cannot clear it. Each synchronizer is a two-flop cell behind the ``hagg_sync`` wrapper.

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 40

   * - Signal
     - From
     - To
     - Crossing
   * - request
     - ``cfg_clk`` request flop
     - ``core_clk``
     - ``hagg_sync``, two flops
   * - write flag, address, write data
     - ``cfg_clk`` holding flops, no reset
     - ``core_clk``
     - held stable, sampled after the synchronized request
   * - acknowledge
     - ``core_clk`` acknowledge flop
     - ``cfg_clk``
     - ``hagg_sync``, two flops
   * - read data
     - ``core_clk`` holding register, no reset
     - ``cfg_clk``
     - held stable, sampled after the synchronized acknowledge
   * - ``core_rst_n``
     - pin
     - ``core_clk``
     - ``hagg_reset_sync``
   * - ``core_rst_n``
     - pin
     - ``cfg_clk``
     - ``hagg_reset_sync`` (``core_alive``, the core reset as the register port sees it)
   * - ``cfg_rst_n``
     - pin
     - ``cfg_clk``
     - ``hagg_reset_sync``
   * - ``scan_en``, ``scan_mode``
     - pins
     - both clocks
     - held at 0 in ``func``, not synchronized

The constraints bound every path between the two clocks by a maximum delay of one ``core_clk`` period, data path only, rather than cutting them. Held data then always arrives before the two synchronizer edges of its qualifier.

Floorplan
---------

Partition
~~~~~~~~~

One LEF serves all four copies. The nine macros stand in two rows along the north edge. Each way's key macro is mirrored (MY, pins on its right) and faces its accumulator macro (R0, pins on its left) across an 8 um pin channel, where that way's compare and accumulator select start. The first row holds ways 0 and 1 and the valid macro with its own channel on its west side, and the second row holds ways 2 and 3. The backs of way 0's accumulator and way 1's key macro stand 0.24 um apart, which keeps their M4 obstructions at spacing. The first row's read data crosses the second row on M5. A logic band between the second row and the south edge holds the port registers, and the space east of way 3 holds the pipeline, the queues and the sweep output registers.

The macros set the height. Two rows of 42 um, 0.24 um apart, and a band of 3.78 um for the 799 signal pins' registers make a core 88.02 um high. The width then follows from the 53% placement utilization at RTL freeze, which counts standard-cell area over the core less the macros:

.. list-table:: Partition size at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Standard cells at placement: 6,003 cells (2,233 flops) from synthesis, then scan flops, taps and repair
     - 1,320 um²
   * - Core less macros at 53%
     - 2,491 um²
   * - Macros, 8 x 702.2 + 351.1
     - 5,969 um²
   * - Core, 96.120 x 88.020 um
     - 8,460 um²
   * - Die, 0.54 um outside the core, 97.200 x 89.100 um
     - 8,661 um²

The channels take what the width leaves after the macros, 96.12 - 4 x 16.72 - 8.36 - 0.24 = 20.64 um. Each way channel keeps 8 um, because both of its macros bring about 140 pins each into it and it holds that way's compare and accumulate select. The placed density there was 50 to 70% in the 6 um between the halos, and a layout with 6.8 um way channels lost 115 ps of setup slack at global route on the accumulate path. The valid macro's channel serves that macro's 75 signal pins alone and gets the remaining 4.32 um. The macro then steps 0.672 um west off the core's edge, so that its pin edge stands 0.5 um from every M5 strap of the grid, whose vias to the macro's supply bars would otherwise crowd its M4 pins. The three layouts that were compared are in the runs (Partition outline at 53%).

The plan's first estimate of 24,000 instances gave a core of 100 x 115 um, and the first synthesis replaced it.

The 799 signal pins stand on the south edge on M5, grouped by interface: tuple link, partial queue, sweep bus, status, and clock, reset and scan. Routing is M1 to M6. The power grid is M1 rails with M5 and M6 straps, and the supply pins are on M6.

Top
~~~

The outline is a rectangle notched at its northeast corner around the decompressor's SRAM array. The four partitions stand in one row along the north edge, ``u_bucket0`` to ``u_bucket3`` from west to east, all in R0, so that each bit's pin lies at the same offset in every copy. The gaps between neighbours, and between a partition and the north or west die edge or the notch, are routing channels of at most 12 um. Below the row a strip along the whole south edge is the top's placement region, and it runs on east beyond the row, under the notch.

Tuples and the register port enter the strip's west end, with the clock, reset and test pins on the same edge, and the hash follows. The crossbar and FIFOs sit below the middle of the row, so every feed link is within about 200 um, and the victim selector, configuration and counters sit beside them. The partials and sweep bus of each partition come straight down into the strip. The sweep buses are ORed eastward and registered once, and the spill buffer and output stage stand in the east end under the notch, where the partials leave on the south edge.

The strip's height is set by the east-west wires at its worst cuts, east of the middle of the row. Between ``u_bucket2`` and ``u_bucket3`` the ORed sweep bus (517 wires), the partials of three partitions with their credits (390), the feed of ``u_bucket3`` (106) and the status and sweep control of ``u_bucket3`` (about 35) make about 1,050 wires, all on the horizontal layers.

.. list-table:: Horizontal tracks in the strip
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks per um
   * - M2
     - 0.036
     - 27.8
   * - M4
     - 0.048
     - 20.8
   * - M6
     - 0.064
     - 15.6
   * - Total
     -
     - 64.2

Over placed cells about 40% of these tracks are free for through wires, the rest going to pin access, local nets and vias to the vertical layers. That gives 25.7 tracks per um, and 1,050 wires need 41 um. The spill buffer macros are 33.6 um high and need a halo above and below. The strip is therefore about 40 um high. The partitions stand 100.656 um apart, with channels of 3.456 um between them and 11.664 um at the west edge, so that the middle of each lies 10 to 15 um from a bump column of either rail (Power and IR drop). The row ends at x = 414.3 um, and the strip runs 140.8 um further east under the notch for the output stage and the spill buffer. The strip's cell utilization is low (about 10%), since wires and not cells set its height.

The layout confirmed the wire count but not the share of free tracks. A 40 um strip left global routing congested, and the strip is 48 um high, the lowest that routed without congestion (runs, Sweep bus gather and strip height). The partitions' height is set by their two macro rows, so the outline is 555.1 x 149.0 um, a bounding box of 82,735 um², of which the notched die covers 68,742 um².

Top routing is M1 to M7, with M7 alone over the partitions. M8 and M9 carry power only. The grid has M1 rails in the strip, M7 straps down to the partitions' M6 supply pins, and an M8/M9 mesh.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Macro power
   * - ``hagg_bucket``
     - 8 ``fakeram_256x64`` at 4 mW, 1 ``fakeram7_256x32`` at 2.5 mW
     - 34.5 mW each, 138 mW for four
   * - ``hagg``
     - 8 ``fakeregfile_128x64`` at 3 mW
     - 24 mW

The static drop limit of 3% per rail is shared as 1% inside a partition and 2% at the top, because the drop through the top's grid to a partition's M6 pins adds to the drop inside it. Each level is checked with its own share, a partition with its own power, macros included. Sign-off feeds each rail through a bump array that stands in for the chip's. The bumps are 50 um apart in both directions, the VDD and VSS columns staggered by 25 um, and each bump is a 16 um pad that joins the M9 straps of its rail beneath it. The M9 straps stand at 6.25 um, an eighth of the bump pitch, so that every pad lands on three straps of its rail. Sign-off reads a partition's drop at the middle of its supply pins, so the partitions stand about two bump pitches apart and each middle lies 10 to 15 um from a bump column of either rail. The logic power comes from the activity of the workload run.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Path
     - Derivation
     - Budget
   * - Macro read to compare register
     - 943 - 30 uncertainty - 240 (218 ps + 10%) - setup and OCV (about 50 ps)
     - about 620 ps for wire, XOR-reduce, forwarding merge and encode
   * - Accumulate
     - 943 - 30 - clock to output (about 70 ps) - setup and OCV (about 50 ps)
     - about 790 ps for the 4:1 select, 44-bit add, overflow test and write-data select
   * - Input port to first register
     - 943 - 400 - 30
     - 513 ps of wire and setup, no logic before the skid register
   * - Last register to output port
     - 943 - 490 - 30
     - 423 ps for clock insertion, clock to output and wire
   * - Register port
     - 5,000 - 2,000 - 30, each way
     - 2,970 ps on ``cfg_clk``
   * - Partition ports
     - 943 - 400 - 30
     - 0.51 ns inside the partition

Sign-off counts every port budget from the mean clock arrival at the registers, so the 423 ps of the output budget hold clock to output and the wire only, and the insertion delay cancels. It also holds the port registers to within 5% of the period (47 ps) of that mean, and the clock trees aim for 30 ps, so the output registers stay on the balanced tree rather than an early branch, and sit at the south edge beside the ``out_*`` pins.

Every partition boundary is registered on both sides, so the partition's port budget is one flop and a wire. The partition is constrained with input and output delays of 0.40 ns of the 0.943 ns period at its ports, leaving 0.51 ns inside for the wire to the first flop, or for insertion, clock to output and wire from the last flop. The top's share covers its own flop and its wire to the partition pin.

Scan and clock gating
---------------------

Every flop but the reset synchronizers is a scan flop. Chains stay in one clock domain and hold at most 1,200 flops. Each partition has four chains on its own scan ports, which the top routes to ``scan_in[15:0]`` and ``scan_out[15:0]``, four bits per partition. The top has sixteen chains of its own on bits 16 to 31, where bit 31 is the ``cfg_clk`` chain. Four chains per partition hold up to 4,800 flops against the estimate of about 2,700, and the top's fifteen ``core_clk`` chains up to 18,000. The chains are stitched by location after the first global placement. Clock gates are the kit's ICG behind the ``hagg_clock_gate`` wrapper, with the test enable on ``scan_en``, so every gated clock runs during shift.

Sizing
------

``WAYS`` sets the ways per set, 3 or 4. Four give 44 macros, and three give 7 macros per partition and 36 in all, with a capacity of 768 entries per partition and the same throughput. Four are built. At RTL freeze synthesis gives 5,994 cells (2,233 flops) in the partition and 22,864 at the top, against the locked ceilings of 13,000 and 28,000. Scan flops, taps, the clock trees and repair take the partition to 9,699 placed instances, and the outlines follow from the placed cell area and the macros (Floorplan). The first estimates of 24,000 and 14,000 instances were replaced by the first synthesis.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at the commit named in the README. The outlines that follow from it are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``hagg_bucket``
     - 97.200 x 89.100
     - 96.120 x 88.020, 0.54 um inside the die
   * - ``hagg``
     - 555.120 x 149.040, notched at its northeast corner from x = 414.288 um down to y = 49.680 um
     - the 48 um strip along the south edge and under the notch, 0.54 um inside the die

The partition's core is set by its macro rows (Floorplan, Partition), and the top's by four partitions 97.200 um wide, 100.656 um apart, the 48 um strip and the spill buffer under the notch.

Threshold voltage
-----------------

Cells are LVT first. SLVT cells are at most 32% of the instances of each level, counted on the netlist by the project's own script. LVT use is not limited.

Throughput
----------

The even/odd schedule gives each partition one tuple every two cycles, 0.5 per cycle, and the engine 2.0. A queueing estimate of the dispatch with 8-entry FIFOs, the paced feed, its credit loop and uniform partitions gives about 1.77 tuples per cycle. The output carries at most two partials per cycle. When every key is new and the tables are full, every tuple leaves as a partial, and a sweep every 8,192 tuples adds at most 1,024 entries, so the output needs at most 1.125 entries per tuple. That caps the input at 1.78 tuples per cycle, just above the dispatch estimate. The swept partition's tuples bypass rather than wait, so a sweep costs little input rate. Both estimates are above the specification's 1,600 accepted tuples per 1,000 cycles with uniform keys and 1,400 with a sweep every 8,192 tuples. The testbench measures the real figures.

Verification
------------

The reference model (``model/hagg_model.py``) implements the function of Interface for 3 or 4 ways: hash, lookup, lowest free way, set-full partials, overflow of the sum and count, hit-age and heat, fill, victim choice, sweeps and flush. It takes a trigger decision and runs a whole sweep when its caller asks, because the cycle at which a trigger is taken is the RTL's and is not modelled. ``tests/test_model.py`` checks it against cases worked by hand. ``model/gen_cases.py`` writes the tuple files in ``tests/cases`` from fixed seeds, and the model writes their expected partials per partition and the per-key totals. The sum overflows only after 4,097 full-scale values of one key, so the case that tests it is longer than the others. The count overflows only at the 1,048,576th tuple of one key, about 2.1 million cycles. That run takes 46 s in Verilator, more than the 40 s that the sign-off bench allows for all of its runs together, so it is left out of sign-off. ``make overflow`` and ``make signoff`` run it in the simulator, where it takes 5 s.

The self-checking top-level testbench is written from this specification and Interface by another engineer than the RTL's author. It checks every key's count and sum over all partials, swept and flushed entries against the input, and the exact partial sequence of each partition where no sweep runs.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``+test=workload``
     - Uniform keys at full rate, printing ``FIGURE uniform_tuples_per_kcycle``. Its activity gives the power figure, and the insert latency is checked over it.
   * - ``+test=sweep``
     - A sweep every 8,192 tuples, printing ``FIGURE sweep_tuples_per_kcycle``, and flushes in mid-traffic.
   * - ``+test=hazards``
     - Colliding keys, full sets, back-to-back keys of one set and the last free way.
   * - ``+test=stalls``
     - Long ``out_ready`` stalls on full tables, and the insert latency after each stall.
   * - ``+test=watermark``
     - One partition at the watermark with all heats equal.
   * - ``+test=resets``
     - Each reset alone in mid-traffic and both together, at the minimum lengths, and an access in the first cycle after each reset ends. A second run starts from a random state.
   * - ``+test=reset_transfers``
     - A core reset in each cycle of a register read and write, and a ``cfg_clk`` reset during a write and a read.
   * - ``+test=registers``
     - Every register, reads while counters count, and flushes against queued tuples and behind a stalled output.
   * - ``+test=mixed``
     - Random traffic with sweeps, register traffic and output stalls together.
   * - ``+test=cases``
     - The files of ``tests/cases`` against their expected partials and totals.
   * - ``+test=reset_edges``
     - ECO 3's benches: a core reset with both ports busy at six points of a ``core_clk`` cycle, each reset while ``reg_ack`` is high, and a write acknowledged as ``core_rst_n`` falls, at spread offsets (Plan, ECO 3).
   * - ``+test=late_cfg_clock``, ``+test=late_cfg_reset``
     - ECO 3's benches: power-up from a random state with ``cfg_clk`` started, or ``cfg_rst_n`` asserted, only after the core has left reset, then every register and some traffic.
   * - ``+test=count_overflow``
     - One key in each partition past the 20-bit count, with values below 16 so that the sum cannot overflow first. It checks the overflow partial of each key and its restarted entry at the flush. Run by ``make overflow``, not by sign-off.

The partition carries an assertion that no counted tuple exceeds the insert latency limit, under the rule of Partition pipeline, Insert latency. The insert latency script (``scripts/insert_latency.py``) reports the measured figure. The floorplan check (``scripts/check_floorplan.py``) holds the placed layout and the flow settings to this floorplan and to the scan targets, channel widths included.

Model checking
~~~~~~~~~~~~~~

The insert pipeline with its forwarding entry, and the sweep, bypass and credit messages between the top and a partition, are model-checked in Murphi. ``make model`` runs both models outside CI. Their sizes, findings and the decisions they forced, what they leave out, and the bench case made from each counterexample are given in Model checking.

Mutants
~~~~~~~

Sign-off draws mutants from the RTL and runs the bench on each. The last draw at the top caught 28 of 30 over all modules and 19 of 20 in control logic. Three survivors change nothing that the ports can show, so no bench test can catch them:

* The register port's restart term stuck at 1 (``hagg_reg_port``). A request cut by a core reset is then dropped and taken again during the reset rather than after it. Every write is idempotent and the extra runs fall inside the clear pass, so the host sees the same values, only sooner.
* The clock of one dispatch FIFO entry inverted (``hagg_clock_gate`` at ``u_input.u_dispatch``). The entry's data and enable come only from rising-edge registers, and a slot is written at least two edges after it was read, so the entry loads the same value half a cycle earlier.
* The spill buffer's empty test stuck at 1 (``hagg_spill``). The flush also waits for the merge, which is busy whenever the spill buffer offers an entry, so the term is redundant at the ports.

The partition's own draw caught 29 of 30 and 17 of 20. Its four survivors are not visible at the top's ports either:

* The partial queue's output register loading every cycle (its clock gate's test enable stuck at 1). ``pq_entry`` then differs only while ``pq_valid`` is low, and the top stores it only when ``pq_valid`` is high.
* The key macro written on every write-back (two mutants of the allocate term). A hit or an overflow restart writes back the key that its way already holds.
* ``st_idle`` ignoring the partial on the output flop. The flush's drain check and its first sweep then come one cycle earlier, and the order of swept entries against partials is free.

A push into a full landing queue (the pop term of the push condition stuck at 1) survived while the queue had six places, because only three were ever used. With three places the output stalls of ``+test=stalls`` fill the input register and both slots of every partition, 14 to 18 times each in that run, and the same mutant put in by hand fails ``+test=stalls`` and ``+test=mixed``. The changed condition moved the draw, which no longer holds that mutant.

ECO 1
-----

ECO 1 is the first change after release 1.0. It adds two read-only counters to the register map (Interface, Registers): ``IN_STALLS`` at 0x09 counts ``core_clk`` cycles with ``in_valid[0]`` high and ``in_ready`` low, and ``OUT_STALLS`` at 0x0A counts cycles with ``out_valid[0]`` high and ``out_ready`` low. With ``TUPLES_IN`` they tell the host whether the input rate is limited by the engine's own queues or by the sink. The RTL of release 1.0 stays as it is, so that the build still makes release 1.0's databases, and the change is made on release 1.0's routed top. The plan below was reviewed before the first ECO run, and its faults are rows E1 to E7 of Design review.

Change
~~~~~~

The RTL change is a patch (``eco/rtl.patch``) to ``hagg`` and ``hagg_csr``. The two stall flags are formed at the top and counted in ``hagg_csr``. Each counter is 32 bits, is held at 0 while the ``core_clk`` domain is in reset, and loads its incremented value only when its flag is high, so the flag selects the next count rather than entering the carry chain. The flags arrive late: ``in_valid`` has 400 ps of input delay and ``out_ready`` 490 ps. The read mux gains the two addresses. The partition is unchanged, and the testbench gains ``+test=stall_counters`` as a patch of its own (``eco/bench.patch``).

Patch
~~~~~

The patched RTL is synthesized whole, and the counters' fan-in cones are taken from that netlist (``scripts/eco_patch.py``). A cone ends at registers, ports and macro pins, which are found in the routed netlist by name and through their buffers, and each new pin is connected to the nearest buffered copy of its net. Gates are always copied, even where the routed netlist has an equal one, because such a gate may lie far away or on a critical path (Design review, E1 and E4). The cones come to 64 flops and 264 gates.

The read mux is patched by hand, because the old mux already returns 0 at 0x09 and 0x0A. Each bit of the holding register's input becomes the old value ORed with the selected counter bit::

   holding_d[i] = old_d[i] | (addr == 0x09 & in_stalls[i]) | (addr == 0x0A & out_stalls[i])

The address decode takes five gates from the ``request_addr`` flops, and each bit takes an OAI22 and an OR2, since the scan flops give inverted outputs. The synthesized netlist is the reference of the equivalence checks, so a patch that differs from it in function fails there.

.. list-table:: Cells of the patch
   :header-rows: 1

   * - Part
     - Cells
   * - Counter flops
     - 64
   * - Counter cones (increment, hold, reset terms, stall flags)
     - 264, from synthesis
   * - Read mux patch and address decode
     - 69
   * - Repair on the new nets (slew, setup, hold of the new scan links)
     - up to 110
   * - In all
     - 397 to 507

Placement
~~~~~~~~~

Release 1.0's top holds 37,302 instances besides its 97,852 filler and decap cells, taps and macros included. Fill is removed, every start cell is locked, and each new cell is set at the mean position of the pins that it connects to, repeated until the cones settle, then legalized. ``IN_STALLS`` lands beside the other counters of ``hagg_csr`` (x = 240 to 260 um, y = 2 to 26 um in the strip), and the read patch beside the holding register. ``OUT_STALLS`` is held beside ``out_valid[0]`` at the output stage (x = 395 to 430 um), where ``out_ready`` arrives 490 ps into the cycle, and its count bits travel to the read mux instead, whose path from the counters has some 400 ps to spare (Design review, E1). The strip is about two thirds fill in both places, so the cells fit in free sites and no start cell moves. Fill is then placed again. It is placed row by row, so rows without a new cell get the same fill at the same sites.

Clock, scan and reset
~~~~~~~~~~~~~~~~~~~~~

The new flops are scan flops (``SDFHx1``) from the start. Each takes its clock from the nearest leaf net of the ``core_clk`` tree that clocks ungated flops and has fewer than 20 sinks, the tree's cluster size, at most 60 um from the leaf's driver, so the tree is not rebuilt and no leaf grows past its design (Design review, E6). Each counter's 32 flops join the ``core_clk`` chain whose flop lies nearest to them, ahead of that flop and ordered by location, so two chains grow by 32 flops at most, against the limit of 1,200 (E7). The scan enable comes from the net that serves that flop. Every chain of the top is traced again from its scan input after the edit, and the ECO writes its own chain report (E5). The reset reaches the counters through copies of the reset terms, fed from the reset synchronizers' flops.

Routing
~~~~~~~

This section was added after run eco1-05, in which the top's own route stage moved about 1,180 start nets around the new cells and missed the bound on rerouted nets below. The detailed router moves routed wires of other nets to make way, dont_touch or not, so the ECO routes with the start wires held (``flow/hagg_eco1/held_route.tcl``):

- Start wires on M2, and vias from M1 and M2, that cross a new cell would shut its pins in, so the nets that own them give up their wires first. These are the only start nets rerouted besides the 56 that gain or lose a pin.
- Every other routed signal net is held for the route: its wire is detached from it, and its shapes stand as special wires of that net, which the router keeps as they are. The router then routes only the nets without wires.
- The clock tree's nets keep their wires as ordinary nets instead. A special net carries no routing rule, so a held clock wire would get new wires at the layer's own spacing rather than the tree's double spacing, and the coupling made the tree 20 ps slower at SS (run eco1-07). The router may move a clock net, and two of them moved (run eco1-09).
- Each held net then gets its own wire back, unchanged. Nets named by any marker would give up their wires and route again, up to three rounds.

The repair on extracted wires (the eco stage) routes its few cells the same way. Its slew repair runs with ``scan_mode`` free, because case analysis at 0 leaves the test-mode nets untimed, and sign-off's electrical check counts their slews (run eco1-06).

Frozen set and targets
~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration (``signoff/hagg_eco1.toml``) includes the same locked limits and power feed as the top. Its frozen set starts from release 1.0's routed top and keeps the pins, their order on each edge, the outline and the placement of every start cell. Fill does not count among the cells that it compares. The partition's views are release 1.0's.

Before the first ECO run the targets are set from the size of the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - at most 550
     - 397 patch cells and up to 110 for repair, with 10% in hand
   * - ``cells_moved``
     - 0
     - every start cell is locked during legalization
   * - ``cells_resized``
     - 0
     - repair may not touch a start cell
   * - ``nets_rerouted``
     - at most 1,200
     - about 500 new nets and 60 start nets that gain or lose a pin (shared registers and ports, address bits, the holding register's inputs, clock leaves, scan links and scan enables), and as many again for neighbours that the router moves

Timing, IR drop, DRC and every other limit are those of the top. The own checks (scan shift, X check, floorplan and scan targets, SLVT share, flat timing and insert latency) run on the ECO top too.

Speed grade 1.2 GHz
-------------------

The grade serves the chip's faster bin. It has release 1.2's function, ECO 1's ``IN_STALLS`` and ``OUT_STALLS`` included, with ``core_clk`` at 1.2 GHz, a period of 833 ps. Everything else is the specification's, as for release 1.x: ``cfg_clk`` at 200 MHz and asynchronous, scan shift at 100 MHz, the modes ``func`` and ``shift``, SS at 0.63 V and 100 C with 5% OCV and hold also at FF, 30 ps of setup and 8 ps of hold uncertainty, the same port delays in ps, the same layers, SLVT share and drop shares, an insert latency of at most 6 cycles and the same throughput targets. The grade's sign-off configurations are ``signoff/hagg_bucket_1200.toml`` and ``signoff/hagg_1200.toml``. They have their own design files at 0.833 ns, constraints per mode at the grade's period (``constraints/*_1200_*.sdc``) and build folders of their own (``build/hagg_bucket_1200``, ``build/hagg_1200``), and the top has release 1.x's power feed (``signoff/hagg_power.toml``). Each top names its own grade's partition run. A reviewer who had no part in it read this section before the grade's first detailed route, and its faults are rows G1 to G16 of Design review.

Sources
~~~~~~~

The grade is built from release 1.2's RTL. ``make`` copies ``rtl/`` and ``tb/`` to ``build/hagg_1200/src``, applies ECO 1's patches (``eco/``) and then the grade's own patches in ``grade_1200/``, in name order. ``rtl/`` stays release 1.0's, so that ``make`` still rebuilds releases 1.0 and 1.2 unchanged. A grade patch is made only where a path cannot close in the layout, and each names the report line that calls for it. A patch may change only the top's modules, since the partition's netlist is release 1.0's, and ``make`` stops on one that touches a partition file. No path called for a patch (Worst paths of the first placement), so ``grade_1200/`` does not exist and the grade's function at the ports is release 1.2's.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Path
     - Derivation
     - Budget (release 1.x)
   * - Tuple input to register (``in_*``)
     - 833 - 400 - 30
     - 403 ps (513)
   * - Register to ``in_ready``
     - 833 - 400 - 30
     - 403 ps (513)
   * - Register to partial output (``out_*``)
     - 833 - 490 - 30
     - 313 ps (423)
   * - ``out_ready`` to register or clock gate
     - 833 - 490 - 30
     - 313 ps (423)
   * - Register port
     - 5,000 - 2,000 - 30, each way
     - 2,970 ps on ``cfg_clk`` (the same)
   * - Clock crossings and reset pins
     - one ``core_clk`` period
     - 833 ps (943)
   * - Partition ports
     - 833 - 400 - 30
     - 403 ps inside the partition (513)
   * - Port skew, port registers against the mean arrival
     - 5% of the period
     - 41.65 ps (47.15); the trees aim for 30 ps as before

The port delays stay in ps, since the blocks beside the engine keep their own paths, so the whole 110 ps of the shorter period come out of the engine's own share. Two port flags carry logic since ECO 1. ``in_valid[0]`` selects the next count of the 32 ``in_stalls`` flops, and ``out_ready`` selects the next count of ``out_stalls`` and enables the output stage's clock gates, whose enable check sees the gate's early clock. Sign-off counts every port budget from the mean arrival of the clock at the registers, but the 5% derate acts on that arrival too. An input is launched from the late arrival and captured on an early one, with no reconvergence credit for the port's side, so a tree of about 420 ps takes some 40 ps off every input budget before any logic. The ``out_ready`` flag paths are therefore the ones to watch, and they are recorded at each stage (runs, Speed grade 1.2 GHz).

The partition boundary is registered on both sides, and the top keeps the same 400 ps for its side of it, so the whole 110 ps come out of the partition's inside. Release 1.0's partition judged at 833 ps has its worst path on a port, from ``rst_n`` through its buffer tree to ``u_compare.accumulate_hit_read[1]``, with +97.7 ps at SS (run bucket1200-b; +207.7 ps at 943 ps). The top's side of each boundary group was measured on the routed grade top with the partition's timing views:

.. list-table:: Worst boundary paths at SS on the routed top (top1200-01)
   :header-rows: 1

   * - Group
     - Into the partitions
     - Out of the partitions
   * - Tuple links (``lk_*``)
     - +323.3 ps
     - +479.4 ps (credits)
   * - Partials (``pq_*``)
     - +236.6 ps (credits)
     - +108.8 ps
   * - Sweep bus (``sw_*``)
     - +189.5 ps
     - +69.9 ps
   * - Status (``st_*``)
     -
     - +371.5 ps
   * - ``rst_n``
     - +123.7 ps
     -
   * - Scan chain ends (``scan_*``)
     - from top ports, 400 ps budget
     - +87.3 ps

The split is uneven on the sweep bus. The partition drives each ``sw_*`` pin from a flop at the pin in about 160 ps after its clock pin, and the top ORs the four buses eastward through three gathers to the spill buffer's word register, whose gated clock arrives late. The top's side thus takes about 600 ps, which the partition's 400 ps budget would not allow if the partition used all of its own 403 ps. A partition laid out again must keep its ``sw_*`` outputs as flops at the pins, or get a tighter output budget, and flat timing of both levels checks the combined paths. The grade keeps release 1.0's partition, so neither arises now.

The clock trees are the grade's own at the top and release 1.0's in the partition. The partition's ``core_clk`` reaches its registers 196 ps after its pin at SS. The top's tree is longer than release 1.0's, because its repairs added some 3,900 cells to the strip, and the mean arrival at its registers is 418.4 ps at SS, 311.8 ps at TT and 251.4 ps at FF (top1200-01; release 1.2 had 375.2 ps at SS). Port skew binds in the partition, which read 41.33 ps against the grade's 41.65 ps (bucket1200-b), 0.32 ps inside the bound, so any later edit of the partition must pass its clock checks at 833 ps again.

Hold is closed at FF with release 1.0's repair margins, 8 ps in the partition and 4 ps at the top. Release 1.0's partition keeps +4.7 ps at FF, and the top's repair after the tree added 4,417 hold buffers. Flat timing of both levels at FF is the check on hold across the boundary, since hold inside a block reads a few ps worse flat than alone. Flat timing also counts the port budgets from the mean arrival over both levels' registers, which lies 18 to 28 ps before the top's own, because the partitions' registers are clocked earlier than the top's. The top's eco stage therefore repairs hold at the ``core_clk`` inputs with 20 ps more margin, and puts the project's constraints back after it (added after run top1200-02, whose flat hold missed by 3.4 ps at ``scan_in[24]``).

The macros' power is scaled by 1200/1060: 4.53 mW per ``fakeram_256x64``, 3.40 mW per ``fakeregfile_128x64`` and 2.83 mW per ``fakeram7_256x32``. Sign-off adds these to the power that the SRAM views give, so a partition counts 69.7 mW in its macros and 72.4 mW in all (64.1 mW at 943 ps, bucket1200-b). Release 1.2's top read 1.71% of static drop against its share of 2% at 339.2 mW, and its partition 0.55% against 1%. Scaled by the partition's power (+12.9%) and the top's own logic (+18% at global route, from its extra repair cells), the top would read about 1.95% and the partition 0.62%. The grade keeps release 1.0's grid and bump array, so that the drop is read on the same feed. Should the top read more than 2%, the M7 straps over the partitions, which carry their current down to the M6 pins, are set closer, and M8, M9 and the feed points stay as they are. Sign-off read 1.93% on ``VDD`` at ``u_bucket1`` (top1200-03), so the grid stayed as it is.

Floorplan
~~~~~~~~~

The partition keeps the outline of the RTL freeze. Release 1.0's partition (bucket-09) passed sign-off at 833 ps with the grade's port budgets (bucket1200-b), so release 2.0 used that layout unchanged, with its views and plain SDC written again under the grade's constraints. From release 2.1 the grade's partition is laid out again at 833 ps from release 1.0's netlist, with spare cells (Spare cells), and has its own runs and sign-off.

The top keeps release 1.0's outline and pins, because the grade drops into the same place in the chip. Its floorplan is release 1.0's script (``flow/hagg/floorplan.tcl``): the partitions in one row with the same channels, the spill banks under the notch and the 48 um strip. Each signal pin is then placed where release 1.0's routed top DEF has it and fixed (``flow/hagg_1200/floorplan.tcl``), so the pin placer moves none, and sign-off's frozen set (``pins``, ``pin_order`` and ``outline`` from that DEF) checks it. That DEF is a prerequisite of the grade's floorplan. Placement, clock tree and wires are the grade's own, with release 1.0's flow settings: a placement density of 0.30, a skew target of 30 ps at the port registers, and repair margins of 10 ps for setup and 4 ps for hold. The grid is release 1.0's, so the power feed is the same.

Global route of the first placement reported no overflow, but more crowding than release 1.0's: 6,859 tracks over 115% against 1,909, up to 140% near (450, 20) um at the output stage and the spill buffer, and 11% more wire. No gcell edge was short of free tracks, so the first layout went on to detailed routing as it stood, with a lower placement density in the strip's east end as the next step had the router left markers there.

DRC is sampled by sign-off, 168 of the top's 840 windows a run. The grade's top gets the default draw and seeds 2 to 7, as release 1.2's top did, recorded with the window map. Release 2.0's partition draws were release 1.0's (97.8% of its windows), since its GDS was the same. Release 2.1's partition gets draws of its own until 95% of its windows are drawn.

Worst paths of the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 833 ps gave 23,419 cells (9,128 flops), against 23,293 at 943 ps for ECO 1's top, and its estimate missed the clock by 3 ps on ``out_valid[0]``, whose register has 313 ps to its pin. After placement, with ideal clocks at SS, only three endpoints missed (run top1200-01, place stage):

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Endpoint
     - Slack
     - Cause and fix
   * - ``scan_out[28]``, ``[25]``, ``[22]``
     - -103.7, -88.7, -58.1 ps
     - Ends of the top's own chains in ``u_merge``, some 300 um east of their pins at the west end, whose ``func`` budget is the partition boundary's 400 ps. Placement drives the wire with a string of small slew buffers. Repair after the tree sizes them: +16.0 and +22.6 ps at global route. Release 1.0's placement showed the same at -78.3 ps at 943 ps.
   * - ``u_spill.count[7]``, from the receive counts of ``u_merge``
     - +44.5 ps
     - The worst path inside the top, met.
   * - ``u_csr.in_stalls[19]``, from ``in_valid[0]``
     - +44.6 ps
     - The stall flag arrives 400 ps into the cycle and selects the next count of 32 flops through one buffer tree; met.
   * - ``u_csr.out_stalls[11]``, from ``out_ready``
     - +58.2 ps
     - The same for ``OUT_STALLS``, from 490 ps; met.

After the tree the worst path was ``out_ready`` to the output stage's port clock gate (+17.7 ps), and after global route the spill buffer's head mask, from ``u_spill.read_pointer_plus_one[0]`` through an OR of fanout 23 and ten gates to ``u_spill.head_mask[1]`` (-1.3 ps). That path reads the next word's mask out of a 128-entry flop array (``mask_store[read_pointer_plus_one]``), and the OR is its decode. The repair on extracted wires took it to +35.2 ps, so it needed no patch.

The ``OUT_STALLS`` increment was the worst path of ECO 1's top (+30.4 ps at 943 ps), a ripple of 20 gates placed at the output stage, where ECO 1 had to fit it between start cells. The grade synthesizes the counter again with the rest of the top at 833 ps and places it with the other counters beside the read mux. Synthesis still builds the carry as a chain of OR gates, 19 of them, but placed together they leave +98.5 ps at placement, with no repair cell on the path (top1200-01, place stage). Its cause was the ECO's placement, not the adder, so the grade changes neither the RTL nor synthesis for it. Repair after the tree later rebuilt part of its cone among 322 others, and the path had +191.4 ps at global route (runs, Speed grade 1.2 GHz).

Spare cells
-----------

From release 2.1 both levels of the 1.2 GHz grade carry spare cells in their base layers, so that a late fix of the function costs the metal masks alone. The spares are placed by the flow (``flow/lib/spares.tcl``) right after global placement, before the scan chains are stitched, and both levels are laid out again at 833 ps around them from the same RTL and limits. ECO 2 is the first change made on them.

Cluster
~~~~~~~

The cell mix follows the fixes that this design's logic would take. A register map fix needs an address decode (NAND2, NOR2, AND2), a read mux term (AO22, OR2), a loaded bit with its reset (a mux as OAI22 or AO22, an AND2 for the reset) and a flop. A sweep control or dispatch fix gates a trigger, a valid or a credit (AND2, OR2, NOR2) or changes a priority (AOI21, OAI21). A compare fix changes an equality or a hit term (XOR2, XNOR2, NAND2). An accumulate or landing fix changes a carry, a pointer or a toggle (XOR2, AOI21, OAI21). Inverters and buffers restore polarity, since the scan flops have only an inverted output, and drive a net to a few loads. ASAP7 has no two-input mux, so the mux is an AO22 or OAI22 with an inverter on the select.

.. list-table:: One cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Inverter, buffer
     - ``INVx2``, ``BUFx2``
     - 2, 1
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1, 2
   * - AOI21, OAI21, AOI22, OAI22, AO22
     - ``*x1``
     - 1 each
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - Scan flop
     - ``SDFHx1``
     - 1
   * - Tie cells
     - ``TIELOx1``
     - 2

Each kind has the smallest size that the flow's dont-use list leaves, LVT like the rest of the logic. These drive a net of some 20 um and four loads within a few ps of the cells that synthesis picks for such nets. A cluster has 18 spares, counted without its ties, and the second OR2 and the pairs of inverters, NAND2 and NOR2 are there because a fix that gates several register outputs takes one gate each.

Every input is tied low through the cluster's two ``TIELOx1`` cells, about 20 pins each, and every output stays open. Gates and ties are dont_touch, so that repair and buffer removal leave them, and they sit on no timing path. Spares are named ``spare_cNN_KIND_K``, and the ties ``spare_cNN_tie_K``.

Spare flops
~~~~~~~~~~~

A spare flop takes its clock from the ``core_clk`` port's net and its scan enable from ``scan_en`` when it is created, its D from a tie, and its scan input from the stitcher. The tree builder thus gives it a leaf of the tree like any other register, and the stitcher puts it on a ``core_clk`` chain by location. An ECO that uses one leaves its clock and scan links as they are, so no flop falls off a chain and no tree is rebuilt. The flop is left free of dont_touch, because the tree builder stops at a register that may not be touched. The cost is 18 more sinks in the partition (0.8% of its 2,251) and 40 at the top (0.4% of 9,128): that share of the leaf wiring and clock pin power, a few more tree buffers, four or five more flops on each of the partition's four chains and two or three on each of the top's fifteen ``core_clk`` chains. The tree balances the spare flops with the rest, so they add no skew of their own.

Share and pitch
~~~~~~~~~~~~~~~

Cluster centres are chosen on samples of the rows, 2 um apart along every eighth row: each next one at the sample farthest from those chosen, then all of them moved in a few rounds to the mean of the samples nearest to each, so that they spread over the rows rather than along their edges. The legalizer then fits each cluster's cells into the rows around its centre.

.. list-table::
   :header-rows: 1

   * - Level
     - Rows
     - Clusters
     - Spares
     - Share of logic cells
     - Distance bound
   * - Partition
     - a 2.7 um band along the pin edge, the two 5.9 um pin channels and the column beside the valid macro
     - 18
     - 324
     - at least 1.5% (3.2% of 10,010 at release 2.1)
     - 20 um
   * - Top
     - the 48 um strip, 554 um long, and the strips between the spill banks
     - 40
     - 720
     - at least 1.5% (1.91% of 37,684 on the routed top1200-13, 1.94% of 37,084 on top1200-15)
     - 25 um

The partition's rows are mostly narrow channels, so it needs more clusters for its area than the top, and its share is higher. On the routed partition (bucket1200-e) the farthest row point lies 15.0 um from a cluster, at the top of the middle pin channel, and on the routed top (top1200-13) 20.7 um. ``scripts/spare_report.py`` measures share, distance and mix on each level's routed DEF: it samples the rows every micron and takes the distance from each sample to the nearest cluster centre. It runs in ``make signoff`` and fails a level whose share is below 1.5%, whose farthest row point lies beyond the bound, or whose clusters lack a kind. The tests in ``tests/test_spare_report.py`` show it failing on a missing cluster, too few spares, a cluster without its NAND2 and an unreadable file.

Budgets of the re-layout
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Target of the re-layout
   * - Partition port skew at SS
     - 41.33 ps against 41.65 ps
     - sign-off's limit of 41.65 ps with at least 10 ps to spare; the tree is built with a skew bound of 15 ps instead of 30, since release 1.0's grew by 11.3 ps from its build bound to sign-off. Reached: 15.39 ps (bucket1200-e)
   * - Partition static drop
     - 0.62%
     - at most 0.8% of the 1% limit, with the spares' leakage. Reached: 0.58% (bucket1200-e)
   * - Top static drop
     - 1.93%
     - under 2% with the spares; if it is not, the M7 straps over the partitions are set closer, as planned for the grade. Reached: 1.93% on VDD at the middle of ``u_bucket1`` (top1200-13, and top1200-15 with the SLVT tree), after the M5 straps of the top were set at half the pitch to clear 2.09% at the spill banks' clock buffers (top1200-12); the margin stays 0.07 points, and the closer M7 straps were not tried
   * - Top mean ``core_clk`` arrival at SS
     - 418.4 ps
     - at most 390 ps (Clock insertion at the top, below). Reached: 352.2 ps at sign-off with the tree in SLVT (top1200-15); the first layout with the LVT tree read 396.7 ps (top1200-13), against release 2.0's 418.4 ps
   * - SLVT share
     - 4.0% at the top
     - under 32% at each level, unchanged. Reached: 6.4% of both levels' logic with the SLVT clock tree (top1200-15), 5.4% before (top1200-13)
   * - Utilization at placement
     - partition rows 71%, top strip 52% of the core with macros
     - at most 2 points more from the spares

The partition is laid out again from release 1.0's netlist, which met 833 ps with some 100 ps to spare, so that its cell area and the outline of the RTL freeze stay as they are. Its pins come out where release 1.0 had them, since the floorplan script and netlist are the same. The top keeps release 1.0's outline and pins as before. A partition laid out again must keep its ``sw_*`` outputs fast, since the top's side of the sweep bus takes about 600 ps (Budgets at 833 ps). Its sign-off keeps the 400 ps output budget, and flat timing of both levels checks the combined paths.

Clock insertion at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's grade top read a mean ``core_clk`` arrival of 418.4 ps at SS, against release 1.0's 375.2 ps on the same floorplan. The cause is the tree builder's skew bound. At 833 ps a bound of 30 ps made it set aside 27 to 29 ps for routing and build a tree of some 15 ps of its own skew: 763 buffers against 654, 660 leaves against 555, and every branch padded to the slowest, so every register and the partitions' pins came 35 to 55 ps later. Release 1.0's placement built at 833 ps came out 43 ps later than at 943 ps, and the grade's placement built at 943 ps 33 to 45 ps earlier, so neither the netlist nor the placement is the cause. At that bound the tree also differed from run to run. From a bound of 40 ps up the builder returns to release 1.0's tree (650 buffers, a mean of 379.4 ps after the clock stage, the port registers within 7 ps of the mean), and it did so in every one of seven runs. The grade's top is therefore built with a bound of 40 ps, and its target is a mean of at most 390 ps at sign-off, since release 1.0 moved 2 ps and release 2.0 9 ps between the clock stage and sign-off. Port skew stays judged against 41.65 ps. After the tree of the spared top the latest register stood at 401.9 ps and the partitions' pins at 132.2 ps at SS (top1200-04), as on release 1.0's top. At sign-off the spared top (top1200-13, placed by wire length) reads a mean of 396.7 ps at SS, with its port registers within 23.7 ps of it: the cause above is removed (21.7 ps earlier than release 2.0), but the target is missed by 6.7 ps. The remaining 6.7 ps come from the spared partition. Its tree, bound to 15 ps for its port skew (Budgets of the re-layout), is 31 ps longer inside than release 1.0's (226.7 against 195.8 ps at SS), and the top's tree is balanced against the insertion that the partition's views carry; the target of 390 ps was set from release 1.0's tree and did not allow for that. ``make tree-probe`` runs the spared top's clock stage again on its own placement, once with the spared partition's views and once with release 1.0's (run treeprobe-1): the mean of the top's registers after the clock stage is 393.5 ps with the first and 367.4 ps with the second, so 26.1 ps of the partition's 31 ps reach the top, and with release 1.0's views the same placement builds release 1.0's tree (365.4 ps after its clock stage). The two budgets would therefore trade against each other if the top's tree stayed as it was: a looser partition bound gives back port skew margin, and a top tree balanced ahead of the partitions' insides moves the difference into the paths across the partition boundary.

The second attempt looked at the top's tree itself. Built without the partitions, the registers' tree comes out at a mean of 264.4 ps, so the mean is set by the balancing against the partitions' insides, and those start from the partitions' clock pins, 100 to 330 um from the clock port. The tree builder's LVT trunk reached those pins at 141 to 150 ps at SS, while a single BUFx16f stage from the port reached them at 76 to 127 ps (run clockprobe-1, which fed the partitions by hand and was not taken, since their insides then spread over 64 ps). The trunk, not the partition, is the slow part. The grade's top therefore builds its tree with SLVT buffers (root BUFx16f, tree BUFx4, BUFx8 and BUFx12, and the SRAMs' BUFx12): on the same placement the pins come at 93 to 106 ps and the registers at a mean of 336.2 ps after the clock stage, and ``make tree-probe`` reads 337.4 ps with release 1.0's views, so the partition's tighter tree no longer reaches the top (treeprobe-2). At sign-off the top reads a mean of 352.2 ps at SS, 37.8 ps inside the target, with its port registers within 7.2 ps of it and hold at FF at +6.4 ps (top1200-15). The tree's 652 buffers raise the SLVT share of both levels' logic from 5.4% to 6.4% (against 32%), and the drop stays at 1.93%. The partition's port skew margin is kept.

Status of the spared top
~~~~~~~~~~~~~~~~~~~~~~~~

The spared partition is signed off (bucket1200-e). Seven layouts of the spared top with timing-driven placement (top1200-04 to -10) left 6 to 22 router markers at the west edge of the first spill bank. A placement study (runs, Spare cells in the 1.2 GHz grade) found the cause in the netlist under timing-driven placement: synthesized against the spared partition's view, whose clock-to-output is 31 ps later, it came out with 43 fewer cells, and the placer's timing weights pulled ``u_merge``'s receive registers and ``u_output``'s registers under the first bank; neither the view in placement nor the spreading of registers was the cause. Placed by wire length alone (``place_timing_driven 0`` in the grade top's setup) the same netlist keeps them west of the bank, routes with no marker and meets timing after the repairs of the tree and global route stages (top1200-12), and that was release 2.1's top (top1200-13, with closer M5 straps). The grade's top since is top1200-15: the same placement with the clock tree in SLVT (Clock insertion at the top) and a round of repair on the routed wires after the eco stage (``flow/hagg_1200/mend.tcl``), for a branch that the eco stage's repair made and the router led round the first spill bank, whose slew then broke the limit (top1200-14).

ECO 2
-----

ECO 2 adds ``CTRL.sweep_hold`` (Interface, Sweep hold) to the 1.2 GHz grade as a metal-only change on the spared top. The RTL and bench changes are patches in ``eco2/``, applied after ECO 1's to a copy of ``rtl/`` and ``tb/`` in ``build/hagg_eco2/src``. The patched top is synthesized whole at 833 ps, and that netlist is the reference of the equivalence checks (``files.synth``). The partition is unchanged.

Cone
~~~~

In the RTL the bit is a flop in ``hagg_csr``, loaded from ``request_wdata[2]`` on a write of ``CTRL`` and cleared by the core reset, read back at ``CTRL[2]``, and ANDed into the watermark and interval triggers of ``hagg_sweep``. At the gates the same function is::

   hold_next       = rst_n & (write_hit_ctrl ? request_wdata[2] : sweep_hold)
   holding_d[2]    = old_d[2] | (request_addr == 0x00 & sweep_hold)
   over_watermark' = over_watermark & !sweep_hold     (each of the four, at its functional loads)
   interval_due'   = interval_due & !sweep_hold       (at its functional load)

Masking the five trigger registers at their loads equals gating the two triggers: when the bit is 1 neither trigger fires, the flush trigger alone decides, and the watermark victim choice is then unused. When it is 0 nothing changes. The scan links of those registers keep the unmasked outputs.

Every signal that the cone reads is found in the routed netlist by its function over register outputs and ports (``scripts/eco2_map.py``), since synthesis and repair renamed every gate and net: ``write_hit_ctrl`` in the fan-in of ``u_csr.enable``, the core reset in that of ``u_csr.acknowledge``, and the ``CTRL`` address decode in the read mux, as one net or as two whose AND it is. The copy behind buffers nearest to the new gate whose wires stay on M1 to M4 is taken. A register named twice (a clone) or a signal with no such net stops the script, and the fallback is then a decode built from more spares, with the bounds below set again.

No register of ``hagg_sweep`` loads the watermark victim without a start, and a start with the bit at 1 comes from the flush trigger, whose victim is the lowest nonzero partition, so the masked trigger registers give every register the next state that the gated triggers of the RTL give. The equivalence checks prove it register by register. The spare flop keeps its name, ``spare_cNN_flop_0``, since the frozen set compares the base's cells by name and place, and the checks match it to ``u_csr.sweep_hold`` by its function. ``CTRL`` has no clock gate: ``enable`` and ``sweep_hold`` are plain loaded flops, so the spare's mux term is the RTL's.

Spares taken
~~~~~~~~~~~~

Each gate takes the nearest free spare of its kind within 60 um. A kind that no cluster in reach offers is built from spares that are there: an OR2 from a NOR2 and an inverter, an AND2 from a NAND2 and an inverter, an inverter from a NAND2 with its inputs joined. The scan flops give only an inverted output, so the cone maps as follows.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
   * - ``sweep_hold`` register
     - the spare flop nearest ``u_csr.enable``
   * - Its next value
     - an inverter on ``write_hit_ctrl``, an OAI22 as the mux from the inverted data and register outputs, an AND2 with the reset
   * - ``sweep_hold`` for the masks
     - an inverter on the flop's inverted output, beside the sweep control's registers
   * - Five trigger masks
     - an OR2 each, of the register's inverted output and ``sweep_hold``
   * - Read back
     - an inverter or NAND2 on the address decode, a NOR2 with the flop's inverted output, an OR2 into ``holding[2]``

That is 12 gates and the flop, from the clusters nearest ``hagg_csr`` and ``hagg_sweep``, and no cell is added, moved or resized. The spare flop keeps its clock leaf, its scan link and its scan enable, so its chain and the clock tree are as the base has them. Its D leaves the tie for the reset term.

Timing
~~~~~~

The new paths are short. The write path starts at the register handshake, whose ``execute`` term comes from a synchronizer and has most of a cycle. The trigger masks add an OR2 and some 20 um of wire to paths from the five trigger registers into the sweep decision, which the plan registers once more so that it is a few gates deep (Sweep, bypass and flush), and the read-back adds two gates before the holding register, which is loaded only on a read. Each path is read on the edited layout at SS and FF, the setup and hold repair margins of the top stand (10 and 4 ps), and the ECO has no repair of its own, since it may add no cell.

Layers and routing
~~~~~~~~~~~~~~~~~~

The ECO routes on M2 to M4, so it changes M1 (the via landings at the pins), V1, M2, V2, M3, V3 and M4, and leaves V4 and M5 to M9 with their vias as the base has them. A net that loses a pin (a trigger output whose loads move to its mask, the tie nets of the spares taken) would keep a wire to that pin, so it loses its wires and is routed again whole on M2 to M4; the mapping script therefore stops before any route if such a net reaches above M4. A net that only gains pins (the write, data, reset and decode nets, the flop's output) keeps its wires, and the router adds its new branches on M2 to M4. The global router gives up the wires of every net whose pins changed, so the edit keeps the wires of those nets aside while it routes and gives them back before the detailed route. The router may still patch the vias of a net that gains a branch, so for each signal the mapping takes the nearest copy on M1 to M4 where there is one, and a net above M4 only where no copy stays below. Every other routed net is held for the route as a special net (the method of ECO 1's routing), so the router moves none of them. Unlike ECO 1, the clock tree's nets are held too: a held clock wire keeps only the layer's own spacing from the few new wires, and no clock wire above M4 may move. Nets at router markers are routed again whole for up to three rounds, and each such net counts in ``nets_rerouted`` and in the frozen layers like any other. ``scripts/changed_layers.py`` compares the base's and the ECO's DEF layer by layer, and the hand-off manifest names the masks that it finds changed.

On the spared top (top1200-12) the decode of ``write_hit_ctrl`` has one net, routed up to M5, and no copy, so it gains its branch with its wires kept. The first edit runs showed both rules above at work: routed again whole, that net and the core reset net changed M5 to M7; with their wires kept aside from the global router, the reset net (then a copy up to M7) still got one new M5 patch at an old via; with the reset taken from a copy on M1 to M4, the edit changed M1 to M4 and V1 to V3 alone (runs, ECO 2 on the spared top).

A net that gains pins and has no copy below M5 is joined on the ECO's layers by a net of its own. On the top with the SLVT tree (top1200-15) ``write_hit_ctrl`` and the net of the ``CTRL`` decode that the mapping takes run up to M6, and every copy of each does, at any reach. With its wires kept the router joined each new branch to the net's M6 wire by a new stack of vias (V4 to M6 changed), and held to M2 to M4 it routed each of the two nets again whole and dropped their M5 and M6 wires. The edit therefore moves such a net's new pins onto a net of their own for the route, ending on a pin two pitches long laid over the net's nearest wire on M2 to M4 (at least four pitches long, the pin a pitch clear of its ends), and holds the net itself like every other, with that one wire left out of the hold. Markers between the two nets, and on the net's pieces beside that pin, stand only while they are apart and do not send a net back to the router. After the route the branch joins the net's wire, the pins join the net, the pin and its net are removed, and the router's check runs again on the whole layout, which the final stage checks once more.

Frozen set and targets
~~~~~~~~~~~~~~~~~~~~~~

``signoff/hagg_eco2.toml`` includes the grade top's locked limits and power feed. Its frozen set starts from the spared top's routed DEF and keeps ``base_layers`` (every cell, fill included, the same in the same place), ``pins``, ``pin_order`` and ``outline``, and the layers V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9. Before the first ECO run the targets are set from the cone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - at most 60
     - 13 new nets, about 12 nets that gain or lose a pin (five trigger outputs, the write, data, reset and decode nets, the flop's output and the holding register's input), and the tie nets of the three or four clusters taken, with half again for nets at router markers

Spares and ties are dont_touch in the base. The edit clears that on each cell and tie net only while it reconnects the pin, and sets it again. ``scripts/spare_report.py`` judges the base levels, whose spares are all free. On the ECO top 13 of the 720 are taken, which leaves the share at some 1.7% and one cluster without its flop, and the report is not run there.

The bench adds ``+test=sweep_hold``, one run of the sign-off bench, which checks every row of Interface, Sweep hold but one: no check looks at the cycle boundary where a trigger decided in the cycle before a write of 1 takes effect still starts its sweep, so that row rests on the RTL and the equivalence checks alone. The bench may have 12 runs, so the ECO's list leaves out the first of the two ``+test=resets`` runs (seed 7); the second (seed 8, random reset values) stays. The fault ``tests/faults/eco2_interval_unheld.patch`` lets the interval trigger through the hold and fails that test. Timing, IR drop, DRC and every other limit are the grade top's, and the own checks run on the ECO top as on the grade's. DRC is sampled, 168 of the top's 840 windows a draw, so the ECO top gets the default draw and seeds 2 to 7, and the record names which windows that hold a changed net were drawn.

A reviewer who had no part in them read Spare cells and ECO 2 before the first ECO run, and its faults are rows S1 to S4 and X1 to X10 of Design review.

ECO 3
-----

ECO 3 closes three faults at the reset crossings of both grades' hand-off tops (Resets). The ports of a domain now close when its reset pin falls, a write that a core reset clears is not acknowledged and is applied again after it, and the core runs only a request that it has seen raised since its own reset. The RTL and bench changes are patches in ``eco3/``, applied after ECO 1's at 1.06 GHz (``build/hagg_eco3/src``) and after ECO 2's at 1.2 GHz (``build/hagg_eco3_1200/src``). Each patched top is synthesized whole at its grade's period, and that netlist is the reference of the equivalence checks. The change is made on ECO 1's routed top with new cells, and on ECO 2's top with its spare cells. The partitions are unchanged.

Change
~~~~~~

At the gates the mend is::

   in_ready      = ready_q & core_reset_n                   (ahead of the port's buffer)
   out_valid[i]  = valid_q[i] & core_reset_n                (ahead of each port's buffer)
   reg_ack       = ack_q & cfg_reset_n & core_alive         (ahead of the port's buffer)
   request'      = request'_old & core_alive
   armed'        = core_reset_n & (armed | !request_sync)
   request_sync  -> request_sync & armed                    (at every functional load)
   request_intact = 1                                       (at its functional loads)

The logic behind each port keeps the flop, so a port gate goes in ahead of the port's buffer alone and never at a net that also reaches that logic. The register port takes a request only while ``core_alive`` is high, so ``request'`` needs only the drop. A raised request therefore always has ``request_intact`` at 1, and the restart term that the flag fed is never true; the RTL removes both, and the netlist ties the flag's inverted output low at its two functional loads and keeps the flop on its scan chain. ``armed`` is a new flop of ``hagg_csr``. The execute term and the acknowledge both read the synchronized request ANDed with it, so every functional load of that register moves to the AND, whose scan link stays on the register.

The script ``scripts/eco3_map.py`` finds the registers by name in the routed netlist and each synchronized reset by its function over its synchronizer's stages and the test reset gate. Every buffer and inverter behind the reset's root gives a copy of it or of its complement. Each gate takes the true copy driven nearest to it within 60 um, or else an inverter on the nearest inverted copy. The roots are never taken, since they drive the trunk to the partitions' ``rst_n`` pins, whose slack at 833 ps is a few ps (run eco3g-04). The netlists carry the core reset as the ``cfg_clk`` side sees it (``core_alive``) only inverted, so both tops invert it once for the register port.

1.06 GHz
~~~~~~~~

On ECO 1's routed top the change is 14 new cells: three AND2 ahead of ``in_ready`` and ``out_valid``, a NAND2, two inverters and a NOR2 for ``reg_ack``, an AND2 for the request, a ``TIELOx1`` for ``request_intact``, and the ``armed`` scan flop with an OR2, an inverter, an OR2 and an AND2. Fill is removed, every start cell is locked, and each new cell is set at the mean of the pins that it connects to, where a start net counts by its driver alone, then legalized. The flop takes its clock from the leaf of ``u_csr.acknowledge`` and joins that register's chain just ahead of it, so chain 29 grows to 600 flops, and the ECO writes its own chain report. The route and the repair on extracted wires are ECO 1's (Routing), with the start wires held.

1.2 GHz
~~~~~~~

On ECO 2's top the change takes 13 spares from six clusters (c02, c04, c12, c13, c15 and c31), 10 to 32 um from where each gate is needed, and a tie of cluster c13, and adds no cell. The gates of ``out_valid`` are AND2 spares 25 and 32 um from the port buffers, since the nearer clusters' AND2 are taken or shut in. The nets ahead of ``in_ready``'s and ``out_valid``'s buffers run on M6 and M7 and lose the buffer's pin, so they are routed again whole, and the ECO routes on every signal layer by ECO 2's method (Layers and routing, ECO 2), with every other net held. It changes M1 to M7 and V1 to V6, and the power grid from V7 up stays as ECO 2's top has it. With the route held to M2 to M4, the gates could go in only at nets that also reach the logic behind the ports, which the equivalence checks refused (run eco3g-02). The AND2 of cluster 33, by the south edge, has no router access among the held wires (run eco3g-03), so the script leaves it out.

Constraints
~~~~~~~~~~~

A reset pin's fall reaches ``in_ready``, ``out_valid`` and ``reg_ack`` through the clear of its synchronizer's stages and the port gate, with no clock edge between. The timer does not follow a clear to its flop's output, so no bound from the pins matches these paths (run eco3-03). From the core reset synchronizer's stages to ``in_ready`` and ``out_valid`` the timed paths run through the same cells. They carry the release at an edge where the port flops hold 0 from the reset, so the ports do not change there. Two assertions of the RTL (``ready_closed_at_release``, ``valid_closed_at_release``) check that in every bench run, and both fire on a copy whose port flops reset to 1. Each path is therefore bounded to one period plus the port's output budget, which the bound counts in, rather than timed to the next edge with the budget (``constraints/hagg_eco3_func.sdc``, ``constraints/hagg_eco3_1200_func.sdc``). At SS the stages reach the ports in 608 to 645 ps at 1.06 GHz and 479 to 560 ps at 1.2 GHz. The ``cfg_clk`` synchronizers reach ``reg_ack`` within the register port's own budget of 3 ns, 2.6 ns to spare, and need no exception.

The whole path from the pin, with the clear followed, takes up to 887 ps at 1.06 GHz and 698 ps at 1.2 GHz at SS (runs eco3-05 and eco3g-07). A receiver needs a port low by its output budget before the edge at which it samples it, so at SS a pin that falls less than that delay plus the budget before an edge, more than a period, may still find the port open there, while the logic behind it may already take the reset at that edge. The bench, without delays, cannot show it. The window is listed in Design review, B2. Interface, Clocks and resets says what a transfer made at such an edge does, and Integration, Resets that a chip which must make none stops offering and taking transfers when it asserts ``core_rst_n``.

Frozen sets and targets
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/hagg_eco3.toml`` freezes ECO 1's pins, pin order, outline and the placement of every start cell. ``signoff/hagg_eco3_1200.toml`` freezes ECO 2's base layers, pins, pin order and outline, and the layers V7, M8, V8 and M9. The targets were set from the size of the change before the first sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz
     - 1.2 GHz
     - Derivation
   * - ``cells_added``
     - at most 40
     - 0
     - 14 cells of the patch and up to 20 buffers of repair at 1.06 GHz; spares alone at 1.2 GHz
   * - ``cells_moved``, ``cells_resized``
     - 0
     - 0 (base layers)
     - every start cell is locked
   * - ``nets_rerouted``
     - at most 100
     - at most 60
     - 14 new nets, about 14 that gain or lose a pin, the tie nets of the clusters taken at 1.2 GHz, and as many again for nets at router markers or over new cells

The bench patch holds the bench's reset checks to Interface, Clocks and resets: ``in_ready`` and ``out_valid`` low at the first ``core_clk`` edge after ``core_rst_n`` falls, a beat taken there a failure, ``reg_ack`` low from the first ``cfg_clk`` edge after either pin falls, and a write whose acknowledge the host takes after ``core_rst_n`` fell applied after the reset. The host takes ``reg_ack`` at the rising edge, as the port is timed. ECO 1's and ECO 2's levels keep their own benches, which allow the faults that ECO 3 closes.

The bench may have twelve runs, so a run may hold several tests, each from its own power-up. Each ECO 3 list leaves out the first ``+test=resets`` run (seed 7), as ECO 2's does, and runs ``late_cfg_reset`` ahead of ``stall_counters``, and ``late_cfg_clock`` ahead of ``reset_edges`` (and ``sweep_hold`` at 1.2 GHz). The two ``late_cfg`` runs start from the random states of Verilator seeds 11443 and 154, which make the unmended core run a write of ``CTRL`` that no host made. ``reset_edges`` checks beats and entries at the first edge of a core reset, ``reg_ack`` at the first edge of each reset, and a write acknowledged as ``core_rst_n`` falls. Every new test and restored check fails on the unmended RTL of both grades. One case has no failing test: a power-up state that makes the unmended core start a flush on empty tables (Verilator seed 2835) leaves no trace at the ports, since the flush ends within some 15 core cycles, before the host can read ``STATUS``. The faults ``tests/faults/eco3_ack_open.patch`` (reg_ack closed by the cfg reset alone) and ``tests/faults/eco3_power_up_armed.patch`` (the core out of reset armed) fail the bench.

Sign-off's mutants at first left a survivor on both ECO 3 tops: the read data register's load enable inverted, so that ``reg_rdata`` follows the holding register between reads and still shows the right value while ``reg_ack`` is high. Interface, Register port now states when ``reg_rdata`` may change, and the host's monitor checks it in every cycle; the mutant put in by hand fails all twelve runs. The draw on ECO 3's grade top then caught 28 of 30 and 19 of 20 (the bars are 26 and 14). Its three survivors are two of those listed in Mutants (the clock of one dispatch FIFO entry inverted, the spill buffer's empty test stuck at 1) and ``accumulate_bypass`` of a partition's compare stage without its reset, which every reader ANDs with ``accumulate_valid``, which the reset clears, so no port can show it.
