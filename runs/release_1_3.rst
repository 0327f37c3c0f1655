Run release_1_3: the release run of release 1.2
===============================================

The run is ``make -k renew-views signoff handoff-cases
RECORD=clackamas_lde_eco NUM_CORES=8`` in a fresh clone of commit b22e18f
with an empty ``build/``. It built both frozen levels, the drive-limit ECO on
the routed top, ran sign-off for ``lde_strip``, ``clackamas_lde`` and
``clackamas_lde_eco`` and every own check on the frozen and the ECO top,
renewed the ECO configuration's record and the views under ``views/eco/``,
and read the hand-off back. It started at 03:11 and ended at 07:24
(4 h 13 min), beside a second build of the same content (build B, below).

First attempt: the top placed without the partition's views
-----------------------------------------------------------

The same command on commit 9a42b32 stopped at the top's clock tree::

  Error: top_cts.tcl, 109 couldn't open "/work/release_1_3/build/lde_strip/lde_strip_ss.lib": no such file or directory
  make: *** [/work/release_1_3/flow/clackamas_lde.mk:135: /work/release_1_3/build/clackamas_lde/4_1_cts.odb] Error 1

With ``RECORD=clackamas_lde_eco`` the first goal is the ECO's views, whose
chain reaches the top before the partition's Liberty views. The top's
timing-driven stages listed those views through ``$(wildcard ...)``, which
is empty in a new build, so make did not build them first, and the top's
global placement and placement ran with the partitions untimed. The release
runs before this one named ``lde_strip`` first and never met it. Commit
b22e18f lists the views as plain prerequisites, and this run was started
again from an empty ``build/`` in a new clone.

Frozen levels
-------------

Both levels are the databases of build A of run host_repeat_1, whose record
and views release 1.2 commits: the same fingerprints at every stage (build
B below) and sign-off's ``record`` and ``rebuilt`` passed with 0 Liberty
entries different::

  SIGNOFF PASS lde_strip: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF OPEN clackamas_lde (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults

The top's DRC found the 980 markers of M4.W.3 inside the partitions again,
on its ``tool:`` row.

The ECO stage
-------------

``eco/drive_limit.tcl`` started from the frozen top's ``6_final.odb``. It
removed 596,134 fill cells, moved the 32 functional loads of
``u_output.stage_data`` behind the clamp, and added 258 logic cells and 16
flip-flops. Every legalization found no start cell moved. The router went
to zero violations in 17 iterations::

  4966 564 246 32 22 22 9 9 9 9 9 9 9 18 18 9 0

From the stage's log::

  start ss: setup 31.6 ps, tns 0.0 ps, hold 27.3 ps
  start ff: setup 255.9 ps, tns 0.0 ps, hold 6.9 ps
  [INFO RSZ-0039] Resized 13 instances.
  [INFO RSZ-0038] Inserted 13 buffers in 5 nets.
  hold cells eco hold: 17 new (HB4xp67_ASAP7_75t_L 17), 0 over 200 ps at SS made BUFx2
  hold cells eco hold again: 0 new (), 0 over 200 ps at SS made BUFx2
  eco: 19996 signal wires removed
  eco added: 304 cells, fill 594900 placed again for 596134 removed
  eco resized: 4, moved: 0, removed: 0
  final ss: setup 37.3 ps, tns 0.0 ps, hold 25.6 ps
  final ff: setup 255.8 ps, tns 0.0 ps, hold 7.8 ps
  Elapsed 1598.98 s, peak memory 18227072 KB

The stage took 1,599 s at 8 threads in 18.2 GB, beside build B's sign-off.

==============================  ==========  ==========
figure (flow's timer)           start       ECO top
==============================  ==========  ==========
setup at SS                     +31.6 ps    +37.3 ps
hold at FF                      +6.9 ps     +7.8 ps
hold at SS                      +27.3 ps    +25.6 ps
cells added                                 304
start cells resized                         4
start cells moved or removed                0
nets of new or changed cells                396
signal wires routed again                   19,996
==============================  ==========  ==========

Cells added by cause:

=====================================  =====
cause                                  cells
=====================================  =====
new function: logic                    258
new function: flip-flops               16
copied cones                           0
repair of the new nets (buffers)       13
hold                                   17
total                                  304
=====================================  =====

No cone was copied, because the clamp and the new registers sit ahead of the
existing output select. The four resized start cells are the registers
``u_reg_control.bus_address[5]``, ``[6]``, ``u_reg_control.bus_write_data[5]``
and ``[6]``, each SDFHx1 to SDFHx2, sized by the slew repair because they
now also drive the new logic. They are not among the configuration's
``except`` entries, which name only the 16 new flip-flops. The frozen
``placement`` check compares places, so a cell resized in place passes
without an entry. No start cell was moved or removed.

Hold by class at FF after the reroute, and the worst shift of an endpoint
from the start::

  hold classes final ff, margin 12 ps: 18 endpoints
    from input ports                 under 0:     0  under margin:    16  worst     7.8 ps
    scan shift, within a region      under 0:     0  under margin:     2  worst    11.6 ps
  hold shift start to eco:
    scan shift, within a region      endpoints  3281  mean    0.2 ps  worst loss   -4.9 ps at u_reg_control.core_read_data[2]$_DFF_P_/SI
    functional, within a region      endpoints  1965  mean    1.5 ps  worst loss   -4.7 ps at u_reg_control.state[2]$_DFF_P_/D
    functional, between regions      endpoints   313  mean    0.8 ps  worst loss  -20.9 ps at u_top_registers.read_data[8]$_SDFF_PN0_/D
    from input ports                 endpoints   323  mean    1.1 ps  worst loss   -4.0 ps at u_pix_input.beat_data[0]$_DFF_P_/D

``read_data[8]`` shares its D logic with the new read-back of 0x018, which
is why it moved most. The worst hold endpoints at the end are the input
port registers, whose hold the start already had at +6.9 ps.

The ECO configuration
---------------------

::

  SIGNOFF OPEN clackamas_lde_eco (not signed off): 30 passed; open: drc; not applicable: antenna, faults, record

``record`` is not applicable because this run wrote the configuration's
record (``RECORD=clackamas_lde_eco``). ``rebuilt`` compared the views that
``renew-views`` had just copied to ``views/eco/``. ``lock``, ``equiv``,
``rtl``, ``frozen``, ``goals`` and ``levels`` passed, and ``drc`` stands on
the row ``clackamas_lde*:drc`` with the same 980 markers of M4.W.3.

==============================  ================  ================  ==========
figure (sign-off)               frozen top        ECO top           target
==============================  ================  ================  ==========
setup at SS                     +31.6 ps          +37.3 ps          +10 ps
hold at FF                      +7.6 ps           +9.4 ps           +5 ps
worst slew at SS                268.8 ps          270.5 ps          320 ps
clock-pin slew at TT            28.0 ps           26.8 ps           60 ps
port skew at SS (``clk``)       32.3 ps           32.2 ps           50 ps
placed cells                    19,227            19,531
cells added / moved / removed                     304 / 0 / 0       600 added
cells resized                                     4
nets rerouted                                     6,671
wire length                     189,412 um        196,640 um
power at TT (estimate)          237.2 mW          237.2 mW
IR drop (estimate)              1.63 %            1.63 %            2 %
==============================  ================  ================  ==========

Sign-off counts 6,671 nets whose routing changed, of the 19,996 whose
wires the stage removed. The frozen check found 0 changes of ports, pins,
pin order, outline, placement and clock tree. Its ``except`` names only the
16 new flip-flops on the clock tree, and the 4 flip-flops resized in place
passed ``placement`` without an entry. The
mutants drawn in the configuration were caught (30 of 30 and 19 of 20, as
in CI), none of them in the new logic, and the gate-level runs of the
patched bench passed on the resynthesized and the routed netlist. The top's
LEF written from the ECO database is byte for byte release 1.1's
(``views/clackamas_lde.lef`` of commit 7fd7485).

Own checks on the ECO top
-------------------------

Every own check of ``make -k signoff`` passed on the frozen top and on the
ECO top:

=====================================  ==============================  ==============================
check                                  frozen top                      ECO top
=====================================  ==============================  ==============================
floorplan rules                        pass, SLVT 337 of 19,227        pass, SLVT 338 of 19,531
                                       (1.8 %)                         (1.7 %)
scan shift simulation                  21 chains, 834 on chains 16     21 chains, 842 on chains 17
                                       to 19                           and 18
flat timing func SS (setup / hold)     +31.6 / +27.3 ps                +37.3 / +25.6 ps
flat timing func FF                    +244.0 / +8.7 ps                +244.1 / +11.3 ps
flat timing shift SS                   +825.5 / +27.3 ps               +823.8 / +25.6 ps
flat timing shift FF                   +911.4 / +8.7 ps                +910.4 / +11.3 ps
bus plan                               pass                            pass
reset simulation                       pass (frozen RTL)               pass (patched copy)
latency                                2 cycles a strip, map 3         2 cycles a strip, map 3
                                       cycles (frozen RTL)             cycles (patched copy)
=====================================  ==============================  ==============================

The release 1.1 testbench ran unchanged on the ECO's RTL and netlists
(configuration ``clackamas_lde_eco_released``)::

  PASS  design       14 of 14 items passed, 28 s
  PASS  bench        16 of 16 items passed, 541 s
  PASS  gatesim      24 of 24 items passed, 576 s

The cell counts of ``make cell-count`` on the ECO top: 3,436 registers,
9,153 logic cells, 1,619 other buffers, 1,266 clock buffers and 1,414 hold
buffers, 19,531 placed (19,227 on the frozen top). The count classes
differ from the stage's causes above, since it counts the new logic's
buffers and inverters as buffers.

Hand-off
--------

``make handoff`` took the partition's views and the ECO top's, and the
read-back passed on all 18 views. The ECO top over the partition's
Liberty views read +8.0 ps of hold at FF in mode ``func`` and +9.3 ps in
mode ``shift`` (flat timing +11.3 ps in both), with the same unconstrained
endpoints as flat timing (2, and in mode ``shift`` also the 40 clock gate
SE pins)::

  PASS timing clackamas_lde func: ff: setup wns 255.6 ps, tns 0.0 ps, hold wns 8.0 ps
  PASS timing clackamas_lde shift: ff: setup wns 910.4 ps, tns 0.0 ps, hold wns 9.3 ps
  handoff readback: PASS, 18 views
  19 cases failed as they must, 0 missed

make ended with exit status 2, because the verdict targets of the frozen
top and the ECO top take only SIGNOFF PASS and both are OPEN on the
``tool:`` DRC row. No other target failed.

Build B
-------

A second fresh clone (commit 9a42b32, moved to b22e18f before its sign-off)
built both levels and the ECO with ``make -k strip-views strip-sdc
strip-gds top-final top-gds top-views top-sdc eco-final eco-views eco-sdc
eco-gds NUM_CORES=8`` under ``setarch -R`` with 500 bytes of extra
environment, side by side with this run, in 2 h 57 min. Its partition gave
the fingerprints of build A of host_repeat_1 at every stage from
``2_1_floorplan`` (2dd67f6b) to ``6_final`` (13db0292), and its top from
``2_1_floorplan`` (94b6cc56) to ``6_final`` (8ffed5ff). Its netlists, LEF
and Liberty views and SDC files of both levels and of the ECO top are byte
for byte this run's, and its ECO stage printed the same figures. The
configuration in B took its build-order from its first goal, the partition,
so the missing prerequisite did not show there. ``make -k signoff-strip
signoff-top`` then ran in B (38 min, no stage rebuilt): SIGNOFF PASS for
the partition and SIGNOFF OPEN for the top on ``drc`` alone, both with
``record`` and ``rebuilt`` passing against the committed record and views.
With this run's ECO rows of ``runs/signoff.csv`` and ``views/eco/`` copied
in, ``signoff run signoff/clackamas_lde_eco.toml`` in B (29 min)::

  PASS  rebuilt      6 of 6 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 193 s
  OPEN  drc          3 of 4 items passed, 1698 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF OPEN clackamas_lde_eco (not signed off): 31 passed; open: drc; not applicable: antenna, faults

B ran no own check.

Not done or not checked
-----------------------

* No new clone of the release commit ran the whole ``make -k signoff``.
  Build B compared all three configurations' record and views in sign-off
  runs of their own, and ran none of the own checks.
* The flow's clock report on the ECO top, as on the frozen top, lists 16
  clock pins on one net at 70.0 ps of slew at SS
  (``clknet_0_u_process.below_clk``). The specification's clock-pin slew
  limit is 60 ps at TT, where sign-off measured 26.8 ps.
