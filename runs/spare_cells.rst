Spare cells in the 1.2 GHz grade
================================

Both levels of the grade were laid out again at 833 ps with spare cells (Plan, Spare cells): the
partition from release 1.0's netlist with 18 clusters, the top from release 1.2's RTL with 40. The
runs below are in ``runs.csv``.

Partition
---------

bucket1200-d
   16 clusters. The flow's sampler skipped every eighth row object rather than every eighth row
   height, and the rows of the middle pin channel never came up, so no cluster stood there. The
   spare report measured it on the routed DEF and failed::

      distance: farthest row point (60.048, 34.000) um lies 31.60 um from cluster 10 (at most 15.00 um)
      spare_report: FAIL, distance 31.60 um over 15.00 um at (60.048, 34.000)

   The sampler now takes every eighth row height. With 16 clusters the farthest row point then
   lay 14.31 um from a centre at placement, so the partition got 18.

bucket1200-e
   18 clusters, 324 spares, and the tree built with a skew bound of 15 ps. The spare report gives
   a share of 3.24% of 10,010 logic cells and a farthest row point 15.00 um from a centre, at the
   top of the middle pin channel, against the plan's 20 um. Sign-off gave SIGNOFF PASS, recorded
   with ``--record``::

      port_skew/func/SS/core_clk pass 0.015393 ns (at most 0.04165), u_partial_queue.count[1]$_SDFF_PP0_/CLK at 0.2421, mean 0.2267
      drop/VSS 0.582 % (at most 1), 4.07 mV at clkbuf_5_3_0_core_clk (85.077, 34.02)
      SIGNOFF PASS hagg_bucket_1200: 28 passed

   .. list-table::
      :header-rows: 1

      * - Figure
        - bucket1200-c (release 2.0)
        - bucket1200-e
      * - Setup, hold at sign-off
        - +97.7 ps, +4.7 ps
        - +76.6 ps, +6.9 ps
      * - Port skew at SS
        - 41.33 ps
        - 15.39 ps (limit 41.65)
      * - Mean ``core_clk`` arrival at SS
        - 195.8 ps
        - 226.7 ps
      * - Static drop
        - 0.62%
        - 0.58%
      * - Power
        - 72.4 mW
        - 72.6 mW
      * - Cell area
        - 1,476 um²
        - 1,544 um²

   The tighter tree costs 31 ps of insertion inside the partition, which the top's tree takes up.
   The outline and pins are release 1.0's, and equivalence, LVS and the partition's DRC draw passed
   with the spares in place.

   The layout of bucket1200-e (``hagg_bucket_1200.png``, drawn by ``flow/lib/picture.tcl``) and
   the same layout with its 360 spare and tie cells in green (``hagg_bucket_1200_spares.png``,
   drawn by ``flow/lib/spare_picture.tcl``, M7 and above hidden) are beside this file; the
   sign-off excerpt of the recorded run is ``signoff/hagg_bucket_1200.txt``.

   .. image:: hagg_bucket_1200_spares.png

Top
---

Every top run from top1200-04 to -10 has the same synthesis, floorplan and placement (40 clusters, farthest row
sample 19.6 um from a centre at placement). None closed its detailed route in the time given.
All of them stall at one place, the west edge of the first spill bank (x = 440 to 460 um), mostly
on M6 over the bank, where every wire from the strip to the spill banks' pins and the output
stage passes between the bank and the rows under it.

top1200-04
   Skew bound 40 ps (Plan, Clock insertion at the top). After the tree the latest register was at
   401.9 ps and the partitions' pins at 132.2 ps, as planned. Global route read 136% of what
   detailed routing can fill at (444.6, 21.7) um, and 2,685 tracks over 115%, fewer than
   top1200-01's 6,859. Detailed routing ended its first start at 120 markers and then restarted
   70 times between 19 and 70, all at x = 440 to 460 um. It was stopped after 15 minutes.

top1200-05
   The same with global-route adjustments of 0.3 on M2 to M6 over x = 436 to 462 um. Global route
   still read 139% at (443.5, 12.5) um, with more tracks over 115% after repair (6,416), and the
   first start stood at 331 markers after 12 passes. Stopped.

top1200-06
   top1200-04's global route with the two clusters nearest the hot spot removed (c06 at x = 463
   um under the second bank, c33 at x = 430 um). The first start stood at 149 markers after 14
   passes, in the same windows, so the spares there are not the cause.

top1200-07
   Skew bound 30 ps, release 2.0's setting: 692 tree buffers and a latest register at 440.3 ps.
   The first start of detailed routing ended at 105 markers, the restarts at 17 to 54, and the
   three mend rounds of the route stage brought 20 markers to 9 and 6 before the step's time-out
   of one hour ended the run.

top1200-08
   Skew bound 40 ps with the SRAM clock buffers fed two levels above their register's leaf, to
   see whether hold buffering at the banks' inputs was the cause. Hold repair after the tree
   still added 5,167 buffers (5,726 in top1200-04), and global route after repair read 21,115
   tracks over 115%. Stopped at global route.

top1200-09
   Skew bound 40 ps with global placement held to 30% density over x = 425 to 462 um. Global route
   after repair read 23,753 tracks over 115%. Stopped at global route.

Against release 2.0's top (top1200-03), which routed on the same floorplan, these placements put
more cells near the first bank. Counted at global route over x = 430 to 444.5 um, the corridor
under the first bank and the pin channel east of it:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Hold buffers
     - ``u_merge`` cells
     - ``u_output`` cells
   * - top1200-03
     - 2,415
     - 285
     - 124
     - 129
   * - top1200-07 (30 ps)
     - 2,840
     - 679
     - 283
     - 262
   * - top1200-04 (40 ps)
     - 3,006
     - 855
     - 283
     - 260

Global placement is timing driven, and it now sees the re-laid partition's views, whose
``core_clk`` insertion is 31 ps longer. It pulls part of ``u_merge`` and ``u_output`` toward the
banks, and their scan links take hold buffers there.

top1200-10
   top1200-04's settings with six mend rounds instead of three, and a step time-out of 2.5 hours,
   since each mend round took 11 to 16 minutes. It repeated top1200-04 to the end of the first
   route (18 markers after 30 minutes), and the mend rounds then gave 13 and 22 markers::

      route: 18 router markers
      route: round 1, 31 nets routed again
      route: 13 router markers
      route: round 2, 18 nets routed again
      route: 22 router markers

   It was stopped in its third round, since the rounds were not converging.

Placement study
---------------

Global placement alone takes some 20 seconds here, so its cause was looked for there: the
grade's floorplan placed with the flow's options, and the cells of ``u_merge`` and ``u_output``
counted east of x = 440 um, the west edge of the first spill bank (scripts in a scratch folder,
not kept). The netlists differ because synthesis times the top against the partition's view: the
spared partition's ``core_clk`` clock-to-output is 31 ps later, and synthesis made a netlist of
21,825 cells against release 2.0's 21,868.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Partition view in placement
     - Placement
     - ``u_merge`` east of 440 um
     - ``u_output`` east of 440 um
   * - spared top's
     - spared partition's
     - timing driven (the flow's)
     - 301
     - 269
   * - spared top's
     - release 2.0's partition's
     - timing driven
     - 272
     - 296
   * - release 2.0's top's
     - release 2.0's partition's
     - timing driven
     - 15
     - 2
   * - spared top's
     - spared partition's
     - timing driven, registers not spread
     - 301
     - 269
   * - spared top's
     - spared partition's
     - timing driven, ports timed against the tree to come
     - 379
     - 117
   * - spared top's
     - spared partition's
     - by wire length
     - 79
     - 117

The view in placement is not the cause (first two rows), nor the placer's spreading of registers
over late paths (fourth row). It is the netlist under timing-driven placement: its weights pull
``u_merge``'s receive registers (276 of the cells east of the bank) and ``u_output``'s skid and
output registers toward the spill banks and under the first one. Placed by wire length, the
spared netlist keeps them west of the bank, as release 2.0's did.

top1200-11
   Release 2.0's top netlist on the spared flow (timing-driven placement, 40 clusters, skew bound
   40 ps), to see whether the placement of release 2.0 routes with spares. Global route read
   3,717 tracks over 115% (release 2.0's top1200-03: 6,859), and detailed routing ended with no
   marker after 4.6 minutes. After the timing repair of the routed layout: setup +6.5 ps, hold
   +7.3 ps. Not kept: its netlist is synthesized against a view of a partition that the grade no
   longer hands off.

top1200-12
   The flow's own netlist placed by wire length (``place_timing_driven 0`` in the grade's top
   setup), with 40 clusters and a skew bound of 40 ps. Hold repair after the tree added 4,797
   buffers (5,726 in top1200-04). Global route read 2,681 tracks over 115%, and detailed routing
   ended with no marker after 5.5 minutes. After the timing repair of the routed layout: setup
   +20.6 ps, hold +7.1 ps, 37,344 cells, 7.5% SLVT. The make run of the flow gave the same final
   DEF (sha256 c28390c7e9d8…).

top1200-13
   The sign-off run of ECO 2's top on top1200-12 (eco2-03, the same grid and cells) failed the
   drop check, and was stopped there::

      fail drop/VSS: 2.0856 % (at most 2), 14.6 mV at sram_clock_113164 (484.434, 47.52)

   The worst points were the ends of the rails beside the spill banks' clock pins, in the 8 um
   channels between banks, where the two BUFx12 that drive a bank's two clock pins share a VSS
   rail some 3.7 um from the nearest M5 strap (next worst: 529.6 um, beside the last bank).
   The grade's top grid now has its M5 straps at 2.16 um instead of 4.32 (``flow/hagg_1200/grid.tcl``),
   so that no row point lies more than 1.1 um from a strap. Global route read setup -10.8 ps,
   detailed routing ended with no marker, and after repair the flow read setup +8.6 ps and hold
   +4.4 ps. Sign-off's power and drop checks alone (``--only power,ir``) then read::

      drop/VDD 1.9316 % (at most 2), 13.5 mV at u_bucket1 (160.92, 95.004)
      drop/VSS 1.6721 % (at most 2), 11.7 mV at u_bucket1 (160.92, 94.62)

   The worst point is again the middle of a partition, as on release 2.0's top (1.93%), so the
   drop keeps the 0.07 points of margin that release 2.0 had; the plan's fallback, closer M7
   straps over the partitions, was not run. This was the grade's top in release 2.1.

   Its sign-off, recorded with ``--record`` (``make signoff-grade SIGNOFF_FLAGS=--record``),
   gave::

      port_skew/func/SS/core_clk 0.023682 ns (at most 0.04165), u_output.out_valid[1]$_DFFE_PP_/CLK at 0.4204, mean 0.3967
      setup/func/SS 0.020607 ns, out_ready to u_output.g_lane[1].u_skid_gate.u_icg/ENA
      hold/func/FF 0.000997 ns, reg_wdata[21] to u_reg_port.request_wdata[21]$_DFF_P_/D
      SIGNOFF PASS hagg_1200: 31 passed; not applicable: antenna, rebuilt, record

   and every own check of ``make signoff-grade`` passed: floorplan and scan targets (16 chains,
   9,162 flops), SLVT 5.4%, spares (720 in 40 clusters, 1.91% of 37,684 logic cells, farthest
   row point 20.73 um from a cluster), scan shift through 32 chains, the four-state check, flat
   timing with the partition (setup +31.2 ps at SS, hold +1.0 ps at FF), the drop at every
   partition pin (worst 1.51% with the partition's own), insert latency (5 cycles) and the count
   overflow run. The mean ``core_clk`` arrival of 396.7 ps misses the plan's 390 ps by 6.7 ps.
   Hold at FF has 1.0 ps, on the input ``reg_wdata[21]``.

treeprobe-1
   ``make tree-probe`` on top1200-13's placement: the clock stage (``flow/lib/clock.tcl``, unchanged)
   run again in ``build/probes/tree``, once with the spared partition's views (bucket1200-e) and
   once with release 1.0's (bucket-09), and the mean ``core_clk`` arrival of the top's registers
   read with the slow corner alone (``flow/lib/tree_probe.tcl``). The first repeats top1200-13's
   clock stage byte for byte (same DEF)::

      spared partition views:
      mean core_clk arrival at SS of the top's 9090 registers after the clock stage: 393.5 ps
      u_bucket0/core_clk at SS: 149.8 ps early, 169.3 ps late
      release_1_0 partition views:
      mean core_clk arrival at SS of the top's 9090 registers after the clock stage: 367.4 ps
      u_bucket0/core_clk at SS: 135.8 ps early, 155.2 ps late

   The spared partition is 31 ps longer inside (226.7 against 195.8 ps at SS), and 26.1 ps of it
   reach the top's registers, since the top's tree is balanced against the partitions' views.
   With release 1.0's views the placement builds release 1.0's tree (365.4 ps after top-17's
   clock stage, read the same way). Read in one session with both corners loaded, the same
   stages give 10 ps later means (403.9 and 376.6 ps), so the probe reads the stage again with
   SS alone, as sign-off does. The 6.7 ps by which top1200-13 misses 390 ps are thus the price of
   the partition's port skew margin (Plan, Clock insertion at the top).

clockprobe-1
   A second attempt at the insertion, on top1200-13's placement in a scratch folder (script not
   kept): the partitions' clock pins taken off before the tree as the SRAMs' are, the registers'
   tree built alone, then each partition pin fed by a BUFx16f from the clock port's net or the root
   buffer's, at the driver, halfway or at the pin, whichever measured earliest, and the registers'
   tree delayed by BUFx16f pads at its root until its mean stood 10 ps behind the partitions'
   insides. The registers alone came out at a mean of 264.4 ps, so the builder's balancing against
   the partitions is what set the mean. Fed by hand the pins came at 75.8 to 126.6 ps, by their
   distance from the clock port at (209, 0) um, so the partitions' insides spread over 64 ps
   (306.8 to 370.6 ps), and one pad brought the registers to 333.5 ps (read with SS alone). Not
   taken: the partitions would no longer see one clock, and a trunk built by hand would need its
   own balancing. It showed where the time goes: the trunk that the tree builder makes in LVT
   reached the pins at 141 to 150 ps at SS, against 76 to 127 ps for a single BUFx16f stage.

top1200-14
   The tree's root, tree and SRAM clock buffers in SLVT (``flow/hagg_1200/clock.tcl``), on the
   same placement. The clock stage gave the partitions' pins at 93 to 106 ps and the registers at a
   mean of 336.2 ps at SS, with 652 tree buffers (663 in LVT) and 5,263 hold buffers (5,230).
   Global route read setup +7.9 ps after repair, detailed routing ended with no marker after 3
   minutes, and the flow's final stage read setup +3.2 ps and hold +7.1 ps. Sign-off's timing,
   power and drop checks alone (``--only timing,power,ir``) passed slack (setup +31.9 ps at SS,
   hold +6.4 ps at FF) but failed one slew::

      fail slew/func/SS: 1 pins over; worst _27379_/A 0.3606 ns (at most 0.32)

   The eco stage's repair had split that net with a BUFx2 at (437, 39) um, beside the first spill
   bank, and the router led its 73 um branch to (510, 36) um round the bank, where every signal
   layer is closed: 37 fF of wire, and 392 ps of slew at SS in the flow's own final report.

treeprobe-2
   ``make tree-probe`` with the SLVT tree: 336.2 ps with the spared partition's views and 337.4
   ps with release 1.0's, so with the faster trunk the partitions' longer insertion no longer sets
   the registers' mean.

top1200-15
   top1200-14 with a round of repair on the routed wires after the eco stage
   (``flow/hagg_1200/mend.tcl``), which repaired the one miss and routed it with no marker::

      mend: 1 slew and load misses on the routed wires
      mend: 0 router markers
      mend: 0 slew and load misses after the round

   Its sign-off, recorded with ``--record`` (``make signoff-grade SIGNOFF_FLAGS=--record``), gave::

      port_skew/func/SS/core_clk pass 0.0072464 ns (at most 0.04165), u_merge.g_receive[1].u_receive.g_slot[0].stored[41]$_DFF_P_/CLK at 0.3594, mean 0.3522
      setup/func/SS 0.031403 ns; hold/func/FF 0.006364 ns
      drop/VDD 1.9316 % (at most 2), 13.5 mV at u_bucket1 (160.92, 95.004)
      SIGNOFF PASS hagg_1200: 31 passed; not applicable: antenna, rebuilt, record

   and every own check passed: floorplan and scan targets, SLVT 6.4% of both levels' logic,
   spares (720 in 40 clusters, 1.94% of 37,084 logic cells, farthest row point 20.73 um from a
   cluster), scan shift through 32 chains, the four-state check, flat timing with the partition
   (setup +35.3 ps at SS, hold +6.4 ps at FF), the drop at every partition pin (worst 1.51% with
   the partition's own), insert latency (5 cycles) and the count overflow run. The mean
   ``core_clk`` arrival at SS is 352.2 ps, 37.8 ps inside the plan's 390 ps and 44.5 ps earlier
   than top1200-13; port skew fell from 23.7 to 7.2 ps, and hold at FF rose from +1.0 to +6.4 ps.
   This is the grade's top. Its layout is ``hagg_1200.png`` (``flow/lib/picture.tcl``) and, with
   its 800 spare and tie cells in green, ``hagg_1200_spares.png`` (``flow/lib/spare_picture.tcl``);
   the sign-off excerpt is ``signoff/hagg_1200.txt``.

The floorplan check now counts the spares apart (``scripts/check_floorplan.py``); its fault cases
(``tests/cases/bad_floorplan/run_cases.py``) were run on the spared partition's placed DEF, and
every one failed its own row, the new one included::

   pass  spares_over_budget: spare utilization fails (0.059 from 1004 spare and tie cells (147 um2), at most 0.02)
   9 passed, 0 failed

Counted at global route over x = 430 to 444.5 um as above, but only core cells (the first table
counted every instance there, so its cell column is not comparable):

.. list-table::
   :header-rows: 1

   * - Run
     - Core cells
     - Hold buffers
     - ``u_merge`` cells
     - ``u_output`` cells
   * - top1200-03 (release 2.0)
     - 1,298
     - 268
     - 124
     - 129
   * - top1200-11
     - 1,340
     - 202
     - 141
     - 150
   * - top1200-12
     - 1,286
     - 230
     - 160
     - 137

Where the top stands
--------------------

Seven layouts of the spared top with timing-driven placement (top1200-04 to -10) left between 6
and 22 markers at the west edge of the first spill bank. The placement study found the cause in
the placement of ``u_merge`` and ``u_output``, and both layouts that keep them west of the bank
routed clean at the first attempt. Release 2.1's top is top1200-13, placed by wire length with the
closer M5 straps of its grid. The grade's top since is top1200-15, the same placement with the
clock tree in SLVT and a round of repair on its routed wires; its sign-off is in ``signoff.csv``
and ``signoff/hagg_1200.txt``.

ECO 2's mapping (``scripts/eco2_map.py``) was run on the globally routed netlist of top1200-04,
whose spares are placed as in every top run above. It found ``write_hit_ctrl``, the core reset
and a two-net ``CTRL`` decode by function, and took 13 spares from three clusters, 0.6 to 19.9 um
from where each gate is needed, with 12 new nets and 18 existing ones to route. Its wiring levels
could not be read there, since that database has no detailed routes. The metal-only edit itself
was not run.
