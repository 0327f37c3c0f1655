Top: slew on the wires over the partitions
==========================================

Run top_route_3 left one slew miss at SS: 326.4 ps against the 320 ps limit
at ``wire5428/A``. The routed-database repair had put a BUFx2
(``wire12005``) in front of a 96 um wire of the pixel bus over ``u_strip0``,
and the routing after it left the wire as long.

First fix: no weak buffer in slew repair
----------------------------------------

The repair on the routed database reads the extracted parasitics for the
nets that exist and none for the nets that it makes (EST-0027), so it takes
the weakest buffer that would serve an unloaded net. BUFx2 and BUFx3 are now
left out of slew repair at global routing and on the routed database
(``TOP_REPAIR_DONT_USE``), and the bus plan states the span that each
repeater of a crossing must drive (*Bus plan*, Repeaters over the
partitions). The flow prints the worst slew at SS on the wires over each
partition after routing and after the routed-database stage
(``report_crossing_slew``).

In the closing run closing_1 no BUFx2 drives a crossing any more, but one
wire still missed: 321.1 ps at ``u_pix_station2.strip_data[1]/D``. Its
driver is a BUFx12 in channel 1, and the wire is 218.7 um long for a span of
98 um between the two channels:

=====  ========
layer  length
=====  ========
M2     28.6 um
M3     46.1 um
M4     47.4 um
M5     46.5 um
M6     21.7 um
M7     28.4 um
=====  ========

It goes around ``u_strip1`` through the bottom strip on M2 to M5 instead of
over it on M6. Other crossings went the same way (178 um on M2 and M3 alone
for ``net5213``, 227 um on M3 and M4 for ``net4965``), and so did the
register bus behind the critical setup path of the same run (see below).
The drive strength is not the cause: the wire's own resistance on the lower
layers is.

Second fix: full capacity on M6 and M7 at global routing
--------------------------------------------------------

The global router took 25 % of every layer's capacity off
(``TOP_GRT_ADJUSTMENT``), M6 and M7 included. Over a partition these are the
only layers, and the partition's via stacks (704 landings a copy) take some
of their tracks as well, so the router found the band of the stations
congested and routed around. M6 and M7 now keep their full capacity
(``TOP_GRT_CROSSING_ADJUSTMENT`` = 0). Both were judged at global routing on
the placement and tree of run closing_1:

=====================  ======================  ======================
                       adjustment 0.25 on all  0 on M6 and M7
=====================  ======================  ======================
setup at SS, routed    -156.4 ps, TNS -5,288   -46.2 ps, TNS -1,287
setup at SS, repaired  -116.7 ps               -1.8 ps
=====================  ======================  ======================

Run top_route_4 carried the second fix on to the routed database (same
placement and tree, 6 threads). Worst slew at SS on the wires over the
partitions, by the module that each wire leads to, after the routed-database
stage (``none``: no wire over a partition leads there):

====================  ============  ==========  ============
wires lead to         top_route_3   closing_1   top_route_4
====================  ============  ==========  ============
``u_output``          47.6          53.0        43.4
``u_pix_input``       253.6         277.4       137.2
``u_pix_station0``    123.2         none        143.1
``u_pix_station1``    196.0         188.2       252.8
``u_pix_station2``    246.4         321.3       176.9
``u_pix_station3``    326.4         277.8       189.4
``u_reg_control``     165.8         213.6       243.8
``u_reg_return0``     201.2         none        69.5
``u_reg_return1``     101.1         173.2       207.9
``u_reg_return2``     none          none        160.2
``u_reg_return3``     72.4          201.4       80.2
``u_reg_station0``    300.1         297.7       203.5
``u_reg_station1``    175.9         213.6       145.9
``u_reg_station2``    194.9         182.9       179.6
``u_reg_station3``    191.8         269.6       176.3
``u_strip3`` pins     221.2         96.9        96.1
====================  ============  ==========  ============

The top_route_3 column comes from the same report run on that run's final
database. With the second fix the worst crossing is 252.8 ps.

Sign-off on run top_route_4 still found one pin over the limit: 323.1 ps at
``_18909_/C2`` at SS. Its net runs 110.5 um (78.1 um of it on M6) in the
bottom strip from the flip-flop ``u_reg_return0.read_data[4]`` (SDFHx1,
driving from its only output) to the read multiplexer near the keep-out, and
crosses no partition. The routed-database stage repairs slew with a 20 %
margin and reported no pin left over it, and then routes the whole top again
along its global routes, so the pin went over the limit in that reroute. It
stands in ``signoff/pending``.
A check of slew after that reroute, with a second repair of the pins that
it finds, is the next fix.

The second fix was committed after run closing_1 and has not been through a
whole clean run yet.
