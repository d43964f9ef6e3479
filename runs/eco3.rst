ECO 3 on both grades' hand-off tops
===================================

ECO 3 (Plan, ECO 3) closes the ports with the asserted resets, drops the register request in a
core reset and arms the core side only after it has seen its request low. The eco3 runs make it
on ECO 1's top of release 1.2 (eco1-09) with new cells, and the eco3g runs on ECO 2's top of the
1.2 GHz grade (eco2-07, on top1200-15) with its spares. Each run maps the change with
``scripts/eco3_map.py``. The rows are in ``runs.csv``, and the sign-off figures of the last run of
each grade in ``signoff.csv``.

Before the layouts, the RTL patch passed the existing bench of both grades, and the restored
checks and new tests of the bench patch failed on the unmended RTL of both grades and passed on
the mended one (Plan, ECO 3). The release assertions fire on a copy whose port flops reset to 1::

   Time: 14617  Scope: hagg_tb.dut.u_input.u_ingress.ready_closed_at_release
   Time: 14617  Scope: hagg_tb.dut.u_output.valid_closed_at_release

1.06 GHz
--------

eco3-01
   14 new cells, placed and routed with no marker, worst setup +12.7 ps in the flow. Sign-off's
   netlist reader stopped on the new flop::

      ERROR: Cannot add cell `\eco3_armed' because a signal with the same name was already created

   The new nets took the names of the new cells. They are now named ``eco3_net_*``.

eco3-02
   The gates took the copy of the reset driven nearest to them, not the root. Each new cell was
   set at the mean of every pin on its nets, so the ``out_valid[0]`` gate was drawn towards the
   loads of its reset copy, away from the port buffer, and the port's path lost 152 ps::

      out_valid[0] (output)                 772.3  766.3    6.1 (MET)

   A start net now counts by its driver alone.

eco3-03
   The gates lie beside the port buffers, ``out_valid[0]`` at +78.0 ps and the worst setup
   +12.6 ps in the flow, as on eco1-09. Early sign-off passed frozen, equivalence, RTL, slack and
   crossings, but the exceptions check found that the bounds from the reset pins to the ports
   matched no path, since the timer does not follow a clear to its flop's output::

      fail paths: 3 of 17 exceptions match no path in any mode

eco3-04
   The same patch, with the constraints that bound the paths from the core reset synchronizer's
   stages to ``in_ready`` and ``out_valid`` (Plan, ECO 3, Constraints). The stages reach the ports
   in 608 to 645 ps at SS against 943 ps, and with the clear followed (``make reset-delays``) the
   pin reaches ``in_ready`` in 886.9 ps, ``out_valid`` in 856.5 ps and ``reg_ack`` in 404.3 ps.
   Sign-off passed, but the project's scan shift check found chain 29 broken::

      29  core_clk    600      no  FAIL, 172 of 727 bits wrong, matches no length

   The synchronized request's register drives its scan link through a hold buffer, which the
   mapping counted as a functional load and moved to the new AND with ``armed``, so about a
   quarter of the bits through it came out wrong. Buffers that reach only scan inputs now stay
   on the register's output. The 1.2 GHz patch does not change.

eco3-05
   The same edit with the scan link left alone: 48 connections against 49. Delays from the pins
   as on eco3-04 (``reg_ack`` 403.5 ps from ``cfg_rst_n``). This is the layout that ``make``
   builds.

1.2 GHz
-------

eco3g-01
   The edit stopped when it connected the loads of ``request_intact`` to a spare's tie net::

      [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_c13_low_1

   The patch now clears the tie net's dont_touch around its connections and sets it again.

eco3g-02
   The route held to M2 to M4, as ECO 2's. The nets ahead of the ``in_ready`` and ``out_valid``
   buffers run on M6 and M7, so the gates went in at nets on M1 to M4 that also reach the logic
   behind the ports, and the equivalence check refused it::

      fail registers: 307 of 9165 registers' next states differ from the synthesised netlist:
        u_input.u_ingress.port_key[0], ...

   With the constraints of that time the clocked release from the synchronizer to the ports
   also missed by 402.1 ps. The gates now go in ahead of the port buffers alone, and the ECO
   routes on M2 to M7.

eco3g-03
   The router found no access point for the output of the AND2 of cluster 33, by the south
   edge, among the held wires::

      [ERROR DRT-0073] No access point for spare_c33_and2_0/Y (AND2x2_ASAP7_75t_L).

   The mapping leaves that spare out (``ECO3G_EXCLUDED``).

eco3g-04
   Routed with no marker, but the ``in_ready`` gate and the ``armed`` flop's reset term took the
   root of the core reset tree, whose net feeds the trunk to the partitions, and the reset's
   slack at ``u_bucket3/rst_n`` fell from +3.2 to +1.5 ps in the flow. The roots are now left out.

eco3g-05
   Each gate took the copy driven nearest to it. The nearest for all of them was one trunk net
   (an INVx8 then driving 115 fF), and the reset reached ``u_bucket3/rst_n`` 6.1 ps late in the
   flow. Each gate now takes the copy of either polarity driven nearest to it, with an inverter
   spare where that copy is inverted.

eco3g-06
   Leaf copies, worst setup +3.2 ps in the flow as on eco2-07. With the constraints of eco3-04,
   the ``out_valid`` paths from the synchronizer's stages missed by 16.0 and 27.6 ps: copies were
   found only two inversions deep, so the gates took a weak inverter's output through an
   inverter spare (214 and 189 ps).

eco3g-07
   Copies are found through the whole tree, and each gate takes a true copy within 60 um.
   13 spares from clusters c02, c04, c12, c13, c15 and c31, no cell added, 19 nets routed again
   whole and 6 that keep their wires and gain branches, no marker. The stages reach the ports in
   479 to 560 ps at SS against 833 ps, and the pins reach ``in_ready`` in 617.9 ps, ``out_valid``
   in 697.9 ps and ``reg_ack`` in 460.5 ps. M1 to M7 and V1 to V6 changed
   (``scripts/changed_layers.py``). This is the layout that ``make`` builds.

Sign-off
--------

Both layouts give SIGNOFF PASS, recorded with ``--record`` (excerpts in ``runs/signoff/hagg_eco3.txt``
and ``runs/signoff/hagg_eco3_1200.txt``), and every own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco3-05 (1.06 GHz)
     - eco3g-07 (1.2 GHz)
   * - Setup at SS, hold at FF
     - +30.4 ps, +4.4 ps (as eco1-09)
     - +31.2 ps, +6.4 ps (eco2-07: +32.1, +6.4)
   * - Flat timing, setup and hold
     - +30.4 ps, +4.4 ps
     - +35.1 ps, +6.4 ps
   * - Scan shift setup at SS
     - +186.5 ps
     - +145.6 ps
   * - Cells added, moved, resized; nets rerouted
     - 14, 0, 0; 40 (at most 40, 0, 0; 100)
     - 0; 37 (0; at most 60)
   * - Drop at sign-off's node, worst partition pin
     - 1.71%, 1.37%
     - 1.93%, 1.51%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

The 1.2 GHz run used the bench before its ``reg_rdata`` check, and its mutants left the read
data register's enable inverted as a survivor, which the 1.06 GHz run, made after that check
came in, caught. The functional checks of the 1.2 GHz configuration (design, bench, coverage,
mutants, gatesim, faults) were run again with the final bench and passed; the mutants figure
above is from that run. At 1.06 GHz the first sign-off of eco3-04 also passed, and only the scan
shift check found its fault.
