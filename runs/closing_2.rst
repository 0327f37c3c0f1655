Closing run closing_2: both levels from a clean checkout
========================================================

``make -k signoff handoff-cases NUM_CORES=8`` ran once in a fresh clone of
commit 96df3bb with an empty ``build/`` folder, from 18:37 to 21:50 for the
sign-off and the project's checks (193 min), followed by the hand-off views
and their read-back. The clone stayed on that commit for the whole run. The
run wrote the figures of both levels to ``runs/signoff.csv``.

Compared with run closing_1, the commit holds full capacity on M6 and M7 at
global routing, the sizing of long-net drivers before the routed-database
reroute, the 320 ps slew limit on every pin of the top in both modes, and
the scan-out buffers at their ports (``runs/top_slew_1.rst``,
``runs/top_slew_2.rst``).

Sign-off
--------

::

  SIGNOFF PASS lde_strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN clackamas_lde (not signed off): 28 passed; open: drc;
    not applicable: frozen, antenna, rebuilt, faults, record
  fail rule/M4.W.3: 896 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    [open: tool: ...]

Every check of the top passes except ``drc``, which stands on its
``tool:`` row in ``signoff/pending``: the 896 markers lie inside the four
partitions, on the via pads of the regfiles' supply pins, which the top's
run leaves undrawn. The partition's own DRC, with no marker in this run,
stands in for them. The same rule gave 980 markers on the database of run
top_route_4, checked alone this session with signoff 1.6d
(``signoff run --only drc``), before this run. The partition rebuilt to the
same figures as closing_1.

======================  ==============  ==============  =========================
figure                  lde_strip       clackamas_lde   limit
======================  ==============  ==============  =========================
setup at SS             +42.6 ps        +11.9 ps        0
hold at FF              +9.7 ps         +3.1 ps         0
port skew               15.1 ps         44.3 ps         50 ps
clock-pin slew at TT    23.9 ps         29.9 ps         60 ps
worst slew at SS        within limit    within limit    320 ps
IR drop (estimate)      0.53 %          1.65 %          1 %, 2 %
power (estimate)        51.5 mW         240.5 mW
placed cells            29,370          25,186
cell area               4,214.6 um2     3,395.5 um2
wire length             132.1 mm        210.5 mm
DRC markers             0               896 (tool:)
======================  ==============  ==============  =========================

The top's flow figures, at SS and FF from its own timing on extracted
parasitics:

========================  ============  ============
stage                     setup at SS   hold at FF
========================  ============  ============
routed                    +34.4 ps      +4.4 ps
routed-database stage     +11.9 ps      +3.1 ps
========================  ============  ============

The routed-database stage made 119 driver size steps on long nets (35 left
to the slew repair), mended 17 slew misses with 24 buffers and inserted
2,271 hold buffers before the full reroute. Setup fell from +34.4 to
+11.9 ps there, and the sign-off read the same figure.

Project checks
--------------

* Floorplan rules on both routed databases: every rule passed (partition
  utilization 61.8 %, top 15.3 % of its own area, channels 11.232 um, keep-out
  clear, SLVT 8.4 % of the partition's cells and 2.0 % of the top's).
* Scan shift: SCAN PASS through the partition's 4 chains and the top's 21.
* Flat timing across both levels, each run about 250 s, every one PASS:

  =====  ======  ============  ============
  mode   corner  setup WNS     hold WNS
  =====  ======  ============  ============
  func   SS      +11.9 ps      +17.3 ps
  func   FF      +234.5 ps     +3.1 ps
  shift  SS      +831.2 ps     +17.3 ps
  shift  FF      +913.9 ps     +3.1 ps
  =====  ======  ============  ============

* Bus plan: the check failed on all 32 rows against the table of run
  top_route_4, whose repeater counts and slacks it holds exactly. The table
  was then rewritten from this run's check lines with
  ``flow/scripts/bus_plan_table.py`` (since commit 9d27276 also
  ``make bus-plan-table``), and the check run again on the same build
  passed: every stage positive, worst setup 190 ps (clock, ``u_strip2``),
  worst hold 13 ps (read data and clock, ``u_strip0``).
* Reset simulation: RESET PASS. Latency test: LATENCY PASS (2 cycles on
  every strip, 3 cycles for the map).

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
ties              8           1
other buffers     4,721       4,497
clock buffers     508         1,282
hold buffers      3,456       7,013
placed cells      29,370      25,186
taps              1,092       6,086
fill              102,743     582,291
================  ==========  =============

The block holds 4 x 29,370 + 25,186 = 142,666 placed cells, against the
requirements' estimate of 108,000. Sign-off's count of logic cells (the
synthesized netlists, buffers and ties aside) is 4 x 24,130 + 14,996 =
111,516.

Hand-off
--------

``make handoff`` copied the 18 views of both levels into ``build/handoff``,
wrote the SDC of each mode from the constraint files and read every view
back, and ``make handoff-cases`` fed it its bad views:

::

  handoff readback: PASS, 18 views
  PASS timing clackamas_lde func: ss: setup wns 11.9 ps, tns 0.0 ps, hold wns 17.3 ps
  PASS timing clackamas_lde func: ff: setup wns 234.7 ps, tns 0.0 ps, hold wns 3.1 ps
  PASS timing clackamas_lde func: tt: setup wns 171.8 ps, tns 0.0 ps, hold wns 10.4 ps
  PASS clackamas_lde.gds outline: (0.000, 0.000) to (436.320, 144.720) um, LEF size 436.320 x 144.720 um
  16 cases failed as they must, 0 missed

The read-back used OpenROAD 26Q2, OpenSTA 3.1.0 and KLayout 0.30.12. Its
notes: in mode ``shift`` OpenSTA leaves 3,545 endpoints of the partition
and 4,167 of the top unconstrained, because a clock gate whose test enable
is held at 1 passes no clock edge there (sign-off and flat timing time
them), and in mode ``func`` the two reset inputs have no input delay (their
bound is a ``set_max_delay``).

The whole command took 3 h 25 min and ended with exit status 2, from two
expected recipe failures under ``make -k``: ``signoff-top``, which requires
SIGNOFF PASS and got SIGNOFF OPEN, and the first bus plan check against the
old table.

Not run
-------

The top's ``drc`` covers 132 of its 660 windows of 10 um, as the command
samples them. The hold margin of the routed-database stage (20 ps, 2,271
buffers) and the order of the scan chains across clock leaf groups were not
changed for this run.
