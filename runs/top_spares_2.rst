Top with spare cells and clock slew at the slow corner
=====================================================

Run top_spares_2 built the top of commit 5e1cbba with spare cells over the
partition of run spares_3, from placement through the final stage, and
signed off both levels. Its partition was built again from the tree stage
after ``clock_macros.tcl`` changed (run spares_4), and came out with the
same ``6_final.odb`` (md5 271dab1f) and views as spares_3. It is not a
release run, and its views and record were not committed.

Partition taps
--------------

Trial top_spares_1 failed the clock slew check at SS at the end of a tap
wire of 110 um from a tap buffer beside a tree net's driver to a
partition's clock buffer:

::

    clkbuf_partition_tap_3 BUFx12f  Y slew 28.8 ps  arr 314.4 ps   (trial top_spares_1, SS, routed)
    clkbuf_partition_3     BUFx12f  A slew 87.4 ps  arr 342.5 ps   wire 20.6 fF

The wire took 28 ps and most of the slew, so a repeater in it was tried and
made one partition 36 ps late. The tap buffer now stands at the corner of
the route, on the tree net's line below the partition's buffer, and
neither leg may pass 60 um, which also keeps a leg from crossing a
partition. The first build of the corner placement had no limit on the
legs, and one tap was taken across a partition at channel height, where
the tree stage's wire repeater made that partition 78 ps late. With the
legs limited, the tap choice's estimate left one partition 20 ps late after
a delay buffer of 16 ps, so delay buffers are now added from the arrival
measured at the partition's pin once the taps are in:

::

    partition clock u_strip3/clk -5.3 ps early, 0 delay buffers
    partition clock u_strip2/clk 3.7 ps early, 0 delay buffers
    partition clock u_strip1/clk -0.6 ps early, 0 delay buffers
    partition clock u_strip0/clk -7.1 ps early, 0 delay buffers

Global routing read one leaf net of ``rows_clk`` at 62.7 ps (12 loads over
15 x 21 um), which the placement estimate of the tree stage had left under
the split slew of 55 ps. The global-route stage now splits such nets once
more and routes the design again. Its first form split the net inside the
incremental route, and ``repair_design`` then stopped with EST-0104 twice;
taking the placement estimate between the split and a full global route
cured it.

Results
-------

The routed top passed the clock slew check at SS and TT in both modes:

::

    clock_slew clackamas_lde func SS: 6561 pins from cfg_clk, clk, worst 47.3 ps at clkbuf_partition_tap_3/A, limit 60 ps
    clock_slew clackamas_lde func TT: 6561 pins from cfg_clk, clk, worst 43.6 ps at clkbuf_partition_tap_3/A, limit 60 ps

Sign-off of the top ended SIGNOFF OPEN with 27 checks passing. ``drc``
(914 markers of M4.W.3 inside the partitions), ``rebuilt`` and ``record``
stand on their pending rows, and ``levels`` follows the partition's
SIGNOFF OPEN, whose only open check is ``rebuilt``. Every own check passed:
floorplan rules with the spare rule, clock slew, scan shift through all 21
chains, flat timing in both modes at SS and FF, the bus plan, the reset
simulation, the latencies and the cell counts. The top's abstract is byte
for byte release 1.2's.

=================================  ====================  ====================
figure                             top_spares_1 (trial)  top_spares_2
=================================  ====================  ====================
setup at SS (sign-off)             not signed off        +23.2 ps
hold at FF (sign-off)              not signed off        +8.2 ps
flat timing func, setup SS         not run               +23.2 ps
flat timing func, hold FF          not run               +8.2 ps
flat timing shift, setup SS        not run               +840.8 ps
flat timing shift, hold FF         not run               +8.2 ps
worst clock pin slew at SS         87.4 ps               47.3 ps
worst clock pin slew at TT         not run               43.6 ps
port skew (sign-off)               not signed off        33.8 ps
top placed cells (spares)          not counted           21,958 (336)
top hold cells                     3,015                 3,073
block placed cells                 not counted           129,558
block hold cells                   not counted           6,677
static IR drop, top (estimate)     not run               1.63 %
power at TT (estimate)             not run               238.1 mW
=================================  ====================  ====================

Hold at FF closed at +8.2 ps, under the routed-database stage's target of
10 ps. The endpoint is ``u_pix_station2.strip_valid`` (SI, scan shift
between regions), which lost 23.6 ps in the stage's reroute, more than its
class's margin of 17 ps:

::

    hold classes eco ff, margin 17 ps: 390 endpoints
      scan shift, between regions      under 0:     0  under margin:     1  worst     8.2 ps
      scan shift, between regions      endpoints    33  mean    3.4 ps  worst loss  -23.6 ps at u_pix_station2.strip_valid$_DFF_P_/SI

The block's 129,558 placed cells (4 x 26,900 + 21,958, with 1,616 spares)
stand 442 under the specification's 130,000.
