Top: clock trunk under the partitions, power grid vias, rebuilt on the new partition
===================================================================================

Run top_route_2 left four classes of failure at the top. This run rebuilt
the top from synthesis on the partition of run strip_route_4, with the fixes
below, through detailed routing, the routed-database stage, GDS and views.

Clock skew at global routing
----------------------------

The sign-off run of top_route_2 measured 56.6 ps of port skew at SS (at most
50 ps) at the pixel input registers, and 157 ps of clock-pin slew at TT (at
most 60 ps) on 65 pins of ``u_process``. Tracing the tree on the routed
database showed two causes.

* The tree builder had balanced the register groups within 25 ps on
  placement estimates, but its tree spans the die and crosses the partitions
  with wires of about 100 um. The global router took many of them around the
  partitions through the bottom strip (183 um of M4 and M5 for a 115 um
  span), and the groups of the left column came 50 to 70 ps later than
  estimated.
* The global router keeps only trunk nets to the clock layers. A net that
  reaches registers or a clock gate is a leaf and takes the signal layers. A
  leaf buffer that the builder had put on an SRAM was legalized 55 um from
  its registers, and its net ran 110 um on M2 and M3 with 157 ps of slew.

Three changes were tried and judged at global routing on the same placement
before the one that was kept.

================================================  ===============================  ==================
tree                                              group means at global routing    setup at SS
================================================  ===============================  ==================
builder's tree, trunks on M4 to M7                538 to 791 ps                    -124 ps after repair
builder's tree, trunks on M6 and M7 only          517 to 722 ps                    -64 ps before repair
builder's tree, groups centred again on the       oscillated, 522 to 736 ps        not routed
global routes (two rounds)
trunk under the partitions, regional trees        545 to 586 ps                    -2.2 ps after repair
================================================  ===============================  ==================

The kept tree (``flow/scripts/top_cts.tcl``, ``flow/scripts/top_clock.tcl``)
runs the clock from the port to the middle of the die and from there left and
right on a trunk of BUFx12f repeaters 46 um above the die edge, just under the
partitions, where the column, the channels and the bottom strip meet. Each
region gets a tap, and the builder builds only the trees below the taps and
behind the clock gates. Leaf nets are split where their registers lie more
than 20 um apart, leaf buffers move to their registers, and clock gates get a
buffer beside them, so that no leaf net is long. The groups are then balanced
by delay buffers as before, and each partition's clock buffer is fed by a
tap buffer from a trunk net within 120 um.

Power grid DRC
--------------

The DRC markers of top_route_2 (24,296 in four rules) were traced on a grid
alone with the kit's deck.

* M5 may not bend (22,602): the top's 0.12 um M5 straps used a via that the
  partition's GDS also holds under the same name with other shapes. The GDS
  merge gives both cells the union of the two, which put a 0.15 um pad on the
  0.12 um strap. The top's straps are now 0.216 um wide and on M5 tracks, as
  the partition's are (pitch 5.376 um), and pdngen no longer uses that via.
* M6 wider than 640 nm across its direction (702): each M5 to M8 stack had an
  M6 pad 1.536 um tall. At most four rows of cuts keep it 0.288 um tall.
* V7 enclosure by M7 (54): with four rows the V6 and V7 rows line up.
* M4 width an even multiple of the minimum (938): pads on the regfile pins
  inside the partition, not traced further in this run.

Partition and RTL
-----------------

The partition now has a tie cell per constant output, which removes the four
LVS shorts, and budgets that the top meets (runs/strip_route_4.rst). The top
RTL keeps one reset register per strip station, which synthesis had merged
into one.

Results
-------

The partition views were those of run strip_route_4. The routed-database
stage ran twice on the same routed database. With a hold margin of 10 ps it
left hold at FF at -5.9 ps on one scan input, which sign-off confirmed
(-5.875 ps), and sign-off's routing check found one M4 corner-spacing marker
(``clkdelay_clk_800_net`` and ``net11540`` at 73.590, 47.316 um) that the
router had not reported. With 20 ps it inserted 2,284 hold buffers, left
+1.1 ps, and the routing check passed.

==================================  =================  =================
figure                              top_route_2        top_route_3
==================================  =================  =================
setup at SS (sign-off)              +32.0 ps (flow)    +32.3 ps
hold at FF (sign-off)               +8.6 ps (flow)     +1.1 ps
group means at global routing       not measured       545 to 586 ps
port skew at SS (at most 50 ps)     56.6 ps            36.4 ps
clock-pin slew at TT (at most 60)   157.2 ps           36.9 ps
pins over the slew limit, SS        3 (339 ps)         1 (326.4 ps)
DRC markers judged                  24,296             980 (one rule)
LVS                                 4 shorts           pass
gate-level simulation               not run            24 of 24 (after
                                                       the bench fix)
flat timing, partition budgets      missed             held
cells placed (top)                  25,852             26,454
IR drop (estimate)                  1.53 %             1.95 %
power (estimate)                    240.5 mW           241.1 mW
==================================  =================  =================

``signoff run signoff/clackamas_lde.toml --record`` gave::

    SIGNOFF FAIL clackamas_lde (not signed off): 24 passed; failed: lvs, clocks, record;
    open: drc, electrical; not applicable: frozen, antenna, rebuilt, goals, faults

LVS, clocks and record failed only on the pending rows of run top_route_2,
which the command reads when it starts. The figures were written to
``runs/signoff.csv``. With those rows removed, ``--only
lvs,clocks,electrical,drc`` was run again::

    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  drc          3 of 4 items passed
    OPEN  electrical   11 of 13 items passed

The two open items stand in ``signoff/pending``.

The one slew pin is the input of ``wire5428``, at the end of a 96 um wire of
the pixel bus over ``u_strip0``, which the routed-database repair drives by a
BUFx2 (``wire12005``) that it inserted itself. OpenROAD's extraction gives
the same 326.4 ps. The 980 DRC markers of one rule lie only inside the
partitions, on the via pads of the regfiles' M4 supply pins, 0 to 7 um and
83 to 91 um from each partition's origin. The top's run fills only
``fakeram_256x64`` with its LEF pins, while the partition's own run fills
the regfiles and passes, so this row is marked ``tool:``.

Gate-level simulation of the routed netlist first failed in all 12 runs of
the first random start, at the register-port reset check. The synthesized
netlist failed the same way for other starts. The cause was the testbench's
edge count at power-up (``doc/verification.rst``, gate-level simulation from
a random start), and after the fix sign-off's gate-level simulation passed
24 of 24.

Own checks on the final databases: flat timing passes in both modes at SS
and FF with every partition budget held (func setup +33.1 ps SS, hold +1.1 ps
FF, shift +785.9 ps and +1.1 ps), the scan shift simulation passes through
all 21 chains, the bus plan check passes on 32 rows, and the floorplan rules
pass on both routed databases (SLVT 2.3 % top, 8.4 % partition).

IR drop and power rest on the abstract SRAM and regfile views and are
estimates. The picture ``runs/clackamas_lde_layout.png`` shows this run's
GDS (M5 to M7, the clock trunk on M4 and M5 under the partitions is not
drawn).
