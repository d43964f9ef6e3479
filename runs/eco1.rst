ECO 1: stall counters on the routed top
=======================================

ECO 1 adds ``IN_STALLS`` and ``OUT_STALLS`` to the register map (Plan, ECO 1) on release 1.0's
routed top, top-17. The RTL and bench changes are patches under ``eco/``, the patched top is
synthesized whole, and ``flow/hagg_eco1/edit.tcl`` puts the counters' cones, the read patch,
their clock leaves and scan links into the routed database. The top's own route, eco and final
stages then finish it. Five runs led to the layout that was signed off, each from release 1.0's
``build/hagg/final.odb`` (sha256 in the hand-off manifest).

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
   added, no start cell moved or resized. This is the layout that was signed off.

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
     - none

Figures are the flow's own report on extracted wires, but where sign-off is named.

Sign-off of eco1-05
-------------------

``signoff run signoff/hagg_eco1.toml --record`` gave SIGNOFF OPEN: 30 checks passed, and the goal
``nets_rerouted`` failed and is listed in ``signoff/pending``. The lines of the run::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 1751 (at most 1200)

.. list-table:: Release 1.0's top and ECO 1's
   :header-rows: 1

   * - Figure
     - top-17
     - eco1-05
   * - Setup slack, SS
     - +84.1 ps
     - +51.6 ps
   * - Hold slack, FF
     - +4.5 ps
     - +4.5 ps
   * - Flat setup and hold
     - +97.7 ps, +4.4 ps
     - +51.6 ps, +4.5 ps
   * - Port skew
     - within 47.15 ps
     - 27.7 ps (limit 47.15)
   * - Static drop, worst rail
     - 1.71%
     - 1.71%
   * - Power
     - 339.1 mW
     - 339.2 mW
   * - Cells from synthesis
     - 22,878
     - 23,293
   * - Cells added, moved, resized, removed
     - not applicable
     - 512, 0, 0, 0 (bounds 550, 0, 0)
   * - Nets rerouted
     - not applicable
     - 1,751 (bound 1,200)

The worst setup path is now the ``OUT_STALLS`` increment, a ripple of 20 gates from
``out_stalls[0]`` to ``out_stalls[31]`` as synthesis built it. The partition is release 1.0's.
The own checks passed on the ECO top: floorplan and scan targets (chains 22 and 26 at 631
flops), SLVT 2.5%, scan shift through all 32 chains, the four-state check, insert latency of the
patched RTL (5 cycles), flat timing, and the drop at every partition pin, which is that of
release 1.0 (runs, Top IR drop through the bump array).

Rerouted nets
-------------

Of the 1,751 rerouted nets, 512 are new and 1,239 are start nets. Only 56 start nets lost their
wires in the edit because they gained or lost a pin. The detailed router moved the other
1,180 or so to make way for the new nets' pins, nearly all of them between x = 200 and 480 um,
around the new cells. The bound of 1,200, set before the first run, allowed as many neighbours
as new and touched nets, and the router moves about twice that. Two further routes of the same
edit were tried in a scratch session:

.. list-table:: Routes of eco1-05's edit
   :header-rows: 1

   * - Route
     - Start nets changed
     - Nets rerouted
     - Markers left
   * - The top's own route stage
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

The router treats loaded wires as movable in every case, so the miss stays listed. Holding the
start wires as special nets while the new nets route, and splicing the new nets' wires back,
was not tried.
