DRC coverage of the partition and the tops
==========================================

Sign-off runs the flow's KLayout deck on a sample of windows of each die, 36 of the partition's 90
and 168 of the top's 840, and each ``--seed`` draws another sample. Further draws were run on the
GDS files that release 1.2 hands off (the partition's is also release 1.1's), each with ``signoff run --only drc --seed N`` in a folder of
its own. Sign-off does not list the windows that it draws, so ``scripts/drc_coverage.py``
estimates them from the window files that each run leaves, and the coverage below is that
estimate. No draw of either die found a judged marker.

DRC draws of the partition
--------------------------

The partition ``hagg_bucket`` (97.200 x 89.100 um) is divided by sign-off into 90 DRC windows of
9.720 x 9.900 um, and each drc run checks 36 of them, chosen by its seed. All draws below were made
on the same GDS, so they add up only for that file::

   build/hagg_bucket/final/hagg_bucket.gds
   sha256 bdf7c35801088c5ae07eca9090c3d1c664e3e2a8ecdc473a8fbbd4d8a125826c

Seed 1 is the default draw of the release run. Seeds 2 to 46 were run with ``--only drc``, three at a
time at ``-j 4``, so their times are longer than that of a draw run alone. Every draw passed with no
judged marker.

.. table:: DRC draws of hagg_bucket (seconds of the drc check)

   ====  =======  ==============  =============  =======
   Seed  Windows  Judged markers  Stock markers  Seconds
   ====  =======  ==============  =============  =======
      1       36               0          16116     96.3
      2       36               0          16699    235.8
      3       36               0          16548    240.3
      4       36               0          16552    229.8
      5       36               0          16551    203.6
      6       36               0          16478    195.3
      7       36               0          16398    202.6
      8       36               0          16198    178.7
      9       36               0          15967    179.8
     10       36               0          16897    191.5
     11       36               0          17189    221.8
     12       36               0          16931    213.5
     13       36               0          16303    205.9
     14       36               0          17320    213.3
     15       36               0          16847    202.9
     16       36               0          16033    195.4
     17       36               0          15755    231.2
     18       36               0          16900    240.3
     19       36               0          16564    230.1
     20       36               0          16210    195.7
     21       36               0          15929    195.5
     22       36               0          16984    212.9
     23       36               0          17159    198.0
     24       36               0          17110    206.8
     25       36               0          16643    193.5
     26       36               0          16481    194.2
     27       36               0          15935    191.9
     28       36               0          16230    179.6
     29       36               0          15831    163.6
     30       36               0          16646    174.9
     31       36               0          16662    179.8
     32       36               0          16362    186.2
     33       36               0          16388    180.2
     34       36               0          16647    186.2
     35       36               0          16505    186.5
     36       36               0          16296    183.3
     37       36               0          16253    181.0
     38       36               0          16574    244.3
     39       36               0          15990    238.4
     40       36               0          15866    235.6
     41       36               0          16989    276.2
     42       36               0          16843    278.3
     43       36               0          16413    275.6
     44       36               0          16843    328.0
     45       36               0          16626    325.6
     46       36               0          15760    309.9
   ====  =======  ==============  =============  =======

The windows each draw checked were estimated from its window GDS files with
``scripts/drc_coverage.py``. The 46 draws cover 88 of the 90 windows (97.8%), and 95% was first
passed at seed 39 (87 windows).

The draws are far from uniform. Each of the 46 windows that hold standard cells was drawn between 11
and 46 times, while the 44 windows that lie wholly over a RAM macro were drawn at most 10 times and
mostly 1 to 5 times. The two windows never drawn (column and row, counted from the lower left corner)
are of the second kind. Window 3,5 lies over the accumulator RAM of way 0 and window 7,7 over that of
way 1:

======  ================  ================
Window  x (um)            y (um)
======  ================  ================
3,5     29.16 to 38.88    49.50 to 59.40
7,7     68.04 to 77.76    69.30 to 79.20
======  ================  ================

The deck has not checked these two windows in any draw of this GDS.

DRC draws of ECO 1's top
------------------------

ECO 1's top (run eco1-09, handed off in release 1.2) is divided into 56 x 15 windows of
9.913 x 9.936 um, of which 700 touch the notched die. The draws were made on::

   build/hagg_eco1/final/hagg.gds
   sha256 dfbb346266f070ea8697c606e081a748a0371bee585c745e0cb9075fa668b6e9

.. table:: DRC draws of hagg_eco1 (seconds of the drc check, run side by side at ``-j 4``)

   ==============================  =======  ==============  =============  =======
   Draw                            Windows  Judged markers  Stock markers  Seconds
   ==============================  =======  ==============  =============  =======
   default (sign-off, --record)        168               0         353858   1432.4
   seed 2                              168               0         351737   1437.0
   seed 3                              168               0         349192   1401.6
   seed 4                              168               0         349494   1926.9
   seed 5                              168               0         352049   1912.6
   seed 6                              168               0         358239   1985.1
   seed 7                              168               0         351734   1954.7
   ==============================  =======  ==============  =============  =======

Each draw holds one to three window files with nothing but one cell, whose window cannot be told,
and these are left out of the estimate. The seven draws cover 324 of the 840 windows (38.6%), 321
of the 700 that touch the die. Every window that holds one of the 513 new cells is among them;
the least drawn of those (14,1, 23,2 and 28,2) came up in one draw each. Rows 0 to 4, the strip
of the top's own cells, are drawn again and again, while the windows over the partitions come up
once in a few draws. The count of draws that covered each window, row 0 at the bottom (``.`` for
none)::

         0         1         2         3         4         5     
         01234567890123456789012345678901234567890123456789012345
      14 2.....1............1.....11......1.......1              
      13 .1...11...1.............1.........1.......              
      12 ..11..1..11...........................1...              
      11 ...............1.1..2.............11......              
      10 ......11.....1.........1......1..1.1.1.11.              
       9 ..1..1.....1..1...........1...11.1..1.....              
       8 ..1.......................1..1............              
       7 .........2.1......1................1.....1              
       6 ..1............1..11.........11.1.1.......              
       5 .1.......1................11.....1..1....2              
       4 4255454564756355465377765474547545646556566435523243.31.
       3 5234457453445546643376437656443663166776665454336.451.2.
       2 5132155534355535543756715642114255546574577563425.23121.
       1 1252246422643511536462645633..3444656331453575756343....
       0 .11.3455143443.353535345542...1347252...575467673365.1..

The same seven seeds drew the same windows on the GDS of run eco1-05 (sha256 ``c5293253``,
release 1.1), and found no judged marker there either.

At some 32 minutes of four cores a draw, and with a few windows over the partitions in each, a
coverage of 95% of the top is out of reach of further draws. The top stays at 38.6%, and the
partitions' inside is covered by their own draws (97.8%) except for the top's wires over them.

DRC draws of the 1.2 GHz grade's top
------------------------------------

The grade's top (run top1200-03) has the same outline as release 1.x's, so the same 56 x 15
windows. Its partition's GDS is release 1.0's, so the partition's 46 draws hold for it. The draws
were made on::

   build/hagg_1200/final/hagg.gds
   sha256 59aa320b1f50272c187772ae59b5e1543aef5c1317fa30a3dd9dc685b18caa96

.. table:: DRC draws of hagg_1200 (seconds into each run when its drc check passed)

   ==========================================  =======  ==============  =============  =======
   Draw                                        Windows  Judged markers  Stock markers  Seconds
   ==========================================  =======  ==============  =============  =======
   default (sign-off ``--release`` run)            168               0         362021   1993
   seed 2                                          168               0         356024   2502
   seed 3                                          168               0         355379   2466
   seed 4                                          168               0         354087   2470
   seed 5                                          168               0         357193   2426
   seed 6                                          168               0         362151   2461
   seed 7                                          168               0         358193   2425
   ==========================================  =======  ==============  =============  =======

A first start of seeds 5 to 7 was paused halfway to leave the machine to the release run, and
on resuming each ended in ERROR, because a window's KLayout run had passed its 90-minute limit
while paused. Those three runs were discarded, and the seeds were drawn again from the start. The
seven draws cover 323 of the 840 windows (38.5%), 321 of the 700 that touch the die, against
95%, and found no judged marker. As at release 1.2, rows 0 to 4 of the strip are drawn again and
again, and the windows over the partitions seldom. The count of draws that covered each window,
row 0 at the bottom (``.`` for none)::

         0         1         2         3         4         5     
         01234567890123456789012345678901234567890123456789012345
      14 2.....1............1.....11......1.......1              
      13 .1...11...1.............1.........1.......              
      12 ..1...1..11...........................1...              
      11 ...............1.1..2.............11......              
      10 ......11.....1................1..1.1.1.11.              
       9 ..1..1.....1..1...........1...11.1..1.....              
       8 ..........................1..1............              
       7 .........2.1......1................1.....1              
       6 ..1............1..11.........11.1.1.......              
       5 .1.......1................11.....1..1....2              
       4 4255454564655354465377765464547655757666566435513243.31.
       3 5134447353345536653376436357653666666765565554326.311.2.
       2 5133255543355546543767713653567576756674477554326.21121.
       1 2.52246442633511524462644655314442653211253555756343....
       0 .11.3454143551.3525353454463221.211.1...56546666336611..

DRC draws of the spared partition
---------------------------------

Release 2.1's partition (``hagg_bucket_1200``, run bucket1200-e, the same 90 windows) was drawn
anew on its own GDS::

   build/hagg_bucket_1200/final/hagg_bucket.gds
   sha256 33e7a8585112b8075c35985ef3bbfd5ea6ef868dbf65eeef8314b6ac84f8861f

Seed 1 is the default draw of the recorded sign-off run, and seeds 2 to 43 were run with
``--only drc``, three at a time at ``-j 2`` beside layout runs, so their times are long. Seeds 44
to 46 were stopped unfinished once 95% was passed, and are not counted. Every counted draw passed
with no judged marker, and together they cover 88 of the 90 windows (97.8%). Windows (3,5) and
(7,7), both over SRAMs, were never drawn (``scripts/drc_coverage.py``).

.. table:: DRC draws of hagg_bucket_1200 (seconds of the drc check)

   ====  =======  ==============  =============  =======
   Seed  Windows  Judged markers  Stock markers  Seconds
   ====  =======  ==============  =============  =======
      1       36               0          16433    904.4
      2       36               0          16845    634.9
      3       36               0          16898    631.0
      4       36               0          16736    624.5
      5       36               0          16941    648.4
      6       36               0          16586    638.2
      7       36               0          16960    662.5
      8       36               0          16498    659.4
      9       36               0          16185    643.7
     10       36               0          17230    700.0
     11       36               0          17401    678.7
     12       36               0          17255    663.9
     13       36               0          16626    643.5
     14       36               0          17227    671.0
     15       36               0          17083    656.6
     16       36               0          16352    647.8
     17       36               0          15998    669.8
     18       36               0          17002    696.9
     19       36               0          16939    668.2
     20       36               0          16239    627.9
     21       36               0          16556    634.5
     22       36               0          17466    655.2
     23       36               0          17398    768.9
     24       36               0          17326    745.2
     25       36               0          16890    734.0
     26       36               0          16574    645.0
     27       36               0          15647    556.9
     28       36               0          15872    547.2
     29       36               0          16104    629.6
     30       36               0          16999    670.3
     31       36               0          16809    659.8
     32       36               0          16966    641.0
     33       36               0          16733    642.6
     34       36               0          16867    633.9
     35       36               0          16998    654.5
     36       36               0          16488    658.4
     37       36               0          16592    654.4
     38       36               0          16789    648.2
     39       36               0          16258    635.9
     40       36               0          15932    627.4
     41       36               0          17314    779.1
     42       36               0          17011    760.1
     43       36               0          17156    728.9
   ====  =======  ==============  =============  =======

::

   windows covered by how many draws (row 0 at the bottom, '.' none, A = 10)
         0         
         0123456789
       8 2AW113#1L3
       7 3H#443#.O2
       6 4CW225#6T2
       5 3DZ.14#BQ1
       4 1F#24A#5KZ
       3 4F#486#3K#
       2 3J#427#8E#
       1 2C#433#8M#
       0 N###NO#W##


DRC draws of the spared grade top and of ECO 2's top
----------------------------------------------------

The spared top (run top1200-13) and ECO 2's top (eco2-05) have the same 840 windows as the
grade's earlier top. The draws were made on::

   build/hagg_1200/final/hagg.gds
   sha256 8a49fca64313f2c8e9a013e5c56c2452aef80842f2a0767affea2e676abfdbf4
   build/hagg_eco2/final/hagg.gds
   sha256 7141f2a65dd249f1d6a87a9fc022b98385b4e31520ebd6bd095cc744ef23568a

which release 2.1's run rebuilt byte for byte, so the draws hold for the release. The default draw
of ECO 2's top is that of its recorded sign-off run, and that of the spared top is the one of
release 2.1's run, on the same GDS, since a later sign-off of the grade's top emptied the recorded
run's folder. Further seeds ran with ``--only drc`` beside the
sign-off and release runs, one or two at a time. ECO 2's top has the default draw and seeds 2 to 7,
as the plan asks, and so has the spared top since seed 6 was run to its end. Every counted draw passed with no judged marker.

.. table:: DRC draws of the spared top and ECO 2's top (seconds into each run when its drc check passed)

   ===========================  =======  ==============  =============  =======
   Draw                         Windows  Judged markers  Stock markers  Seconds
   ===========================  =======  ==============  =============  =======
   hagg_1200 default                168               0         397447     4872
   hagg_1200 seed 2                 168               0         391757     4782
   hagg_1200 seed 3                 168               0         387621     2920
   hagg_1200 seed 4                 168               0         389420     2739
   hagg_1200 seed 5                 168               0         394434     2815
   hagg_1200 seed 6                 168               0         397514     2483
   hagg_1200 seed 7                 168               0         391368     2925
   hagg_eco2 default                168               0         397449     3631
   hagg_eco2 seed 2                 168               0         391759     2974
   hagg_eco2 seed 3                 168               0         387623     2266
   hagg_eco2 seed 4                 168               0         389422     2266
   hagg_eco2 seed 5                 168               0         394434     2418
   hagg_eco2 seed 6                 168               0         397516     2667
   hagg_eco2 seed 7                 168               0         391368     2748
   ===========================  =======  ==============  =============  =======

The spared top's 7 draws cover 330 of the 840 windows (39.3%), 327 of the 700 that touch the
die, against 95%; ECO 2's 7 cover 330 (39.3%), 327 of the 700. Computed by
``python3 scripts/drc_coverage.py RUNS --def DEF --allow-unplaced`` on the draws' folders. The
count of draws that covered each window of the spared top, row 0 at the bottom (``.`` for none)::

         0         1         2         3         4         5     
         01234567890123456789012345678901234567890123456789012345
      14 2.....1............1.....11......1.......1              
      13 .1...11...1.............1.........1.......              
      12 ..11..1..11...........................1...              
      11 ...............1.1..2.............11..1...              
      10 ......11.....1.........1......1..1.1.1.11.              
       9 ..1..1.....1..1...........1.1.11.1..1.....              
       8 ..1.......................1..1............              
       7 .........2.1......1................1.....1              
       6 ..1............1..11.........11.1.1.......              
       5 .1..1....1................11.....1..1....2              
       4 3255454675766777666477766475557655646567666435513253.31.
       3 5434447353346356631274426355432631154565565555326.461.22
       2 5132255543355575653752713543435255546177477555526.22121.
       1 1452246412643531635462545655324442631.544535757562.2.1..
       0 .11.3453.33551.5536452456663341.13121.13675467652.1..1..

and of ECO 2's top::

         0         1         2         3         4         5     
         01234567890123456789012345678901234567890123456789012345
      14 2.....1............1.....11......1.......1              
      13 .1...11...1.............1.........1.......              
      12 ..11..1..11...........................1...              
      11 ...............1.1..2.............11..1...              
      10 ......11.....1.........1......1..1.1.1.11.              
       9 ..1..1.....1..1...........1.1.11.1..1.....              
       8 ..1.......................1..1............              
       7 .........2.1......1................1.....1              
       6 ..1............1..11.........11.1.1.......              
       5 .1..1....1................11.....1..1....2              
       4 3255454675766777666477766475557655646567666435513253.31.
       3 5434447353346356631274426355432631154565565555326.461.22
       2 5132255543355575653752713543435255546177477555526.22121.
       1 1452246412643531635462545655324442631.544535757562.2.1..
       0 .11.3453.33551.5536452456663341.13121.13675467652.1..1..

Every one of the 13 spares that ECO 2 took lies in a window drawn on ECO 2's GDS; window (25,3),
which holds five of them and which the first two draws had missed, was drawn by three of the seven::

        250.560     37.530 spare_c09_and2_0: window 25,3 covered by 3 of 7 draws
        248.562     38.340 spare_c09_flop_0: window 25,3 covered by 3 of 7 draws
        247.536     37.260 spare_c09_inv_0: window 24,3 covered by 6 of 7 draws
        248.562     37.260 spare_c09_inv_1: window 25,3 covered by 3 of 7 draws
        248.562     38.070 spare_c09_oai22_0: window 25,3 covered by 3 of 7 draws
        247.320     38.070 spare_c09_or2_0: window 24,3 covered by 6 of 7 draws
        248.562     37.800 spare_c09_or2_1: window 25,3 covered by 3 of 7 draws
        231.714     14.040 spare_c16_nand2_1: window 23,1 covered by 4 of 7 draws
        233.334     14.040 spare_c16_nor2_1: window 23,1 covered by 4 of 7 draws
        231.390     14.040 spare_c16_or2_0: window 23,1 covered by 4 of 7 draws
        232.578     14.040 spare_c16_or2_1: window 23,1 covered by 4 of 7 draws
        257.526     14.040 spare_c35_or2_0: window 25,1 covered by 6 of 7 draws
        258.714     14.040 spare_c35_or2_1: window 26,1 covered by 5 of 7 draws


DRC draws of the grade tops since release 2.1
---------------------------------------------

The grade top since release 2.1 (run top1200-15, the tree in SLVT) and its ECO 2 top (eco2-07) have the
same 840 windows. The draws were made on::

   build/hagg_1200/final/hagg.gds
   sha256 b94c942714b5386bf6aa1993ae9eb7c37d9a751600fc2646cfbb1cb5f80878b0
   build/hagg_eco2/final/hagg.gds
   sha256 7e80a5781896c79a2c7cdae2958c7ef90735fd9e5ec4f0b9a39d7a62b9724bc9

The default draw of each is that of its recorded sign-off run; further seeds ran with ``--only
drc`` beside the sign-off and release runs, at the lowest scheduling priority during the release.
The top has the default draw and seeds 2 to 5, and ECO 2's top the default draw and seeds 2 and 3; the later seeds of each did not finish before this record and are not counted. Every counted draw passed with no judged marker.

.. table:: DRC draws of the grade tops since release 2.1 (seconds into each run when its drc check passed)

   ===========================  =======  ==============  =============  =======
   Draw                         Windows  Judged markers  Stock markers  Seconds
   ===========================  =======  ==============  =============  =======
   hagg_1200 default                168               0         395849     4461
   hagg_1200 seed 2                 168               0         392334     2764
   hagg_1200 seed 3                 168               0         386784     2756
   hagg_1200 seed 4                 168               0         388684     2725
   hagg_1200 seed 5                 168               0         393105     2562
   hagg_eco2 default                168               0         395851     4412
   hagg_eco2 seed 2                 168               0         392332     2717
   hagg_eco2 seed 3                 168               0         386784     2534
   ===========================  =======  ==============  =============  =======

The top's 5 draws cover 298 of the 840 windows (35.5%), 296 of the 700 that touch the die,
against 95%; ECO 2's 3 cover 253 (30.1%), 252 of the 700 (``scripts/drc_coverage.py``). The
count of draws that covered each window of the top, row 0 at the bottom (``.`` for none)::

         0         1         2         3         4         5     
         01234567890123456789012345678901234567890123456789012345
      14 2.....1............1.....11......1........              
      13 .1...11...1.............1.........1.......              
      12 ......1..11...............................              
      11 ...............1....1.............11..1...              
      10 .......1...............1......1....1.1..1.              
       9 ..1..1........1.............1.1..1..1.....              
       8 .............................1............              
       7 .........1.1.......................1.....1              
       6 ...............1..1...........1.1.1.......              
       5 .1.........................1.............2              
       4 22233354545545553543555432543254234344555542244.2132.2..
       3 4324235342325245431153324234422421.43444454344314.441.11
       2 3221135333233454422532513332234233324155455334215.21111.
       1 12421443.243142142435253553321422352..423434545452.2.1..
       0 .11.2342.23441.242444233454322..11111..2443244542.1.....

and of ECO 2's top::

         0         1         2         3         4         5     
         01234567890123456789012345678901234567890123456789012345
      14 1..................1.....1.......1........              
      13 .1...11...1.............1.........1.......              
      12 ......1...................................              
      11 ..................................1...1...              
      10 .......1...............1......1.........1.              
       9 ..1..1......................1.............              
       8 .............................1............              
       7 .........1.1..............................              
       6 ..................1.......................              
       5 .1.......................................2              
       4 21121232323323332333333321322232112222333321223.1.21....
       3 331212313212323332..32313.233122.1.22223232123112.231.1.
       2 211..13232.222332123213132111131211131332332221.3.11.11.
       1 1231.322.222122.3232313233122.32123...212212333232.2.1..
       0 ....1221.2333..121223122333212...1..1..132222232........

The 13 spares that ECO 2 took, and the draws of ECO 2's top that covered their windows::

        250.560     37.530 spare_c09_and2_0: window 25,3 not covered
        248.562     38.340 spare_c09_flop_0: window 25,3 not covered
        247.536     37.260 spare_c09_inv_0: window 24,3 covered by 3 of 3 draws
        248.562     37.260 spare_c09_inv_1: window 25,3 not covered
        248.562     38.070 spare_c09_oai22_0: window 25,3 not covered
        247.320     38.070 spare_c09_or2_0: window 24,3 covered by 3 of 3 draws
        248.562     37.800 spare_c09_or2_1: window 25,3 not covered
        234.522     13.500 spare_c16_nand2_0: window 23,1 covered by 2 of 3 draws
        233.334     14.040 spare_c16_nor2_1: window 23,1 covered by 2 of 3 draws
        231.876     13.500 spare_c16_or2_0: window 23,1 covered by 2 of 3 draws
        232.794     14.040 spare_c16_or2_1: window 23,1 covered by 2 of 3 draws
        257.526     14.040 spare_c35_or2_0: window 25,1 covered by 3 of 3 draws
        258.714     14.040 spare_c35_or2_1: window 26,1 covered by 1 of 3 draws

DRC draws of ECO 3's tops
-------------------------

ECO 3's tops are the hand-off of both grades (runs eco3-05 and eco3g-07). Each has the default
draw of its sign-off and seeds 2 and 3 (``signoff run CONFIG --only drc --seed N``), on the GDS
that the clean run of release 2.2 made again byte for byte (f51bb49e and f6e32bc7). No draw found
a judged marker. ``scripts/drc_coverage.py``, with the new cells or the taken spares as points:

.. list-table::
   :header-rows: 1

   * - Top
     - Draws
     - Windows covered of 840
     - Windows of the change
   * - eco3-05 (1.06 GHz)
     - default, seeds 2 and 3
     - 259 (30.8%)
     - all 8 windows that hold one of the 14 new cells, each by 1 to 3 draws
   * - eco3g-07 (1.2 GHz)
     - default, seeds 2 and 3
     - 252 (30.0%)
     - all 7 windows that hold one of the 13 taken spares, each by 1 to 3 draws

Seeds up to 7 were not run for these tops in this work.
