Clackamas-LDE integration
=========================

The block ``clackamas_lde`` is placed in the SoC as one hard macro of
436.32 x 144.72 um. Four copies of the hardened strip partition ``lde_strip``
stand along its top edge, and the top's own logic and its four
``fakeram_256x64`` SRAMs fill a strip along its bottom edge. The display
back-end drives the pixel ports on the left edge, and the drive map leaves
from the right edge for the LED driver bridge across the die. The display PLL
sits in a keep-out at the middle of the bottom edge, beside the panel PHY.
Ports, registers and handshakes are given in *Clackamas-LDE interface*, and
the function, clocks and resets in *Clackamas-LDE specification*.

Each figure below names the run that made it. The figures of the block as
it stands come from run frame_mark_4, which built both levels with the
partition's frame mark and with ``MAP_STALLED`` in the top's RTL. It is not
a release run, so the views committed under ``views/`` are still those of
release 1.2. Older figures come from the release runs named with them.
Figures that rest on the abstract SRAM views are estimates and are marked
as such.

Outline and layers
------------------

==========================  ============================================================
item                        value
==========================  ============================================================
outline                     436.32 x 144.72 um, 63,144 um\ :sup:`2`, ratio 3.015
partitions                  ``u_strip0`` to ``u_strip3``, 92.016 x 95.04 um, all R0,
                            at y = 49.68 um, the first at x = 17.28 um, 11.232 um apart
bottom strip                49.68 um high
PLL keep-out                40 x 30 um, x 198.16 to 238.16 um, y 0 to 30 um
keep-out and halo           x 193.16 to 243.16 um, y 0 to 35 um
signal routing              M2 to M7, over the partitions M6 and M7 only
supply mesh                 M8 and M9 over the whole outline
==========================  ============================================================

The abstract ``clackamas_lde.lef`` is written from the routed database with
every layer that holds a shape bloated to the whole outline, and then opened
over the PLL keep-out. It obstructs M8 and M9 over the entire block, and M1
to M7 and the device layers everywhere except the keep-out and its halo, so
the SoC routes no wire of its own across the block. M1 carries only cell pins and
rails. The supply pins are the M9 straps (see Supplies).

PLL keep-out
~~~~~~~~~~~~

The keep-out is centred on the bottom edge. Its 5 um halo lies on the left,
right and top sides, and its bottom side is the edge of the block. In the
top's database the keep-out and its halo carry a placement blockage and
routing blockages on M1 to M7, and the rows are cut there, so no cell, tap or
fill cell of the block and no signal or supply wire below M8 lies in them.
The project's floorplan rules check this on the routed database. The block's
M8 and M9 straps cross the keep-out at their normal pitch, so the PLL lies
under them.

The SoC places the PLL in the 40 x 30 um area against the bottom edge, and
the panel PHY beside it outside the block. Wires that reach the PLL on M1 to
M7 must enter through the bottom side of the keep-out, since the halo on the
other three sides belongs to the block. No pin of the block lies on the
bottom edge between x = 193.16 and 243.16 um. The abstract leaves the
keep-out and its halo open below M8, so the SoC's placer and router can use
them, and the flow stops if a pin of the block lies there.

Pins
~~~~

Pins on the left and right edges are on M4, 0.24 um deep and 0.024 um wide.
Pins on the bottom edge are on M5, 0.024 um wide and 0.24 um deep. Each
group is spread evenly over its range in port order, on the 0.048 um tracks
of its layer. The abstract gives every position.

==============  ======  =====  ======================  =================================================
group           edge    layer  range (um)              ports
==============  ======  =====  ======================  =================================================
pixel           left    M4     y 51.68 to 142.72       ``pix_valid``, ``pix_data``
core control    left    M4     y 26.0 to 47.68         ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
                                                       ``scan_out`` bits 16 to 20
register port   left    M4     y 2.0 to 24.0           ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
                                                       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
                                                       ``cfg_ack``, ``cfg_rdata``
drive map       right   M4     y 4.0 to 45.68          ``map_ready``, ``map_valid``, ``map_last``,
                                                       ``map_data``
strip scan      bottom  M5     about 1.5 um, centred   ``scan_in`` and ``scan_out`` bits ``4s`` to
                               under the scan outputs  ``4s+3``
                               of ``u_strip<s>``
==============  ======  =====  ======================  =================================================

``clk`` is the highest pin of its group, just under the partitions. The
pixel pins face the partitions' own inputs. Bits ``64s+63:64s+62`` of
``pix_data`` are reserved and not read.

Supplies
--------

The block has one supply domain with the nets ``VDD`` and ``VSS``, 0.7 V at
the typical corner and 0.63 V at the slow corner. Its supply pins are the
straps of its M9 mesh. The M8 straps below them feed the partitions and the
top's own grid.

=====  ==========  ==========  ===========  ==========================================================
layer  direction   width (um)  pitch (um)   strap centres (um from the lower left corner)
=====  ==========  ==========  ===========  ==========================================================
M9     vertical    1.6         10.8         ``VSS`` at x = 4.0 + 10.8k, ``VDD`` at x = 9.4 + 10.8k
M8     horizontal  2.0         8.64         ``VDD`` at y = 8.64k (k from 1), ``VSS`` at y = 4.32 + 8.64k
=====  ==========  ==========  ===========  ==========================================================

The straps end about 0.26 um inside the top and bottom edges of the
outline, and the abstract obstructs M9 over the whole block.
The SoC grid must therefore meet the M9 straps from above through V9 cuts,
not by M9 wires running in across the edge. The M8 pitch and its offset from
the partition origin (``VDD`` 2.16 um above it) are fixed by the partition's
landing points and must not change (see The partition as a hard macro). The
derivation of the mesh is in *Top floorplan*, Power grid.

Static drop is shared between the levels, with 1 % of the supply inside a
partition and 2 % in the top, 3 % in all. The top's analysis takes the M9
straps as ideal sources, and the partition's analysis its landing points.
The drop of the SoC grid down to the M9 straps comes on top of these
figures.

======================================  ================  =====  =========
figure (estimates)                      value             limit  run
======================================  ================  =====  =========
power of one ``lde_strip``              51.0 mW                  frame_mark_4
power of the block, partitions in       238.1 mW                 frame_mark_4
static drop in a partition              0.60 %            1 %    frame_mark_4
static drop in the top, VDD and VSS     1.63 % (11.4 mV)  2 %    frame_mark_4
======================================  ================  =====  =========

Power and drop are figured at the typical corner, and every one of them is
an estimate, because the SRAMs are the kit's abstract ``fakeregfile_128x64``
(four in each partition) and ``fakeram_256x64`` (four in the top). Each has
a LEF, a single typical Liberty view and no layout. Sign-off counts 5 mW for
each regfile and 4 mW for each RAM on top of the view's own figure, and it
loads each partition into the top's analysis with the power of the
partition's own run. The top's analysis draws a partition's whole current
(73.5 mA in run closing_2) at the middle of its height. Over the
partition's M5 between that row and the nearest landing both levels
therefore count the same drop, which
neither figure removes (*Top: IR drop, M8 straps 2.0 um and M9 every
10.8 um*).

Clocks
------

==============  ===========  ===========  =================================================
clock           ``func``     ``shift``    reaches
==============  ===========  ===========  =================================================
``clk``         1.0 ns       5.0 ns       the four partitions, about 3,400 flip-flops of the
                                          top, the four top SRAMs
``cfg_clk``     5.0 ns       5.0 ns       the register port in the left column, 84
                                          flip-flops
==============  ===========  ===========  =================================================

The two clocks are asynchronous, and the block needs no phase relation
between them. Every crossing is a two-flop synchronizer, or data held by a
synchronized qualifier, inside the left column. The top testbench runs
``cfg_clk`` at 5.0 ns with a phase that is not a multiple of the core
period. Both clocks were closed with 30 ps of setup and 8 ps of hold
uncertainty and 5 % derates on cells and nets (10 % on the SRAMs).

The block builds its own tree from the ``clk`` pin, with a trunk under the
partitions and the partitions' clock pins balanced to the top's registers
(*Top floorplan*, Clocking). The insertion delay is long, because the trunk
spans the die and every register group is delayed to the latest. In run
release_1_2 the mean arrival at the top's registers was 492.9 ps at SS. The
timing views carry it in their arcs. The port budgets count from the mean
clock arrival at the block's own registers, not from the ``clk`` pin, so the
SoC registers at the pixel and drive-map ports must be clocked about as late
as the block's registers. The SoC's timer checks this with the Liberty views.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port. Both
are asynchronous and low active, and each is synchronized into its own domain
by a two-flop synchronizer and a reset register. Every register of the block
is reset synchronously, so both clocks must run while a reset is low.

At power-up:

1. Both clocks run.
2. Both resets are asserted. ``cfg_rst_n`` must be asserted at least 4
   ``cfg_clk`` cycles (20 ns) before ``rst_n`` is released, because the core
   samples the port's request through a synchronizer without a reset, and a
   core reset alone leaves the core's view of an unknown port domain unknown.
3. Each reset is held low for at least 4 ``cfg_clk`` cycles (20 ns). This
   covers the synchronizer of each clock and lets an acknowledge that the
   port has already seen be taken before a core reset ends.
4. The resets are released, in either order.

Edges are counted from the first rising edge of the domain's clock after its
reset input rises.

===============  ==========================  ============================================
reset            domain leaves reset on      first transfer
===============  ==========================  ============================================
``rst_n``        3rd edge of ``clk``         the pixel beat sampled by the 4th edge, on
                                             every strip
``cfg_rst_n``    3rd edge of ``cfg_clk``     a request taken on the 4th edge
===============  ==========================  ============================================

While a domain is in reset its ports accept nothing: pixel beats are ignored,
``map_valid`` is low and ``cfg_ack`` is low.

Either reset can also be used alone, with the same minimum length.

* ``rst_n`` alone returns every core register to its reset value, the
  programmed registers of the top and the strips included. The strips wait
  for a SOF, the histogram buffers are empty, the collection forgets every
  frame, no map streams and the next map takes its targets directly. A
  register access in progress stays pending in the register port and is
  performed and acknowledged once after the reset ends.
* ``cfg_rst_n`` alone drives ``cfg_ack`` low and ``cfg_rdata`` to zero and
  clears the request qualifier, so no request is taken. An access whose
  request had already reached the core may or may not be performed, and it
  is not acknowledged. The core domain, and with it the pixel input and the
  drive-map stream, is not affected.

The four-state reset simulation and the reset runs of the top testbench
cover each reset alone and both together at the minimum length
(*Verification*, Reset simulation).

Port budgets and timing views
-----------------------------

The budgets are input and output delays outside the block, counted from the
mean clock arrival at the block's registers. Every minimum delay is 0.

==================  =========  ========  =========  ======================================================
group               clock      ``func``  ``shift``  ports
==================  =========  ========  =========  ======================================================
pixel in            clk        450 ps    2000 ps    ``pix_valid``, ``pix_data``
drive map in        clk        500 ps    2000 ps    ``map_ready``
drive map out       clk        500 ps    2000 ps    ``map_valid``, ``map_last``, ``map_data``
register port in    cfg_clk    2200 ps   2000 ps    ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
register port out   cfg_clk    2200 ps   2000 ps    ``cfg_ack``, ``cfg_rdata``
scan, core          clk        400 ps    2000 ps    ``scan_in`` and ``scan_out`` bits 0 to 19
scan, port          cfg_clk    2000 ps   2000 ps    ``scan_in`` and ``scan_out`` bit 20
==================  =========  ========  =========  ======================================================

In mode ``shift`` every port takes 40 % of its clock. Every input is timed
as driven by a ``BUFx4_ASAP7_75t_L``, and every output drives 5 fF. Drivers
weaker than this or heavier loads at the SoC side take slack that the block
did not leave.

The ports without a budget are untimed at the boundary. ``rst_n`` and
``cfg_rst_n`` reach only the first stage of their synchronizers, and the wire
inside the block is bounded to 1.0 ns with no hold check. ``scan_en`` is held
low in ``func`` and high in ``shift`` by case analysis, so it has no timed
path (in ``shift`` it is held at the scan flip-flops, see Timing views).
Crossings between ``clk`` and ``cfg_clk`` are bounded to 1.0 ns inside
the block and not hold-checked. How much of each budget the block itself
uses is derived in *Top floorplan*, Boundary budgets.

Timing views
~~~~~~~~~~~~

The Liberty views ``clackamas_lde_ss.lib``, ``clackamas_lde_ff.lib`` and
``clackamas_lde_tt.lib`` are written from the routed database with its
extracted parasitics and propagated clocks, one corner a session. SS
(0.63 V, 100 C) is the setup corner, FF the hold corner and TT the power
corner. The views are written under constraints of their own: ``clk`` at
1.0 ns and ``cfg_clk`` at 5.0 ns as asynchronous groups, no driving cell and
``scan_en`` free, so each view has the scan arcs beside the functional ones.
The tree's insertion delay is in the arcs and the source latency is 0. The
views hold no derate and no uncertainty, so the SoC applies its own. The
SRAMs inside are timed with their typical view at every corner.

The timing model itself has no pin limits, so they are written into each
view after it. Every input pin carries ``max_transition`` of 320 ps, the
slew limit that both levels were closed with (the library's limit and the
top's ``set_max_transition``). Every output carries ``max_capacitance``, the
Liberty ``max_capacitance`` of the pin's driver at that corner less the load
that the block's own wire and pins put on it in the extracted parasitics.
From the routed databases of run release_1_2 this is 87.8 to 92.2 fF at the
top's outputs and 83.9 to 92.1 fF at the partition's, the same at every
corner because the kit's limits do not change with the corner. The kit's tie
cells have no limit, so the partition's constant outputs ``reg_rdata[31:26]``
take the smallest limit of its other outputs.

The block's own constraint files find the mean clock arrival with procedures
of the sign-off command. The hand-off SDC of each mode is therefore written
by the timer from those files on the routed database, and holds the
propagated clocks and the reference register that the budgets count from,
with no such procedure and no variable. The top's modes include the case analysis
that holds the partitions' ``reg_rdata[31:26]`` at 0.

In OpenSTA a clock gate whose test enable is held at 1 passes no clock edge,
which would leave every register behind a clock gate untimed while
shifting. The SDC of mode ``shift`` therefore holds ``scan_en`` at 1 on the
SE pins of the scan flip-flops instead of on its port, and the top's also on
the partitions' ``scan_en`` pins, as flat timing does. Only the clock gates'
own SE pins are then unconstrained, 71 in each partition and 40 in the top's
own logic. On the databases of run closing_2 the read-back of the top's
mode ``shift`` gives the same figures as flat timing:

==================================  ==============  ============  ============
figure, ``clackamas_lde``           port held       SE pins held  flat timing
==================================  ==============  ============  ============
setup at SS                         +867.2 ps       +831.2 ps     +831.2 ps
hold at SS                          +21.2 ps        +17.3 ps      +17.3 ps
hold at FF                          +19.0 ps        +3.1 ps       +3.1 ps
unconstrained endpoints             4,167           42            42
of which clock gate SE pins                         40            40
==================================  ==============  ============  ============

In run release_1_2 the read-back of the top's mode ``shift`` read +824.7 ps
of setup at SS and +24.8 ps and +8.9 ps of hold at SS and FF, with 42
unconstrained endpoints (40 clock gate SE pins), as flat timing did. Flat
timing read +11.3 ps of hold at FF, because it times the partitions'
netlists in place of their Liberty views.

The inputs were closed with a ``BUFx4_ASAP7_75t_L`` driver, and the views'
``max_transition`` holds the SoC to the slew that the block was closed with.

Scan
----

The block has 21 scan chains with their own ports. Every flip-flop is an
``SDFH`` scan flip-flop, and each chain stays within one clock domain. Clock
gates are ``ICG`` cells with the test enable on ``scan_en``, so every gate is
open while shifting.

==================  ================================  =========  ============  ======
chain (port bit)    flip-flops of                     clock      flip-flops    edge
==================  ================================  =========  ============  ======
``4s`` to ``4s+2``  ``u_strip<s>``, chains 0 to 2     clk        1,147         bottom
``4s+3``            ``u_strip<s>``, chain 3           clk        1,148         bottom
16 to 18            the top                           clk        839           left
19                  the top                           clk        840           left
20                  the top's register port           cfg_clk    84            left
==================  ================================  =========  ============  ======

``s`` is the partition, 0 to 3. Each partition chain runs from its
``scan_in`` pin under the partition through one buffer to the partition and
back through one buffer to its ``scan_out`` pin. Shifting needs ``scan_en``
high and both clocks at 5.0 ns (200 MHz), with no phase relation between
them. ``scan_en`` must be stable before the first shift edge and while the
chains shift. The longest chains are bits 3, 7, 11 and 15, so a pattern
takes 1,148 shift cycles.

``SDFH`` has only the inverted output, so whether a chain inverts depends on
its length and its inverters. The chain order and polarity are read from the
netlists. The scan shift simulation traces every chain of the routed
netlists and shifts a pattern through all 21 at 200 MHz, with zero delay.
It passed in run frame_mark_4. Capture is not simulated, and
shift timing is left to the mode ``shift`` of sign-off and flat timing
(*Verification*, Scan shift simulation).

The partition as a hard macro
-----------------------------

``lde_strip`` is hardened once and placed four times by the top. Its
abstract, GDS, budgets and timing views are handed off beside the top's.

The abstract ``lde_strip.lef`` is 92.016 x 95.04 um, class ``BLOCK``, and
obstructs M1 to M5 over the whole outline, so the level above crosses it on
M6 and M7 only. Signal pins are on M4 on the left edge (y 40.13 to 56.14 um,
inputs) and on M5 on the bottom edge (x 42.19 to 49.56 um, outputs). The
supply pins are the M5 straps, 0.216 um wide, with ``VSS`` centred at
x = 0.492 + 2.88k um and ``VDD`` at x = 1.932 + 2.88k um, 32 of each. The
four copies sit at these origins, on a grid of 0.432 um in x and 2.16 um in y
where sites, rows and the M4 and M5 tracks meet:

==============  ==========  ==========  ===========
instance        x (um)      y (um)      orientation
==============  ==========  ==========  ===========
``u_strip0``    17.280      49.680      R0
``u_strip1``    120.528     49.680      R0
``u_strip2``    223.776     49.680      R0
``u_strip3``    327.024     49.680      R0
==============  ==========  ==========  ===========

Budgets
~~~~~~~

Every partition input is registered at its pin and every output comes from
a register. The budgets count from the mean clock arrival at the partition's
registers, with ``clk`` at 1.0 ns in ``func`` and 5.0 ns in ``shift``, inputs
driven by a ``BUFx4_ASAP7_75t_L`` and 5 fF on each output.

===============================================  ===============  ===============
ports                                            ``func``         ``shift``
===============================================  ===============  ===============
pixel, register bus and ``rst_n`` in             600 ps, min 0    2000 ps, min 0
decisions and ``reg_rdata`` out                  600 ps, min -50  2000 ps, min -50
``scan_in``, ``scan_out``                        700 ps, min 0    3000 ps, min 0
===============================================  ===============  ===============

The minimum of -50 ps makes each decision and read-data output hold its value
for 50 ps after the partition's clock, because the top's capture registers
can be clocked that much later. Flat timing across both levels holds these
budgets to the time spent outside the partition, and its figures are in
*Bus plan*, Figures. ``reg_rdata[31:26]`` is tied low inside the partition
and has no arc in its views.

Landing points
~~~~~~~~~~~~~~

The level above must run M8 straps across the partition with one pitch and
offset from its origin, the same for every copy:

=========  =============================  ==================
net        M8 centre lines (um)           landing points
=========  =============================  ==================
``VDD``    y = 2.16 + 8.64k               352
``VSS``    y = 6.48 + 8.64k               352
=========  =============================  ==================

A via stack from M8 lands wherever an M8 strap crosses an M5 strap of its
net, on a lattice of 2.88 x 8.64 um (32 straps by 11 rows for each net). The
partition's own drop analysis feeds its grid only at these points, so its
0.51 % (run release_1_2) holds only for a level above that lands there. The flow writes the
points to ``build/lde_strip/landing_points.csv``, and sign-off reads the same
points as its sources (``signoff/lde_strip.sources.toml``).

Sign-off record
~~~~~~~~~~~~~~~

In run frame_mark_4 the partition's sign-off passes 29 checks, and
``rebuilt`` stays open on its row until the release run of 1.3 renews the
committed views. Checks that do not apply to it are frozen views, antenna
(the kit has no antenna rules), levels and faults. The partition's figures
are in the first column under Results.

Results
-------

Sign-off of each level in run frame_mark_4, with the limits of its
configuration:

=========================  ==============  ==============  ============
figure                     ``lde_strip``   top             limit
=========================  ==============  ==============  ============
verdict                    OPEN, 29        FAIL, 26
                           checks pass,    checks pass,
                           rebuilt open    electrical
                                           fails; DRC,
                                           rebuilt,
                                           levels, record
                                           open
setup at SS                +35.9 ps        +21.5 ps        0
hold at FF                 +10.2 ps        +10.3 ps        0
worst slew at SS           280 ps          384 ps          320 ps
clock port skew            18.8 ps         37.3 ps         50 ps
clock-pin slew at TT       22.1 ps         28.8 ps         60 ps
cell area                  4,054.3 um2     3,257.2 um2
wire length                130.0 mm        197.1 mm
placed cells               26,805          21,812
SLVT share                 7.3 %           0.9 %           25 %
DRC markers                0               896 (tool:)
=========================  ==============  ==============  ============

The block holds 129,032 placed cells (4 x 26,805 + 21,812).

Flat timing across both levels, with the routed netlists and extracted
parasitics of both, in ps:

=====  ======  ======================
mode   corner  setup WNS / hold WNS
=====  ======  ======================
func   SS      +14.3 / +17.5
func   FF      +217.9 / +10.2
shift  SS      +830.8 / +17.5
shift  FF      +913.6 / +10.2
=====  ======  ======================

Every figure that includes paths to or from an SRAM rests on the SRAMs'
typical views and is an estimate. The bus stages between the top and the
partitions pass through no SRAM, and their slacks are in *Bus plan
measurements*. In run frame_mark_4 the scan shift simulation through all 21
chains, the floorplan rules, the reset simulation, the latency test (2
cycles to every strip, 3 cycles for the map) and the bus plan check pass.

Open items
----------

===================================  ==========================================================
item                                 state
===================================  ==========================================================
DRC on the top                       896 markers of M4.W.3 in run frame_mark_4, all inside the
                                     partitions on the via pads of the regfiles' supply pins.
                                     The top's sign-off run leaves the regfile cells inside
                                     the partition's GDS empty. The partition's own DRC, with
                                     no marker, stands in for them.
slew on the top                      one pin over 320 ps in run frame_mark_4, ``_19973_/B`` at
                                     384 ps at SS, on an unrepeated net of 160 um from the
                                     register read multiplexer (``signoff/pending``).
``scan_en``                          untimed in both modes. The block gives no settling time
                                     before the first shift edge.
SRAM layout and models               the SRAM cells in both GDS files are empty, because the
                                     kit's macros have no layout. Their simulation models
                                     are the project's own and are not among the hand-off
                                     views.
===================================  ==========================================================

The figures that rest on the abstract SRAM views are estimates: power, static
drop, every slack of a path to or from an SRAM, and the SRAM areas within the
outline (``fakeregfile_128x64`` 8.36 x 33.6 um, ``fakeram_256x64``
16.72 x 42.0 um). Verification items that no test shows, such as the
surviving mutant, are listed in *Verification*, Known weaknesses.

Spare cells
-----------

From release 1.3 both levels carry spare cells, so that a late fix of the
logic costs only metal masks. Each cluster holds the same 16 cells and one
tie cell, all LVT, and every input is held low by the cluster's TIELOx1.
Gates and tie nets are dont_touch. The spare flip-flop is a sink of the
ungated ``clk`` tree and sits on no scan chain. The derivation of the mix,
the pitch and the reach is in *Strip partition floorplan and clocking* and
*Top floorplan*, Spare cells.

=========  =====  ======================================================
cell       count  use in a fix
=========  =====  ======================================================
INVx1      2      polarity of a register's QN or of a decode
NAND2x1    2      decodes and enables
NOR2x1     2      decodes and enables
AOI21x1    1      set and hold terms of a flag, read-back merges
OAI21x1    1      set and hold terms of a flag, read-back merges
AOI22x1    1      two-way selects
OAI22x1    1      two-way selects
XNOR2x1    1      comparisons and counter bits
BUFx4f     1      a long net's repeater
HB2xp67    2      hold delay, 22 ps each at FF
SDFHx1     1      a new register bit, stitched into a chain when used
TIELOx1    1      holds every input of the cluster
=========  =====  ======================================================

Instances are named ``spare_NN_<cell>_<i>`` and the tie cell
``spare_NN_tie``, with its net ``spare_NN_tie_lo``. The partition has 20
clusters (320 cells, 0.9 % of its cell area) and the top 21 (336 cells,
1.3 %). The cluster positions below are those that stage ``3_3_spares``
printed for the partition of run spares_3 and the top of run top_spares_2
(um from the level's origin).

===========  ==============================  ====================================
level        clusters                        positions
===========  ==============================  ====================================
partition    00 to 19, a 5 x 4 grid          x 10.8, 27.6, 45.8, 64.4 and 76.5 to
                                             82.5 um, y 11.9, 35.4, 57.8 to 59.1
                                             and 82.6 um
top          00 to 02, left column           x 8.6 um, y 65.3, 96.9 and 128.5 um
top          03 to 14, bottom strip          y 24.8 um (08 at 35.1 um, beside the
                                             PLL keep-out), x 18.1 to 423.4 um
                                             about 36 um apart
top          15 and 16, right margin         x 427.7 um, y 73.2 and 120.4 um
top          17 and 18, register block       x 6.9 um, y 28.1 and 28.6 um
top          19 and 20, output stage         x 423.4 um, y 22.4 and 23.0 um
===========  ==============================  ====================================

Metal-only ECO
--------------

A later fix that the spares can carry can be made on the routed top in the
metal layers alone. The procedure stands in ``eco/`` and ``flow/eco.mk`` as
it ran at commit 911f76b, where it added ``MAP_STALLED`` to the routed top
before the register became part of the RTL:

1. The RTL, model and test change goes into a patch under ``eco/``. ``make
   eco-src`` applies every patch to a copy under ``build/eco/src`` and stops
   on one that no longer applies, and ``make eco-synth`` resynthesizes the
   copy with the base top's settings. That netlist is the one that
   sign-off's ``equiv`` compares the ECO top with.
2. A stage script in ``eco/`` reads ``build/clackamas_lde/6_final.odb``. It
   finds registers by their RTL names and nets by the functions that they
   carry, never by the netlist's generated names, takes spares from the
   nearest clusters, clears dont_touch on exactly the cells and nets that it
   changes, rewires them and sets dont_touch again. A used spare flip-flop
   is stitched into the chain just ahead of the nearest chained register on
   its own clock leaf.
3. The changed nets are routed in a scratch session from the patched DEF,
   in which every other net is held as special wiring, and their wiring is
   spliced back. Extraction runs in a session of its own. Hold at FF is then
   repaired with the clusters' HB2xp67 cells only.
4. The ECO has its own sign-off configuration with the base's limits, a
   ``[frozen]`` table that keeps ports, pins, pin order, outline, placement,
   base layers and clock tree, and a goal of no cell added
   (``signoff/clackamas_lde_metal.toml``).

The procedure is not complete, and neither ``make signoff`` nor ``make ci``
runs it. The scratch route's router does not check corner spacing and
end-of-line rules against the held wires, so markers remain between changed
nets and their neighbours (10 router and 7 DRC markers in run
frame_mark_1). The stage taps an existing net from the nearest free spare
with no limit on the distance and no repeater on the tap, so a tap can run
far on a slow layer (-128.5 ps of setup at SS in that run, on taps of the
address decode 150 to 270 um long).

Hand-off views
--------------

``make handoff`` builds the views of both levels, copies them to
``build/handoff`` and reads each one back: the LEF and Liberty files into
OpenROAD, each level's netlist, SPEF and SDC with its views into OpenSTA at
every corner and mode, and the GDS into KLayout. It fails on a missing or
empty view, on any error in those tools, on a pin of a Liberty view without
its limit, and where a level and mode has other unconstrained endpoints
than flat timing finds in it. It writes its summary to
``build/handoff/readback.txt``. It does not run sign-off and reads flat
timing's reports, so the views belong to a signed run only when it follows
``make -k signoff`` on the same build. ``make handoff-cases`` feeds it 19 bad
views, each of which must fail (all failed in run frame_mark_4). In run
frame_mark_4 the read-back passed on all 18 views.

The abstracts, Liberty views and SDC files of both levels are also
committed under ``views/``. Sign-off compares the views that a run rebuilds
with them (its rebuilt check), so a change in what the block hands off fails
until a release renews them. A release run renews them with
``make renew-views`` together with the sign-off record, and commits both.

==================================  ==============================================================
file                                content
==================================  ==============================================================
``clackamas_lde.gds``               routed top with the partition's GDS merged in
``clackamas_lde.lef``               abstract, M1 to M9 obstructed (keep-out open below M8)
``clackamas_lde_<corner>.lib``      timing views, ``ss``, ``ff`` and ``tt``
``clackamas_lde.v``                 routed netlist, with ``lde_strip`` as a cell
``clackamas_lde.spef``              extracted parasitics of the top's nets
``clackamas_lde_<mode>.sdc``        the top's constraints, ``func`` and ``shift``, written by the timer
``lde_strip.gds``                   routed partition
``lde_strip.lef``                   abstract, M1 to M5 obstructed, supply pins on M5
``lde_strip_<corner>.lib``          timing views, ``ss``, ``ff`` and ``tt``
``lde_strip.v``                     routed netlist
``lde_strip.spef``                  extracted parasitics of the partition
``lde_strip_<mode>.sdc``            the partition's constraints, ``func`` and ``shift``, written by the timer
==================================  ==============================================================

The netlists include tap and fill cells. A gate-level simulation of the
block needs both netlists and the two SRAM models, which are not among the
views.
