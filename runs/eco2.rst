ECO 2 on the spared top
=======================

ECO 2 (Plan, ECO 2) adds ``CTRL.sweep_hold`` to the spared top of the 1.2 GHz grade in metal
alone: eco2-01 to -03 on top1200-12, eco2-04 on top1200-13, the grade's top. Each run below maps the change onto the base's spares with
``scripts/eco2_map.py``, edits and routes it with ``flow/hagg_eco2/edit.tcl``, and compares the
base's and the ECO's DEF layer by layer with ``scripts/changed_layers.py``. The rows are in
``runs.csv``.

eco2-01
   The mapping of the plan's first version took only copies whose nets stay on M1 to M4, and
   stopped on this base::

      eco2_map: no copy of _26273_ lies on M1 to M4 alone

   ``_26273_`` is the decode of ``write_hit_ctrl``, an AND3 routed up to M5 with no buffered
   copy. Since a net that only gains a load need not be routed again, the mapping now stops only
   on nets that lose a pin, and the edit keeps the wires of nets that only gain pins. The edit
   then routed with no marker, but the comparison found M5 to M7 changed on two nets: the
   global router gives up the wires of every net whose pins changed, so ``_26273_`` and the core
   reset net were routed again whole.

eco2-02
   The edit keeps those wires aside while the global router runs and gives them back before
   the detailed route; six nets were routed with their wires and no marker was left. The
   comparison still found one new M5 shape, a patch of 24 x 13 nm at an old via of the reset
   net ``net4737``, a copy routed up to M7.

eco2-03
   The mapping takes the nearest copy on M1 to M4 where there is one (the reset from
   ``net4704``, up to M4), and a net above M4 only where no copy stays below (``_26273_`` up to
   M5, and the CTRL decode's ``_14968_`` up to M6). 13 spares from clusters c09, c35 and c16,
   0.3 to 21.4 um from where each gate is needed; 12 new nets, 12 existing nets that lose a pin
   (every one on M1 to M4) and 6 that only gain one; 30 nets touched. The route left no marker,
   timing after the edit read setup +20.6 ps and hold +7.1 ps, as on the base, and the
   comparison::

      M1     changed             30                    51             64
      V1     changed             30                    51             64
      M2     changed             30                   293            436
      V2     changed             29                   114            200
      M3     changed             29                   215            584
      V3     changed             24                     9            169
      M4     changed             24                    15            259
      V4     same                 0                     0              0
      M5 to M9 and V5 to V9 same
      changed_layers: M1 V1 M2 V2 M3 V3 M4

   Its sign-off run failed the drop check (VSS 2.0856% against 2%, beside the spill banks), a
   matter of the base's grid (runs, Spare cells in the 1.2 GHz grade, top1200-13), and was stopped
   there; the checks still to come were not run.

eco2-04
   The same scripts on top1200-13. The mapping took the same 13 spares of clusters c09, c35 and
   c16, 0.3 to 21.2 um from where each gate is needed, with the reset from ``net3161``; this time
   every net that gains a pin, ``_26273_`` included, stays on M1 to M4. 30 nets touched, no
   marker, and the flow read setup +8.6 ps and hold +4.4 ps, as on the base::

      M1     changed             30                    63             72
      V1     changed             30                    63             72
      M2     changed             30                   265            381
      V2     changed             30                    86            157
      M3     changed             30                   180            559
      V3     changed             22                    12            191
      M4     changed             22                    18            290
      V4 to V9 and M5 to M9 same
      changed_layers: M1 V1 M2 V2 M3 V3 M4

   Its sign-off run failed the electrical check and was stopped after its gate-level simulation::

      fail slew/func/SS: 1 pins over; worst spare_c16_nand2_1/A 0.3201 ns (at most 0.32)

   The CTRL decode had been taken as the pair ``_14968_`` and ``_15393_``, the first pair found,
   and ``_14968_`` is driven at (61.9, 43.7) um by an AND4x2, so its new branch to the NAND2 at
   (231.7, 14.0) um ran some 172 um.

eco2-05
   The mapping now takes, of every pair whose AND is the decode, the one whose copies lie nearest
   the holding register, and for every signal it prefers a copy on M1 to M4 only within 120 um of
   the new gate (``BRANCH_REACH``), else the nearest copy of all. The decode became ``net5061``
   (a buffered copy of ``_14968_`` 5 um from the register, routed up to M7) and ``_15393_``, the
   reset ``net3161`` (up to M4). The same 13 spares, 30 nets touched, no marker, setup +8.6 ps and
   hold +4.4 ps in the flow, and the comparison again found M1 to M4 and V1 to V3 changed alone::

      M1     changed             30                    61             70
      V1     changed             30                    61             70
      M2     changed             30                   261            368
      V2     changed             30                    85            151
      M3     changed             30                   180            482
      V3     changed             22                    12            145
      M4     changed             22                    18            220
      changed_layers: M1 V1 M2 V2 M3 V3 M4

   This is ECO 2's layout. Its sign-off, recorded with ``--record`` (``make signoff-eco2
   SIGNOFF_FLAGS=--record``), gave::

      frozen       14 of 14 items passed (base_layers, pins, pin_order, outline, layers V4 to M9)
      cells_added 0 (at most 0)
      nets_rerouted 30 (at most 60)
      setup/func/SS 0.020596 ns; hold/func/FF 0.000997 ns; setup/shift/SS 0.15244 ns into u_csr.holding[2]
      SIGNOFF PASS hagg_eco2: 31 passed; not applicable: antenna, rebuilt, record

   and every own check passed: SLVT 5.4%, scan shift through 32 chains (the taken spare flop
   on its chain), the four-state check, flat timing with the partition, the drop at every
   partition pin, and insert latency (5 cycles). This was the grade's hand-off in release 2.1.

ECO 2 on the top with the SLVT clock tree
-----------------------------------------

The grade's top was laid out again with its clock tree in SLVT (runs, Spare cells in the 1.2 GHz
grade, top1200-14 and -15) on the same placement, so its spares stand where they stood, and the
mapping took the same 13 spares from c09, c35 and c16 (0.3 to 20.9 um from where each gate is
needed). The routing differs: ``write_hit_ctrl`` is ``_26273_`` and the ``CTRL`` decode
``net4134`` with ``_15393_``, and every copy of the first two runs up to M6, at any reach (tried
up to 300 um), so no copy on M1 to M4 was left to take.

eco2-06
   The edit as in eco2-05, on top1200-15. The flow and the layer comparison found V4 to M6
   changed on two nets, and sign-off's frozen check failed::

      fail layer/V4: 2 changes: _26273_ (VIA45 new at 247.692 26.364), net4134 (VIA45 new at 231.42 32.796)
      fail layer/M5: 2 changes: _26273_ (VIA45 new at 247.692 26.364), net4134 (VIA45 new at 231.42 32.796)

   With their wires kept, the router joined each new branch to the net's M6 wire by a new stack
   of vias. The run was stopped. A try with the detailed router held to M2 to M4 (in a scratch
   folder) routed those two nets again whole (``DRT-9675``, wire above the top routing layer) and
   dropped their M5 and M6 wires, which changes the same masks.

eco2-07
   The edit now routes the new pins of a net that runs above M4 on a net of their own, to a pin
   laid over the net's nearest wire on M2 to M4, while the net itself is held (Plan, ECO 2,
   Layers and routing), and joins the branch to the net after the route::

      eco: _26273_ runs up to routing level 6; its 2 new pins join it by eco2_tap_0 on M4, 14.3 um from them
      eco: net4134 runs up to routing level 6; its 1 new pins join it by eco2_tap_1 on M2, 23.1 um from them
      eco: 0 router markers apart from those beside the taps' pins
      eco: 0 router markers

   The last line is the router's check of the whole layout after the join. 30 nets touched, and
   the comparison found M1 to M4 and V1 to V3 changed alone::

      M1     changed             30                    48             60
      V1     changed             30                    48             60
      M2     changed             30                   263            356
      V2     changed             30                    97            145
      M3     changed             30                   197            429
      V3     changed             19                    11            119
      M4     changed             19                    17            182
      changed_layers: M1 V1 M2 V2 M3 V3 M4

   This is ECO 2's layout. Its sign-off, recorded with ``--record`` (``make signoff-eco2
   SIGNOFF_FLAGS=--record``, the partition's run not repeated), gave::

      frozen       14 of 14 items passed (base_layers, pins, pin_order, outline, layers V4 to M9)
      cells_added 0 (at most 0)
      nets_rerouted 30 (at most 60)
      setup/func/SS 0.032136 ns; hold/func/FF 0.006364 ns; setup/shift/SS 0.14562 ns into u_csr.holding[2]
      port_skew/func/SS/core_clk 0.0072374 ns (at most 0.04165), mean 0.3522
      SIGNOFF PASS hagg_eco2: 31 passed; not applicable: antenna, rebuilt, record

   and every own check passed: SLVT 6.4%, scan shift through 32 chains (the taken spare flop on
   its chain), the four-state check, flat timing with the partition (setup +35.2 ps at SS, hold
   +6.4 ps at FF), the drop at every partition pin, insert latency (5 cycles) and the count
   overflow run. The new read-back path into ``u_csr.holding[2]`` is again the worst shift path.
   The sign-off excerpt is ``signoff/hagg_eco2.txt`` and the picture of the ECO's region, taken
   spares in a second colour, ``hagg_eco2_region.png``; eco2-05's record above is release 2.1's.
