Spare cells and clock slew at the slow corner
=============================================

Release 1.3 adds spare cells to both levels (stage ``3_3_spares``) and
holds every clock pin within 60 ps at SS as well as at TT. These runs built
the partition three times from the folded RTL with spares, and the top once
as a trial over the first partition's views. None of them is a release
run, and their views and record were not committed.

Partition
---------

Run spares_1 built the partition with 20 spare clusters (320 cells). The
first stage connected neither the spare flip-flops' clock pins (their pin
is of type CLOCK, which the stage had skipped) nor the spares' supplies
(``global_connect`` skips a dont_touch cell, ODB-0383). The spare gates are
now held only after ``global_connect``, and the floorplan rules' new
``spares`` rule fails on both faults.

Sign-off of spares_1 gave 29 checks passing, ``record`` among them, and
``rebuilt`` failing against release 1.2's views, which
``signoff/pending`` now lists. The project's clock slew check failed at SS:

::

    FAIL clock_slew: lde_strip func SS: 17 of 5769 clock pins over 60 ps, worst 64.4 ps
    at clkbuf_leaf_16_u_settings.search_clk/A
    PASS clock_slew: lde_strip func TT (worst 50.5 ps)

The pins over the limit were the leaf buffers behind the search clock gate,
14 on one net, and the four macro clock buffers. The tree stage now splits
a clock net whose slowest pin passes 55 ps at SS on the placement estimate,
giving half its loads to a second buffer of the same cell fed from the same
net. A second round split the new halves again and loaded the nets above
them (75.9 ps on the estimate), so one round is kept, and a clock gate whose
output passes 55 ps becomes ICGx4.

Run spares_2 (the same partition with one round of splits) signed off with
29 checks passing and ``rebuilt`` open on its pending row (SIGNOFF OPEN),
and read at SS 64.2 ps on four pins, the outputs of the macro clock
buffers, each of which drove a regfile's two clock pins of 25 fF. Each
macro clock pin now gets a buffer of its own. Run spares_3, built with
that change, passed the clock slew check at SS (50.9 ps at worst, behind
the search clock gate) and at TT (42.4 ps) in both modes, the floorplan
rules and the scan shift simulation, and signed off with 29 checks passing
and ``rebuilt`` open on its pending row (SIGNOFF OPEN).

================================  ================  ================  ================
figure                            spares_1          spares_2          spares_3
================================  ================  ================  ================
setup at SS (sign-off)            +47.3 ps          +43.7 ps          +41.8 ps
hold at FF (sign-off)             +11.9 ps          +11.7 ps          +12.4 ps
cell area                         4,068.0 um2       4,063.9 um2       4,065.0 um2
placed cells (spares)             26,943 (320)      26,896 (320)      26,900 (320)
worst register to a cluster       21.2 um           21.2 um           21.2 um
clock pins over 60 ps at SS       17, 64.4 ps       4, 64.2 ps        none, 50.9 ps
clock slew at TT (own check)      50.5 ps           44.1 ps           42.4 ps
================================  ================  ================  ================

Top trial top_spares_1
----------------------

Trial top_spares_1 built the top from the folded RTL with 21 spare
clusters over the views of spares_1, with two rounds of splits and no
stronger clock gate. The floorplan rules passed, with every register
outside the channels within 45.4 um of a cluster (reach 50 um) and the
stations in the channels within 106.2 um (reach 110 um). With the
routed-database stage's hold target raised to 10 ps, the flow's final
report read +10.6 ps of hold at FF and +19.8 ps of setup at SS, with 3,015
hold cells at the top (1,392 in release 1.2).

The clock slew check failed at SS on the trial's routed top:

::

    FAIL clock_slew: clackamas_lde func SS: 7 of 6567 clock pins over 60 ps, worst 87.4 ps
    at clkbuf_partition_3/A

The worst pin closes a 110 um wire from the clock tap of ``u_strip3``, and
the next five lie on the output of the map processing's ``below_clk`` gate
(82.7 ps), an ICGx2 that drove the tree's root buffer and the two buffers
that the splits added. Both causes are open. A repeater on a tap wire over
60 um made the nearest tap of ``u_strip3`` 36 ps late at the tree (a trial
of the tree stage alone), so that change was not kept, and the placement
estimate at the gate read only 55 ps where the routed top read 82.7 ps.
