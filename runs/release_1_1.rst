Run release_1_1: the release run of commit 2613ff5
===================================================

``make -k renew-views signoff handoff-cases RECORD=1 NUM_CORES=8`` ran once
in a fresh clone of commit 2613ff5 with an empty ``build/`` folder, from
09:05 to 12:16 (3 h 11 min, 8 threads), and the clone stayed on that commit
for the whole run. It renewed ``views/`` and wrote sign-off's record
(``runs/signoff.csv``); both, the layout pictures and the bus plan's
measured figures (``make bus-plan-table``, run after it on the same build)
are committed with this record. An earlier start of the same command, on
commit 755c795, was stopped during the top's tree stages, because that
commit still listed the port skew in ``signoff/pending`` and trial
top_lead48 had just passed it (a pending row under which nothing fails
fails the run); it is not counted as a run. The partition's figures equal run
validation_1's, whose partition was built from the same flow.

Release 1.1 is not made by this run: the top's hold at FF is +4.98 ps, under
the release's target of +5 ps, on one endpoint whose cause was found in a
trial while this run went on (see Hold at FF below). Every other target of
the release is met.

.. image:: clackamas_lde_layout.png
   :alt: routed top of run release_1_1, M5 to M7

Sign-off
--------

::

  SIGNOFF PASS lde_strip: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN clackamas_lde (not signed off): 29 passed; open: drc;
    not applicable: frozen, antenna, faults, record
  fail rule/M4.W.3: 980 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' [open: tool: ...]

``rebuilt`` passed at both levels (6 of 6 views each) against the views that
``make renew-views`` had just copied, and ``record`` was written, not
compared (``RECORD=1``). The top's ``drc`` stands on its ``tool:`` row with
the same 980 markers inside the partitions as in runs top_route_4 and
validation_1 (signoff 1.6d); the partition's own DRC has no marker. The
port skew that validation_1 missed is 33.0 ps.

The command ended with exit status 2, from one expected recipe failure
under ``make -k``: ``signoff-top``, which requires SIGNOFF PASS and got
SIGNOFF OPEN. Every other target passed.

Figures against release 1.0
---------------------------

=========================  ============  ============  ============  ============  ==========
figure                     lde_strip     lde_strip     clackamas_lde clackamas_lde release
                           1.0           1.1           1.0           1.1           target
=========================  ============  ============  ============  ============  ==========
setup at SS                +42.6 ps      +36.3 ps      +11.9 ps      +36.6 ps      +10 ps
hold at FF                 +9.7 ps       +9.4 ps       +3.1 ps       +4.98 ps      +5 ps
port skew                  15.1 ps       19.7 ps       44.3 ps       33.0 ps       50 ps
clock-pin slew at TT       23.9 ps       22.2 ps       29.9 ps       26.7 ps       60 ps
worst slew at SS           within        251 ps        within        267 ps        320 ps
IR drop (estimate)         0.53 %        0.51 %        1.65 %        1.63 %        1 %, 2 %
power at TT (estimate)     51.5 mW       50.9 mW       240.5 mW      237.2 mW
placed cells               29,370        26,683        25,186        19,218
hold cells                 3,456         1,014         7,013         1,388
other buffers              4,721         1,024         4,497         1,568
netlist inverters          counted in    3,453         counted in    2,602
                           other buffers               other buffers
cell area                  4,214.6 um2   4,037.8 um2   3,395.5 um2   2,977.7 um2
wire length                132.1 mm      130.7 mm      210.5 mm      189.4 mm
DRC markers                0             0             896 (tool:)   980 (tool:)
=========================  ============  ============  ============  ============  ==========

The top's figure for power is the block's, each partition counted at its
own figure. The block holds 4 x 26,683 + 19,218 = 125,950 placed cells
(142,666 in 1.0; target at most 130,000) and 4 x 1,014 + 1,388 = 5,444 hold
cells (20,837; target at most 10,000). Its power fell from 240.5 to
237.2 mW, so the hold and repair buffers that were removed took about
3.3 mW, 1.4 % of the block's power (estimates): 2.1 mW in the four
partitions and 1.2 mW in the top's own cells. The partition's setup at SS
is set by the same path as in release 1.0, a regfile's read data to
``g_lane[0].u_count.write_data[63]``, with 5 ps more data delay and no hold
cell on it.

The top's own flow figures, from its timing on extracted parasitics:

========================  ============  ============
stage                     setup at SS   hold at FF
========================  ============  ============
routed                    +37.3 ps      +4.5 ps
routed-database stage     +36.6 ps      +5.0 ps
========================  ============  ============

Hold at FF
----------

Sign-off's worst hold at FF, in both modes, is +4.98 ps from
``u_process.held_level[7]`` to ``u_process.out_data[7]``, which flat timing
reads as +5.0 ps. Trial top_lead48 (``runs/top_eco_2.rst``) found the cause
on the same endpoint: the routed-database stage put a hold cell beside the
launch register on its 41 um scan branch, which unloaded the register's
output by 3.9 fF and made it 10 ps faster, while the hold repair kept that
net's old extraction and still read +16.3 ps. Commit 2613ff5 holds the
first correction (every endpoint within 30 ps above the widest margin gets
its class's margin), which left the endpoint at +4.9 ps in trial top_win;
the second (the changed cells' nets estimated again from the legalized
placement, and a second hold repair) gave +9.2 ps at sign-off in trial
top_win2 and came after this run's commit.

Hold cells by stage
-------------------

=================  ===========  ===========
stage              lde_strip    top
=================  ===========  ===========
tree               963          1,201
global routing     51           134
routed database                 53
total              1,014        1,388
=================  ===========  ===========

Every hold cell is HB4xp67 but one BUFx2 of the routed-database stage. The
worst output slew of a hold cell at SS was 190.2 ps in the partition (global
routing's estimate) and 140.4 ps at the top after the reroute, and the least
setup slack through a hold cell at SS was +28.6 ps (partition) and
+70.9 ps (top).

Hold classes
------------

Partition at the tree, before its repair (FF, 15 ps margin), under 0 and
under the margin: into srams 231 and 265, from input ports 110 and 110,
scan shift between leaf groups 62 and 284, to output ports 13 and 33,
functional between leaf groups 0 and 423, scan shift within a leaf group 0
and 14 (1,129 endpoints). At global routing 50 endpoints were under the
margin and none under 0, and after each repair none.

Top after the routed-database stage (FF, 12 ps margin), under the margin:
from input ports 32 (worst +7.2 ps), functional within a region 1
(+5.0 ps), scan shift within a region 2 (+11.8 ps). Its shift against its
input, over endpoints within 60 ps: the worst losses were 25.7 ps (scan
shift within a region), 18.4 ps (into srams), 17.6 ps (scan shift between
regions), 15.2 ps (functional between regions) and 14.1 ps (functional
within a region), and every other class lost under 5 ps.

Project checks
--------------

* Flat timing across both levels, each run about 270 s, every one PASS:

  =====  ======  ============  ============
  mode   corner  setup WNS     hold WNS
  =====  ======  ============  ============
  func   SS      +36.6 ps      +20.5 ps
  func   FF      +244.3 ps     +5.0 ps
  shift  SS      +823.8 ps     +20.5 ps
  shift  FF      +910.7 ps     +5.0 ps
  =====  ======  ============  ============

* Scan shift: SCAN PASS through the partition's 4 chains and the top's 21.
* Floorplan rules PASS at both levels: partition utilization 59.7 %, top
  13.5 % of its own area, channels 11.232 um, keep-out clear, SLVT 8.7 % of
  the partition's cells and 1.8 % of the top's.
* Bus plan: PASS against the plan's designed bounds; its measured figures
  are in the generated bus plan measurements.
* Reset simulation RESET PASS, latency test LATENCY PASS.

Cells
-----

``make cell-count`` on the routed databases. Placed cells are those that
sign-off counts: every instance except fill, taps and macros.

================  ==========  =============
kind              lde_strip   clackamas_lde
================  ==========  =============
registers         4,581       3,420
clock gates       71          40
logic             16,025      8,933
netlist inverters 3,453       2,602
ties              8           1
other buffers     1,024       1,568
clock buffers     507         1,266
hold buffers      1,014       1,388
placed cells      26,683      19,218
taps              1,092       6,086
fill              108,732     596,167
================  ==========  =============

Sign-off's count of logic cells (the synthesized netlists, buffers and ties
aside) is 4 x 24,130 + 14,996 = 111,516, as in release 1.0.

Hand-off
--------

``make handoff`` copied the 18 views of both levels into ``build/handoff``
and read each back, and ``make handoff-cases`` fed it its bad views:

::

  handoff readback: PASS, 18 views
  PASS timing clackamas_lde func: ss: setup wns 36.6 ps, tns 0.0 ps, hold wns 20.5 ps
  PASS timing clackamas_lde func: ff: setup wns 256.8 ps, tns 0.0 ps, hold wns 5.0 ps
  PASS timing clackamas_lde shift: ff: setup wns 910.7 ps, tns 0.0 ps, hold wns 5.0 ps
  PASS timing clackamas_lde shift: unconstrained endpoints 2, clock gate SE pins left free 40, as in flat timing at SS and FF
  PASS timing lde_strip shift: unconstrained endpoints 0, clock gate SE pins left free 71, as in flat timing at SS and FF
  PASS clackamas_lde_ss.lib limits: max_transition 320.0 to 320.0 ps on 333 pins, max_capacitance 87.8 to 92.2 fF on 88 pins
  PASS lde_strip_ss.lib limits: max_transition 320.0 to 320.0 ps on 112 pins, max_capacitance 83.9 to 92.1 fF on 51 pins
  19 cases failed as they must, 0 missed

The read-back used OpenROAD 26Q2, OpenSTA 3.1.0 and KLayout 0.30.12.

Not run
-------

The top's ``drc`` covers 132 of its 660 windows of 10 um, as the command
samples them. A second rebuild of this commit with plain ``make -k
signoff``, to show that a rebuild passes against the renewed record and
views, was not run, because this commit is not released.
