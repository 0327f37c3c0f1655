Top: slew after the reroute, at partition pins and at ports
===========================================================

Run top_route_4 left one slew miss at SS: 323.1 ps against 320 ps at
``_18909_/C2``. Runs top_route_5 and top_route_6 are trials of the fixes,
both from top_route_4's routed database through the routed-database stage
and the final stage (``build/lead/try_top.sh eco final``, 6 threads), with
no GDS and no sign-off run.

Cause: coupling after the full reroute
--------------------------------------

The pin's net runs 110 um along the bottom strip, mostly on M6, from the
SDFHx1 ``u_reg_return0.read_data[4]`` to the read mux in ``u_reg_control``.
Its length did not change in the routed-database stage, but its wire
capacitance did, because every signal wire is removed there and the top is
routed again along the guides:

==============================  ==================  ==================
net ``_01339_``                 routed (5_2_route)  after the ECO
==============================  ==================  ==================
routed length                   109.7 um            110.5 um
wire capacitance                17.3 fF             23.1 fF
slew at ``_18909_/C2``          244.6 ps            323.1 ps
==============================  ==================  ==================

The slew repair before the reroute aims 20 % under the limit (256 ps), so
it had left this net alone. Over the nets whose driver slew was above
120 ps in both databases, the slew stayed the same in the median, but the
register read-return nets grew by up to 1.56 times:

=============  ====  ========================
net span (um)  nets  largest slew growth
=============  ====  ========================
20 to 40       28    1.18
40 to 60       72    1.49
60 to 80       72    1.21
80 to 100      43    1.35
100 to 120     51    1.56
over 120       24    1.42
=============  ====  ========================

Fix: drivers of long nets sized for the growth
----------------------------------------------

Before the slew repair, the routed-database stage sizes up the driver of
every net that spans 40 um or more until its worst slew times 1.6 is under
the library's 320 ps (``TOP_ECO_LONG_NET_UM``,
``TOP_ECO_REROUTE_SLEW_GROWTH``). A step that gains less than 5 % is taken
back, since such a net is bound by its wire. The slew repair runs after the
sizing, so that it also mends the nets upstream whose load grew. In run
top_route_5 the stage made 115 size steps (mostly SDFHx1 to SDFHx2 on the
read-return and ``u_process`` copy registers, INVx1 to INVx2 on the pixel
bus) and left 31 nets to the repair, which found 13 misses and inserted 23
buffers.

Partition pins and ports
------------------------

The partition's Liberty views carry no slew limit, and ports have none in
Liberty, so neither the flow nor sign-off held them. With the 320 ps limit
set on the design, run top_route_4 had two such pins over it:
``u_strip3/scan_in[3]`` at 401.5 ps and the port ``scan_out[16]`` at
437.7 ps. Both SDC files now set ``set_max_transition 320`` on the design.
Run top_route_6 is top_route_5 with that limit. Its repair cleared the
partition pin, but not the port: the scan-out buffer of chain 16 stood
beside the chain's last flip-flop in ``u_process``, 280 um from its port on
the left edge, and the repair does not buffer the wire between a buffer and
a port. Scan stitching now places each scan-out buffer at its port, as the
scan-in buffers were, so that the long wire lies between two cells. The
partition keeps its buffers beside the last flip-flop. That change takes
effect only from scan stitching on, so it is first seen in a run from the
placement.

Results
-------

==================================  ============  ============  ============
figure at SS unless noted           top_route_4   top_route_5   top_route_6
==================================  ============  ============  ============
worst slew on a cell pin            323.1 ps      under 300 ps  under 300 ps
``u_strip3/scan_in[3]``             401.5 ps      339.6 ps      under 300 ps
port ``scan_out[16]``               437.7 ps      436.7 ps      433.7 ps
worst over-partition slew           252.8 ps      264.1 ps      263.7 ps
setup                               +34.1 ps      +35.4 ps      +35.3 ps
hold at FF                          +11.4 ps      +17.2 ps      +16.6 ps
hold buffers of the stage           2,623         2,628         2,629
router violations after the stage   0             0             0
==================================  ============  ============  ============

Setup and hold are those of the final stage's own timing on extracted
parasitics, not sign-off's. The worst over-partition slew is that of
``u_pix_station1`` in every run (``report_crossing_slew``).
