Frame mark, third layout: return stations in the bottom strip, port skew over
===============================================================================

Run frame_mark_3 built both levels from a clean clone of commit 48407be, with
an empty ``build/`` at 8 threads, to lay out the mend of the bus plan miss of
run frame_mark_2. Global placement gathered the read-data return stations
into an area that ends 2.16 um (8 rows) below the partitions, and the
placement stage stopped on a return station above the bottom strip. The
host was replaced after the run, so its databases and logs are gone, and
the figures below are those read while it stood. None of its results was
committed.

The partition
-------------

The partition's inputs were those of frame_mark_2, and its stage and
sign-off figures equalled them: SIGNOFF OPEN with 29 checks passing and
``rebuilt`` open on its row, +35.9 ps of setup at SS and +10.2 ps of hold at
FF, clock-pin slew 50.0 ps at SS and 39.8 ps at TT on 5,785 pins, and scan
shift through its 4 chains.

The return stations
-------------------

The placement stage's lines:

::

    gathered 140 cells in bottom_strip, 0.000 0.270 436.320 47.520 um
    return stations 140 cells, 0 above the bottom strip

Every register of the four return stations stayed below the partitions to
the routed database, and ``make bus-plan-check`` passed on every bus, the
four read-data buses with ``stations 1 in bottom strip``.

Port skew
---------

The top's sign-off failed one check:

::

    SIGNOFF FAIL clackamas_lde (not signed off): 26 passed; failed: clocks; open: drc, rebuilt, levels, record
    port_skew/func/SS/clk: 0.057736 ns (at most 0.05), u_pix_input.beat_data[201]$_DFF_P_/CLK at 0.4578, mean 0.5155; 53 of 306 port registers over

A probe on the routed database, without derates, put the leaf buffers
``clkbuf_leaf_10`` and ``clkbuf_leaf_0`` of the column (31 and 22 pixel input
registers) at about 491 ps, against 552.6 ps at the latest leaf of the pixel
input registers. These two groups hold only input port registers, so the
tree stage balanced them 48 ps ahead of the latest register group. That
advance is taken from the latest group and not from the port registers' own
mean, so how far an advanced group stands from the mean depends on how many
port registers the advanced groups hold, and on what routing and repair
add. Frame_mark_2 passed the same check with the same advance on another
grouping.

The figures fit early-derated arrivals. With 53 registers near 491 ps and
the others near 552 ps, the mean is about 541 ps, which the 5 % early derate
takes to about 515 ps, the mean that sign-off gave. The advanced registers
thus stood about 62 ps from the others on the routed database, 14 ps more
than their advance, and only 17 % of the port registers were advanced, so
almost all of that spread fell between them and the mean. A probe of the
new rule on the tree stage of a scratch top built over release 1.2's
partition views advanced 5 groups of 132 of the 250 input port registers by
45.5 ps, and left them within 20 ps of the port registers' mean on the
placement estimate.

The fix that followed cuts the advance at the tree stage so that the
advanced port registers and the others each stay within 20 ps of the port
registers' mean on the placement estimate (``TOP_PORT_SKEW_BUDGET_PS``),
which leaves 30 ps of the limit to routing, repair and the derates. The same
change keeps every gathered group, not only the return stations, inside its
region: each area stops 2.16 um short of every edge that it shares with
another area's rows, and the placement stage moves a stray back and
legalizes it again before it stops on one. Both are laid out in run
frame_mark_4.

Results
-------

==========================================  ==================  ==================
figure                                      frame_mark_2        frame_mark_3
==========================================  ==================  ==================
top sign-off                                OPEN, 27 pass       FAIL on clocks,
                                                                26 pass
top port skew (at most 50 ps)               passes              57.7 ps
top setup at SS / hold at FF, sign-off      +14.5 / +8.8 ps     +17.9 / +11.6 ps
top worst slew at SS, capacitance           255 ps, 12.0 fF     316 ps, 12.2 fF
top clock-pin slew at SS / TT, own check    49.3 / 40.8 ps      51.3 / 42.5 ps
flat timing, func SS setup / FF hold        +10.1 / +8.8 ps     +13.0 / +10.2 ps
flat timing, shift SS setup / FF hold       +828.0 / +8.8 ps    +829.3 / +10.2 ps
top cell area, wire length                  3251.2 um2,         3255.2 um2,
                                            196,950 um          196,840 um
top DRC markers (M4.W.3 only)               980                 896
bus plan check                              fails (channel 1)   passes
==========================================  ==================  ==================

The top's other own checks passed: floorplan rules (SLVT 167 of 21,792
cells, 0.8 %), scan shift through all 21 chains, flat timing in both modes
at SS and FF, the reset simulation and the latencies. The hand-off read-back
passed on all 18 views, and ``make handoff-cases`` failed all 19 bad views
as it must. Power at TT was 238.1 mW (estimate). Not read before the host
was replaced: the top's IR drop, and where the other gathered groups lay
against their regions.
