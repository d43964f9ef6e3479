Top runs
========

The top took twelve layouts. Three causes stood between the placed design and a clean route:
repair buffers for crosstalk, a placement strip too thin and too crowded along its north edge,
and two rule faults in the floorplan and grid. The rows of ``runs.csv`` named ``top-01`` to
``top-12`` hold the figures. Their area is that of the notched outline; sign-off then gave the
bounding box of that outline, 102,569 um2.

.. image:: hagg.png
   :width: 600

The top's floorplan (run top-17, whose placement ECO 1 keeps): the four partitions along the north
edge, the strip of the top's cells below them, the spill buffer's banks and the output stage under
the notch, and the pins on the west and south edges.

Crosstalk buffers
-----------------

The first global route's repair buffered 32,084 nets, most of them into or over the partitions,
which no limit of sign-off asks for. Global routing then stopped::

   [INFO RSZ-9972] Found 12805 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 43289 buffers in 32084 nets.
   [ERROR GRT-0232] Routing congestion too high.

With those cures turned off the same repair added 3,292 buffers.

Strip height and crowding
-------------------------

With the 48 um strip, detailed routing left 217,478 markers between y = 30 and 50 um. A count
of the global route guides showed about 1,700 east-west wires at every cut between x = 100 and
400 um, against the 1,050 of the first estimate, so the strip was raised to 72 um.

The next layouts still crowded the strip's north edge. The guides put 75 to 85% of the M2, M4
and M6 tracks to use in the 30 um under the partitions and under 10% in the south half, and the
cells stood the same way (5,500 in a 5 um band at the north edge, 300 at the south). Timing-
driven global routing made it worse than ``check_routability`` foresaw on the same placement
(111,730 tracks over 115% against 808). A layer adjustment of 0.3 spread the routes but cost
284 ps on the scan output paths, and was dropped at global route.

Routability-driven placement at a density of 0.30, with global routing that weighs no net by
timing, cut the crowding to 3,305 tracks over 115%, and the strip later went back to 48 um once
the sweep buses were gathered eastward (the record Sweep bus gather and strip height)::

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 140%
   near (486.8, 47.9) um. With 3305 tracks over 115% ... most such dies close.

Detailed routing then closed with no marker in a minute and a half.

Spill banks and the M8/M9 mesh
------------------------------

Of the 1,945 markers of ``top-03``, 496 lay at the pins of the unmirrored spill banks and 31 on
the M8 and M9 straps. Those banks stood on the M5 grid, so an M5 track crossed each 0.024 um
M4 pin and the router dropped a via on it, whose M4 cover came within 0.065 um of the macro's
obstruction. They now stand half an M5 pitch off the grid and are reached along M4. The M8 and
M9 straps are 1.6 um wide, where the rules want 1.0 um between wide wires, and had 0.8.

Reset removal in shift mode
---------------------------

On the first clean route sign-off failed removal in the shift mode only::

   fail removal/shift/SS: -0.040216 ns (at least 0), cfg_rst_n to
   u_cfg_reset.sync_stage[0]$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

The functional constraints waive hold on the reset ports, and the flow reads only those. The
flow now takes that waiver back for ``core_rst_n`` and ``cfg_rst_n``, so that repair pads them.

Markers beside the grid
-----------------------

With the RTL of commit 24bedb5 the first detailed route left 172 markers, nearly all in
columns 4.32 um apart at the M5 straps, where the stacked vias of the grid stand on M3 and M4,
and the router stopped::

   [WARNING DRT-9910] 172 violations are left after 0 rounds; this call does not close the route.

The route stage now takes the wires off the nets that the markers name, 170 of them, and routes
again, which left none.

Slew in the ECO
---------------

Sign-off then found three pins up to 18 ps over the 320 ps slew limit at SS, on long nets that
repair had rebuilt. Global route's repair keeps 10% of each slew limit in hand, and the ECO
stage repairs slew and load on extracted wires before setup and hold, and pads only the ends
that miss hold (a plain margin padded 1,136 ends that met it).

Reset into the cfg domain in shift mode
---------------------------------------

The RTL of commit 24bedb5 synchronizes ``core_rst_n`` into ``cfg_clk`` as well
(``u_core_reset_cfg``), and through the scan bypass the pin also reaches the enable of
``u_reg_port.u_rdata_gate``. In the shift constraints that pin is a tester input on core_clk,
2,000 ps after the clock, while the bound on core_clk to cfg_clk paths is 943 ps, so these
paths miss by design whatever the layout::

   fail recovery/shift/SS: -1.5142 ns (at least 0), core_rst_n to
   u_core_reset_cfg.sync_stage[1]$_DFF_PN0_/RESETN; 2 of 6 endpoints miss
   fail setup/shift/SS: -1.9241 ns (at least 0), core_rst_n to u_reg_port.u_rdata_gate.u_icg/ENA;
   4 of 19278 endpoints miss

The functional mode passes at all three corners. The shift constraints need an exception for the
reset pins into cfg_clk before the top can pass.

Static drop
-----------

The first whole sign-off of the top read 4.30% of static drop on VDD (30.1 mV, limit 2%) at the
middle of ``u_bucket1``, with the supplies fed along the M9 straps. Of the 340 mW, 328 mW are
the SRAM macros', most of them the partitions', which enter the top's grid through the M7 straps that land on their M6 pins::

   fail drop/VDD: 4.3024 % (at most 2), 30.1 mV at u_bucket1 (171.396, 118.764)

The largest currents ran along the M8 straps, up to 13 mA over 12.5 um between M9 crossings.
Halving the M8 and M9 pitch to 12.5 um gave 2.65%. With the M7 straps at 4.32 um instead of
8.64 um and the M8 and M9 mesh at 8.0 um, the drop is 1.31% (9.2 mV), and the top still routes
without markers. The M7 straps now take 29% of the M7 tracks. The same grid on the 48 um strip
(top-12) also routed without markers.

.. list-table:: Top, before and after
   :header-rows: 1

   * - Run
     - Router markers
     - Setup (ps)
     - Hold (ps)
   * - top-02
     - 217,478
     - not timed
     - not timed
   * - top-03
     - 1,945
     - -64.7 (global route)
     - +5.4 (global route)
   * - top-06
     - 0
     - +83.4
     - -40.2 (removal, shift)
   * - top-07
     - 0
     - +67.5
     - +10.2
   * - top-09
     - 0
     - +60.4 (func), -1,924 (shift, constraints)
     - +6.1
   * - top-12
     - 0
     - +65.5 (func), -2,001 (shift, constraints)
     - +6.3

Setup and hold of top-06 to top-12 are sign-off's over both modes and three corners, with the
partitions timed by their views. Flat timing across both levels (``scripts/flat_timing.tcl``)
passed on top-07 with +67.5 ps of setup at SS and +8.7 ps of hold at FF.
