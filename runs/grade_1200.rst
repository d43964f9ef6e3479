Speed grade 1.2 GHz
===================

The grade closes release 1.2's function at 833 ps (Plan, Speed grade 1.2 GHz). Its partition is
release 1.0's layout, bucket-09, judged again at the grade's period, and its top is a new layout
of the ECO 1 RTL on release 1.0's floorplan, outline and pins. Three partition runs and three top
runs led to the configurations that were signed off.

.. image:: hagg_1200.png
   :width: 700

The grade's top as it now stands (top1200-15, runs, Spare cells in the 1.2 GHz grade): the
partitions and the spill banks stand where release 1.0 has them, as in release 2.0's top1200-03
recorded below, and the strip holds the grade's own placement. The pins are release 1.0's, fixed
at the floorplan.

Partition
---------

bucket1200-a
   Release 1.0's partition, copied into ``build/hagg_bucket_1200`` with its views and plain SDC
   written again under ``constraints/hagg_bucket_1200_*.sdc``, passed every check of sign-off at
   833 ps but ``record``, because the grade had no row in ``runs/signoff.csv`` yet::

      ERROR record       0 of 1 items passed, 0 s
              error run: runs/signoff.csv has no row for hagg_bucket_1200: run once with --record, and commit it

bucket1200-b
   The same layout with ``--record`` gave SIGNOFF PASS. The worst path is the ``rst_n`` port to
   ``u_compare.accumulate_hit_read[1]``, and port skew passes with 0.32 ps to spare::

      port_skew/func/SS/core_clk pass 0.041327 ns (at most 0.04165), u_landing.read_slot[0]$_SDFFE_PP1P_/CLK at 0.2372, mean 0.1958

   The partition's GDS is release 1.0's (sha256 ``bdf7c358...``), so its DRC draws (97.8% of its
   windows) and its pictures stand for the grade too.

.. list-table:: Release 1.0's partition at both periods
   :header-rows: 1

   * - Figure
     - bucket-09 at 943 ps
     - bucket1200-b at 833 ps
   * - Setup slack, SS
     - +207.7 ps
     - +97.7 ps
   * - Hold slack, FF
     - +4.7 ps
     - +4.7 ps
   * - Port skew, ``core_clk`` at SS
     - 41.3 ps (limit 47.15)
     - 41.33 ps (limit 41.65)
   * - Power
     - 64.1 mW
     - 72.4 mW
   * - Static drop, worst rail
     - 0.55%
     - 0.62% (limit 1%)

Top
---

top1200-01
   Synthesis at 833 ps gave 23,419 cells (23,407 as sign-off counts them), and its estimate missed
   the clock by 3 ps on ``out_valid[0]``. The placed design missed only on three chain ends, which
   the repair after the tree closed (Plan, Worst paths of the first placement)::

      scan_out[28] (output)                 403.0  506.7 -103.7 (VIOLATED)

   The flow's slack went from -103.7 ps (place, ideal clocks) to +17.7 ps (clock), -1.3 ps
   (global route) and +30.3 ps after the repair on extracted wires. Global route had no
   overflow, though it was more crowded than release 1.0's::

      [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 140% near (450.3, 20.5) um. With 6859 tracks over 115% and 0 gcell edges short of free tracks (0.3 tracks a crowded gcell), most such dies close.

   Detailed routing left no marker after 7,843 at its first pass. Sign-off passed timing,
   drop, DRC and the frozen pins and outline, and failed one electrical item::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid[0]

   The port buffer that placement put on ``in_valid[0]`` was still there at the tree. Setup
   repair at global route rebuilt the stall flag's cone and joined the port straight to an
   ``OA21x2`` beside the buffer.

top1200-02
   The grade's eco stage (``flow/hagg_1200/eco.tcl``) now puts a ``BUFx4`` back between any input
   port and its logic after the repair on extracted wires, clocks and the test ports under case
   analysis left out. It found ``in_valid[0]`` alone::

      eco: buffer put back on input in_valid[0], which met 1 logic pins

   A first version that counted every load but a buffer also buffered three ``reg_wdata`` bits,
   which drive inverters, and ``scan_mode``. Sign-off counts an inverter as a buffer and leaves
   constant ports out, so those were left as they were. top1200-02 gave SIGNOFF PASS, but flat
   timing of both levels failed hold at four input paths::

      func   FF          172.1          0.0       -3.4         -6.0  top FF.spef, partitions FF.spef
      Startpoint: scan_in[24] (input port clocked by core_clk) ... -3.4 slack (VIOLATED)
      Startpoint: out_ready (input port clocked by core_clk) ... -2.4 slack (VIOLATED)

   Flat timing counts the port budgets from the mean arrival over both levels' registers. The
   partitions' registers are clocked earlier than the top's, so that mean lies 18 to 28 ps before
   the top's own (a partition flop at 223.1 ps at FF against the top's mean of 251.4 ps), and the
   same input path that has +14.5 ps of hold against the top's mean has -3.4 ps flat.

top1200-03
   The eco stage repairs hold with the minimum input delay of the ``core_clk`` inputs at -20 ps,
   and puts the project's 0 back after it. It added 8 hold buffers, two of them on the
   ``out_ready`` path to ``OUT_STALLS``, which became the worst setup path (+22.0 ps at sign-off,
   against +39.6 ps before). top1200-03 gave SIGNOFF PASS, recorded with ``--record``, and flat
   timing passed with +18.6 ps of setup and +4.8 ps of hold. The partition was recorded again
   beside it (bucket1200-c), with the same figures.

.. list-table:: Release 1.2's top and the grade's, at sign-off
   :header-rows: 1

   * - Figure
     - eco1-09 at 943 ps
     - top1200-01
     - top1200-03
   * - Setup slack, SS
     - +30.4 ps
     - +39.6 ps
     - +22.0 ps
   * - Hold slack, FF
     - +4.4 ps
     - +5.8 ps
     - +5.8 ps
   * - Setup slack, ``shift`` at SS
     - +186 ps
     - +158 ps
     - +158 ps
   * - Port skew, ``core_clk`` at SS
     - 20.9 ps (limit 47.15)
     - 22.6 ps, the largest of sign-off's port skew items (limit 41.65)
     - 17.5 ps (limit 41.65); 22.6 ps the largest item
   * - Mean ``core_clk`` arrival at SS
     - 375.2 ps
     - 418.4 ps
     - 418.4 ps
   * - Static drop, worst rail
     - 1.71%
     - 1.93%
     - 1.93%
   * - Power
     - 339.2 mW
     - 383.6 mW
     - 383.6 mW
   * - Cells from synthesis, placed cells
     - 23,293, 37,302
     - 23,407, 37,812
     - 23,407, 37,821
   * - Electrical
     - pass
     - ``port_buffers`` fails on ``in_valid[0]``
     - pass
   * - Flat setup and hold
     - +30.4 ps, +4.4 ps
     - not run
     - +18.6 ps, +4.8 ps (top1200-02: hold -3.4 ps)

The worst setup path of top1200-03 at SS is ``out_ready`` to ``u_csr.out_stalls[1]``, one of the
port flags that the plan named to watch::

   setup/func/SS pass 0.022035 ns (at least 0), out_ready to u_csr.out_stalls[1]$_DFFE_PP_/D The ``OUT_STALLS`` increment,
ECO 1's worst path, is a chain of 19 OR gates as synthesis built it, with +98.5 ps at placement
and +191.4 ps at global route, from ``u_csr.out_stalls[3]`` to ``u_csr.out_stalls[31]``::

   remap11361/Y (OR2x2_ASAP7_75t_SL) ... u_csr.out_stalls[31]$_DFFE_PP_/D    191.4   slack (MET)

The boundary groups' worst paths on the routed top are tabled in Plan, Speed grade 1.2 GHz. The
own checks passed on top1200-03: floorplan and scan targets at both levels, SLVT 4.0% of both
levels' instances, scan shift through all 32 chains, the four-state check, the count overflow
run, insert latency of the grade's RTL (5 cycles for every tuple not stalled), flat timing, and the
drop at every partition pin, 1.55% at worst with the partition's own 0.62% (``u_bucket0`` on
``VSS``).

A probe of the guard on grade patches: a patch of ``rtl/hagg_bucket.sv`` put into ``grade_1200/``
stopped ``make grade-src`` with ``grade: the patches above change the partition, whose layout is
release 1.0's``, and the sources were made once it was taken out.
