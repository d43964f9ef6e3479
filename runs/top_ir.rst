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
