Partition hold margin: own run and flat timing per endpoint
===========================================================

The partition repairs hold with a 15 ps margin at the tree and at global
routing, and has no hold repair after detailed routing. The margin has to
cover what detailed routing and extraction take, and the difference between
the partition's own timing and flat timing across both levels. Both were
measured per endpoint at FF on release 1.0's partition (run closing_2):

* global routing: ``5_1_grt.odb`` timed as the flow's repair times it, SS
  and FF loaded and the routes' estimate (it gives the flow log's figures
  exactly, hold +15.0 ps at FF);
* own run: ``6_final.odb`` with its SPEF, the partition's constraints, which
  agreed with sign-off's own timing report to 0.01 ps on all 9,596
  endpoints;
* flat: both levels loaded as ``flow/scripts/flat_timing.tcl`` loads them,
  each endpoint in each of the four copies.

Every endpoint within 40 ps at global routing was compared. Modes ``func``
and ``shift`` agreed within 0.1 ps at every endpoint, so one table serves
both. Differences are in ps, negative where hold is lost.

==================  =====  ==========================  ===========================
class               count  own less global routing     flat less own, four copies
                           (mean, worst)               (mean, worst)
==================  =====  ==========================  ===========================
input ports         110    -0.6, -5.6                  +40.5, +21.5
into the regfiles   249    -2.3, -12.3                 0.0, 0.0
scan shift          4,534  -0.7, -7.1                  0.0, 0.0
functional          1,942  -0.4, -10.0                 +0.1, 0.0
output ports        41     -3.1, -7.5                  +35.1, -14.7
==================  =====  ==========================  ===========================

Inside the partition, flat timing and the own run agree, because the
partition's clock tree is the same in every copy. Input ports gain at
least 21.5 ps in flat timing, where the top's clock-to-output and wire take
the place of the own run's minimum input delay of 0. Output ports are set
by the top's capture clock: ``u_strip0/reg_rdata`` lost up to 14.7 ps
against the own run, the other copies gained. From global routing to the
extracted partition the mean capture clock at the registers arrives 10.5 ps
earlier, and data arrival falls by more. The endpoints that lost most
(regfile write enables, up to 12.3 ps) had 22 to 38 ps at global routing;
those within 20 ps lost at most 5.9 ps.

For a hold slack of at least +5 ps in both the own run and flat timing, the
margin at global routing would have to be about 11 ps for input ports,
12.5 ps for scan shift and functional endpoints, 17.3 ps for the regfile
inputs and 23 ps for the output ports of ``u_strip0`` (set on the top's
side). The margin stays at 15 ps for every class: the regfile inputs and
the outputs need more, the scan shift class is now mostly taken out of the
repair by the chain order (run record *Scan chains ordered by clock leaf group*), and a margin by class
at the partition would save a few hundred cells at most. The regfile inputs
are listed as a weakness with this figure; the release run's partition hold
shows how much of it is used.

Not run: the SS and TT corners, a rebuild with a lower margin, and the
partition after the hold cells and the new chain order, whose losses from
global routing to extraction may differ.
