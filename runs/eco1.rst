ECO 1: stall counters on the routed top
=======================================

ECO 1 adds ``IN_STALLS`` and ``OUT_STALLS`` to the register map (Plan, ECO 1) on release 1.0's
routed top, top-17. The RTL and bench changes are patches under ``eco/``, the patched top is
synthesized whole, and ``flow/hagg_eco1/edit.tcl`` puts the counters' cones, the read patch,
their clock leaves and scan links into the routed database. Its own route and repair stages
(``flow/hagg_eco1/route.tcl`` and ``eco_stage.tcl``) route the changes with release 1.0's wires
held (Plan, ECO 1, Routing), and the top's final stage finishes it. Nine runs led to the layout
that was signed off, eco1-09, each from release 1.0's ``build/hagg/final.odb`` (sha256 in the
hand-off manifest).

.. image:: hagg_eco1_region.png
   :width: 700

The picture shows the strip from x = 190 to 440 um, with the 512 new cells picked out: ``IN_STALLS``
beside the other counters of ``hagg_csr`` at x = 245 um, the read patch beside the holding
register to its west, and ``OUT_STALLS`` at the output stage under the notch.

Runs
----

eco1-01
   The first whole run missed setup by 77.4 ps, all on the counters::

      u_csr.out_stalls[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1160.4 1237.8  -77.4 (VIOLATED)

   Two faults of the edit script caused it. The list of held cells was read as two single
   patterns, so ``OUT_STALLS`` went to the die's corner at (2.0, 0.5) um and its paths crossed
   the die through eight repeaters. Its flops also took leaves of the partitions' clock pins,
   which arrive 124 ps before the mean (270.8 against 394.9 ps), because those leaves had room.
   Repair added 478 cells, 875 in all.

eco1-02
   With the list fixed and only leaves of plain flops allowed, the leaves near the counters were
   full. ``IN_STALLS`` was held beside the other counters, and a new leaf served flops farther
   than 60 um from a leaf with room. Setup closed (+15.1 ps in the flow), but 643 cells were
   added against the bound of 550. The cone gates and the read patch had settled between the two
   counters (x = 280 to 360 um), so that the shared reset terms and the count bits both ran
   long, and repair put 139 repeaters and 70 slew buffers on them.

eco1-03
   Each counter's cone is now copied apart, reset terms included, and the read patch is drawn
   only to the holding register and the address flops. 530 cells were added. Sign-off's timing
   then passed setup (+35.3 ps) and hold (+1.8 ps), and failed three checks:

   - ``clocks``: ``slew/func/TT: 70.522 ps (at most 60), u_csr.out_stalls[30]$_DFFE_PP_/CLK``, on
     flops 58.8 um from their leaf;
   - ``frozen`` and ``parasitics``: the new leaf buffer and its net had one name, which the
     netlist reader refuses (``Cannot add cell `\eco1_clock_leaf_0' because a signal with the
     same name was already created``), and 38 nets of the read patch shared names with cells.

   New nets are now named ``eco1_net_*``, and each counter's 32 flops hang on two new leaves of
   16, copies of the nearest leaf of plain flops, driven from that leaf's parent and set amid
   their flops. The existing leaves keep their sinks, which also removes the hold that the
   added sinks had taken from their other flops (4.46 to 1.8 ps).

eco1-04
   Setup +10.6 ps and 511 cells added, but hold missed by 2.1 ps on a start scan link whose
   capturing leaf shares a parent with a new leaf::

      u_spill.mask_store[34][0]$_DFFE_PP_/QN -> u_spill.mask_store[32][0]$_DFFE_PP_/SI  -2.1 (VIOLATED)

eco1-05
   The last round's hold repair may now put buffers on start nets, while every start cell stays
   fixed. One hold buffer mended the link. Setup +10.6 ps and hold +4.9 ps in the flow, 512 cells
   added, no start cell moved or resized. Sign-off passed every check but the goal
   ``nets_rerouted``: 1,751 against 1,200 (Rerouted nets, below). Release 1.1 handed this layout
   off as not signed off.

eco1-06
   The edit is eco1-05's. The route now holds every routed start net as a special net, after the
   376 start nets with M2 wires or M1 and M2 vias over a new cell have given up their wires, and
   routes the 1,008 nets without wires in one round with no marker left. 936 nets were rerouted
   and 511 cells added before repair. Sign-off failed ``electrical`` on four pins of one reset term
   that the edit had extended to the new counters' reset copies::

      slew/func/SS: 4 pins over; worst eco1_out_26600/B 0.3375 ns (at most 0.32), _26187_/B 0.3364 ns (at most 0.32)

   The net's driver lies 150 um west of the far loads, and its route now climbs to M6. The flow
   read no slew on it at all, because the term comes from ``scan_mode``, which the functional
   constraints hold at 0, so repair never saw it.

eco1-07
   The repair on extracted wires frees ``scan_mode`` for its slew repair, which put one buffer on
   the reset term. Sign-off passed every check (SIGNOFF PASS) with 936 nets rerouted and 513 cells
   added, but the core clock tree arrived 20 ps later at SS than in eco1-05 (mean 0.3946 against
   0.3748 ns), with unchanged wires: held as special nets, the tree's wires had lost their rule of
   double spacing, and new wires ran beside them at the layer's own spacing. The root buffer's net
   rose from 31.0 to 42.7 fF. Port skew grew from 19.7 to 42.9 ps and hold fell to +1.05 ps.

eco1-08
   Held clock shapes were grown by the difference between the tree's spacing and the layer's, for
   the route only. The router then counted the grown shapes against their start neighbours, which
   the tree's rule had not kept apart at line ends and corners: 9,730 markers after the first
   round, and 2,837 nets given up in the next. The run was stopped there.

eco1-09
   The tree's nets, which carry the spacing rule, stay ordinary nets during the route, and the
   router keeps its spacing from them. It moved two of them. 940 nets rerouted and 513 cells
   added; in the flow setup +12.6 ps and hold +4.9 ps. This is the layout that was signed off.

.. list-table:: ECO runs
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Cells added
     - Fault
   * - eco1-01
     - -77.4
     - 4.9
     - 875
     - ``OUT_STALLS`` at the die corner, flops on partition leaves
   * - eco1-02
     - +15.1
     - 2.1
     - 643
     - cells over the bound, long count bits and reset terms
   * - eco1-03
     - +4.0 (+35.3 at sign-off)
     - 2.1 (+1.8 at sign-off)
     - 530
     - clock slew, cell and net of one name
   * - eco1-04
     - +10.6
     - -2.1
     - 511
     - hold on a start scan link
   * - eco1-05
     - +10.6
     - +4.9
     - 512
     - 1,751 nets rerouted against 1,200
   * - eco1-06
     - +13.6
     - +3.2
     - 512
     - slew on a reset term that ``scan_mode`` hid from repair
   * - eco1-07
     - +13.6 (+32.2 at sign-off)
     - +3.2 (+1.05 at sign-off)
     - 513
     - clock tree 20 ps slower, its spacing rule lost while held
   * - eco1-08
     - not reached
     - not reached
     - 511
     - 9,730 markers at grown clock shapes, stopped
   * - eco1-09
     - +12.6
     - +4.9
     - 513
     - none

Figures are the flow's own report on extracted wires, but where sign-off is named.

Sign-off of eco1-09
-------------------

``signoff run signoff/hagg_eco1.toml --record`` gave SIGNOFF PASS with 31 checks passed, the
frozen set and all goals among them (``runs/signoff/hagg_eco1.txt``)::

   PASS  frozen       4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS hagg_eco1: 31 passed; not applicable: antenna, rebuilt, record

eco1-05 had given SIGNOFF OPEN, with ``nets_rerouted`` at 1,751 the only failure.

.. list-table:: Release 1.0's top and ECO 1's, at sign-off
   :header-rows: 1

   * - Figure
     - top-17
     - eco1-05
     - eco1-09
   * - Setup slack, SS
     - +84.1 ps
     - +51.6 ps
     - +30.4 ps
   * - Hold slack, FF
     - +4.5 ps
     - +4.5 ps
     - +4.4 ps
   * - Flat setup and hold
     - +97.7 ps, +4.4 ps
     - +51.6 ps, +4.5 ps
     - +30.4 ps, +4.4 ps
   * - Port skew, core_clk, func at SS
     - 17.1 ps
     - 19.7 ps
     - 20.9 ps (limit 47.15)
   * - Mean core_clk arrival at SS
     - 374.3 ps
     - 374.8 ps
     - 375.2 ps
   * - Static drop, worst rail
     - 1.71%
     - 1.71%
     - 1.71%
   * - Power
     - 339.1 mW
     - 339.2 mW
     - 339.2 mW
   * - Cells from synthesis
     - 22,878
     - 23,293
     - 23,293
   * - Cells added, moved, resized, removed
     - not applicable
     - 512, 0, 0, 0
     - 513, 0, 0, 0 (bounds 550, 0, 0)
   * - Nets rerouted
     - not applicable
     - 1,751
     - 940 (bound 1,200)

The worst setup path is the ``OUT_STALLS`` increment, a ripple of 20 gates from
``out_stalls[0]`` to ``out_stalls[31]`` as synthesis built it. It fell from +51.6 to +30.4 ps
with the new nets routed round the held start wires; the path's wires were not compared further. The partition is release 1.0's. The own checks passed on eco1-09:
floorplan and scan targets (chains 22 and 26 at 631 flops), SLVT 2.5%, scan shift through all
32 chains, the four-state check, insert latency of the patched RTL (5 cycles), flat timing, and
the drop at every partition pin, which is that of release 1.0 (runs, Top IR drop through the
bump array).

Rerouted nets
-------------

In eco1-05, 1,751 nets were rerouted: 512 new and 1,239 start nets. 56 start nets had gained or
lost a pin in the edit, 47 of them with wires. The detailed router moved the other 1,180 or so to
make way for the new nets' pins, nearly all of them between x = 200 and 480 um, around the new
cells. The bound of 1,200, set before the first run, allowed as many neighbours as new and
touched nets, and the router moves about twice that. Three routes of eco1-05's edit missed it,
and the fourth, which holds the start wires, met it:

.. list-table:: Routes of eco1-05's edit
   :header-rows: 1

   * - Route
     - Start nets changed
     - Nets rerouted
     - Markers left
   * - The top's own route stage (eco1-05)
     - 1,239
     - 1,751
     - 0
   * - Every untouched start net under dont_touch
     - 1,238
     - 1,749
     - 0
   * - Cut to one iteration
     - 1,195
     - 1,706
     - 29
   * - Start wires held as special nets, clock nets as ordinary ones (eco1-09)
     - 427
     - 940
     - 0

The router treats loaded wires as movable even under dont_touch, but keeps special wires. In
eco1-09 the start nets that changed are the 47 that gained or lost a pin, the 378 that gave up
their wires on M2 over a new cell (376 in the route, 2 in the repair), and two clock nets that the
router moved. Held nets get their own wires back, so every other start net is as release 1.0
routed it. The first try held every routed net without giving any up: 86 pins of new cells then
had no access point, shut in by start wires on M2, and the router stopped.
