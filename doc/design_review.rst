Design review
=============

Each fault below was found by working a concrete case through the plan before design work, and is fixed in Plan unless its row says otherwise.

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
     - The address and data holding flops have no reset, so a reset that clears the request flop cannot change what the core samples, and the core runs a request only on the rising edge of its synchronized request. Two plain flops after each synchronizer hold the release, so that every flop leaves reset on one timed edge. The assertion passes at once, so that the ports close in the first edge of a reset, and the register port does not acknowledge a request during which the core was reset. The minimum reset lengths include these stages (8 ``core_clk`` and 4 ``cfg_clk`` cycles, Plan, Minimum reset lengths).
     - ``+test=resets`` at the minimum lengths and from a random start, ``+test=reset_transfers`` in each cycle of a register transfer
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
