Sweep bus gather and strip height
=================================

The top routed clean at run top-07 only on a 72 um strip, against the 40 um of the first estimate. A count of the global route guides at that run showed about 1,700 east-west wires at every cut between x = 100 and 400 um. The estimate had counted one sweep bus along the strip, but the RTL ORed the four 517-bit buses in one place at the spill buffer, so up to three of them ran side by side under the partitions.

The buses are now ORed from west to east in three ``hagg_sweep_gather`` stages, one under each partition from ``u_bucket1`` on. Synthesis keeps each stage as a module of its own, so that its OR gates cannot be merged into one wide gate at the spill buffer, and writes the netlist flat for the layout. Only one gathered bus then runs along the strip. The four runs below were made in a scratch copy of the tree at commit ad06e9d with this change, each from the partition's routed views, and then the change was brought into the tree.

.. list-table:: Top with the eastward gather
   :header-rows: 1

   * - Run
     - Strip (um)
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Result
   * - top-07 (before)
     - 72
     - final
     - +67.5
     - +10.2
     - 3,305 tracks over 115% at global route
   * - gather-01
     - 72
     - global route
     - +66.0
     - +8.5
     - no congestion
   * - gather-02
     - 48
     - global route
     - +21.3
     - +8.7
     - no congestion
   * - gather-03
     - 40
     - global route
     - not timed
     - not timed
     - GRT-0116, congestion left
   * - gather-04
     - 48
     - final
     - +59.9
     - +5.5
     - 0 router markers

At 40 um global routing ended with ``[ERROR GRT-0116] Global routing finished with congestion``, so the strip is 48 um, 24 um lower than before and 8 um over the first estimate. The figures of gather-04 are the flow's own, from its extracted parasitics. Sign-off had not been run on this layout when the change was made; the whole run that follows it is recorded in ``runs.csv``.
