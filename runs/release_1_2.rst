Run release_1_2: the release run of release 1.1
================================================

``make -k renew-views signoff handoff-cases RECORD=1 NUM_CORES=8`` ran once
in a fresh clone of commit 4f52b08 with an empty ``build/`` folder, from
13:10 to 16:00 (2 h 50 min, 8 threads), and the clone stayed on that commit
for the whole run. It renewed ``views/`` and wrote sign-off's record
(``runs/signoff.csv``). Both, the top's layout picture and the bus plan's
measured figures (``make bus-plan-table``, run after it on the same build)
are committed with this record in commit 7fd7485, which is release 1.1.
Commit 4f52b08 differs from run release_1_1's commit 2613ff5 in the
routed-database stage of the top (the second hold repair,
``runs/top_eco_2.rst``), in the sign-off goals for hold and setup, and in
``signoff/pending``, from which the goals row of the top's hold was removed
before the run.

The partition's databases, netlist and views are identical to run
release_1_1's, and so are the top's up to its routed database; only the
routed-database stage and what follows it changed. Every target of
release 1.1 is met.

.. image:: clackamas_lde_layout.png
   :alt: routed top of run release_1_2, M5 to M7

Sign-off
--------

::

  SIGNOFF PASS lde_strip: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN clackamas_lde (not signed off): 29 passed; open: drc;
    not applicable: frozen, antenna, faults, record
  fail rule/M4.W.3: 980 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' [open: tool: ...]

``rebuilt`` passed at both levels (6 of 6 views each) against the views that
``make renew-views`` had just copied, ``goals`` passed at both levels, and
``record`` was written, not compared (``RECORD=1``). The top's ``drc``
stands on its ``tool:`` row with the same 980 markers inside the partitions
as in runs top_route_4, validation_1 and release_1_1 (signoff 1.6d); the
partition's own DRC has no marker.

The command ended with exit status 2, from one expected recipe failure
under ``make -k``: ``signoff-top``, which requires SIGNOFF PASS and got
SIGNOFF OPEN. Every other target passed.

Figures against release 1.0
---------------------------

=========================  ============  ============  ============  ============  ==========
figure                     lde_strip     lde_strip     clackamas_lde clackamas_lde release
                           1.0           1.1           1.0           1.1           target
=========================  ============  ============  ============  ============  ==========
setup at SS                +42.6 ps      +36.3 ps      +11.9 ps      +36.7 ps      +10 ps
hold at FF                 +9.7 ps       +9.4 ps       +3.1 ps       +8.7 ps       +5 ps
port skew                  15.1 ps       19.7 ps       44.3 ps       32.5 ps       50 ps
clock-pin slew at TT       23.9 ps       22.2 ps       29.9 ps       27.1 ps       60 ps
worst slew at SS           within        251 ps        within        267 ps        320 ps
IR drop (estimate)         0.53 %        0.51 %        1.65 %        1.63 %        1 %, 2 %
power at TT (estimate)     51.5 mW       50.9 mW       240.5 mW      237.2 mW
placed cells               29,370        26,683        25,186        19,222
hold cells                 3,456         1,014         7,013         1,392
other buffers              4,721         1,024         4,497         1,568
netlist inverters          counted in    3,453         counted in    2,602
                           other buffers               other buffers
cell area                  4,214.6 um2   4,037.8 um2   3,395.5 um2   2,978.1 um2
wire length                132.1 mm      130.7 mm      210.5 mm      189.4 mm
DRC markers                0             0             896 (tool:)   980 (tool:)
=========================  ============  ============  ============  ============  ==========

The top's figure for power is the block's, each partition counted at its
own figure. The block holds 4 x 26,683 + 19,222 = 125,954 placed cells
(142,666 in 1.0; target at most 130,000) and 4 x 1,014 + 1,392 = 5,448 hold
cells (20,837; target at most 10,000). Its power fell from 240.5 to
237.2 mW, so the hold and repair buffers that were removed took about
3.3 mW, 1.4 % of the block's power (estimates): 2.1 mW in the four
partitions and 1.2 mW in the top's own cells. The partition's setup at SS
is set by the same path as in release 1.0, a regfile's read data to
``g_lane[0].u_count.write_data[63]``, with 5 ps more data delay and no hold
cell on it.

The top's worst setup at SS is ``u_process.token_word[0]`` to
``u_process.column_max[0]``. Its worst hold at FF at sign-off, +8.7 ps in
both modes, is ``scan_in[18]`` to the scan input of
``u_reg_control.core_read_data[6]``, an input port path. The endpoint of run
release_1_1's miss, ``u_process.out_data[7]``, is no longer among the worst.

The top's own flow figures, from its timing on extracted parasitics:

========================  ============  ============
stage                     setup at SS   hold at FF
========================  ============  ============
routed                    +37.3 ps      +4.5 ps
routed-database stage     +36.7 ps      +7.1 ps
========================  ============  ============

Hold cells by stage
-------------------

=================================  ===========  ===========
stage                              lde_strip    top
=================================  ===========  ===========
tree                               963          1,201
global routing                     51           134
routed database, first repair                   53
routed database, second repair                  4
total                              1,014        1,392
=================================  ===========  ===========

Every hold cell is HB4xp67 but one BUFx2 of the routed-database stage. The
stage's second repair, on the nets of changed cells estimated again from the
legalized placement (293 of 370 nets), found 3 endpoints of functional paths
between regions under 0 (worst -8.5 ps), 2 of scan shift between regions
(-5.4 ps) and 1 into srams (-2.6 ps), and added 4 hold cells, which took the
stage's new or resized cells from 167 to 171. The worst output slew of a
hold cell at SS was 190.2 ps in the partition (global routing's estimate)
and 140.4 ps at the top after the reroute, and the least setup slack through
a hold cell at SS was +28.6 ps (partition) and +70.3 ps (top).

Hold classes
------------

Partition at the tree, before its repair (FF, 15 ps margin), under 0 and
under the margin: into srams 231 and 265, from input ports 110 and 110,
scan shift between leaf groups 62 and 284, to output ports 13 and 33,
functional between leaf groups 0 and 423, scan shift within a leaf group 0
and 14 (1,129 endpoints). At global routing 50 endpoints were under the
margin and none under 0, and after each repair none.

Top after the routed-database stage (FF, 12 ps margin), under the margin:
from input ports 30 (worst +7.1 ps), scan shift within a region 1
(+11.7 ps). Its shift against its input, over endpoints within 60 ps: the
worst losses were 26.1 ps (scan shift within a region), 18.6 ps (into
srams), 14.9 ps (functional within a region) and 14.8 ps (scan shift and
functional between regions), and every other class lost under 5 ps.

Project checks
--------------

* Flat timing across both levels, every run PASS:

  =====  ======  ============  ============
  mode   corner  setup WNS     hold WNS
  =====  ======  ============  ============
  func   SS      +36.7 ps      +24.8 ps
  func   FF      +245.1 ps     +11.3 ps
  shift  SS      +824.7 ps     +24.8 ps
  shift  FF      +911.1 ps     +11.3 ps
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
hold buffers      1,014       1,392
placed cells      26,683      19,222
taps              1,092       6,086
fill              108,732     596,154
================  ==========  =============

Sign-off's count of logic cells (the synthesized netlists, buffers and ties
aside) is 4 x 24,130 + 14,996 = 111,516, as in release 1.0.

Hand-off
--------

``make handoff`` copied the 18 views of both levels into ``build/handoff``
and read each back, and ``make handoff-cases`` fed it its bad views:

::

  handoff readback: PASS, 18 views
  PASS timing clackamas_lde func: ss: setup wns 36.7 ps, tns 0.0 ps, hold wns 24.8 ps
  PASS timing clackamas_lde func: ff: setup wns 256.2 ps, tns 0.0 ps, hold wns 7.1 ps
  PASS timing clackamas_lde shift: ff: setup wns 911.1 ps, tns 0.0 ps, hold wns 8.9 ps
  PASS timing clackamas_lde shift: unconstrained endpoints 2, clock gate SE pins left free 40, as in flat timing at SS and FF
  PASS timing lde_strip shift: unconstrained endpoints 0, clock gate SE pins left free 71, as in flat timing at SS and FF
  PASS clackamas_lde_ss.lib limits: max_transition 320.0 to 320.0 ps on 333 pins, max_capacitance 87.8 to 92.2 fF on 88 pins
  PASS lde_strip_ss.lib limits: max_transition 320.0 to 320.0 ps on 112 pins, max_capacitance 83.9 to 92.1 fF on 51 pins
  19 cases failed as they must, 0 missed

The read-back times the top alone over the partition's Liberty views, with
the input ports referred to the SDC's clock, so its worst hold (+7.1 ps in
mode ``func``, at an input port register) differs from sign-off's and flat
timing's. The read-back used OpenROAD 26Q2, OpenSTA 3.1.0 and KLayout
0.30.12.

Rebuild
-------

A second fresh clone of commit 4f52b08 with an empty ``build/`` built both
levels to their hand-off views at the same time, also at 8 threads
(``make -k strip-views strip-sdc strip-gds top-final top-gds top-views
top-sdc``, 2 h 01 min). Its netlists, abstracts, Liberty views and SDC files
are byte for byte those of this run, and its SPEF differs only in the date
line. That clone was then moved to commit 7fd7485, which carries this run's
record and views, and ran plain ``make -k signoff NUM_CORES=8`` (no
``RECORD``), so that sign-off compared its figures with the record and its
views with ``views/``. It rebuilt no stage and took 32 minutes:

::

  SIGNOFF PASS lde_strip: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF OPEN clackamas_lde (not signed off): 30 passed; open: drc;
    not applicable: frozen, antenna, faults
  PASS  record       16 of 16 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 0 s

``record`` passed with 15 figures at the partition and 16 at the top, and
``rebuilt`` with 6 views at each level. Flat timing (4 runs), the bus plan,
scan shift, the floorplan rules, the reset simulation and the latency test
passed, and the exit status was 2, again only from ``signoff-top``. The
only file of the checkout that it changed was the bus plan measurements,
in the run name alone.

Not run
-------

The top's ``drc`` covers 132 of its 660 windows of 10 um, as the command
samples them.
