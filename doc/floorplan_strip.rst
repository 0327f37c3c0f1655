Strip partition floorplan and clocking
======================================

The strip partition ``lde_strip`` is hardened once and placed four times by the
top level, all in orientation R0. It is a 92.016 x 95.04 um block with one
clock, four ``fakeregfile_128x64`` histogram macros in its corners, signal
pins on its left and bottom edges, and supply pins on its M5 straps. It routes
on M1 to M5. Figures that rest on the abstract macro views (timing, power,
area) are estimates.

Size
----

The outline comes from synthesis of the partition RTL at the slow corner, with
its own ``BINS_PER_CYCLE`` default and with the value 2 set only in a counting
run (``make strip-count``).

==================  =======  ===========  =============  ===========  ============
``BINS_PER_CYCLE``  cells    flip-flops   clock gates    cell area    with macros
==================  =======  ===========  =============  ===========  ============
4 (chosen)          25,746   4,581        71             3,422.9 um2  4,546.5 um2
2                   21,569   4,194        71             2,874.6 um2  3,998.2 um2
==================  =======  ===========  =============  ===========  ============

The specification chooses 4, which gives 16 cycles a zone. At 52 % utilization
the 4,546.5 um2 need 8,743 um2. Die edges sit on a grid of 0.432 um in x (8
sites, 9 M5 tracks) and 2.16 um in y (8 rows, 45 M4 tracks), so that every
copy at the top lands its macro pins and rails on the same tracks. The nearest
near-square outline is 92.016 x 95.04 um (8,745 um2, 52.0 %). The rows start
one row (0.27 um) inside the top and bottom edges, so that the outer rails and
their vias lie inside the die, which leaves a core of 92.016 x 94.5 um in 350
rows.

Scan replaces every DFFHQNx1 (0.292 um2) by an SDFHx1 (0.365 um2), which adds
334 um2. Placement with repair ends at 4,936 um2 with the macros, 56.8 % of the
core.

Macros
------

The two lanes count into their own pair of macros, and the path from each
macro's read data through the count adder back to its write data is among the
closest of the partition. Each lane's pair therefore sits on its own side edge, with
the pin edge (M4, on the macro's left side) towards the middle. A column of
macros in the middle would block every horizontal route, since only M5, which
is vertical, crosses a macro.

=========================================  ====================  ===========
macro (``u_count.g_buffer[b].u_sram``)     origin (um)           orientation
=========================================  ====================  ===========
``g_lane[0]``, buffer 0                    0, 2.16               MY
``g_lane[0]``, buffer 1                    0, 60.48              MY
``g_lane[1]``, buffer 0                    83.376, 2.16          R0
``g_lane[1]``, buffer 1                    83.376, 60.48         R0
=========================================  ====================  ===========

Origins are on the 0.432 x 2.16 um grid. Rows stop 2.16 um short of every
macro, and tap cells are placed every 25 um along each row.

Pins
----

Pins are placed by port name in a fixed order, three tracks (0.144 um) apart,
so that the top level sees the same pins on every copy.

=============  =====  =====================  ==========================================================
edge           layer  span (um)              ports, in order from the lower left
=============  =====  =====================  ==========================================================
left           M4     y 40.13 to 56.14       ``pix_data[0]`` to ``[61]``, ``pix_valid``, ``clk``,
                                             ``rst_n``, ``reg_valid``, ``reg_write``, ``reg_addr``,
                                             ``reg_wdata``, ``scan_en``, ``scan_in``
bottom         M5     x 42.19 to 49.56       ``dec_valid``, ``dec_first``, ``dec_row``, ``dec_col``,
                                             ``dec_level``, ``reg_rdata``, ``scan_out``
=============  =====  =====================  ==========================================================

The 112 inputs fill the left edge between the lane 0 macros, which leave
20.4 um free once their row margins are taken. Pins are 0.192 um deep and
0.024 um wide. The M5 straps end at the core edge, 0.069 um clear of the
bottom pins.

Port budgets
------------

Every input is registered at its pin and every output comes from a register,
so the partition needs little of the period at its ports. The remainder goes
to the top level, whose pipeline station drives each input from the channel
beside the partition and whose registers take each output in the bottom strip.

==============================================  =========  =========
budget                                          ``func``   ``shift``
==============================================  =========  =========
input delay, pixel, register bus and reset      600 ps     2000 ps
output delay, decisions and read data           600 ps     2000 ps
scan input and output delay                     700 ps     3000 ps
minimum input delay, every input                0          0
minimum output delay, decisions and read data   -50 ps     -50 ps
minimum output delay, scan outputs              0          0
==============================================  =========  =========

Delays count from the mean clock arrival at the partition's registers. In
``func`` the partition keeps 400 ps less 30 ps of uncertainty at each bus
port. At placement, the worst input path used 78 ps of it (port buffer, wire
and setup) and the worst output path 192 ps (a read-data register, the
inverter that its QN output needs, and the port buffer). The top level gets
570 ps after uncertainty for its station's clock to output and the wire to the
pin. In ``shift`` every bus port takes 40 % of the period.

The scan ports take 70 % of the period in ``func`` and 60 % in ``shift``.
Each partition chain starts at a scan port of the top, whose own budget is
40 % in both modes, and the wire to the partition comes on top of it. Flat
timing of run top_route_2 found up to 620 ps outside the partition in
``func``, and that of run top_route_3 up to 2,202 ps in ``shift``. Inside
the partition a scan port reaches one flip-flop.

The decision and read-data outputs must hold their value for 50 ps after the
partition's mean clock arrival in both modes, because their capture registers
at the top were clocked up to 40 ps after that mean in run top_route_2.
Inputs are driven by a BUFx4_ASAP7_75t_L and outputs see 5 fF.

Clocking
--------

``clk`` enters at the middle of the left edge (y = 49.2 um) and reaches 4,581
flip-flops, the read and write clocks of the four macros and 71 clock gates
(ICGx2_ASAP7_75t_L behind the clock-gate wrapper, test enable on ``scan_en``).
The pin sits at mid-height between the lane 0 macros. The period is 1000 ps in
``func`` and 5000 ps in ``shift``, with 30 ps setup and 8 ps hold uncertainty
and 5 % derates on cells and nets, and 10 % on the macro, which has only a
typical view. ``scan_en`` is held low in ``func`` and
high in ``shift`` by case analysis. Clocks are ideal up to placement.

Power grid
----------

The standard cells take VDD and VSS from M1 and M2 rails on every row
boundary. M5 straps 0.216 um wide cross the whole core, VSS and VDD in turn
every 1.44 um (a pair every 2.88 um), and carry the partition's supply pins.
Each strap is centred on an M5 track. The first track is chosen so that no
strap straddles the end of a macro's M4 supply pins, where its vias would be
lost, which puts the first VSS strap at x = 0.492 um and the first VDD strap
at 1.932 um. The macros' M4 supply pins join the straps above them through
M4 to M5 vias.

The top level's M8 straps run horizontally over all four copies with one pitch
and offset from the partition origin. The proposal for them is:

=================  ===============================
M8 net             centre lines from the origin
=================  ===============================
VDD                y = 2.16 + 8.64 k um
VSS                y = 6.48 + 8.64 k um
=================  ===============================

The M8 pitch of 8.64 um is three M5 pair pitches and 108 M8 tracks, and each
M8 strap crosses every M5 strap of its net. The via stacks land at those
crossings, 352 for each net, on a lattice of 2.88 x 8.64 um. The flow writes
them to ``build/lde_strip/landing_points.csv`` and in the form of the
sign-off configuration's ``[power] sources`` to ``landing_points.toml``, and the
partition's own drop analysis feeds the grid only there, so the drop along M5
between landings is counted inside the partition.

The strap pitch and width were set by the static drop against the
partition's 1 % share of it. The drop was estimated at the typical corner with
default switching activity and 5 mW in place of each macro's own figure (73 mW
in all), on one placement of the partition with each grid rebuilt in turn.

=====================  =================  =================  ================
M5 pair pitch, width   M8 pitch           drop VDD / VSS     M5 under straps
=====================  =================  =================  ================
4.32 um, 0.12 um       8.64 um            1.28 % / 1.02 %    5.6 %
4.32 um, 0.12 um       4.32 um            1.02 % / 0.86 %    5.6 %
4.32 um, 0.216 um      8.64 um            0.95 % / 0.71 %    10.0 %
2.88 um, 0.12 um       8.64 um            0.84 % / 0.68 %    8.3 %
2.88 um, 0.216 um      8.64 um            0.53 % / 0.48 %    15.0 %
=====================  =================  =================  ================

Most of the drop is in the rails and vias between straps, so a denser M5 pitch
helps more than a denser M8 pitch. On the final placement, with 5 mW on top
of each macro's own figure as sign-off counts it (88 mW in all), the chosen
grid gives an estimated 0.65 % on VDD and 0.62 % on VSS, fed at the landing
points only (``make strip-ir``). Global routing of that placement used 7.9 %
of M5, 11.2 % of M4 and 42.8 % of M3, with no overflow.

Scan
----

Every flip-flop becomes the SDFH scan flip-flop of its drive and flavour after
the power grid is built. SDFH has only QN, like the DFFHQN that synthesis
maps to, so the logic is unchanged, and each link of a chain inverts. After
global placement the flip-flops on ``clk`` are split into four bands of equal
count from the bottom edge up, and each band is linked in a serpentine through
strips of eight rows. ``scan_in[i]`` enters through a buffer at its pin and
chain ``i`` ends on ``scan_out[i]`` through a buffer of its own. No chain may
end on a synchronizer's first stage, and the partition has none.

Once the clock tree exists, each chain is ordered again at the end of stage
``4_1_cts`` (``flow/scripts/scan_reorder.tcl``, which the top runs on its own
chains as well). A chain keeps its flip-flops and ports, so the table below
holds before and after. Its members are grouped by the leaf net on their clock
pins, and registers behind a clock gate form groups of their own. The groups
follow one another on a short path from the group nearest the scan input
buffer to the scan output buffer, and each group is walked from one neighbour
to the nearest. Most shift links then launch and capture on one leaf net,
where the skew is small, so far fewer of them need a hold buffer. Every link
runs straight from QN to SI, and a buffer that served only an old link is
removed.

=========  ===========  ==============
chain      flip-flops   band
=========  ===========  ==============
0          1,145        bottom
1          1,145        lower middle
2          1,145        upper middle
3          1,146        top
=========  ===========  ==============

Placed results
--------------

Placement is timing driven at the slow corner (SS, 0.63 V, 100 C) in mode
``func``, with derates, uncertainty, scan flip-flops and clock gates in, and
ideal clocks. The electrical repair builds the ``scan_en`` buffer tree, with
the case analysis lifted for that step only.

=================================  ============================
figure                             value
=================================  ============================
setup WNS / TNS                    +52.4 ps / 0
hold, ideal clocks                 +10.6 ps
design area with macros            4,936 um2 (56.8 % of core)
logic cells (taps left out)        25,077
SLVT / LVT / RVT                   7.9 % / 23.0 % / 69.2 %
static drop VDD / VSS (estimate)   0.65 % / 0.62 %
=================================  ============================

The closest paths run from the search's group counts to the high and low
halves of the products, 21 to 23 cells deep, with about 52 ps to spare.
Spare cells
-----------

Each partition carries spare cells, so that a late fix of its logic can be
made in the metal layers alone. They are placed after the chains are
stitched (``flow/scripts/strip_spares.tcl``, stage ``3_3_spares``) in 20
clusters on a grid of 5 columns and 4 rows over the core, each moved to the
nearest place clear of the macros' halo. A cluster takes two rows, about
3.9 um wide.

A cluster holds what a change of the register decode and read-back, the
control state, the counters or the output registers most often needs.

=============  =====  ============  ==================================================
cell (LVT)     count  area (um2)    use
=============  =====  ============  ==================================================
INVx1          2      0.087         polarity, an inverted enable
NAND2x1        2      0.175         decode, enable
NOR2x1         2      0.175         decode, clear
AOI21x1        1      0.117         set or hold, with a clear
OAI21x1        1      0.117         the same in the other polarity
AOI22x1        1      0.146         two-way select
OAI22x1        1      0.146         two-way select
XNOR2x1        1      0.175         compare, counter bit
BUFx4f         1      0.117         a long net
HB2xp67        2      0.146         hold delay
SDFHx1         1      0.365         a state bit
TIELOx1        1      0.044         holds every input of the cluster low
total          16     1.808
=============  =====  ============  ==================================================

Every input of a spare is on its cluster's tie net, except the flip-flop's
clock pin. The flip-flop is a sink of the ``clk`` tree, so that a fix needs
no change to the tree, and its D, SI and SE are tied low. It is on no scan
chain. Outputs are open. Spare gates, tie cells and tie nets are
dont_touch once their supplies are connected, so that no repair sizes,
buffers or removes them. The flip-flops are made dont_touch only once the
tree is built, because the tree builder stops on a dont_touch sink
(ODB-0370).

The count follows from the usual budget of about 1 % of the standard-cell
area. The partition held 4,038 um2 of cells in run validation_1, so the
budget is 40 um2, or 22 clusters. The grid gives 20 (36.2 um2, 0.9 %).

The pitch follows from the wire that a fix needs. A spare's output at SS in
LVT, from the kit's Liberty with the platform's wire capacitance of
0.173 fF per um, slows by 0.88 ps per um of wire behind an x1 gate (18.5 ps
unloaded, 89.8 ps at 80 um) and by 0.2 ps per um behind the BUFx4f. A fix
that reaches a cluster at a distance d and comes back adds about 2d of
wire. The grid's pitch of 18.4 by 23.6 um leaves every point of the core
within 21 um of a cluster point, and the floorplan rules require every
register within 25 um of a cluster. A fix through one x1 gate then adds at
most 45 ps at SS, which paths of the register decode, control and output
stages can take. A fix on the search's accumulate-and-compare loop, which
closes with about 35 ps to spare, cannot.

Each cluster holds two hold-delay buffers, since a metal-only change can add
no hold cell. An HB2xp67 delays 22 ps at FF (35 ps for an HB4xp67, 15 ps for
an HB1xp67, at 1 fF), enough for one endpoint of a changed net that loses
up to 17 ps to its new wire, and two in series give 44 ps.

Clock tree and routing
----------------------

The tree is built at the slow corner from the ``clk`` pin with BUFx12f
buffers, sink clustering and clock wires estimated as M5
(``flow/scripts/strip_cts.tcl``). The eight macro clock pins are held back
while it is built, because the builder would otherwise put them on one tree
with the 71 clock gates, spread over the whole partition, with 120 ps of slew
at the macros. Each macro then gets a buffer of its own beside its pins, fed
from the net that feeds the leaf buffer of the nearest ungated flip-flop.

The tree is then held to the clock slew limit of 60 ps at SS as well as at
TT. A clock net whose slowest pin passes 55 ps at SS on the placement
estimate gets a second buffer of its driver's cell, fed from the same net,
for the farther half of its loads, so that both halves keep their depth. A
second round of splits loaded the nets above the first ones, so only one is
made. A clock gate whose output passes the same slew becomes ICGx4. Each
macro clock pin has its own buffer, because a regfile's two clock pins of
25 fF on one buffer read 64.2 ps at SS (run spares_2).

The placement estimate reads low on some nets, so the global-route stage
splits once more every clock net that passes 55 ps at SS on the routes'
parasitics, and routes again before the repair. In run frame_mark_2 one
leaf net of ``frame_clk`` (one BUFx12f to 11 leaf buffers over 13 x 32 um)
read 69.6 ps there, and it and two leaf nets of ``clk`` were split. The
worst clock pin then read 53.7 ps on the routes, and 50.0 ps at SS and
39.8 ps at TT on the final layout.

Setup and hold are repaired after the tree and again after global routing,
at SS and FF, with the scan enable freed so that shift paths get their hold
buffers too. The hold margin is 15 ps, because hold inside a block reads a
few ps worse in flat timing than in the block's own run. Hold repair alone
may use the kit's hold cells, which the platform's dont-use list bars from
every other repair, and takes HB4xp67, about twice the delay of a BUFx2 at
FF for 1.4 times its area. A hold cell whose output slew at SS passes
200 ps is made a BUFx2. The tree is built without the builder's dummy loads. Signals route on M2
to M5 and the tree on M4 and M5. M1 carries only the cells' pins and rails.

The partition's views are written from the final database, each corner in a
session of its own with an SDC that has no driving cell
(``flow/scripts/strip_views.tcl``, ``constraints/lde_strip/views.sdc``), so
that every view keeps its own clock-to-output. The top balances its clock to
the insertion delay that these views give.

=================================  ==========================  ================
figure (sign-off, routed)          value                       run
=================================  ==========================  ================
mean clock arrival SS / TT / FF    217.8 / 162.0 / 130.9 ps    closing_2
clock skew                         36 ps                       closing_2
clock-pin slew at TT               23.9 ps                     closing_2
setup WNS at SS                    +42.6 ps                    closing_2
hold WNS at FF                     +9.7 ps                     closing_2
placed cells                       29,370                      closing_2
utilization                        61.8 %                      closing_2
=================================  ==========================  ================
