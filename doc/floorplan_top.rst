Top floorplan
=============

The top level ``clackamas_lde`` is a 3:1 rectangle. The four copies of the
hardened partition ``lde_strip`` stand side by side along the top edge,
``u_strip0`` at the left, all in orientation R0. A column at the left edge
holds the pixel input registers, the reset synchronizers and the register
port. A strip along the bottom edge holds the top's SRAMs, the map processing
and the output stage. The display PLL keep-out sits at the middle of the
bottom edge, under the channel between ``u_strip1`` and ``u_strip2``, and
splits the bottom strip in two. The SRAMs and the processing take the right
part, with the two output buffers nearest the right edge, where the drive map
leaves the block.

The floorplan is built by ``flow/scripts/top_floorplan.tcl`` from the settings
in ``flow/clackamas_lde/config.mk``. It finds the partitions by instance name,
the SRAMs by master and the pins by port name, so that it follows the netlist
and the partition abstract without edits.

Sizes
-----

The partition outline comes from the partition's first synthesis at 52 %
utilization: 25,746 cells with 3,446 um\ :sup:`2` of cells and
1,124 um\ :sup:`2` of macros give 92.016 x 95.040 um (52.2 %). Every other
size follows from it.

=============================  ==============  ==================================================
size                           value (um)      how it is set
=============================  ==============  ==================================================
partition                      92.016 x 95.04  partition abstract
left column                    17.28           about 15 um, widened to reach the bottom strip
channel between partitions     11.232          at most 12 um
right margin                   17.28           equal to the column
die width                      436.32          2 x 17.28 + 4 x 92.016 + 3 x 11.232
die height                     144.72          die width / 3, rounded down to 2.16 um
bottom strip                   49.68           die height less the partition height
PLL keep-out                   40 x 30         centred on the bottom edge
keep-out with halo             50 x 35         193.16 to 243.16 in x, 0 to 35 in y
=============================  ==============  ==================================================

Origins lie on a grid of 0.432 um in x and 2.16 um in y, where sites, rows
and the M4 and M5 tracks meet, so that every partition and SRAM pin lies on a
routing track of the top and every partition copy sees the same rows and
tracks. The right margin equals the left column so that the middle channel is
centred on the die, exactly above the PLL keep-out.

With a 15.12 um column and the widest channel on the grid (11.664 um) the die
would be 433.3 um wide and 142.56 um high, which leaves a bottom strip of
47.5 um. The column is therefore 17.28 um and the channels 11.232 um, which
gives 436.32 x 144.72 um (a ratio of 3.015) and a 49.68 um strip. The same
settings also hold for a partition down to 91.584 um wide. The strip holds a
42 um SRAM, the rows above it and the routing of the decision buses of
``u_strip0`` and ``u_strip1`` over the keep-out (14.68 um between the halo
and the partitions). The core is one
row (0.27 um) short of the die at the top and the bottom, so the outer rails
and their vias lie inside the die. Partitions and SRAMs sit flush with the die
edge.

If the partition outline changes, the floorplan stage recomputes the die and
stops when the bottom strip falls under 49 um. The column and channel
settings are then chosen again by the same rule.

Partitions
----------

==============  ==========  ==========  ===========
instance        x (um)      y (um)      orientation
==============  ==========  ==========  ===========
``u_strip0``    17.280      49.680      R0
``u_strip1``    120.528     49.680      R0
``u_strip2``    223.776     49.680      R0
``u_strip3``    327.024     49.680      R0
==============  ==========  ==========  ===========

Partition inputs are on the partition's left edge and its outputs on its
bottom edge. The pixel bus and the register bus run over the partitions on M6
and M7, with repeaters and pipeline stations only in the left column, the
channels and the bottom strip. No feedthrough is needed. The top routes M1 to
M7 in its own area, and the partition abstract blocks M1 to M5 over each copy.

Left column and channels
------------------------

Three groups of cells are gathered into their areas after global placement,
because timing-driven placement otherwise pulls the pixel input registers of
the far strips 300 um along the bus towards their stations, which leaves the
long wire on the input budget, and draws the read-data return stations
towards the read multiplexer in the left column.

=================  ===================================================================
area               cells
=================  ===================================================================
left column        pixel input registers, register port, reset synchronizers, register
                   control, and the pixel and register stations of ``u_strip0``
channel ``s``      pixel and register stations of ``u_strip<s>`` (s = 1 to 3), in the
                   channel on the partition's left, from 2.16 um above the partitions'
                   lower edge to the top of the core
bottom strip       read-data return stations ``u_reg_return<s>``, right of the column
                   and up to 2.16 um below the partitions
=================  ===================================================================

Each member moves to the nearest point of its area and is legalized there.
Where the rows next to an area's edge are full, legalization can lift a cell
by a row or slide it along a row, across the edge. Every edge that an area
shares with the rows of another area is therefore kept 2.16 um (8 rows,
``TOP_GATHER_MARGIN_UM``) inside it: the lower end of each channel, the upper
edge and the left end of the bottom strip, and the right side of the column below the
partitions. After its last legalization the placement stage moves any member
whose centre lies outside its area's region back into the area and
legalizes again, and stops on a member still outside. The regions are those
of the bus plan check (a cell left of ``u_strip0`` is in the column, one
below the partitions in the bottom strip).

Other cells may use the same area. Placement regions are not used, because
global placement diverges on a region as narrow as a channel, and detailed
placement then refuses any other cell inside one, repair buffers included.
Every register crossing between ``clk`` and ``cfg_clk`` thus lies in the left
column.

Bottom strip
------------

The four ``fakeram_256x64`` stand upright on the bottom edge, because their
pins lie on one long edge in M4. Each pair faces one channel: the raw map and
the filter state face the processing channel, and the two output buffers face
the output channel, where the read data of both meet.

==============================  =============  =======  ===========  =========
SRAM                            use            x (um)   orientation  pin edge
==============================  =============  =======  ===========  =========
``u_collect.u_raw_map``         raw map        318.816  MY           right
``u_process.u_filter_state``    filter state   355.536  R0           left
``u_output.u_buffer0``          output buffer  372.384  MY           right
``u_output.u_buffer1``          output buffer  404.352  R0           left
==============================  =============  =======  ===========  =========

The processing channel between the raw map and the filter state is 20 um
wide. The filter state and the first output buffer stand 0.13 um apart, with
no pins between them. The output channel is 15 um wide, and the second output
buffer ends 15.25 um from the right edge, where the output registers sit next
to the ``map_*`` pins. The 76 um between the keep-out halo and the raw map
takes the decision collection with the decision stations of all four strips,
so the narrow decision buses of ``u_strip0`` and ``u_strip1`` pass above the
keep-out halo. The bottom strip left of the keep-out takes the read-data
return registers of ``u_strip0`` and ``u_strip1``, under their partitions.

PLL keep-out
------------

The keep-out is 40 x 30 um at the middle of the bottom edge, with a 5 um halo
on its three inner sides. ``flow/scripts/top_keepout.tcl`` puts a placement
blockage and routing blockages on M1 to M7 over the keep-out and halo, and
cuts the rows there, so that neither taps nor legalized cells can land in it.
The power grid avoids it below M8. The M8 and M9 mesh crosses it.

Pins
----

Pins on the left and right edges are on M4, those on the bottom edge on M5,
each group spread evenly over its range of the edge in port order.

===========================================================  ======  ====================
ports                                                        edge    range (um)
===========================================================  ======  ====================
``pix_valid``, ``pix_data``                                  left    y 51.68 to 142.72
``clk``, ``rst_n``, ``scan_en``, scan chains 16 to 20        left    y 26.0 to 47.68
``cfg_clk``, ``cfg_rst_n``, ``cfg_*``                        left    y 2.0 to 24.0
``map_ready``, ``map_valid``, ``map_last``, ``map_data``     right   y 4.0 to 45.68
scan chains ``4s`` to ``4s+3`` of ``u_strip<s>``             bottom  x centred under the
                                                                     partition's scan
                                                                     outputs
===========================================================  ======  ====================

The pixel pins face the partitions, whose inputs are at the same height. The
scan ports of the partition chains are the exception to the left edge. In
mode ``func`` a scan output has 40 % of the core period as its budget, and the
far partitions' scan outputs missed it by up to 71 ps over the 300 um to the
left edge. Under their own partition the path is about 50 um. The floorplan
stage stops if one of these pins would fall in the keep-out. The top's own
chains stay on the left edge with the clocks, since they are stitched by
location over the whole die and no edge is nearer.

Spare cells
-----------

The top carries 21 clusters of spare cells, of the same mix as the
partition's (*Strip partition floorplan and clocking*, Spare cells), so that
a late fix of the register block, the map processing or the output stage
can be made in the metal layers alone. They are placed after the chains are
stitched (``flow/scripts/top_spares.tcl``, stage ``3_3_spares``), each at
the free place nearest to its point, clear of the partitions, the SRAMs'
halo, the PLL keep-out with its halo and the channels.

==================  ========  ===============================================
area                clusters  points
==================  ========  ===============================================
left column         3         on its centre line above the bottom strip,
                              31.7 um apart
bottom strip        12        on its centre line, 36.4 um apart
right margin        2         on its centre line above the bottom strip
register block      2         at the centre of the 138 registers of
                              ``u_reg_control``
output stage        2         at the centre of the 244 registers of
                              ``u_output``
==================  ========  ===============================================

The top's cells covered 2,977 um2 in run validation_1, so the budget of
about 1 % is 30 um2, or 16 clusters. The cells lie in a band along the left,
bottom and right edges, about 580 um long. Seventeen clusters spread along
it at about 36 um, and the four beside the register block and the output
stage, where changes come, give 21 (38.0 um2, 1.3 %).

Every register outside the channels lies within 50 um of a cluster, which
costs a fix through one x1 gate at most 90 ps at SS, and 40 ps through the
cluster's BUFx4f (the wire figures are the partition's). The worst register
in trial top_spares_1 was ``u_reg_return3.read_data[23]`` at 44.8 um. No
spare may stand in a channel, so the pixel and register stations there have
a reach of 110 um, the channel's length, and a fix there drives the channel
through the BUFx4f (trial top_spares_1: 106.2 um at
``u_pix_station1.strip_data[2]``).

A metal-only change can add no hold cell. The base top is therefore closed
at a hold target of 10 ps at FF, the ECO goal of 5 ps over the 5.0 ps that
release 1.2's reroute took from endpoints that it did not touch (run
release_1_3). A changed endpoint is repaired with the clusters' HB2xp67
buffers, 22 ps each at FF. The read-back endpoint that shares the register
decode lost 20.5 ps in that reroute, which one such buffer covers, and the
six in the three clusters beside the register block cover three such
endpoints twice over.

Clocking
--------

``clk`` enters at the left edge just under the partitions. It reaches the
clock pins of the four partitions, which lie on their left edges 49.2 um above
the partition origin, the 3,400 or so flip-flops of the top and the four
SRAMs. ``cfg_clk`` reaches only the register port in the left column (84
flip-flops). Each reset enters beside its clock and is synchronized there.

The clock tree is built after placement, at the slow corner
(``flow/scripts/top_cts.tcl``, with its procedures in
``flow/scripts/top_clock.tcl``).

1. The clock runs on a trunk of its own, 0.3 um under the partitions in the
   bottom strip (46 um above the die edge): from the port's buffer to the
   middle of the die, and from there left and right, with a BUFx12f every
   50 um. The top's own logic lies in the left column, the three channels
   and the bottom strip, which all meet along that line. Each of these
   regions (the bottom strip in six bins) gets a tap buffer at the centre of
   its sinks, fed from the nearest repeater of the two branches, and its
   registers and clock gates are moved onto the tap. The tree builder then
   builds only the trees below each tap and behind each clock gate, so that
   no clock wire has to cross a partition. The clock pins of the SRAMs and of
   the partitions are taken off the clock net first.
2. Each SRAM gets a buffer of its own beside its clock pin, fed from the net
   that feeds the leaf buffer of the nearest ungated register, so that it is
   clocked with the registers around it.
3. The leaf nets are made short, because the global router takes a net that
   reaches registers on the signal layers, whatever the clock layers are. A
   register that the builder hangs on a trunk net gets a leaf buffer of its
   own. A leaf net whose registers lie more than 20 um apart, as the stations
   of two channels across a partition do, is split, and every part gets a copy
   of its leaf buffer. A leaf buffer more than 10 um from its registers'
   centre moves to the register nearest that centre, since the builder puts
   some on an SRAM, from where legalization took them 55 um away. A clock
   gate more than 10 um from the driver of its clock net gets a buffer beside
   it, because a gate is a sink to the global router too.
4. The regions lie at different distances from the middle of the trunk,
   and the builder balances the clock gates coarsely. The mean arrivals of
   the register groups (one group for each clock gate, leaf buffer and SRAM
   buffer) spread over 215 ps. Each early group is delayed by buffers in
   front of its gate or leaf buffer towards the latest group, in two rounds
   with the delays measured in between.
5. Each partition's clock pin gets a buffer of its own in the channel beside
   it, fed by a tap buffer from an ungated tree net. The tap buffer stands at
   the corner of the route, on the tree net's line below the partition's
   buffer, and neither leg may be longer than 60 um, which also keeps a leg
   from crossing a partition. The net is chosen so that its arrival, with
   both buffers and both legs, comes nearest the mean arrival at the top's
   registers less the partition's mean insertion delay. A leg's delay is
   taken as 0.002 ps per square um at SS, from the four tap wires of trial
   top_spares_1 (0.0015 to 0.0023). Once the taps are in, delay buffers in
   front of the partition's buffer make up what its clock pin is measured
   early. The insertion delay is read from the partition's slow timing view,
   midway between its shortest and longest clock path. The partition's
   flip-flops are then clocked with the top's registers, which the port
   budgets of both levels assume, and flat timing across both levels checks
   it.
6. Clock wires longer than 60 um get repeaters.
7. Every clock pin is held within 60 ps of slew at SS as well as at TT.
   A clock net of three loads or more whose slowest pin passes 55 ps at SS
   is split once, and half of its loads move to a copy of its driver. A
   clock gate over 55 ps becomes an ICGx4. The global-route stage splits
   once more the nets that pass 55 ps on the global routes.

A single wire of 110 um from a tap beside the tree net's driver read
87.4 ps of slew at SS at the partition's buffer in trial top_spares_1.

The builder's own tree, from the port over the whole die, crossed the
partitions with wires of about 100 um. The global router took many of them
around the partitions through the bottom strip, and register groups that
the builder had balanced within 25 ps spread over 250 ps at global routing
(setup -124 ps at SS after the routing repair). Restricting the tree's
trunk nets to M6 and M7, which cross the partitions, still left a spread of
200 ps, and centring the groups again on the global routes' parasitics did
not converge, because every new global routing moved the long clock wires by
up to 250 ps of slew.

The latency is long because the trunk spans the die and every group is
delayed to the latest, and the derate on it costs the I/O and scan paths most
of the hold buffers: an input with a minimum delay of 0 sees the difference
of the late and the early derate on about 540 ps of clock. The repair frees
the scan enable, so the shift paths get their hold buffers too.

The SRAM clock groups are balanced 64 ps ahead of the latest register group,
because the SRAM model holds its inputs for 50 ps after the edge, and leaf
groups that hold only input registers are balanced up to 48 ps ahead, which
takes hold buffers off the pixel inputs. Sign-off holds every port register
within 50 ps of the port registers' mean, and an advanced register stands
its advance times the share of the other port registers before that mean.
The advance is therefore cut until both the advanced and the other port
registers stay within 20 ps of the mean on the placement estimate
(``TOP_PORT_SKEW_BUDGET_PS``), which leaves the rest of the limit to
routing, repair and the derates. With the full 48 ps, 53 of 306 port
registers stood up to 57.7 ps before the mean at sign-off in run
frame_mark_3. The latest group that is not balanced ahead sets the target.
With the SRAMs 64 ps ahead, no SRAM input is left under the 15 ps hold margin after the
tree, against 276 without it, and sign-off read 44.3 ps of port skew and
29.9 ps of clock-pin slew at TT in run closing_2.

==================================  ================  ================
figure (SS)                         placed database   routed, sign-off
==================================  ================  ================
register group means                461 to 545 ps     459 to 558 ps
top registers' mean arrival         500.9 ps          498.5 ps
port skew (at most 50 ps)           not measured      44.3 ps
clock-pin slew at TT (at most 60)   not measured      29.9 ps
partition clock pins                284 to 326 ps     285 to 316 ps
==================================  ================  ================

The placed figures come from the clock tree and repair stages of run
closing_2, the routed ones from its final stage and its sign-off run. The
register group means are the flow's late arrivals with derates. The mean
arrival and the partition pins are midway between early and late, and the
skew and slew are sign-off's.

Power grid
----------

=======  ==========  ===========  =============  ==========================================
layer    direction   width (um)   pitch (um)     where
=======  ==========  ===========  =============  ==========================================
M1, M2   horizontal  0.018        0.54 (rails)   rows of the top
M5       vertical    0.216        5.376          top area and over the SRAMs, not over partitions
M8       horizontal  2.0          8.64           whole die
M9       vertical    1.6          10.8           whole die, supply pins of the top
=======  ==========  ===========  =============  ==========================================

Each partition's supply pins are its M5 straps. Via stacks from M8 down to
M5 land wherever an M8 strap crosses a partition strap of the same net. The
M8 straps keep one pitch (8.64 um) and one offset from the partition origin
(VDD centred 2.16 um above it, VSS 4.32 um higher), the same for all four
copies, so every copy has the same 704 landing points, 352 for each net.
The partition's own IR analysis feeds its straps only at those points.

The pitch follows from the partition's share of the drop. A 20 um M5 segment
over a 5 mW regfile drops about 10 mV between two feed points (*Design
review*, R6). The drop of a uniformly loaded segment grows with the square of
its length, so at 8.64 um it is about (8.64 / 20)\ :sup:`2` x 10 = 1.9 mV, or 0.27 % of 0.7 V, which leaves
most of the partition's 1 % for the rails and the cells. The top's 2 % is
judged by sign-off with the block's supply sources.

The M8 width and the M9 pitch follow from the top's share of the drop
(2 %). In run top_route_3, with M8 straps 1.6 um wide and M9 straps every
21.6 um, sign-off read 1.95 % (13.6 mV) on VDD, at each partition. Its
current map shows where that drop lies. The command draws a partition's
current (51.5 mW, 73.5 mA, an estimate that rests on the abstract regfile
views) at the middle of the partition's height, so the current of a copy
leaves the partition's M5 straps through the stacks under the two M8 straps
next to the middle (up to 1.8 mA a stack, against 0.21 mA on average over
the copy's 352 stacks) and runs along those two straps to the nearest M9
straps (up to 4.8 mA in one M8 segment). The M9 straps are the supply pins
and carry almost none of it, and an M8 to M9 crossing carries at most
0.7 mA. With the command's sheet resistance of 0.401 ohm on M8, a 1.6 um
strap has 0.25 ohm/um, and a stack has about 3.5 ohm (one V5 row of 11.8
ohm cuts and V6 and V7 rows of 8.2 ohm cuts, four rows each). The drop
therefore splits into about 6 mV in the stacks next to the middle and about
7 mV along M8, on runs of up to 10.8 um to an M9 strap.

Both parts of the path along M8 are reduced. M9 straps every 10.8 um halve
the longest M8 run, and M8 straps 2.0 um wide, the widest that the kit's
rules allow, have a fifth less resistance per um. Together they take the M8
part from about 7 mV to about 2.8 mV (7 x 0.5 x 0.8), for an estimate near
9 mV or 1.3 %. Sign-off read 1.65 % (11.5 mV) in runs closing_1 and closing_2, with at most
2.9 mA in an M8 segment. Most of what is left lies in the stacks and in the
partition's own M5 pins between the middle row and the nearest landing, a
stretch that the partition's analysis also counts. The M8 pitch and offset stay as they are, so the landing
points on the partitions do not move. The stacks keep four rows of cuts,
for the M6 width rule given below. M8 and M9 carry only supply, so the wider
straps cost no signal track.

The top's M5 straps come every 5.376 um, so every channel and the column hold
both nets. Like the partition's straps they are 0.216 um wide and centred on
M5 tracks, with VDD half a pitch from VSS, so the pitch is a whole number of
track pairs (0.096 um). They cross the SRAMs and join their M4 supply pins.
The first strap is placed on the track that keeps every strap furthest from
the ends of the SRAMs' supply pins (0.62 um), because a strap over a pin end
gets a narrow via there.

Vias between M5 and M8 use a cut pitch of 0.078 um and those between M8 and
M9 0.114 um, since the default arrays break the spacing rules of V6 and V8.
Each M5 to M8 stack has at most four rows of cuts, which keeps its M6 and M7
pads 0.288 um tall, within the 0.64 um that the rules allow M6 across its
direction, and every V7 cut inside its M7 pad. The platform gives M8 and M9
no resistance, so the flow sets them to the extraction rules' values before
any drop analysis.

With 0.12 um straps, as in run top_route_2, the grid used a via whose name
the partition's GDS also uses for other shapes. The merged GDS gives both
the union of the two, which bent the top's M5 straps (22,602 markers), and
the 1.6 um tall stack pads broke the M6 width rule (702 markers).

Boundary budgets
----------------

The port budgets and the core clock leave these margins inside the block
(setup uncertainty 30 ps, SS corner).

==================  ==========  ======================================================
port                budget      left for the path inside (ps)
==================  ==========  ======================================================
``pix_*`` in        450 ps      520, pin to the input register in the left column
``map_ready`` in    500 ps      470, pin to the output stage at the right edge
``map_*`` out       500 ps      470, output register to the right-edge pins
``cfg_*`` in, out   2.2 ns      2,770 on the 5 ns ``cfg_clk``, inside the left column
scan ports          40 %        570 on ``clk``, 2,970 on ``cfg_clk``
==================  ==========  ======================================================

The pixel station of ``u_strip3`` is about 315 um from the input registers,
over three partitions on M6 and M7 with repeaters in the channels, and has a
whole cycle for it.

Flow
----

``make top-synth top-floorplan top-place top-final top-gds`` runs these
stages, each writing a database under ``build/clackamas_lde``, and
``make top-views`` writes the abstract and one timing view a corner.

=====================  ==========================  ==============================================
database               script                      stage
=====================  ==========================  ==============================================
``1_synth.v``          stock synthesis             netlist with ``lde_strip`` as a black box
``2_1_floorplan``      ``top_floorplan.tcl``       die, tracks, partitions, SRAMs, pins
``2_2_keepout``        ``top_keepout.tcl``         keep-out blockages, rows cut, taps
``2_3_pdn``            ``top_pdn.tcl``             power grid
``2_4_scan_swap``      ``top_scan_swap.tcl``       every flip-flop to its scan twin
``3_1_global_place``   ``top_global_place.tcl``    port buffers, global placement, gathering
``3_2_scan_stitch``    ``top_scan_stitch.tcl``     four ``clk`` chains and one ``cfg_clk`` chain
``3_3_spares``         ``top_spares.tcl``          spare cell clusters
``3_4_place``          ``top_place.tcl``           repair, detailed placement, results
``4_1_cts``            ``top_cts.tcl``             clock tree, group balancing, SRAM and
                                                   partition clock pins, chains ordered by
                                                   leaf group
``4_cts``              ``top_repair.tcl``          setup and hold repair at SS and FF
``5_1_grt``            ``top_groute.tcl``          global routing and repair
``5_2_route``          ``top_route.tcl``           detailed routing
``5_3_eco``            ``top_eco.tcl``             slew, setup and hold repair with extracted
                                                   parasitics, hold margin by class,
                                                   every signal net routed again
``6_final``            ``top_final.tcl``           fill, DEF, netlist, SDC, SPEF
=====================  ==========================  ==============================================

``make top-check`` holds the placed database to the floorplan rules with
``flow/scripts/check_floorplan.tcl``, which serves both levels and prints one
line a rule. ``make top-check-strip`` runs it on the partition's placed
database with the partition's settings. ``make top-check-cases`` runs it on
the bad cases in ``tests/cases/check_floorplan``, each of which must fail its
own rule.

==============  ==========================================================================
rule            fails when
==============  ==========================================================================
utilization     cells and macros over the core are outside 52 to 72 % (partition), or the
                top's cells over its free area are outside 5 to 60 %
keepout         a cell, a pin or a signal wire below M8 lies in the keep-out or its halo,
                or a blockage is missing
pin_sides       a partition input is off the left edge or an output off the bottom edge,
                or a top port is off the edge given above
macros          a partition is not R0 on the top edge in index order, an SRAM is not on
                the bottom edge right of the keep-out in the planned order and
                orientation, or a partition macro is off its planned edge or faces it
channels        a channel between partitions is wider than 12 um
routing_layers  ``MAX_ROUTING_LAYER`` allows more than M5 (partition) or M7 (top), or
                ``TOP_OVER_PARTITION_LAYERS`` lets the top cross partitions below M6
scan_chains     the count of chains from ``scan_in[k]`` to ``scan_out[k]`` is not 4
                (partition), or not 5 through the top's flip-flops and 16 through the
                partitions (top)
slvt            more than 25 % of the level's standard cells (taps, fill and macros
                aside) are SLVT
spares          a cluster's cells differ from the plan's mix, a spare input is off its
                cluster's tie net, a spare gate or tie net is not dont_touch, a spare
                lies in the keep-out or a channel, or a register lies beyond the
                plan's reach of a cluster (50 um, 110 um in a channel; 25 um in the
                partition)
==============  ==========================================================================

A setting that is missing or that cannot be read fails its rule, as does a
database that cannot be read.
