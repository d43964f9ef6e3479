Design review
=============

Each fault below was found by working a concrete case through the plan before design work, and is fixed in Plan unless its row says otherwise. Rows E1 to E7 were found before ECO 1's first run, rows G1 to G16 by a reading of Plan, Speed grade 1.2 GHz before the grade's first detailed route, and rows S1 to S4 and X1 to X10 by a reading of Plan, Spare cells and Plan, ECO 2 before ECO 2's first run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Both tuples of a beat go to one partition. The second is read two cycles after the first and written back 7 cycles after the partition port, and a third takes 8, against the limit of 6.
     - serious
     - The feed sends a partition at most one tuple every two cycles, timed to its read slot, and the input register heads the landing queue. An unstalled tuple takes 5 cycles (Plan, Insert latency).
     - RTL assertion on insert latency in the partition, ``scripts/insert_latency.py`` over ``+test=workload``
   * - 2
     - Keys never repeat, so every heat is 0. Partition 3 reaches the watermark, partition 0 wins the tie and is swept empty, partition 3 triggers again, and partition 0 is chosen for ever.
     - serious
     - The watermark victim is the coldest partition at or above the watermark, the interval victim the coldest with a nonzero fill. A partition with zero fill is never swept, and triggers re-arm only after the cleared fill reaches the top.
     - ``+test=watermark``
   * - 3
     - Enable, watermark and interval are written, then ``core_rst_n`` pulses alone. A core copy returns to its defaults while reads still show the written values, so the host never rewrites them.
     - serious
     - Configuration and counters exist once, in ``core_clk``. Writes cross in, and reads return through the holding register.
     - ``+test=resets`` with a reset of each domain alone, ``+test=registers``
   * - 4
     - The core loads the read holding register and raises the acknowledge, and ``core_rst_n`` falls just before the ``cfg_clk`` capture. The reset clears the register, and the read returns zeros or a mix.
     - serious
     - The holding register has no reset and is sampled only after the synchronized acknowledge.
     - ``+test=reset_transfers``, a core reset in each cycle of a register read
   * - 5
     - Ways 0 to 2 are valid. New key A reads at r and allocates way 3, written at r+3. New key B of the same set reads at r+2, still sees way 3 free and overwrites A, or a hit by B writes back a valid word without A.
     - serious
     - The forwarding entry carries the whole valid/age word of the set, which replaces the word read for the free-way choice, the set-full test and the word written back.
     - ``+test=hazards``, ``+test=cases``, ``make model`` (insert pipeline)
   * - 6
     - Tables full, keys new, ``out_ready`` low for 20 cycles. The 4-entry partial queue fills while reads go on, and a tuple at accumulate must drop its partial or stall and move its write-back cycle.
     - serious
     - A read starts only when the partial queue has a free entry for every tuple in flight and for the new one.
     - ``+test=stalls``, checked by conservation of counts and sums
   * - 7
     - With the partitions in two rows, the spine between them is a 26 um top channel. At a cut in its east half about 835 wires must cross, against 770 tracks of M2, M4 and M6 in 12 um.
     - serious
     - The partitions stand in one row along the north edge with their pins facing a placement strip along the south edge. Every channel is at most 12 um wide.
     - ``scripts/check_floorplan.py`` in CI, channel widths included
   * - 8
     - With 8-entry FIFOs a queueing estimate gives 1.77 tuples per cycle, not the 1.88 planned. In the plan as it then stood, four credits over an 8-cycle loop give exactly 0.5 per partition, and one more register stage drops the engine to 1.51.
     - minor
     - The estimate is stated as 1.77. The link has no repeater stage, so its credit loop is 4 cycles and 2 tuples outstanding carry 0.5 per partition. The landing queue has 3 places, for the third tuple that a stall leaves outstanding (row D).
     - ``FIGURE`` lines of ``+test=workload`` and ``+test=sweep``
   * - 9
     - The output budget of 943 - 490 - 30 = 423 ps must also hold the clock insertion to the output registers, which the plan left out.
     - minor
     - Sign-off counts each port budget from the mean clock arrival at the registers and holds port registers to within 47 ps of it (5% of the period), so the insertion cancels out of the budget and an early branch would fail that check. The output registers therefore stay on the balanced tree, next to the south-edge pins (top insertion 391 ps, port skew 32 ps).
     - Sign-off timing of the output delay at SS, and the clock insertion figure
   * - 10
     - The FIFOs (3,328 flops and their steering), four registered sweep buses (2,068 flops), the spill valid mask and the partial registers come to about 14,800 top cells before control and repair, above the estimate of 14,000.
     - minor
     - The sweep bus is registered once, after the OR gather. The top came to 23,577 cells at its first synthesis, within the ceiling of 28,000.
     - Cell count of the first top synthesis (runs table)
   * - A
     - A flush tests the fills while accepted tuples are still in ingress, FIFOs, links or landing queues. They land after their partition was swept and stay in the table, and nothing tells the host when the flush has ended.
     - serious
     - On a flush ``in_ready`` is held low until ingress, FIFOs, links, landing queues and pipelines are empty. Only then are the fills tested and the partitions swept. ``STATUS.flush_busy`` clears when the last flushed entry has been transferred.
     - ``+test=cases`` (every case ends with a flush and checks the key totals), ``+test=registers`` (flush against queued tuples), ``make model`` (sweep and credit messages)
   * - B
     - The reset synchronizer's output is asserted asynchronously and drives synchronous reset logic. Skew lets it reset the request flop of a register write while the address and data flops are not yet reset, and the write is corrupted.
     - serious
     - The address and data holding flops have no reset, so a reset that clears the request flop cannot change what the core samples, and the core runs a request only on the rising edge of its synchronized request. Two plain flops after each synchronizer hold the release, so that every flop leaves reset on one timed edge. The assertion passes at once, and ``in_ready``, ``out_valid`` and ``reg_ack`` are their flops ANDed with the synchronized resets, so that they fall with the pin and no transfer is made at the first edge of a reset. The register port drops its request while it sees the core in reset and takes ``reg_req`` again only after it. The core runs only a request that it has seen raised since its own reset, so a write that a core reset clears is not acknowledged and is applied again to the reset values. The minimum reset lengths include these stages (8 ``core_clk`` and 4 ``cfg_clk`` cycles, Plan, Minimum reset lengths).
     - ``+test=resets`` at the minimum lengths and from a random start, ``+test=reset_transfers`` in each cycle of a register transfer, and on ECO 3's tops ``+test=reset_edges``, ``+test=late_cfg_clock`` and ``+test=late_cfg_reset`` (Plan, ECO 3)
   * - B2
     - At SS the fall of ``core_rst_n`` reaches ``in_ready`` and ``out_valid`` through the pin's buffers, the synchronizer's clear and the reset tree in up to 887 ps at 1.06 GHz and 698 ps at 1.2 GHz. With the port's output budget added that is more than a period, so a block beside the engine can still offer a beat or take an entry at the first edge after a fall, at an edge where the logic behind the port already takes the reset.
     - moderate
     - Not fixed. The window is set by the floorplan: the synchronizer sits in the strip with the partitions' reset tree, some 200 um from the ports. Interface, Clocks and resets says what a transfer made at such an edge does, and Integration, Resets that a chip which must make none stops offering and taking transfers when it asserts ``core_rst_n``.
     - Timed on ECO 3's tops with the synchronizer's clear followed (runs eco3-05 and eco3g-07). The bench has no delays and cannot show it.
   * - C
     - After a stall the landing queue stays occupied while the feed goes on at the paced rate, so every later tuple waits about 6 cycles more and exceeds the 6-cycle insert latency.
     - serious
     - The feed counts outstanding credits. When more are outstanding than the unstalled loop holds, it stops sending until all have returned, then resumes paced sending. Latency is measured after stalls too.
     - ``+test=stalls`` with the RTL assertion on insert latency, ``scripts/insert_latency.py``, ``make model`` (credit messages)
   * - D
     - The feed stops at a third outstanding tuple, so at most 3 tuples are ever on a partition's link or in its landing queue, but the landing queue had the input register and 5 slots. At most two slots held a tuple at once, so three slots, about 312 flops with their clock gates and read mux in each partition, were never needed.
     - minor
     - The landing queue has the input register and two slots, the 3 tuples that the feed can have outstanding (Plan, Feed credits).
     - RTL assertion ``landing_room`` with ``+test=stalls``, which fills the queue, and the push into a full queue put in by hand (Plan, Mutants)
   * - E1
     - ECO 1: the ``out_ready`` flag reaches ``OUT_STALLS`` at about 979 ps through the existing ``!out_stall`` gate at the output stage, and the counters near ``hagg_csr`` need it by about 1,260 ps. About 185 um of wire, two high-fanout selects and the derate leave -30 to +15 ps, and three new pins on that gate slow the top's worst path (``out_ready`` to the skid buffer's clock gate).
     - serious
     - ``OUT_STALLS`` and its cone are placed beside ``out_valid[0]``, and its count travels to the read mux instead, which has some 400 ps to spare. The patch copies the gates of a cone and shares only registers, ports and macro pins, so no start gate gains a load (Plan, ECO 1).
     - ECO 1 sign-off slack at SS, with the path into ``OUT_STALLS`` in the records of the ECO runs
   * - E2
     - ECO 1: the bound of 2,600 added cells was derived from fill, which sign-off does not count, so a run that adds 2,000 repair buffers would still meet it. An exception for fill in the frozen set would match nothing and fail.
     - minor
     - ``cells_added`` is bounded at 550 from the patch's 397 cells and its repair, ``cells_resized`` at 0, and the frozen set has no exception.
     - ECO 1 sign-off goals and frozen check
   * - E3
     - ECO 1: a source that holds ``in_valid[0]`` through a core reset makes ``IN_STALLS`` count the clear pass, so a read right after the reset is not 0, which the interface did not say and no test covered.
     - minor
     - Interface, Registers states it. ``+test=stall_counters`` holds a tuple through a core reset and checks the count of the clear pass.
     - ``+test=stall_counters``
   * - E4
     - ECO 1: the patch shared a reset term found by structure, which was a gate of the cfg-side reset wrapper 230 um away, and its INVx1 would drive some 43 fF at a slew above the limit.
     - minor
     - The patch copies gates and shares only registers, ports and macro pins (as in E1), and each shared net is taken at its nearest buffered copy.
     - ECO 1 sign-off electrical check
   * - E5
     - ECO 1: the floorplan and scan checks read the release's chain report by default, 9,058 flops against the ECO top's 9,122, and fail.
     - minor
     - The ECO traces every chain of the top again from its scan input and writes its own chain report, which both checks are given.
     - ``scripts/check_floorplan.py`` and the scan shift simulation on the ECO top in ``make signoff``
   * - E6
     - ECO 1: eight new sinks on each nearby leaf take leaves built for 20 sinks to 28, and the later arrival eats into the top's 4.9 ps of hold on the flops of those leaves, which the repair of new nets cannot mend.
     - minor
     - New flops fill leaves only up to the tree's cluster size of 20 sinks, at most 60 um from the leaf's driver.
     - ECO 1 sign-off hold at FF and clock checks
   * - E7
     - ECO 1: all 64 new flops on one chain make the longest chain 663 flops, 11% more shift time.
     - minor
     - Each counter joins the chain nearest to it, 32 flops each.
     - ECO 1 chain report
   * - G1
     - Speed grade: the plan took the top's clock insertion from release 1.0's tree (375 ps at SS), but the grade's top has a tree of its own, about 46 ps later at global route.
     - minor
     - The plan gives the grade's own mean arrival from sign-off: 418.4 ps at SS, 311.8 ps at TT and 251.4 ps at FF.
     - Sign-off clock figures of the grade's top (``runs/signoff.csv``), Integration, Speed grade 1.2 GHz
   * - G2
     - Speed grade: the budget table had no row for ``in_ready`` or ``out_ready``, said that the tuple inputs reach a register with no logic, which ECO 1's stall flags changed, and let the insertion cancel, which the 5% derate on the reference arrival does not.
     - minor
     - The table has all four port rows. The plan names the flag paths (``in_valid[0]`` to ``in_stalls``, ``out_ready`` to ``out_stalls`` and the output clock gates) and the loss of some 40 ps on every input budget under the derate.
     - Sign-off slack at SS, with the ``out_ready`` path to ``u_csr.out_stalls[1]`` as the top's worst path (+22.0 ps, runs, Speed grade 1.2 GHz)
   * - G3
     - Speed grade: the top does not keep 400 ps of every boundary path. On the sweep bus its side takes about 600 ps, so a partition laid out again could use its own 403 ps and miss at the top while passing alone.
     - serious
     - The plan gives the worst boundary path of each group on the routed top, and requires a partition laid out again to keep its ``sw_*`` outputs as flops at the pins or get a tighter output budget. The grade keeps release 1.0's partition.
     - Boundary table of Plan, Speed grade 1.2 GHz, and flat timing of both levels in ``make signoff``
   * - G4
     - Speed grade: the top's drop was estimated at 1.94% against its 2% share, with no response named for a miss, and the grade's own logic draws 18% more than release 1.0's.
     - serious
     - The estimate is 1.95% with the grade's figures, and the response is named: closer M7 straps over the partitions, with M8, M9 and the feed unchanged. Sign-off read 1.93%.
     - Sign-off ir of the grade's top, and ``make pin-ir`` on it
   * - G5
     - Speed grade: global route of the first placement was more crowded than release 1.0's, 6,859 tracks over 115% against 1,909, in a strip whose height was set as the lowest that routed.
     - minor
     - No gcell edge was short of tracks, so the first layout was routed as it stood, with a lower density in the strip's east end named as the next step. The router left no marker.
     - Router markers of top1200-01 (runs table)
   * - G6
     - Speed grade: hold at FF was not planned, though the grade's tree is new and its hold buffers rose by 39%.
     - minor
     - The plan states the hold margins and that flat timing at FF checks hold across the boundary.
     - Sign-off hold at FF and flat timing at FF in ``make signoff``
   * - G7
     - Speed grade: no top named its partition's run, so sign-off's level check took whichever ``hagg_bucket`` run on the same GDS ran last, the 943 ps or the 833 ps one, with its power.
     - serious
     - Each top's partition entry names its own grade's partition report.
     - Sign-off levels check of each top
   * - G8
     - Speed grade: the grade's floorplan and frozen set read release 1.0's routed top DEF, which no rule listed, so ``make`` from an empty build folder could stop or race.
     - serious
     - The routed release top is a prerequisite of the grade's floorplan and of its sign-off.
     - ``make signoff`` from an empty build folder (release record)
   * - G9
     - Speed grade: the plan gave no DRC draws for the new top, and nothing showed that the partition's GDS was release 1.0's.
     - minor
     - The grade's top gets the default draw and seeds 2 to 7, and ``make signoff`` compares the partition's GDS with release 1.0's byte for byte.
     - DRC coverage of the grade's top (``runs/drc_coverage.rst``), the comparison in ``make signoff``
   * - G10
     - Speed grade: the plan cited a partition run that failed on its missing record, and no grade run was in the runs table.
     - minor
     - The plan cites bucket1200-b, which passed with its figures recorded, and every grade run has its row.
     - ``runs/runs.csv``, ``runs/signoff.csv``
   * - G11
     - Speed grade: integration had no figures for the grade, and both grades hand off cells named ``hagg`` and ``hagg_bucket`` with different contents.
     - minor
     - Integration gives the grade's clocks, port timing, power and drop, and states that a chip takes one grade, whose views must not share a library with the other's.
     - Integration, Speed grade 1.2 GHz, and the grade's manifest
   * - G12
     - Speed grade: the plan quoted 39.1 mW of macro power per partition, which is only what the configuration adds to the views' own.
     - minor
     - The plan quotes sign-off's 69.7 mW of macro power and 72.4 mW in all.
     - Sign-off power of bucket1200-b
   * - G13
     - Speed grade: the partition's port skew margin is 0.32 ps, not 0.35 ps, and the plan did not say that the tree passed.
     - minor
     - The plan gives 41.33 ps against 41.65 ps and asks any later edit of the partition to pass its clock checks at 833 ps again.
     - Sign-off clocks of the grade's partition
   * - G14
     - Speed grade: the paragraph on the ``OUT_STALLS`` increment cited rows and a record that did not exist, and said that synthesis built a faster adder, which it did not.
     - minor
     - The plan gives the path as synthesis built it, a chain of 19 OR gates at +98.5 ps at placement, and its cause, the ECO's placement.
     - Runs, Speed grade 1.2 GHz
   * - G15
     - Speed grade: a grade patch could change a partition file whose layout is release 1.0's copy.
     - minor
     - ``make`` stops on a grade patch that touches a partition file.
     - A patch of ``rtl/hagg_bucket.sv`` put into ``grade_1200/`` stopped ``make grade-src`` (runs, Speed grade 1.2 GHz)
   * - G16
     - Speed grade: the head mask path (-1.3 ps at global route) was left to the last repair with no step named if it did not close.
     - minor
     - The plan records the path after the repair on extracted wires (+35.2 ps).
     - Runs, Speed grade 1.2 GHz
   * - S1
     - Spare cells: Plan, Speed grade 1.2 GHz still said that the grade uses release 1.0's partition layout and compares its GDS byte for byte, which the first spare cell breaks.
     - moderate
     - The grade's partition is release 2.1's own layout with its own runs and sign-off, and the byte compare is gone from ``make signoff``. Its port skew, flat timing and drop are judged again.
     - bucket1200-e (runs, Spare cells in the 1.2 GHz grade)
   * - S2
     - Spare cells: a partition laid out again could push an ``sw_*`` flop away from its pin, which the partition's 400 ps output budget lets through while the top's side takes about 600 ps.
     - moderate
     - No change to the budget. Flat timing of both levels checks the combined sweep bus paths at 833 ps.
     - Flat timing of top1200-13 with bucket1200-e at 833 ps: setup +31.2 ps at SS, hold +1.0 ps at FF (passed); of top1200-15: setup +35.3 ps, hold +6.4 ps (passed)
   * - S3
     - Spare cells: a 15 ps build bound plus up to 25 ps from routing gives 40 ps, not the stated 30 ps target.
     - moderate
     - The target is sign-off's 41.65 ps with at least 10 ps to spare, and the bound is derived from release 1.0's measured growth of 11.3 ps.
     - bucket1200-e: 15.39 ps against 41.65 ps
   * - S4
     - Spare cells: the 390 ps arrival target named no means, and the top's share and spare flops per chain used release 1.0's counts.
     - minor
     - Plan, Clock insertion at the top gives the cause (the skew bound, then the LVT trunk to the partitions' pins) and the means (a bound of 40 ps, then the tree in SLVT). Share and chain figures are taken from the grade's own counts.
     - Sign-off of top1200-13: mean 396.7 ps at SS, 6.7 ps over the target; of top1200-15, with the SLVT tree: 352.2 ps (met)
   * - X1
     - ECO 2: a net that gains a load is routed again on M2 to M4 alone, so one that had wires above M4 loses them and changes masks that the ECO keeps.
     - serious
     - The mapping script takes only copies and spares whose nets stay on M1 to M4, and stops before any route if a net that must change reaches higher.
     - eco2-01 to -05 (runs, ECO 2 on the spared top): the rule became that a net losing a pin must stay on M1 to M4 and a net gaining one keeps its wires; eco2-05's layer comparison and sign-off's frozen layers show V4 to M9 unchanged. On the top with the SLVT tree two gaining nets had no copy below M6 and got new vias up to M6 (eco2-06, frozen failed); their new pins now route to a pin over the net's nearest M2 to M4 wire and join the net after the route (eco2-07: the layer comparison shows V4 to M9 unchanged)
   * - X2
     - ECO 2: ECO 1's route leaves the clock tree's nets free, and the router moved two of them in eco1-09; a moved clock wire on M5 or above breaks the frozen layers.
     - moderate
     - ECO 2 holds the clock tree's nets too.
     - eco2-05 and eco2-07: sign-off's frozen layers passed, so no clock wire moved above M4
   * - X3
     - ECO 2: the spare flop keeps a spare's name, which the reference netlist does not have.
     - moderate
     - The spare keeps its name, since the frozen set compares the base's cells by name and place; the equivalence checks match it by function. ``CTRL`` has no clock gate.
     - Sign-off of eco2-05 and of eco2-07: equiv and rtl passed with ``spare_c09_flop_0`` as ``u_csr.sweep_hold``
   * - X4
     - ECO 2: masking the trigger registers at every load also changes the watermark victim choice, which a register loaded without a start would see.
     - moderate
     - No register of ``hagg_sweep`` loads the victim without a start, so every next state is the RTL's; the plan states the argument.
     - Sign-off of eco2-05 and of eco2-07: equiv passed against the patched RTL's netlist
   * - X5
     - ECO 2: no slack was given for the new paths, and the ECO can add no cell to mend one.
     - moderate
     - The slack of each new path is read on the routed ECO at SS and FF and recorded.
     - Sign-off of eco2-05: every path met (setup +20.6 ps, hold +1.0 ps, both off the ECO's cone), and of eco2-07 (setup +32.1 ps, hold +6.4 ps, the read-back path at +145.6 ps in shift); the new read-back path into ``u_csr.holding[2]`` is the worst shift path at +152.4 ps; one slew miss of eco2-04 on a new branch was mended by the mapping (runs, ECO 2 on the spared top)
   * - X6
     - ECO 2: one fault patch shows only the interval trigger, and the seed-7 resets run is dropped.
     - moderate
     - ``+test=sweep_hold`` checks every row of Interface, Sweep hold, both resets included; three more faults made by hand (a bit that holds nothing, a hold of the watermark trigger alone, a hold that also stops the flush) failed it when the test was written. The seed-8 resets run stays.
     - ``signoff run signoff/hagg_eco2.toml --only bench`` and ``--only faults``, both passed; ECO 2's bench runs in CI
   * - X7
     - ECO 2: one DRC draw checks about a fifth of the windows that hold a changed net.
     - moderate
     - The ECO top gets the default draw and seeds 2 to 7, recorded with the windows that hold a changed net.
     - Met for release 2.1's ECO 2 top (eco2-05): the default draw and seeds 2 to 7 ran (39.3% of its windows, no judged marker), and every window that holds a taken spare was drawn, window (25,3) by three of the seven (runs, DRC coverage of the partition and the tops). Not yet met for the ECO 2 top since release 2.1 (eco2-07): the default draw and seeds 2 and 3 ran (30.1%, no judged marker), and window (25,3), with five of the taken spares, is not yet drawn. The coverage of the whole die stays short of 95% (``signoff/pending``)
   * - X8
     - ECO 2: the spare report would count taken spares as free, or fail a cluster that lost its flop.
     - moderate
     - The report judges the base levels only; the ECO's taken spares are listed in its patch report.
     - Spare report of bucket1200-e and of top1200-13 and top1200-15, all routed (passed); ``make signoff`` runs it on both base levels
   * - X9
     - ECO 2: a sweep decided in the cycle before the bit takes effect still starts, which Interface did not say.
     - minor
     - Interface, Sweep hold has the row.
     - Not tested: the bench checks no sweep at that cycle boundary (listed in Plan, ECO 2)
   * - X10
     - ECO 2: the cone assumes one ``write_hit_ctrl`` net, one or two decode nets and five unique trigger registers; spares and ties are dont_touch.
     - minor
     - The mapping script stops on a clone or a missing net, and the edit clears dont_touch on a cell or tie net only while it reconnects it.
     - ``scripts/eco2_map.py`` and the edit on top1200-13 (eco2-05) and on top1200-15 (eco2-07): the cone found by function, every spare and tie reconnected, no cell changed
