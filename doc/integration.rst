Integration
===========

The top level ``hagg`` is a hard block in ASAP7 that the chip places whole. It holds four copies of the bucket partition ``hagg_bucket`` and the eight ``fakeregfile_128x64`` macros of the spill buffer, and it carries its own power grid up to M9. ``make handoff`` writes its database, GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF and a plain SDC of each mode to ``build/handoff/hagg``, with a manifest of checksums and figures. The LEF's size is the bounding box, and its obstructions follow the notched outline on every layer, so the notch is free for the chip's wires. The Liberty views are timing models of the block's boundary, each written in a session of its own corner from constraints without a port driver, with the partitions represented by their own Liberty views as in the top's sign-off. Flat timing of both netlists with their parasitics gave a worst setup slack of +30.4 ps and hold of +4.4 ps on the top handed off, the same as with the partitions' views (runs, ECO 1; run eco1-09), because the worst paths now lie in the top's own counters. The boundary arcs themselves were not compared with flat timing path by path. What the ports do is specified in Interface, and the budgets behind the figures are derived in Plan.

Every figure below names the run of ``runs/runs.csv`` that it comes from. The block handed off is ECO 1's top (run eco1-09), which is release 1.0's routed top (run top-17) with the registers ``IN_STALLS`` and ``OUT_STALLS`` added, and its partitions are run bucket-09. ECO 1 moved no cell of top-17 and changed neither its pins nor its outline, so the pin tables, the outline and the grid below hold for both. ``runs/signoff.csv`` holds the figures that sign-off recorded, and the run of release 1.2 rebuilt every level from a clean checkout and reproduced them. ECO 1's top is signed off with its frozen set and its own targets: 513 cells added, none moved or resized, and 940 nets rerouted against 1,200 (README, Status).

Outline
-------

The die is a rectangle notched at its northeast corner, where the decompressor's SRAM array of the chip stands. The four partitions stand in one row along the north edge, ``u_bucket0`` to ``u_bucket3`` from west to east, all in R0. The top's own cells fill a strip along the south edge, which runs on east under the notch to the spill buffer and the output stage. The outline polygon of each level heads its pin tables (Pins), in um from the level's own origin.

Pins
----

Every signal pin of ``hagg`` is on the west or the south edge, and none is on the north or east edges or on the edges of the notch. The tuple input, the register port, ``cfg_clk`` and both resets enter the west edge on M4 at the end of the strip. The partial output leaves the south edge on M5 below the output stage, which is under the notch. ``core_clk`` enters the middle of the south edge. The scan ports of the chains through each partition stand on the south edge below that partition, and ``scan_en``, ``scan_mode`` and the ports of the top's own chains stand at the west end of the south edge, together with those of ``u_bucket0``. Bits 31 to 24 of ``reg_wdata`` are read by nothing and were placed apart from the rest of the register port.

The tables below are written by ``scripts/pin_summary.py`` from each level's final DEF, at present those of runs top-17 and bucket-09. ``make pins`` writes them again from the build without starting any layout step, and it stops on a missing DEF or on a pin that lies on no edge of the die.

.. include:: pins.rst

Layers over the block
---------------------

``hagg`` uses every metal layer of the kit from M1 to M9. Its signals are routed on M2 to M7, and M7 alone crosses the partitions, which use M1 to M6 inside. M8 and M9 carry only the supply mesh, whose straps are 2.0 um wide and alternate between the rails every 3.0 um on M8 and every 3.125 um on M9, so they leave no free tracks. The chip therefore routes no wire across the block. Above it the chip uses only V9 and the Pad layer, for the bumps that land on the M9 supply straps. The notch is outside the die and free to the chip.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on every M9 strap of the block (Pins), and the straps at the notch end at the top of the strip. The supply is 0.7 V at the typical corner, where power and drop are taken.

Sign-off fed each rail as the chip's bumps would (``scripts/power_sources.py``, and runs, Top IR drop through the bump array). The bumps stand 50 um apart in x and in y, and each is a pad of 16 um that joins every M9 strap of its rail below it. The ``VDD`` bumps stand at x = 25 + 50n um and the ``VSS`` bumps at x = 50 + 50n um, so the two rails are staggered by half a pitch, and both stand at y = 25 + 50n um from the die origin. The M9 straps stand at 6.25 um, an eighth of the bump pitch, so that each pad lands on three straps of its rail, and the partitions stand about two bump pitches apart, so that the middle of each lies 10 to 15 um from a bump column of either rail. Each bump becomes ideal feed points 4 um apart along every strap under its pad, 405 points on ``VDD`` and 400 on ``VSS`` in top-17. The chip's bump array must stand at these positions relative to the die origin. One that is sparser or placed otherwise needs the analysis again, and the drop in the chip's bumps and package is not included.

The static drop allowed per rail is 3%, shared as 1% inside a partition and 2% at the top. The partition's drop is taken from ideal supplies at its M6 pins, and the top's reaches down to those pins, so the two add.

.. list-table:: Static drop (estimates)
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - ``hagg_bucket``
     - 1%
     - 0.52% (3.7 mV)
     - 0.55% (3.9 mV)
     - bucket-09
   * - ``hagg``
     - 2%
     - 1.71% (12.0 mV)
     - 1.48% (10.4 mV)
     - top-17
   * - Sum
     - 3%
     - 2.23%
     - 2.03%
     -

Sign-off reads each partition's drop at one node in the middle of its supply pins, where it sinks the partition's whole current. The project's own analysis (``make pin-ir``, runs, Top IR drop through the bump array) solved the top's grid with each partition's current spread over its pins as the partition's own sign-off draws it, and read the drop along every pin shape. The worst pin is at the west end of ``u_bucket0`` on ``VSS``, 5.7 mV (0.82%), 1.37% with the partition's own drop, and the worst on ``VDD`` is 5.2 mV (0.74%) at the east end of ``u_bucket3``. Sign-off's lumped figure is the higher one and bounds the drop. The figures are the same on top-17 and on ECO 1's top, whose grid and power are unchanged.

The top's analysis counts each partition at the power of its own run, 64.1 mW (bucket-09), and the block draws 339.2 mW in all (eco1-09). Both figures rest on the SRAMs' typical views and stated powers, so they are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - Datapath, partitions, spill buffer, configuration and counters
   * - ``cfg_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - The ``cfg_clk`` side of the register port and scan chain 31

The two clocks are asynchronous, and no phase or frequency relation between them is assumed. Every path between them is bounded to one ``core_clk`` period of data path and has no hold check (Plan, Clock-domain crossings), so each clock can come from its own source. Both are timed with an uncertainty of 30 ps for setup and 8 ps for hold in every mode, and the chip's jitter at the pins must fit within it. The insertion delay from each clock pin to the port registers is given in Port timing.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
     - Ports
   * - ``func``
     - 0
     - 0
     - 943 ps and 5.0 ns
     - Budgets of Port timing
   * - ``shift``
     - 1
     - 1
     - 10 ns at both pins
     - 2.0 ns outside, in and out, at every port

Only these two modes are constrained and signed off. A capture cycle (``scan_en`` low, ``scan_mode`` high) has no mode of its own in the constraints.

In ``shift`` the tester holds ``scan_en`` and ``scan_mode`` high, drives the scan clock into ``core_clk`` and ``cfg_clk``, drives ``scan_in[31:0]`` and reads ``scan_out[31:0]``. The two clock pins can take the scan clock from one tester channel or from two, because no chain crosses between the domains. ``scan_en`` is also the test enable of every clock gate, so every gated clock runs while shifting. With ``scan_mode`` high, ``core_rst_n`` and ``cfg_rst_n`` drive the internal resets of their domains directly, past the synchronizers, and they are held high while shifting. The budgets of ``shift`` are counted from the mean clock arrival, as in ``func``. The project's scan shift check (``scripts/scan_shift_sim``) shifted every chain with the other inputs held at 0.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain through
     - Clock
     - Flops
     - Inverts
     - Run
   * - 4n to 4n + 3, for n = 0 to 3
     - ``u_bucketn``
     - ``core_clk``
     - 559 on bit 4n, 558 on the others
     - on bit 4n
     - bucket-09
   * - 16 to 29
     - top
     - ``core_clk``
     - 599 each
     - yes
     - top-17
   * - 30
     - top
     - ``core_clk``
     - 598
     - no
     - top-17
   * - 31
     - top
     - ``cfg_clk``
     - 74
     - no
     - top-17

ASAP7's scan flop has only an inverted output, so a chain of an odd number of flops returns its data inverted. The chains are stitched by location after placement, so their lengths and order can change with every layout. The hand-off tops differ from top-17: at 1.06 GHz ECO 1 put 32 flops each on chains 22 and 26 (631, inverting) and ECO 3 one on chain 29 (600, not inverting, eco3-05); at 1.2 GHz chains 16 to 28 hold 606 flops and chains 29 and 30 hold 605 (top1200-15, spare flops included), which ECO 2 and ECO 3 left as they were, and chain 31 holds 74 at both grades. Each top's own chain report is ``reports/scan_chains.rpt`` in its build folder. The reset synchronizers' asynchronous flops are the only flops on no chain.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - 8 cycles (7.5 ns)
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 cycles (20 ns)

Both resets are active low and asynchronous, and each is synchronized inside the block in its own domain, so the chip can drive them from any source and assert them without a clock. The minimum lengths count edges of the domain's clock, which must therefore run while its reset is asserted. The two can be asserted in either order and overlap in any way. What each reset clears is listed in Interface, Clocks and resets.

A falling pin closes the ports of its domain through its synchronizer and the reset tree, with no clock edge. At SS ``in_ready`` and ``out_valid`` are low within 887 ps of the fall of ``core_rst_n`` at 1.06 GHz and 698 ps at 1.2 GHz, and ``reg_ack`` within 404 ps and 460 ps of the fall of either pin (ECO 3's tops, runs eco3-05 and eco3g-07). With the port's output budget added, that is more than a ``core_clk`` period, so at SS a block that samples ``in_ready`` or ``out_valid`` is certain to see it low only at an edge that comes 1.35 ns (1.06 GHz) or 1.19 ns (1.2 GHz) or more after the fall, while the logic behind the port can take the reset at the first edge after it. With its budget of 2.0 ns, a host is certain to see ``reg_ack`` low only at a ``cfg_clk`` edge 2.40 ns (1.06 GHz) or 2.46 ns (1.2 GHz) or more after the fall. A transfer made at an edge where a port may still be seen open counts as made before the reset (Interface, Clocks and resets). A chip that must make no transfer at such an edge stops offering and taking transfers when it asserts ``core_rst_n`` (Design review, B2).

After ``core_rst_n`` is released the partitions clear their tables in 256 cycles, and ``in_ready`` stays low until they have finished. The register port takes no transfer until both domains are out of reset. In ``shift`` the pins act on the internal resets directly (Modes and test).

Port timing
-----------

The port budgets are the delays outside the block in the constraints that sign-off checked (``constraints/hagg_func.sdc``). Sign-off counts each budget from the mean arrival of the clock at the registers behind the ports, not from the clock pin, so the insertion delay from the pin to those registers cancels inside the block. The chip must count that insertion as its own. Its clock tree has to bring the edge to the port registers of ``hagg`` together with its own registers, and it does so by reaching the clock pin of ``hagg`` earlier by the insertion below. A tree balanced to the pin alone leaves the port registers late by the insertion, which the output budgets and the hold of the inputs cannot absorb.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in_valid``, ``in_key0``, ``in_value0``, ``in_key1``, ``in_value1``
     - ``core_clk``
     - 400 ps
     -
   * - ``in_ready``
     - ``core_clk``
     -
     - 400 ps
   * - ``out_ready``
     - ``core_clk``
     - 490 ps
     -
   * - ``out_valid``, ``out_entry0``, ``out_entry1``
     - ``core_clk``
     -
     - 490 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 2.0 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 2.0 ns
   * - ``scan_in[30:0]``, ``scan_out[30:0]``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``scan_in[31]``, ``scan_out[31]``
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns

The chains stay wired in ``func``, so their ends keep the budgets of the partition boundary and of the register port. The reset pins have no budget. Each is bounded to one ``core_clk`` period from the pin to its synchronizer and has no hold check. In ECO 3's tops the core reset synchronizer's stages reach ``in_ready`` and ``out_valid`` through the reset tree and the port gates, and those paths are bounded to one ``core_clk`` period plus the port's output budget. They carry the release only at an edge where the port registers hold 0, and the clear of the stages, which the timer does not follow, through the same cells. The ``cfg_clk`` synchronizers reach ``reg_ack`` within the register port's own budget. The delays from the pins to these ports are given in Resets. The minimum delays are 0 at every port, so hold is checked with the chip's data changing no earlier than the mean clock arrival at the port registers. Every port was timed with a ``BUFx4_ASAP7_75t_R`` driving it and a load of 10 fF, and every port that switches has a buffer at its pin.

.. list-table:: Clock insertion at the port registers, ``func``
   :header-rows: 1

   * - Level and clock
     - Port registers
     - Mean arrival at SS, TT and FF (ps)
     - Widest from the mean at SS (ps)
     - Run
   * - ``hagg``, ``core_clk``
     - 486
     - 374, 277, 223
     - 17.1 (limit 47.15)
     - top-17
   * - ``hagg``, ``cfg_clk``
     - 69
     - 226, 172, 140
     - 5.0 (limit 250)
     - top-17
   * - ``hagg_bucket``, ``core_clk``
     - 843
     - 196, 146, 118
     - 41.3 (limit 47.15)
     - bucket-09

The arrivals are sign-off's, from the clock pin of the level. The top's tree is balanced against the partitions' insertion, which their Liberty views carry.

.. list-table:: Slack, worst over both modes and the SS, TT and FF corners
   :header-rows: 1

   * - Timing
     - Setup, ``func``
     - Setup, ``shift``
     - Hold
     - Run
   * - ``hagg_bucket`` alone
     - +207.7 ps
     - +7.66 ns
     - +4.7 ps
     - bucket-09
   * - ``hagg``, partitions by their Liberty views (estimate)
     - +84.1 ps
     - +213 ps
     - +4.5 ps
     - top-17
   * - Both levels flat (``scripts/flat_timing.tcl``)
     - +25.3 ps
     - +324 ps
     - +2.6 ps
     - top-17

At the ports of ``hagg``, the worst output setup slack in ``func`` was +154.4 ps at SS (a ``scan_out`` bit) and the worst output hold slack +49.6 ps at FF (top-17). Paths through the SRAMs rest on their typical views with a derate of 10% at every corner, so their slack is an estimate.

Performance
-----------

A tuple that is not stalled is written into its table 5 cycles after the partition's input register takes it, against the limit of 6 (``scripts/insert_latency.py``, release 1.0). The rule for stalled tuples is given in Plan, Partition pipeline, Insert latency. The testbench accepted 1,747 tuples per 1,000 cycles with uniform keys and 1,699 with a sweep every 8,192 tuples, against 1,600 and 1,400 (sign-off bench, top-17). Both figures are measured with keys drawn uniformly from the 64-bit range, two tuples offered in every cycle and ``out_ready`` held high. No latency from the input pins to the output pins is specified or measured.

Registers
---------

The register map is given in Interface, Registers. ECO 1 added two read-only counters, ``IN_STALLS`` at 0x09 and ``OUT_STALLS`` at 0x0A, which count the ``core_clk`` cycles in which ``in_valid[0]`` is high and ``in_ready`` low, and in which ``out_valid[0]`` is high and ``out_ready`` low. Software written for release 1.0 reads 0 at those addresses there. The ports, their timing and the pin tables are the same in both releases.

Partition
---------

``hagg_bucket`` is placed only inside ``hagg``, and these notes serve a change of the top. Its 799 signal pins stand on the south edge on M5, in one stretch for each interface, and its supply pins are M6 straps across the core, which the top's M7 straps join. It routes M1 to M6. Every port is on ``core_clk``, with 400 ps outside in either direction in ``func`` and 2.0 ns in ``shift``, counted from the mean clock arrival as at the top. ``rst_n`` is a synchronous reset from the top's reset stage, and it must reach the feed and every partition on the same edge (Plan, Resets). Its chains, insertion and share of the drop are given in the tables above.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is an alternative to the 1.06 GHz block for the chip's faster bin. It has the same outline, pins, pin order, layers, grid, supply pins and bump positions as the 1.06 GHz block, and release 1.2's function (ECO 1's counters included) with one addition, ``CTRL.sweep_hold`` (Interface, Sweep hold). From release 2.1 both of its levels are laid out again at 833 ps with spare cells in their base layers (Plan, Spare cells): the partition is run bucket1200-e, which keeps the partition's outline and pins, and the top handed off is ECO 2's, made in metal alone on the spared top. Since release 2.1 that top is run eco2-07 on top1200-15, whose clock tree is built in SLVT (Plan, Clock insertion at the top), signed off but not yet released; release 2.1's is eco2-05 on top1200-13. ECO 2 added no cell, moved none, and changed only M1 to M4 and V1 to V3; the other masks, the pins and the outline are those of top1200-15, as sign-off's frozen check held (Plan, ECO 2). Everything in the sections above holds for the grade except the figures below and the partition's spare cells, which are tied off and unconnected at their outputs until a later change in metal takes them.

``make handoff`` writes the grade's views to ``build/handoff_1200``, with a manifest that names the grade, the period, the layout runs, the ECO that made the top, the database it started from and the masks it changed. Both grades' views carry the cell names ``hagg`` and ``hagg_bucket`` with different contents, so a chip takes the views of one grade, and the two must not be loaded into one library.

.. list-table:: Figures that differ at the grade
   :header-rows: 1

   * - Figure
     - 1.06 GHz (eco1-09)
     - 1.2 GHz (eco2-07)
   * - ``core_clk`` period in ``func``
     - 943 ps
     - 833 ps
   * - Port budgets, in ps
     - as in Port timing
     - the same in ps, so the inside of the block keeps 110 ps less
   * - Mean ``core_clk`` arrival at the top's port registers, SS, TT and FF
     - 375, 277, 223 ps
     - 352, 275, 233 ps
   * - Widest from the mean at SS
     - 20.9 ps (limit 47.15)
     - 7.2 ps (limit 41.65)
   * - Setup slack at SS, sign-off and flat
     - +30.4 ps, +30.4 ps
     - +32.1 ps, +35.2 ps
   * - Hold slack at FF, sign-off and flat
     - +4.4 ps, +4.4 ps
     - +6.4 ps, +6.4 ps
   * - Power, estimate
     - 339.2 mW (64.1 mW a partition)
     - 384.4 mW (72.6 mW a partition)
   * - Static drop, ``VDD`` and ``VSS``, top's share
     - 1.71%, 1.48%
     - 1.93%, 1.67%
   * - Static drop, worst rail, partition's share
     - 0.55%
     - 0.58%
   * - Drop at the worst partition pin, with the partition's own
     - 1.37%
     - 1.51% (``u_bucket0`` on ``VSS``)
   * - Spare cells, share of logic cells and farthest row from a cluster
     - none
     - partition 3.24% and 15.0 um, top 1.94% and 20.7 um

The grade's worst setup path at SS is ``in_valid[0]`` to the ``IN_STALLS`` counter, at +32.1 ps, so ``in_valid`` must arrive within its 400 ps budget. Its worst hold path at FF is a scan link inside the dispatch FIFOs, at +6.4 ps, and the worst from a port is ``scan_in[31]`` at +8.6 ps, then ``reg_wdata`` at +12.5 ps, with the minimum delay of 0 at each port (Port timing), so the chip's inputs must change no earlier than the mean clock arrival at the port registers. The drop counts the SRAMs at the macro power scaled by 1200/1060 (4.53 mW per ``fakeram_256x64``, 3.40 mW per ``fakeregfile_128x64``, 2.83 mW per ``fakeram7_256x32``) and is an estimate, as at 1.06 GHz.

What the figures rest on
------------------------

Sign-off passed every check at both levels, but some checks cover less than the whole block.

* SRAM views. The three SRAMs have typical views only. Timing through them, power and IR drop are therefore estimates, and each macro counts in power at the figure stated for it in the sign-off configuration.
* DRC. ASAP7 has no sign-off deck, and sign-off runs the flow's KLayout deck on a sample of windows of about 10 um, 168 of the top's 840 and 36 of the partition's 90 in a run. Its draws favour windows that hold cells, and windows over the partitions are seldom drawn at the top. Further draws with other seeds, each checked in full, covered 88 of the partition's 90 windows (46 draws) and the share of ECO 1's top given in ``runs/drc_coverage.rst``, which includes every window that holds a new cell. No draw found a judged marker. Markers of the rules that stock ASAP7 blocks also break were counted and not judged. A sample of the top once found an M4 spacing fault at the pin edge of a partition's valid macro that the partition's own sample had missed (runs, Partition outline at 53%), so a fault can lie in windows that no draw covered. The SRAMs have no layout and were checked as their LEF pins. The undrawn windows are first checked by the chip's DRC of the merged GDS.
* LVS. ASAP7 has no LVS deck either. Sign-off held each cell's layout to its library's and traced the GDS's metal and vias to every pin, supplies included, and found no open or short, but it extracted no device. The SRAMs are black boxes, and at the top each partition was traced to its pins only, its inside having been checked in its own run.
* Equivalence compared the netlists with the RTL at ``scan_en`` = 0 and ``scan_mode`` = 0 only, and the chains were checked by the scan shift check.
* The kit has no antenna rules, so no port was checked for antenna, the wires that the chip attaches included.
* Power activity comes from a simulation without cell delays, so glitch power is left out.
