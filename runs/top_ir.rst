Top IR drop through the bump array
==================================

Up to run top-12 the top's static drop was judged with the supply fed over all of its M9 straps, where it read 1.31%. The plan has sign-off feed each rail at points 50 um apart, standing in for the chip's bumps, and that feed was added to the top's sign-off configuration (``signoff/hagg_power.toml``, written by ``scripts/power_sources.py`` from the routed top).

With one point per bump the drop was 5.45% on VDD and 6.82% on VSS, worst at the spill buffer banks under the notch. A bump is a pad of about 16 um, which joins every M9 strap of its rail that runs under it, so each bump became points along those straps inside the pad. With the two rails' bumps also staggered by half a pitch in x, the drop read::

   fail drop/VDD: 2.7894 % (at most 2), 19.5 mV at u_bucket3 (392.58, 95.004)
   fail drop/VSS: 4.253 % (at most 2), 29.8 mV at u_spill.g_bank[7].u_regfile.u_macro (578.716, 32.064)

The partitions draw 257 mW of the top's 340 mW, and their current reaches their M6 pins through the M8/M9 mesh and the M7 straps. M8 and M9 carry power only, so their straps were widened to 2.0 um, the most that the rules allow (``[ERROR PDN-0107] Width (2.8000 um) specified for layer M8 is greater than maximum width (2.0000 um)``), at 6.0 um pitch. That doubles the metal of the mesh. The top routed again with 0 markers (top-13), and sign-off passed the drop at 1.90% (13.3 mV), against the top's share of 2%. With the partition's own 0.37% the sum is 2.27%, within the 3% per rail.

.. list-table:: Top drop, before and after
   :header-rows: 1

   * - Run
     - Feed
     - M8/M9 straps
     - VDD drop
     - VSS drop
   * - top-12
     - all M9 straps
     - 1.6 um at 8.0 um
     - 1.31%
     - 1.31% or less
   * - top-12
     - one point per bump
     - 1.6 um at 8.0 um
     - 5.45%
     - 6.82%
   * - top-12
     - 16 um pads, staggered rails
     - 1.6 um at 8.0 um
     - 2.79%
     - 4.25%
   * - top-13
     - 16 um pads, staggered rails
     - 2.0 um at 6.0 um
     - 1.90% (worst rail)
     - within 1.90%

The flow's own setup slack fell from +42 ps to +17.8 ps at top-13, because placement and repair drew differently, and sign-off's figure is recorded in ``runs/signoff.csv``. The drop rests on the typical-only SRAM views and on the partitions' power from their own run, so it is an estimate.

Narrower die
------------

The partition's 53% outline (runs, Partition outline at 53%) took 13.8 um out of the top's
width, and the notch moved west from x = 452.736 to 438.912 um. The first sign-off of the new top
(top-14) stopped on its feed points, which still stood on the old straps::

   error drop/VSS: power.sources: ['M9', 448.54, 67.0] lies on no wire of VSS

With the points written again from the new layout, the drop failed on VSS::

   fail drop/VSS: 2.0926 % (at most 2), 14.6 mV at u_bucket3 (380.376, 94.62)

The partitions' VSS drop rose from west to east, 7.7, 11.9, 14.0 and 14.6 mV, while VDD stayed
near 9.8 mV at all four. At a strap pitch of 6.0 um and a bump pitch of 50 um, a 16 um pad meets
two or three straps of its rail depending on where the strap grid happens to fall. With the new
die width the VSS pads over ``u_bucket2`` and ``u_bucket3`` met two straps each (20 points per
pad column against 40 further west), and the VSS pad at x = 450 um, which had reached the old
die's edge, now stands in the notch.

The M9 straps now stand at 6.25 um, an eighth of the bump pitch, with an offset that puts three
straps of its own rail under every pad of either rail, whatever the die's width. The feed points
rose from 400 to 445 on VDD and from 355 to 405 on VSS (top-15), but the drop hardly moved::

   fail drop/VSS: 2.0753 % (at most 2), 14.5 mV at u_bucket3 (380.376, 94.62)

So the strap count under the pads was not the cause. Sign-off reads each partition's drop at one
node, the middle of its supply pins (``u_bucket3`` at x = 380.376 um), and the partitions' VSS
drop followed the distance from that middle to the nearest VSS bump column: 9 um for
``u_bucket0`` (7.7 mV), 16 um for ``u_bucket1`` (11.9 mV), 23 and 20 um for ``u_bucket2`` and
``u_bucket3`` (14.0 and 14.6 mV). Their VDD columns were 2 to 16 um away, and VDD stayed near
9.8 mV. With 10 um channels the partitions stood 107.2 um apart, so their middles drifted 7.2 um
a partition against the 50 um bump array.

The partitions now stand 100.656 um apart, about two bump pitches, with channels of 3.456 um and
11.664 um at the west edge, so that every middle lies 10 to 12 um from a VSS column and 13 to
15 um from a VDD column (top-16). The channels carry only the M7 straps and no cells, and the die
narrows to 555.120 um. The other layout checks of top-15 passed but one: a spill buffer mask
register on an output path stood 53 ps after the mean clock arrival at the port registers
(limit 47 ps), a draw of that layout's tree, which top-16 replaced.

.. list-table:: Top drop on the narrower die
   :header-rows: 1

   * - Run
     - Change
     - VDD drop
     - VSS drop
   * - top-14
     - 53% partition, feed points written again
     - passed
     - 2.09% (fail)
   * - top-15
     - M9 straps at 6.25 um
     - passed
     - 2.08% (fail)
   * - top-16
     - partitions 100.656 um apart
     - 1.71%
     - 1.48%
   * - top-17
     - the same, with the valid macro moved inside the partition
     - 1.71%
     - 1.48%

The VDD figures of top-14 and top-15 were not kept, since their runs' folders were reused. With
the partition's own 0.55% (bucket-09) the worst rail adds up to 2.23% of the 3% budget. The drop
rests on the typical-only SRAM views and is an estimate.

Drop at every supply pin of the partitions
------------------------------------------

Sign-off reads a partition's drop at one node, the middle of its supply pins, and sinks the
partition's whole current there. A partition spans about two bump pitches, so that node does not
show the pins far from a bump. The project's own analysis (``make pin-ir``, ``flow/lib/pin_ir.tcl``
with ``scripts/pin_ir.py``) solves the top's grid with the layout tool's power-grid analysis, fed
at sign-off's 405 ``VDD`` and 400 ``VSS`` points, with the top's cells drawing the power of
sign-off's instance report where they sit. Each partition's 64.13 mW (bucket-09) is drawn at 473
points along its pin shapes, each with the current that the partition's own sign-off shows
leaving its pins there, and the drop is read every 1 um along all 21 pin shapes. On top-17:

.. list-table:: Worst drop at the partitions' pins, top-17 (estimates)
   :header-rows: 1

   * - Partition
     - Rail
     - Worst (mV)
     - At (x, y um)
     - Sign-off's middle node (mV)
     - With the partition's 0.55%
   * - ``u_bucket0``
     - ``VDD``
     - 3.26
     - 43.84, 95.00
     - 10.37
     - 1.02%
   * - ``u_bucket1``
     - ``VDD``
     - 3.27
     - 144.49, 95.00
     - 11.95
     - 1.02%
   * - ``u_bucket2``
     - ``VDD``
     - 2.91
     - 245.15, 95.00
     - 10.00
     - 0.97%
   * - ``u_bucket3``
     - ``VDD``
     - 5.18
     - 406.01, 112.28
     - 8.41
     - 1.29%
   * - ``u_bucket0``
     - ``VSS``
     - 5.72
     - 12.70, 103.26
     - 9.90
     - 1.37%
   * - ``u_bucket1``
     - ``VSS``
     - 3.17
     - 187.42, 103.26
     - 10.35
     - 1.01%
   * - ``u_bucket2``
     - ``VSS``
     - 2.95
     - 288.08, 103.26
     - 6.45
     - 0.97%
   * - ``u_bucket3``
     - ``VSS``
     - 3.29
     - 324.01, 103.26
     - 10.34
     - 1.02%

The worst pin is at the west end of ``u_bucket0`` on ``VSS``, 35 um from the nearest ``VSS``
feed, since no ``VSS`` bump column stands west of x = 45 um, and with the partition's own drop it
comes to 1.37% of the 3% per rail. Spread over the pins, the current reads three to four times
less at the middle node than sign-off's lumped figure, which therefore stays the bound that the
targets table gives. As a cross-check the same solve with the current in equal shares at the
middle of each pin shape reads 0.4 to 1.7 mV above sign-off's figure, and OpenROAD with sign-off's
lumped model reproduced sign-off's figures within 0.02 mV. With sign-off's M8 and M9 resistance
(0.401 ohm a square, against the flow's 0.336 and 0.356) the worst rises to 1.47%. No grid change
is needed.

``make pin-ir-bad`` removes the 210 vias from the M7 straps to the east quarter of ``u_bucket1``'s
pins in a copy of the top, and the check then fails on both rails of ``u_bucket1`` alone (4.53%
and 4.98%), while its middle node moves by 0.1 mV. The figures of ECO 1's top are in runs, ECO 1.
