Trials eco_splice_1 and eco_drive_limit_1 to _3: the drive-limit ECO on release 1.1's routed top
==================================================================================================

The ECO stage ``eco/drive_limit.tcl`` was developed on the routed top of run
release_1_2 (release 1.1), with the partition of that run, since the base of
release 1.2 was still being built (run host_repeat_1). Each trial ran the
stage as make runs it, at 6 threads, beside other builds of the machine. The
patched RTL was resynthesized with the frozen settings; its netlist has
3,436 flip-flops against 3,420, and the 16 new ones are named
``u_top_registers.drive_limit[7:0]$_SDFFE_PP1P_`` and
``u_output.stream_limit[7:0]$_SDFFE_PP1P_``.

In every trial the stage removed the fill (596,154 cells), found the 32
functional loads of ``u_output.stage_data`` (an ``INVx1`` each) and moved
them behind the clamp, kept the scan links on the stage register, added the
logic of ``eco/drive_limit_logic.v`` as mapped by Yosys and the 16 flip-flops,
and legalized them with every start cell locked. No start cell moved in any
legalization.

Trial eco_splice_1: the DEF splice
----------------------------------

On trial eco_drive_limit_1's database after its hold repair, a scratch
session read the DEF, held 19,908 unchanged nets as special wiring (their
wire shapes copied as special boxes), cleared the old wires of the 83
changed nets that had any, and routed the 333 changed nets. The router's
violations by iteration were::

  497 128 101 23 22 10 10 10 10 10 10 10 19 14 14 14 11 11 11 11 41 31 31 12 12 12 12

The last tables were shorts and end-of-line faults on M2 (7 shorts, 1 EOL,
3 eolKeepOut) and one short on M3. The router cannot move a held wire, and
the remaining faults did not fall after 26 iterations, so the trial was
stopped and the splice was not taken further. Where exactly the faults lie
was not read out. The stage therefore routes as the release 1.1 stage does:
every signal wire removed, the global routes kept, the whole top routed
again.

Trial eco_drive_limit_1: area mapping, flip-flops at their logic
----------------------------------------------------------------

The logic was mapped with Yosys's plain ``abc`` (214 cells), and the new
flip-flops were placed at the mean of their logic's pins and stitched ahead
of the nearest stitched ``clk`` register, ``u_reg_return2.read_data[2]``.
Sign-off's own hold repair added 20 cells. After the full reroute::

  final ss: setup 35.7 ps, tns 0.0 ps, hold 7.6 ps
  final ff: setup 255.7 ps, tns 0.0 ps, hold -13.2 ps
  Startpoint: u_reg_return2.read_data[8]$_DFF_P_
  Endpoint: u_top_registers.drive_limit[0]$_SDFFE_PP1P_
       2   11.1   64.1   47.5  327.3 v u_reg_return2.read_data[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                  66.1    5.8  333.2 v u_top_registers.drive_limit[0]$_SDFFE_PP1P_/SI (SDFHx1_ASAP7_75t_L)
                               -13.2   slack (VIOLATED)

The new scan link ran from a register on another clock region to the first
new flip-flop, whose clock leaf (the config gate's) arrives 70 ps later, and
its wire was estimated from placement before the reroute. The flip-flops now
start at the register whose clock leaf they share (``spatial_step[0]`` for
``DRIVE_LIMIT``, ``streaming`` for the map's limit) and join the chain just
ahead of the nearest stitched register on that same leaf.

A first run of this trial was stopped by the machine's memory, with three
routers running at once (16 GB each), and is not counted.

Trial eco_drive_limit_2: flip-flops on their own leaf
-----------------------------------------------------

Hold at FF was +9.1 ps, but setup at SS fell to -50.3 ps::

  Startpoint: u_reg_control.bus_address[0]$_DFF_P_
  Endpoint: u_top_registers.drive_limit[6]$_SDFFE_PP1P_
       5   20.2  147.1  116.9  648.9 ^ u_reg_control.bus_address[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       2    8.5  115.8  104.7  753.6 ^ eco_logic_170/Y (AND4x1_ASAP7_75t_L)
       1    4.8   72.6   51.6  805.2 v eco_logic_171/Y (INVx1_ASAP7_75t_L)
      16   41.5  407.5  154.2  959.4 v eco_logic_173/Y (OR4x1_ASAP7_75t_L)
       1   27.7  412.7  258.3 1217.7 ^ eco_logic_196/Y (OAI21x1_ASAP7_75t_L)
       1   19.3  261.0  215.4 1433.1 ^ eco_logic_197/Y (AO21x1_ASAP7_75t_L)
                                -50.3   slack (VIOLATED)

The address match drives 16 loads, the eight write muxes beside the new
flip-flops and the eight read-back gates beside ``read_data``, from one
``OR4x1`` with 407 ps of slew, over the 320 ps limit. The stage received no
slew or setup repair, and the plain mapping used the weakest cells. The
logic is now mapped with the top's own abc script at 1000 ps (258 cells),
and slew and setup are repaired on the nets of the new logic before the
hold repair, with every net that reaches no new cell held dont_touch. With
the start cells dont_touch as well, ``repair_design`` stopped with
RSZ-3006 on the core reset's net, whose other loads are start cells, so
start cells are left free and reported where they are sized.

Trial eco_drive_limit_3: speed mapping, repair on the new nets
--------------------------------------------------------------

::

  [INFO RSZ-0034] Found 18 slew violations.
  [INFO RSZ-0039] Resized 13 instances.
  [INFO RSZ-0038] Inserted 13 buffers in 5 nets.
  hold cells eco hold: 19 new (HB4xp67_ASAP7_75t_L 19), 0 over 200 ps at SS made BUFx2
  eco: 19991 signal wires removed
  [INFO DRT-0199]   Number of violations = 0.
  eco added: 306 cells, fill 594913 placed again for 596154 removed
  eco resized: 4, moved: 0, removed: 0
  final ss: setup 37.2 ps, tns 0.0 ps, hold 26.5 ps
  final ff: setup 255.7 ps, tns 0.0 ps, hold 8.2 ps

The stage took 2,360 s at 6 threads, beside another router, in 17.7 GB.

==============================  ==========  ==========
figure (flow's timer)           start       trial 3
==============================  ==========  ==========
setup at SS                     +36.7 ps    +37.2 ps
hold at FF                      +7.1 ps     +8.2 ps
hold at SS                      +24.8 ps    +26.5 ps
cells added                                 306
start cells resized                         4
start cells moved or removed                0
nets of new or changed cells                400
signal wires routed again                   19,991
==============================  ==========  ==========

Cells added by cause:

=====================================  =====
cause                                  cells
=====================================  =====
new function: logic                    258
new function: flip-flops               16
copied cones                           0
repair of the new nets (buffers)       13
hold                                   19
total                                  306
=====================================  =====

The four resized start cells are the write-data and address registers
``u_reg_control.bus_address[5]``, ``[6]``, ``u_reg_control.bus_write_data[5]``
and ``[6]``, each SDFHx1 to SDFHx2, sized by the slew repair because they now
also drive the new logic. Of the 13 resized instances the other nine are new
cells.

Hold by class at FF, start and after the reroute, and the worst shift of an
endpoint that the patch did not touch::

  hold shift start to eco:
    scan shift, within a region      endpoints  3281  mean    0.2 ps  worst loss   -5.0 ps at u_reg_control.core_read_data[2]$_DFF_P_/SI
    functional, within a region      endpoints  1958  mean    1.6 ps  worst loss   -4.2 ps at u_reg_control.state[3]$_DFF_P_/D
    functional, between regions      endpoints   312  mean    0.7 ps  worst loss  -20.5 ps at u_top_registers.read_data[8]$_SDFF_PN0_/D
    from input ports                 endpoints   324  mean    1.5 ps  worst loss   -3.4 ps at u_output.streaming$_SDFFE_PP0P_/D

``read_data[8]`` is not patched, but its D logic shares the address
register outputs that the patch loads, and its slack stays above the
top's worst (+8.2 ps at FF).

The trial ran on release 1.1's base, not on release 1.2's. Sign-off of the
ECO configuration on it is in the section below.

Sign-off of trial 3
-------------------

The ECO configuration ran on trial 3's database in a scratch copy of the
project, with every check but the function group, size, grid, antenna,
power, drop, the decks, rebuilt, faults and record (the ECO's views were
not yet written, and the drop and the decks follow the frozen top)::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  FAIL  frozen       5 of 6 items passed
          fail clock_tree: 16 changes: u_output.stream_limit[0]$_SDFFE_PP1P_ (added), ... and 11 more
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF FAIL clackamas_lde_eco (not signed off): 17 passed; failed: frozen

Equivalence accepts the patch: the ECO's netlist equals the resynthesized
patched RTL register by register. ``frozen`` found only the 16 new
flip-flops as new sinks of the clock tree, which its ``except`` now names;
the placement item, with the fill removed and placed again and four start
cells resized in place, passed. Sign-off's figures:

==========================  =============  =====================
figure                      trial 3        target of release 1.2
==========================  =============  =====================
setup at SS                 +37.2 ps       at least +10 ps
hold at FF                  +8.9 ps        at least +5 ps
port skew                   32.9 ps        within 50 ps
clock-pin slew              26.9 ps        within 60 ps
cells added                 306            at most 600
cells resized               4
cells moved, removed        0, 0
nets rerouted               6,724
placed cells                19,528
==========================  =============  =====================

The abstract written from trial 3's database by the top's own abstract
script is byte for byte the committed ``views/clackamas_lde.lef`` of
release 1.1.

The release 1.1 testbench, unchanged, then ran on the same databases through
sign-off with ``-D bench=clackamas_lde_eco_released``::

  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed

so with ``DRIVE_LIMIT`` at its reset value the ECO's RTL, its resynthesized
netlist and trial 3's routed netlist behave as release 1.1 at every port the
bench checks (design review E2).
