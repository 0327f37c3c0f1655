Routed-database stage: hold margin and the reroute
==================================================

The top's routed-database stage (``flow/scripts/top_eco.tcl``) repairs slew,
setup and hold on extracted parasitics, then removes every signal wire and
routes the top again along the guides. In release 1.0 (run closing_2) it
inserted 2,271 hold buffers for its 20 ps margin, and hold at FF still fell
from +4.4 ps at its input to +3.1 ps at its output.

Keeping wires through the reroute
---------------------------------

Two trials on closing_2's routed database kept the wires of every net that
the stage did not change, clock nets included, and removed only the wires
of the 2,400 nets on new or resized cells:

==========  ================================================  ===============================
trial       guides                                            first pass of the router
==========  ================================================  ===============================
top_incr a  as the incremental global routing left them       170,999 violations at 30 %
top_incr b  removed from every net that kept its wires        171,360 violations at 30 %
==========  ================================================  ===============================

Both were stopped. In a session that reads a routed database, the router
routes the nets that kept their wires again over those wires, with guides or
without, as in run top_route_1 (584,155 violations). The stage therefore
still removes every signal wire, and its comment in
``flow/clackamas_lde.mk`` now says so.

Shift per endpoint
------------------

Every endpoint within 60 ps at FF (scan enable free) was timed on closing_2's
routed database with its extraction and on the stage's output with its
extraction, and compared by the classes of the hold record. Endpoints that
the stage repaired gain, so the losses tell what the reroute and the other
repairs took. For endpoints from 20 to 30 ps before the stage, which its
20 ps margin did not touch, the worst loss by class was:

================================  =========  ===========  ===========
class                             endpoints  losing       worst loss
================================  =========  ===========  ===========
scan shift, within a region       1,171      568          5.8 ps
functional, within a region       791        373          18.4 ps
from input ports                  160        54           2.8 ps
into srams                        151        108          2.8 ps
scan shift, between regions       73         45           3.3 ps
functional, between regions       46         13           3.0 ps
scan shift, off the trunk         21         13           1.6 ps
from partitions                   6          1            0.5 ps
functional, off the trunk         2          1            0.6 ps
================================  =========  ===========  ===========

One endpoint of the scan shift class between regions, under 20 ps before
the stage, lost 6.5 ps. The second worst loss of the functional class within
a region was 8.3 ps. Endpoints from 30 to 60 ps lost up to 29 ps, on nets
that the stage had sized or buffered.

The loss of 18.4 ps is the endpoint that set release 1.0's hold,
``u_process.out_data[10]``, from +21.5 to +3.1 ps. Its launching flip-flop
``u_process.held_level[10]`` drove 8.4 fF on its QN in the routed database
(46.5 ps clock to output at FF) and 1.3 fF after the stage (29.6 ps), while
both clock paths kept their delays within 3 ps. The stage's slew repair had
put the flip-flop's far loads behind a new buffer, but the QN net kept the
extracted parasitics of its old wire, so the hold repair still saw 8.4 fF
and left the endpoint at +21.5 ps. Nets of changed cells are now estimated
from placement for the hold repair, while every other net keeps its
extraction (``eco parasitics`` in the stage's log).

Margin by class
---------------

The stage's margin is now the target of 5 ps plus the worst loss of the
class among endpoints that it did not repair, rounded up, leaving out the
endpoint of the stale parasitics: 14 ps for functional paths within a
region, 11 ps for scan paths within a region, 8 ps for input ports, SRAM
inputs and functional paths between regions, 7 ps for scan paths off the
trunk and paths into the partitions, 6 ps for paths from the partitions and
functional paths off the trunk, and 12 ps for scan paths between regions
and every other class (``TOP_ECO_HOLD_MARGIN`` and
``TOP_ECO_HOLD_MARGINS``). The repair
takes the least margin, and each endpoint of a class with a larger one gets
the difference as hold uncertainty on its capture clock pin for the repair
alone (``repair_hold_by_class``).

Trial
-----

Trial top_eco2 ran the stage with these changes and the hold cells on
closing_2's routed database at 6 threads (margins of 12 ps for the scan and
functional classes within a region then; 11 and 14 ps were set from the
table above after it). The hold repair took a margin of 6 ps and widened
it on 81 capture clock pins.

===================================  ==============  ==============
figure                               closing_2       trial top_eco2
===================================  ==============  ==============
hold cells of the stage              2,271 BUFx2     43 HB4xp67
nets of changed cells re-estimated   none            332 of 356
setup at SS after the stage          +11.9 ps        +34.9 ps
hold at FF after the stage           +3.1 ps         +6.7 ps
hold at SS after the stage           +17.3 ps        +9.5 ps
endpoints under 12 ps at FF after    not counted     13
router violations at the end         0               0
===================================  ==============  ==============

The worst hold after the stage is a path from a partition (margin 6 ps),
at +7.7 ps before the stage and +6.7 ps after it. The hold cells' worst
output slew at SS after the reroute was 88.0 ps, their mean delay at SS
89.9 ps, and the least setup slack through them 226.8 ps. Setup no longer
pays for 2,271 buffers on the scan and register paths. The shift of the
stage's output against its input still shows losses of 17 to 27 ps, all on
endpoints that had 30 ps or more before the stage and kept at least 12 ps.

An earlier run of the same trial without the reports folder stopped after
routing, when the router wrote its marker file; the stage now creates that
folder itself.
