Run validation_1: release 1.1's changes through both levels
===========================================================

Before the release run, the changes of release 1.1 (hold cells, chain order
by leaf group, trees without dummy loads, the routed-database stage's
re-estimated parasitics and margins by class, and the hand-off corrections)
were built once in a working build that held run closing_2's results. The
stamps reran the partition from its tree stage (8 threads, 58 min to its
views) and the top from global placement, because the partition's views had
changed (8 threads, 93 min to its views). This is not a clean run: the
checkout was at commits 2121b81 to feea1cc while it ran, with the margins by
class of the routed-database stage as committed in feea1cc. The stage's last
report then stopped on hold cells left untimed by the case analysis, after
it had written its database, and was fixed in the next commit; the run went
on from that database.

.. image:: validation_1_top.png
   :alt: routed top of run validation_1, M5 to M7

Sign-off
--------

::

  SIGNOFF FAIL lde_strip: 28 passed; failed: rebuilt, record
    fail cell_area_um2: 4037.8, recorded as 4214.6 (within 84.3)
  SIGNOFF FAIL clackamas_lde: 26 passed; failed: clocks, rebuilt, levels,
    record; open: drc
    fail port_skew/func/SS/clk: 0.050913 ns (at most 0.05),
      u_pix_input.beat_data[167]$_DFF_P_/CLK at 0.4406, mean 0.4916;
      18 of 305 port registers over
    fail rule/M4.W.3: 980 of 'M4 vertical width may not be an even integer
      multiple of its minimum width' [open: tool: ...]

``rebuilt`` fails at both levels because ``views/`` still holds release
1.0's views, and ``record`` because the partition's cell area fell by 4 %.
Both are renewed only in a release run, and the top's ``levels`` fails
because the partition's run did. The ``drc`` row stands on its ``tool:``
row, with 980 markers of the same rule inside the partitions, tried again
with signoff 1.6d. The top's port skew is a new miss:
50.9 ps against 50 ps (44.3 ps in closing_2). The registers' mean arrival
fell by 7 ps, to 491.6 ps, and the earliest pixel input register by 14 ps.
The clock lead of the input port registers' groups (64 ps) was therefore
tried lower, in two trials that rebuilt the top from its tree on the same
placement (6 threads). A probe in OpenSTA took every top register's clock
arrival at SS, as the flow's timer gives it with derates, and the largest
distance of an input port register from their mean. It read 48.4 ps on
closing_2's routed top (sign-off 44.3 ps) and 55.6 ps on validation_1's
(sign-off 50.9 ps), so it reads about 9 % over sign-off.

===============  ==============  ==============  ==============
figure           lead 64 ps      trial           trial
                 validation_1    top_lead56      top_lead48
===============  ==============  ==============  ==============
probe at global  60.7 ps         58.3 ps         42.8 ps
routing
hold cells at    1,187           1,179           1,201
the tree
hold cells at    129             86              134
global routing
probe on the     55.9 ps         not run         38.4 ps
routed top
===============  ==============  ==============  ==============

The groups are delayed in steps of one delay cell (16 ps), so a lead of
56 ps moved few of them; that trial was stopped during detailed routing.
On the routed top (extracted, before the routed-database stage) the probe
read 55.9 ps for validation_1, where its final database read 55.6 ps, and
38.4 ps for top_lead48, about 35 ps of sign-off's measure; that trial's
routed top had +37.3 ps of setup at SS and +4.6 ps of hold at FF before
the stage's repair. Their clock lead is now 48 ps (``TOP_PORT_CLOCK_LEAD_PS``),
which the release run has to confirm at sign-off.

=========================  ===============  ===============  ===============  ===============
figure                     lde_strip 1.0    lde_strip        clackamas_lde    clackamas_lde
                                            validation_1     1.0              validation_1
=========================  ===============  ===============  ===============  ===============
setup at SS                +42.6 ps         +36.3 ps         +11.9 ps         +37.1 ps
hold at FF                 +9.7 ps          +9.4 ps          +3.1 ps          +5.2 ps
power (estimate)           51.5 mW          50.9 mW          240.5 mW         237.2 mW
placed cells               29,370           26,683           25,186           19,220
hold cells                 3,456            1,014            7,013            1,420
other buffers              4,721            1,024            4,497            1,540
netlist inverters          counted above    3,453            counted above    2,602
cell area                  4,214.6 um2      4,037.8 um2      3,395.5 um2      2,977.2 um2
wire length                132.1 mm         130.7 mm         210.5 mm         188.2 mm
=========================  ===============  ===============  ===============  ===============

The partition's setup at SS is set by the same path as in closing_2, from a
regfile's read data to ``g_lane[0].u_count.write_data[63]``, with the same
clock skew (71.5 against 72.6 ps) and 5 ps more data delay. No hold cell is
on it.

Hold cells by stage
-------------------

=================  ===========  ===========
stage              lde_strip    top
=================  ===========  ===========
tree               963          1,187
global routing     51           129
routed database                 104
total              1,014        1,420
=================  ===========  ===========

Every hold cell is HB4xp67. The worst output slew of a hold cell at SS was
190.2 ps in the partition (global routing's estimate) and 131.6 ps at the
top after the reroute, and the least setup slack through a hold cell at SS
was +28.6 and +80.3 ps.

Hold classes
------------

Partition at the tree, before its repair (FF, 15 ps margin), under 0 and
under the margin: into srams 231 and 265, from input ports 110 and 110, scan
shift between leaf groups 62 and 284, to output ports 13 and 33, functional
between leaf groups 0 and 423, scan shift within a leaf group 0 and 14
(1,129 endpoints, against 2,396 in closing_2).

Top after the routed-database stage (FF, 12 ps), under the margin: from
input ports 28 (worst +7.7 ps), functional within a region 1 (+5.2 ps),
functional between regions 1, scan shift within a region 1. Its shift
against its input, over endpoints within 60 ps: worst losses of 31.3 ps
(scan shift within a region), 17.3 ps (functional within a region) and 16.2
ps (into srams), all on endpoints that kept more than 12 ps.

Project checks
--------------

* Flat timing, every run PASS: func SS setup +37.1 ps and hold +11.9 ps,
  func FF hold +5.2 ps, shift SS setup +821.6 ps, shift FF hold +5.2 ps;
  unconstrained endpoints in shift 2 at the top and 0 in each partition.
* Scan shift: SCAN PASS through the partition's 4 chains and the top's 21.
* Floorplan rules PASS at both levels (partition utilization 59.7 %, SLVT
  8.7 % of the partition's cells and 1.7 % of the top's).
* Bus plan: PASS against the plan's designed bounds on the new layout.
* Reset simulation RESET PASS, latency test LATENCY PASS.

The block holds 4 x 26,683 + 19,220 = 125,952 placed cells (142,666 in
closing_2) and 4 x 1,014 + 1,420 = 5,476 hold cells (20,837).

The block's power at TT fell from 240.5 to 237.2 mW (estimates, each
partition counted at its own figure), so the removed buffers and hold
cells took about 3.3 mW, 1.4 % of the block's power. The top's cell area
fell by 12 % and each partition's by 4 %.

Not run
-------

The hand-off read-back and its bad cases.
