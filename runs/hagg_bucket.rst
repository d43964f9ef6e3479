Partition runs
==============

The partition reached a routed database without markers on its second layout, and sign-off
passed every layout and timing check on its third and every check on its fourth, once the
testbench built. The rows of ``runs.csv`` named ``bucket-01`` to ``bucket-04`` hold the
figures, and ``runs/signoff.csv`` those that sign-off recorded.

.. image:: hagg_bucket.png
   :width: 600

The partition (run bucket-09) holds its nine SRAMs in two rows, with the logic in the pin
channels, east of way 3 and along the south edge.

Abutting macros
---------------

The first detailed route left 12 markers, all on M4 at the edges of the SRAMs. The two macro
rows touched at y = 46.56 um, and way 0's accumulator and way 1's key stood 0.032 um apart, so
the M4 obstructions of neighbouring macros broke the spacing rule and left no room for the
wires that reach the pins near the corners::

   violation type: Metal Spacing
     srcs: inst:u_table.g_way\[0\].u_accumulator.u_macro inst:u_table.g_way\[1\].u_key.u_macro
     bbox = (42.0160, 46.5600) - (42.0480, 88.5600) on Layer M4

Neighbouring macros now stand 0.24 um apart (``macro_gap``), between the ways and between the
rows. The logic band keeps its height, so the core grew by 0.97 um in width alone, and the
placed utilization moved from 0.504 to 0.495, inside the floorplan check's band.

Port buffers
------------

Sign-off's electrical check then failed on five inputs that met logic directly::

   fail port_buffers: 5 ports meet logic with no buffer or pad between: lk_valid, pq_credit,
   rst_n, sw_credit, sw_start

Placement now runs ``buffer_ports`` before its repair. The next run passed every layout and
timing check of sign-off. The function checks and power did not run then, because the testbench
did not build. With the testbench of commit ad06e9d, the whole sign-off passed (bucket-04), at
64.3 mW.

.. list-table:: Partition, before and after
   :header-rows: 1

   * - Run
     - Router markers
     - Setup (ps)
     - Hold (ps)
     - Sign-off electrical
   * - bucket-01
     - 12
     - +106.0 (global route)
     - +8.8 (global route)
     - not run
   * - bucket-02
     - 0
     - +135.9
     - +8.2
     - port_buffers fails
   * - bucket-03
     - 0
     - +138.8
     - +8.5
     - pass

Setup and hold of bucket-02 and bucket-03 are sign-off's, the worst over both modes and all
three corners. Hold binds at FF in the shift mode, on the scan links, which the flow pads to
8 ps. The partition's views for the top were written from bucket-03.

The layout picture ``hagg_bucket.png`` beside this file was drawn from the final DEF by
``flow/lib/picture.tcl``, as was ``hagg.png``.
