Release 2.2
===========

Release 2.2 is commit 2c380c9. It hands off both grades with ECO 3 on the hand-off top, which
closes the ports when a reset pin falls, applies again after a core reset a write that the reset
cleared, and keeps the core from running the register port's power-up state (Plan, ECO 3). At
1.06 GHz it is release 1.0's partition (bucket-09) and ECO 3 on ECO 1's top (eco3-05 on eco1-09),
14 cells added. At 1.2 GHz it is the spared partition (bucket1200-e) and ECO 3 on ECO 2's top
(eco3g-07 on eco2-07), whose base is the top with the SLVT clock tree (top1200-15): 13 spares
taken, no cell added, M1 to M7 and V1 to V6 changed. The four configurations handed off give
SIGNOFF PASS with ``--release``.

How it was run
--------------

Commit 2c380c9 was cloned into a new folder with an empty build folder, and ``make -j4 release
RUN=release-2.2 SIGNOFF_FLAGS=--release`` ran there, with four threads for each layout step and
each sign-off run (49 min 9 s). It rebuilt every level from the RTL and the patches, signed off
``hagg_bucket``, ``hagg_bucket_1200``, ``hagg_eco3`` and ``hagg_eco3_1200`` with ``--release``, ran
every own check on each and wrote the hand-off of both grades, whose manifests name the commit
with a clean tree. Release 1.0's top, ECO 1's top, the grade's top and ECO 2's top were built as
the starts of ECO 3 and not signed off again; release 2.1 and the recorded runs signed them off.
Every GDS came out equal, byte for byte, to that of the run whose figures were recorded::

   hagg_bucket       bdf7c358  (bucket-09)
   hagg              cb196c5c  (top-17)
   hagg_eco1         dfbb3462  (eco1-09)
   hagg_eco3         f51bb49e  (eco3-05)
   hagg_bucket_1200  33e7a858  (bucket1200-e)
   hagg_1200         b94c9427  (top1200-15)
   hagg_eco2         7e80a578  (eco2-07)
   hagg_eco3_1200    f6e32bc7  (eco3g-07)

so the DRC draws made on the working build hold for the release. Two earlier starts of a release
2.2, before ECO 3, were stopped unfinished (release-2.2-a and -b in ``runs.csv``). Every own check
passed: scan
shift (32 chains at each top), X check, flat timing, pin drop, floorplan, SLVT share, spare report
of the spared partition, insert latency and the count overflow run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Mutants, all and control
   * - ``hagg_bucket``
     - SIGNOFF PASS, 29 checks
     - +207.7 ps, +4.7 ps
     - 29 of 30, 17 of 20
   * - ``hagg_eco3``
     - SIGNOFF PASS, 32 checks
     - +30.4 ps, +4.4 ps
     - 29 of 30, 19 of 20
   * - ``hagg_bucket_1200``
     - SIGNOFF PASS, 29 checks
     - +76.6 ps, +6.9 ps
     - 29 of 30, 17 of 20
   * - ``hagg_eco3_1200``
     - SIGNOFF PASS, 32 checks
     - +31.2 ps, +6.4 ps
     - 28 of 30, 19 of 20

Open at this release: the DRC coverage of the tops against 95% (``signoff/pending``), and the
window of Design review, B2, at SS.

Release 2.1
===========

Release 2.1 is commit fcb8c0b. It hands off two grades with release 1.0's outline, pins and pin
order. At 1.06 GHz it is release 1.2 unchanged: release 1.0's partition (run bucket-09) and ECO 1's
top (eco1-09). At 1.2 GHz both levels carry spare cells in their base layers (Plan, Spare cells):
the partition is run bucket1200-e and the top top1200-13, and the top handed off is ECO 2's
(eco2-05), which adds ``CTRL.sweep_hold`` on top1200-13 in metal alone: 13 spares taken, no cell
added, 30 nets rerouted against at most 60, and only M1 to M4 and V1 to V3 changed. All six
configurations give SIGNOFF PASS with ``--release``.

How it was run
--------------

Commit fcb8c0b was cloned into a new folder with an empty build folder, and ``make -j4 signoff
RUN=release-2.1 SIGNOFF_FLAGS=--release`` ran there, with four threads for each layout step and
each sign-off run. It rebuilt release 1.0's two levels from the RTL, ECO 1's top from release
1.0's routed database, both spared levels of the grade and ECO 2's top from the grade's routed
top, signed off all six configurations with ``--release``, ran every own check on each and wrote
the hand-off of both grades. The GDS files came out equal, byte for byte, to those of the runs
whose figures were recorded::

   hagg_bucket       bdf7c358  (bucket-09, both releases 1.x and the 1.06 GHz grade)
   hagg              cb196c5c  (top-17)
   hagg_eco1         dfbb3462  (eco1-09)
   hagg_bucket_1200  33e7a858  (bucket1200-e)
   hagg_1200         8a49fca6  (top1200-13)
   hagg_eco2         7141f2a6  (eco2-05)

so the DRC draws, which were made on the working build, hold for the release.

Two earlier starts of the same run, from empty build folders, found faults of the build that the
working build had hidden, and were stopped:

* At 693f090, ``hagg_eco2``'s sign-off stopped at its size check: ECO 2's synthesized reference
  (``files.synth``) was the prerequisite of no target, and the working build held it from an
  earlier step. Fixed in 3d8989c (``make eco2`` builds it).
* At 3d8989c, the spared partition's spare picture read the partition's LEF, which the parallel
  make had not yet written, and the GUI that draws the picture stayed open after the error until
  the step time-out. Fixed in fcb8c0b: that picture reads no partition LEF, both GUI picture
  scripts end on any error, and their rules fail when no picture is written.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make -j4 signoff RUN=release-2.1 SIGNOFF_FLAGS=--release`` at fcb8c0b
     - SIGNOFF PASS with ``--release`` for ``hagg_bucket`` (29 checks), ``hagg`` (30),
       ``hagg_eco1`` (32), ``hagg_bucket_1200`` (29), ``hagg_1200`` (32) and ``hagg_eco2`` (32),
       each with ``record`` passed against ``runs/signoff.csv``, and ``frozen`` passed on the three
       tops that have a frozen set; every own check passed: floorplan and scan targets, SLVT share,
       the spare report of both spared levels (324 spares, 3.24%, farthest row 15.0 um; 720,
       1.91%, 20.73 um), scan shift, four-state check, insert latency, count overflow run, flat
       timing and the drop at every partition pin on each top; the hand-off of both grades, 23
       files each under ``build/handoff`` and ``build/handoff_1200``, every checksum verified by
       ``sha256sum -c``
     - 1 h 50 min 21 s

Each partition's sign-off took 14 to 15 minutes and each top's 77 to 81, the four tops side by
side. The run shared the machine with DRC draws on the working build (one draw at four threads for
its first 36 minutes, two for its last 8), at up to 21 busy threads on 15 cores, so its time is
longer than the run alone takes.

The hand-off
------------

Both manifests name commit fcb8c0b with a clean tree, run release-2.1 and sign-off 1.6d, and
give SIGNOFF PASS for both levels with sign-off's figures. Their heads::

   grade: 1.06 GHz, core_clk 943 ps
   layout runs: hagg_bucket bucket-09, hagg eco1-09
   change: ECO 1, made on the routed database build/hagg/final.odb
   start database sha256: b817d739bae45be9d7cb4b08bcdbcfd69171e803407232eaaed6dba2a64c2d08

   grade: 1.2 GHz, core_clk 833 ps
   layout runs: hagg_bucket bucket1200-e, hagg eco2-05 (ECO 2 on top1200-13)
   change: ECO 2, made on the routed database build/hagg_1200/final.odb
   masks changed by ECO 2: M1 V1 M2 V2 M3 V3 M4
   start database sha256: aec2d109c703d286a9860b748d6d398366bb6aca5185e640d5dd4975a54f4727

The 1.2 GHz hand-off's GDS are those of eco2-05 (``7141f2a6``) and bucket1200-e
(``33e7a858``).

What stays open
---------------

Listed in ``signoff/pending``: the spared top's mean ``core_clk`` arrival at SS, 396.7 ps against
the plan's 390 ps after one attempt, 26 ps of it from the spared partition's tighter tree
(treeprobe-1); and the DRC coverage of the tops against 95% (runs, DRC coverage of the partition
and the tops). Thin margins that pass: hold +1.0 ps at FF on ``reg_wdata[21]`` at the grade's top
and ECO 2's, and the top's drop of 1.93% against 2%. The release rests on estimates where
sign-off says so: the SRAMs have typical views only, so timing through them, power and IR drop are
estimates; DRC ran on samples of windows; LVS traced metal and vias to the cells' pins, since
ASAP7 has no LVS deck. Seven mutants survive the bench, each with its reason (Plan, Verification,
Mutants).

Release 2.0
===========

Release 2.0 is commit b468d88. It hands off two grades of the same function (release 1.2's) and
the same outline and pins. At 1.06 GHz it is release 1.2: release 1.0's partition (run bucket-09)
and ECO 1's top (run eco1-09). At 1.2 GHz, the speed grade, the partition is the same layout
judged at 833 ps (bucket1200-c) and the top is a new layout at 833 ps on release 1.0's floorplan,
outline and pins (top1200-03). All five configurations give SIGNOFF PASS. The grade's top's DRC
draws cover 38.5% of its windows, and release 1.2's top's 38.6%, against 95%, both listed in
``signoff/pending``.

How it was run
--------------

Commit b468d88 was cloned into a new folder with an empty build folder, and ``make signoff
RUN=release-2.0`` ran there with four threads for the layout steps. It rebuilt release 1.0's two
levels from the RTL, ECO 1's top from release 1.0's routed database and both levels of the grade,
signed off all five configurations, ran every own check on each top and wrote the hand-off of
both grades. The GDS files came out equal, byte for byte, to those of the runs whose figures were
recorded (sha256 ``bdf7c358`` for the partition of both grades, ``cb196c5c`` for release 1.0's
top, ``dfbb3462`` for ECO 1's top and ``59aa320b`` for the grade's top), so the DRC draws, which
were run on the working build, hold for the release. The ``--release`` runs were made in a second
clone of b468d88 whose build folder was the working build, holding the same GDS files, one
configuration after another.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff RUN=release-2.0`` at b468d88
     - SIGNOFF PASS for ``hagg_bucket`` (28 checks), ``hagg`` (29), ``hagg_eco1`` (31),
       ``hagg_bucket_1200`` (28) and ``hagg_1200`` (31), each with ``record`` passed against
       ``runs/signoff.csv``; the grade's partition GDS compared with release 1.0's byte for byte;
       every own check passed on the three tops (floorplan and scan targets, SLVT share, scan shift,
       four-state check, insert latency, count overflow run, flat timing, the drop at every partition
       pin); the hand-off of both grades: 23 files each under ``build/handoff`` and
       ``build/handoff_1200``, whose manifests name the grade and period (1.06 GHz, 943 ps and 1.2 GHz,
       833 ps), the commit (tree clean), run release-2.0 and the layout runs (bucket-09 with eco1-09,
       and bucket-09 with top1200-03); every checksum verified by ``sha256sum -c``
     - 2 h 55 min 5 s
   * - ``signoff run --release``, ``hagg_bucket_1200``
     - SIGNOFF PASS (28 checks)
     - 13 min 46 s
   * - ``signoff run --release``, ``hagg_bucket``
     - SIGNOFF PASS (28 checks)
     - 11 min 52 s
   * - ``signoff run --release``, ``hagg_1200``
     - SIGNOFF PASS (31 checks), its frozen pins, pin order and outline included
     - 36 min 6 s
   * - ``signoff run --release``, ``hagg``
     - SIGNOFF PASS (29 checks)
     - 33 min 23 s
   * - ``signoff run --release``, ``hagg_eco1``
     - SIGNOFF PASS (31 checks), its frozen set and goals included
     - 38 min 12 s

The release run shared the machine with the ``--release`` runs and, for its first hour, with
three DRC draws (later paused and drawn again, runs, DRC coverage of the partition and the tops), at up to 42 busy threads on 15 cores, so its times are longer than the run alone
takes.

Figures
-------

The figures of both grades are in the README's targets table, which names their runs, and in
``runs/signoff.csv``. The grade's own records are in runs, Speed grade 1.2 GHz.

Release 1.2
===========

Release 1.2 is commit 4db1578. Its partition is release 1.0's (run bucket-09), and its top is
ECO 1's (run eco1-09), made on release 1.0's routed top (run top-17) with the ECO's changes
routed while release 1.0's wires were held (Plan, ECO 1, Routing). All three configurations give
SIGNOFF PASS, ``hagg_eco1`` with its frozen set and goals: 513 cells added, none moved, resized or
removed, and 940 nets rerouted against 1,200. The top's DRC draws cover 38.6% of its windows
against 95%, which stays listed in ``signoff/pending``.

How it was run
--------------

Commit 4db1578 was cloned into a new folder with an empty build folder, and ``make signoff
RUN=release-1.2`` ran there with four threads for the layout steps. It rebuilt release 1.0's two
levels from the RTL and ECO 1's top from release 1.0's routed database, signed off all three,
ran every own check on both tops and wrote the hand-off. The GDS files came out equal, byte for
byte, to those of the runs whose figures were recorded (sha256 ``bdf7c358`` for the partition,
``cb196c5c`` for release 1.0's top and ``dfbb3462`` for ECO 1's top), so the DRC draws below,
which were run on the working build, hold for the release. The ``--release`` runs were made in
the release folder, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff RUN=release-1.2`` at 4db1578
     - SIGNOFF PASS for ``hagg_bucket`` (28 checks), ``hagg`` (29) and ``hagg_eco1`` (31), each
       with ``record`` passed against ``runs/signoff.csv``; every own check passed on both tops
       (floorplan and scan targets, SLVT share, scan shift, four-state check, insert latency,
       count overflow run, flat timing, the drop at every partition pin); the hand-off: 23 files
       under ``build/handoff`` whose manifest names the commit (tree clean), run release-1.2,
       ``hagg: SIGNOFF PASS``, ECO 1 and the start database's sha256 ``b817d739``; every
       checksum verified by ``sha256sum -c``
     - 57 min 24 s
   * - ``signoff run --release``, ``hagg_bucket``
     - SIGNOFF PASS (28 checks)
     - 14 min 31 s
   * - ``signoff run --release``, ``hagg``
     - SIGNOFF PASS (29 checks)
     - 40 min 54 s
   * - ``signoff run --release``, ``hagg_eco1``
     - SIGNOFF PASS (31 checks), its frozen set and goals included
     - 42 min 11 s

The times are those of these runs, which shared the machine with each other and with the DRC
draws, at up to 23 busy cores on 15, so they are longer than the run alone takes (release 1.1's
took 39 min 30 s).

Further DRC draws
-----------------

ECO 1's top was drawn 7 times on the released GDS (``dfbb3462``), the default draw of its sign-off
run and seeds 2 to 7, each with its own folder, and the partition's 46 draws of release 1.1 hold,
since its GDS is unchanged. No draw found a judged marker. The draws cover 97.8% of the
partition's windows and 38.6% of the top's, every window that holds a new cell among them (runs,
DRC coverage of the partition and ECO 1's top).

Figures
-------

.. list-table:: Release 1.2 against the targets
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Release 1.2
   * - core_clk setup at SS, both levels and flat
     - slack >= 0
     - partition +207.7 ps, top +30.4 ps, flat +30.4 ps
   * - Hold at SS, TT and FF, both modes
     - slack >= 0
     - partition +4.7 ps, top +4.4 ps, flat +4.4 ps
   * - Static IR drop, worst rail
     - 3% (1% + 2%)
     - 0.55% + 1.71% = 2.23% at sign-off's node, 1.37% at the worst partition pin (estimates)
   * - Throughput, uniform keys and with sweeps
     - 1,600 and 1,400 per 1,000 cycles
     - 1,747 and 1,699
   * - ECO 1: cells added, moved, resized; nets rerouted
     - at most 550, 0, 0; at most 1,200
     - 513, 0, 0; 940

Release 1.1
===========

Release 1.1 is commit fa254a7. Its partition is release 1.0's (run bucket-09), and its top is
ECO 1's (run eco1-05), made on release 1.0's routed top (run top-17). ECO 1's top is not signed
off: sign-off gives it SIGNOFF OPEN for one missed target of the ECO, its rerouted nets, and the
top's DRC draws cover 38.6% of its windows against 95%. Both are listed in ``signoff/pending``.

How it was run
--------------

The first run was made at commit e55cb6e, cloned into a new folder with an empty build folder,
with four threads for the layout steps. ``make signoff`` rebuilt release 1.0's two levels from
the RTL and ECO 1's top from release 1.0's routed database, and signed off all three. The GDS
files came out equal, byte for byte, to those of the runs whose figures were recorded (sha256
``bdf7c358`` for the partition, ``cb196c5c`` for release 1.0's top and ``c5293253`` for ECO 1's
top), so the further DRC draws, which were run on the working build, hold for the release. The
run stopped at its last step, the hand-off manifest, which took only a PASS and refused ECO 1's
OPEN top. The manifest was changed to hand off an OPEN level as not signed off with its open
items named (commit fa254a7, which changes nothing else), and ``make signoff RUN=release-1.1``
was started again from an empty build folder at fa254a7. The ``--release`` runs were made in the
first run's folder, whose sign-off inputs equal those of fa254a7.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff`` at e55cb6e
     - SIGNOFF PASS for ``hagg_bucket`` (28 checks) and ``hagg`` (29), SIGNOFF OPEN for
       ``hagg_eco1`` (30 checks passed, ``goals`` open on ``nets_rerouted``), every recorded
       figure reproduced; every own check passed on both tops (floorplan and scan targets, SLVT
       share, scan shift, four-state check, insert latency, count overflow run, flat timing, the
       drop at every partition pin); the hand-off manifest refused the OPEN top
     - 36 min 33 s to the manifest
   * - ``signoff run --release``, ``hagg_bucket``
     - SIGNOFF PASS
     - 3 min 47 s
   * - ``signoff run --release``, ``hagg``
     - SIGNOFF PASS
     - 23 min 6 s
   * - ``signoff run --release``, ``hagg_eco1``
     - SIGNOFF FAIL: 30 checks passed, ``goals`` failed on ``nets_rerouted`` (1,751, at most
       1,200), since a release admits no open item
     - 24 min 55 s
   * - ``make signoff RUN=release-1.1`` at fa254a7
     - the same verdicts and own checks, with every recorded figure reproduced, and the
       hand-off: 23 files under ``build/handoff`` whose manifest names the commit (tree clean),
       run release-1.1, ``hagg: SIGNOFF OPEN, not signed off; open: goals:nets_rerouted``,
       ECO 1 and the start database's sha256 ``b817d739``; every checksum verified by
       ``sha256sum -c``
     - 39 min 30 s

The times are those of these runs, which shared the machine with each other and with the DRC
draws.

Further DRC draws
-----------------

The partition's DRC was drawn 46 times and ECO 1's top 7 times, each with its own seed and
folder, on the GDS files of the release. No draw found a judged marker. The draws cover 97.8% of
the partition's windows and 38.6% of the top's, every window that holds a new cell among them
(runs, DRC coverage of the partition and ECO 1's top).

Figures
-------

.. list-table:: Release 1.1 against the targets
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Release 1.1
   * - core_clk setup at SS, both levels and flat
     - slack >= 0
     - partition +207.7 ps, top +51.6 ps, flat +51.6 ps
   * - Hold at SS, TT and FF, both modes
     - slack >= 0
     - partition +4.7 ps, top +4.5 ps, flat +4.5 ps
   * - Static IR drop, worst rail
     - 3% (1% + 2%)
     - 0.55% + 1.71% = 2.23% at sign-off's node, 1.37% at the worst partition pin (estimates)
   * - Throughput, uniform keys and with sweeps
     - 1,600 and 1,400 per 1,000 cycles
     - 1,747 and 1,699
   * - Insert latency
     - 6 cycles
     - 5 cycles for every tuple not stalled
   * - SLVT share
     - 32%
     - 2.5%
   * - Power
     - none
     - 64.1 mW per partition, 339.2 mW in all (estimate)
   * - ECO 1: cells added, moved, resized
     - 550, 0, 0
     - 512, 0, 0
   * - ECO 1: nets rerouted
     - 1,200
     - 1,751 (missed)

Release 1.0
===========

Release 1.0 is commit 3d6dc4a. Its layouts are those of runs bucket-09 and top-17.

How it was run
--------------

The repository was cloned into a new folder with an empty build folder. The layouts were built
there from commit 759ae01, and the clone was then brought forward to 3d6dc4a, which differs only
in ``runs/signoff.csv``, ``signoff/hagg_power.toml`` and the removal of ``signoff/pending``. None
of these is an input of a layout step, so make redid no layout step (the steps' stamps hold
digests of their inputs). The DEFs equal, byte for byte, those of the runs in which the figures
were recorded. On the clean checkout of 3d6dc4a, with four threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS for ``hagg_bucket`` (28 checks) and ``hagg`` (29 checks), every recorded figure
       reproduced; floorplan and scan targets, SLVT share (2.4%), scan shift through all 4 and
       32 chains, four-state X check, insert latency (5 cycles), count overflow run and flat
       timing pass; hand-off written
     - 13 min 39 s
   * - ``signoff run --release``, ``hagg_bucket``
     - SIGNOFF PASS
     - 6 min 35 s
   * - ``signoff run --release``, ``hagg``
     - SIGNOFF PASS, with the recorded figures compared (``record``, 19 items)
     - 30 min 25 s
   * - ``make handoff RUN=release-1.0``
     - 23 files under ``build/handoff`` with their manifest; every checksum verified by ``sha256sum -c``
     - 3 s

Sign-off figures
----------------

.. list-table:: Release 1.0 against the targets
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Release 1.0
   * - core_clk setup at SS, both levels and flat
     - slack >= 0
     - partition +207.7 ps, top +84.1 ps, flat +97.7 ps
   * - Hold at SS, TT and FF, both modes
     - slack >= 0
     - partition +4.7 ps, top +4.5 ps, flat +4.4 ps
   * - Scan shift at 100 MHz
     - slack >= 0
     - partition +7.66 ns, top +213 ps, flat +203 ps
   * - Static IR drop, worst rail
     - 3% (1% + 2%)
     - 0.55% + 1.71% = 2.23% (estimate)
   * - Partition placement utilization
     - 53% +- 0.5
     - 53.1%
   * - Die area
     - 8,934 and 88,466 um²
     - 8,660.5 and 82,735.1 um² (bounding box)
   * - Throughput, uniform keys and with sweeps
     - 1,600 and 1,400 per 1,000 cycles
     - 1,747 and 1,699
   * - Insert latency
     - 6 cycles
     - 5 cycles for every tuple not stalled
   * - SLVT share
     - 32%
     - 2.4%
   * - Power
     - none
     - 64.1 mW per partition, 339.1 mW in all (estimate)

Further DRC draws of the top
----------------------------

The release drew the top's DRC windows three times, each run on 168 of the die's 840 windows of
10 um: the draw of ``make signoff`` and the further draws ``--seed 2`` and ``--seed 3``, each in a
folder of its own. None found a marker of a rule that stock blocks keep.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged markers
     - Markers of rules that stock blocks break too (not judged)
   * - ``make signoff``
     - 168
     - 0
     - 352,510 in 13 rules
   * - ``--seed 2``
     - 168
     - 0
     - 350,848 in 13 rules
   * - ``--seed 3``
     - 168
     - 0
     - 350,467 in 15 rules

Sign-off does not list the windows it draws. Placed by the centre of each window's contents on
the 10 um grid, the three draws cover about 247 distinct windows, 29% of the die, because the
draws overlap: about 100 of each draw's windows also lie in another draw. That count is an
estimate from the windows' GDS files, not a figure of sign-off. The partition's deck ran on 36 of
its 90 windows in its own run.

The hand-off's manifest opens::

   run: release-1.0
   commit: 3d6dc4a171050e64187bd9db2087b917817249c1
   tree: clean
   sign-off: 1.6d

and gives, among the other figures, top setup +84.1 ps at SS in ``func`` and hold +4.5 ps at FF,
IR drop 1.71% at the top and 0.55% in the partition, throughput 1,747 and 1,699, and the insert
latency of 5 cycles.

What stays open
---------------

Nothing is listed in ``signoff/pending``. The release rests on estimates where sign-off says so:
the SRAMs have typical views only, so timing through them, power and IR drop are estimates. The
DRC deck ran on samples of windows, the three draws of the top together covering about 29% of its
windows. LVS traced metal and vias to the cells' pins, since ASAP7 has no LVS
deck. Seven mutants survive the bench, each with its reason (Plan, Verification, Mutants).
