Routed-database stage: hold cells that unload a shared driver
=============================================================

Trial top_lead48 rebuilt the top from its tree on the placement of run
validation_1 with the port registers' clock lead at 48 ps. Its sign-off
(``signoff run --only parasitics,slack,clocks`` on its final database) read
a port skew of 32.4 ps, but hold at FF of +4.9 ps, under the release target
of +5 ps, at ``u_process.out_data[7]`` from ``u_process.held_level[7]``
(class: functional, within a region; its margin in the stage is 14 ps).

Cause
-----

The endpoint timed at both ends of the routed-database stage, one corner
(FF) loaded, on each database's own extraction:

===========================  =====================  =====================
figure                       stage input            stage output
===========================  =====================  =====================
load on ``held_level[7]/QN``  5.3 fF                 1.4 fF
delay ``CLK`` to ``QN``      40.1 ps                30.2 ps
hold slack at ``out_data[7]``  +16.3 ps               +4.9 ps
===========================  =====================  =====================

The register's output drove the inverter to ``out_data[7]`` and, 41 um
away, the scan input of ``u_process.filter_write_data[19]``. The stage's
hold repair put a hold cell (``hold7119``) beside the driver on the scan
branch, so the driver lost the 41 um wire and became 10 ps faster. The
repair went on with the net's extraction from before the split, and still
read +16.3 ps at ``out_data[7]``; the endpoint had never been under its
class's margin, so the repair gave it only the base margin of 6 ps in the
first place.

Trials
------

All three ran the stage and the final report at 4 threads on the same
routed database (trial top_lead48's), with the partition of run
validation_1:

===================  ============  ============  ============  ============
figure               top_lead48    top_win       top_win2      limit or
                                                               target
===================  ============  ============  ============  ============
margins by class     under the     within 30 ps  within 30 ps
given to             widest (14    above the     above the
                     ps) before    widest        widest
                     the repair
second repair on     no            no            yes
placed estimates
capture clock pins   122           3,358         3,358
with a wider margin
hold cells of the    32            57            57 + 4
stage
hold at FF, flow     +4.9 ps       +4.9 ps       +7.0 ps       +5 ps
hold at FF,          +4.9 ps       not run       +9.2 ps       +5 ps
sign-off
setup at SS,         +36.0 ps      +32.7 ps      +36.6 ps      +10 ps
sign-off or flow
port skew, sign-off  32.4 ps       not run       32.5 ps       50 ps
===================  ============  ============  ============  ============

Giving every endpoint within 30 ps above the widest margin its class's
margin (trial top_win) did not help, because the repair still read the old
extraction on the split net. In trial top_win2 the stage, after its first
hold repair and the legalization of the new cells, estimates every net of a
changed cell again from the placement (the other nets keep their
extraction) and runs the hold repair once more. On those estimates the
classes read, before the second repair: functional between regions -8.6 ps
(3 endpoints under 0), scan shift between regions -5.3 ps (2), into srams
-2.4 ps (1), functional within a region +3.6 ps. The second repair resized 9
cells and added 4 hold cells, and the routed top then read +7.0 ps of hold
at FF in the flow and +9.2 ps at sign-off (the flow's worst is an input
port, which the flow times from a different reference register than
sign-off). The largest loss through the reroute stayed on endpoints with
more than 12 ps left: 25.4 ps (scan shift within a region), 18.7 ps (into
srams), 14.7 and 14.6 ps (scan shift and functional between regions,
functional within a region).

Each trial's stage took about 55 minutes at 4 threads; the second repair
took under two minutes.

Trial rel_eco ran the stage of commit 4f52b08 (which holds the second
repair) on run release_1_1's routed top and partition views, at 7 threads,
then the final stage and sign-off's placement, parasitics, slack and goals
checks. The second repair added 4 hold cells to the first repair's 53, and
the top read setup +36.7 ps at SS and hold +7.1 ps at FF in the flow, and
setup +36.7 ps and hold +8.7 ps at sign-off, where the release run's
commit 2613ff5 had read +4.98 ps. The goals check passed. Its stage took
30 minutes.
