Partition outline at 53%
========================

The partition's die was 100.872 x 89.100 um, and its cells filled 52.0% of the core less the
macros at placement (bucket-04), against the 53% of the specification. The smaller landing queue
(Design review, row D) then took the cells at placement from 1,464 to 1,320 um², and the same
outline gave 46.9% (bucket-05). The width had come from three 8 um pin channels that the plan set
for an estimate four times the measured logic, so the channels were sized again from the layout.

Where the cells go
------------------

The macro rows fill the core height, so the cells stand in the channels, in the 3.78 um band along
the south edge and east of way 3 in the second row. A density map of bucket-05's placement in
4 um bins showed each way channel at 40 to 80% in the 6 um between its halos, with way 1's cells
packed into the 4 um nearest its accumulator's pins. The valid macro's channel held the valid
macro's 75 signal pins and little logic, and the second row's east end, below the valid macro,
held the pipeline and queues at about 60%. Global routing peaked over the second-row key macros,
where the first row's read data crosses on M5, and not in the channels.

Three outlines, each at 53%
---------------------------

Each attempt takes 3.7 um out of the core width, the height staying at the two macro rows and the
band. Each was placed and globally routed from the same netlist (commit named in the runs table),
with the flow unchanged otherwise.

* bucket-06: all three channels at 6.77 um.
* bucket-07: way channels at 8 um, the valid macro's channel at 4.32 um.
* bucket-08: way channels at 6 um, the valid macro's channel at 8.39 um.

The congestion figures come from the global router's own report with ``-verbose`` on the clock
tree's database, before repair: the use of all routing tracks, the share of the die above what
detailed routing can fill, and the tightest gcell area. Timing is the flow's, after repair on the
global routes.

.. list-table:: Partition outlines at global route
   :header-rows: 1

   * - Run
     - Channels (um)
     - Die (um²)
     - Placed utilization
     - Track use
     - Die above 100%
     - Tightest area
     - Setup (ps)
     - Hold (ps)
   * - bucket-05
     - 8, 8, 8
     - 8,987.7
     - 0.469
     - 24.4%
     - 6.1%
     - 118%, over way 1's key
     - +144.6
     - +8.8
   * - bucket-06
     - 6.77, 6.77, 6.77
     - 8,655.7
     - 0.530
     - 27.7%
     - 7.6%
     - 120%, over way 3's key
     - +71.5
     - +8.7
   * - bucket-07
     - 8, 8, 4.32
     - 8,660.5
     - 0.530
     - 27.1%
     - 7.9%
     - 120%, over way 3's key
     - +187.0
     - +9.1
   * - bucket-08
     - 6, 6, 8.39
     - 8,665.3
     - 0.529
     - 26.4%
     - 5.9%
     - 119%, over way 3's key
     - +118.5
     - +8.5

None overflowed. Narrow way channels cost setup slack on the path from the hit register through
the way select and the 44-bit add to the write data (bucket-06, -115 ps against bucket-07), since
that logic has to spread along the channel. Taking the width from the valid macro's channel alone
left the way channels as they were and gave the best slack, at slightly more congestion over the
macros, which the router absorbed. bucket-07 was taken.

Result
------

bucket-07 routed without markers. Its figures from sign-off (commit named in the runs table):

.. list-table:: Partition, before and after
   :header-rows: 1

   * - Run
     - Die (um)
     - Placed utilization
     - Setup (ps)
     - Hold (ps)
     - Router markers
   * - bucket-04
     - 100.872 x 89.100
     - 0.520
     - +138.8
     - +8.5
     - 0
   * - bucket-07
     - 97.200 x 89.100
     - 0.530
     - +207.2
     - +7.0
     - 0

The die of 8,660.5 um² is within the goal of 8,934 um². The layout picture of the partition
(``runs/hagg_bucket.png``) shows the 4.32 um channel west of the valid macro. The floorplan
check now holds placed utilization to 53% within half a point.

Valid macro's pin edge
----------------------

The top's sign-off of the new outline (top-16) sampled one DRC window over the valid macro's pin
edge in ``u_bucket0`` and found the M4 spacing rule broken there, a rule that stock blocks keep::

   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (99.96, 136.61) in hagg,
     (100.00, 136.61) in hagg; stock blocks have none

The partition's own sign-off had passed, because its deck ran on 36 of its 90 windows and none
of them covered that edge. The deck, run on a strip along the edge of the partition's GDS alone,
found 5 such markers in bucket-07 and none in bucket-04. With the 4.32 um channel the valid macro
stands flush with the core's east edge at x = 88.272 um, and one of the partition's M5 straps
runs at x = 88.332 um, 0.06 um inside the macro. The grid joins that strap to the macro's M4
supply bars with a via wherever they cross, and each via's M4 stood 37 nm from one of the macro's
M4 pins. In bucket-04 the nearest strap stood 0.49 um inside the macro.

The valid macro now steps west off the core's edge until its pin edge is 0.5 um from every M5
strap, which puts it at x = 87.600 um. The core and the placed utilization are unchanged. The
same check of the edge found no marker of M4.S.2 (bucket-09), and both levels then passed
sign-off (bucket-09, top-17).

.. list-table:: Partition with the valid macro moved
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Drop, worst rail
     - Port skew (ps, limit 47.15)
   * - bucket-07
     - +207.2
     - +7.0
     - 0.37%
     - 11.3
   * - bucket-09
     - +207.7
     - +4.7
     - 0.55%
     - 41.3

The drop and the port skew both rose with the changed layout and stay within their limits, the
port skew with less room than before. The DRC samples of both levels still leave most windows
unchecked.
