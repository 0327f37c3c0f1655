Frame mark, second layout: the partition's clock slew and the flag in the RTL
==============================================================================

Run frame_mark_2 built both levels again with the frame mark, to meet the two
figures that run frame_mark_1 missed: the partition's clock-pin slew at SS
and the setup of the top that holds ``MAP_STALLED``. Its first top build
(commit d31fddf, on an earlier host whose build held the partition of this
run) failed the bus plan check, and global placement was changed at commit
9d1680c. That host was then replaced before the second top build ended. The
figures below come from the whole run again on a new host: a clean clone of
commit 9d1680c with an empty ``build/``, both levels from synthesis at 8
threads, then ``signoff run`` for each level and the project's own checks.
The partition's stage figures and sign-off figures equal those of the first
host to the last digit. It is not a release run, and its views and record
were not committed.

Partition clock slew
--------------------

In run frame_mark_1 the partition's own clock slew check failed at SS:

::

    FAIL clock_slew: lde_strip func SS: 2 of 5779 clock pins over 60 ps, worst 60.8 ps at clkbuf_leaf_8_u_settings.frame_clk/A

One BUFx12f drives 11 BUFx12f leaf buffers of ``u_settings.frame_clk`` over
about 13 x 32 um. The tree stage splits clock nets over 55 ps at SS on the
placement estimate, and this net stayed under it there. On the global
routes of the same database it reads 69.6 ps (a probe on frame_mark_1's
tree stage). The partition's global-route stage now splits once more every
clock net over 55 ps on the routes' parasitics, strengthens clock gates over
it, legalizes and routes again before the repair, as the top's stage has
done since release 1.2. In this run it split three nets:

::

    clock pins routed: 5198, worst slew 69.6 ps at clkbuf_leaf_8_u_settings.frame_clk/A
    clock net clknet_2_2__leaf_u_settings.frame_clk split: 69.6 ps at SS, 6 of 11 loads to clkbuf_split_routed_0
    clock net clknet_4_14__leaf_clk_regs split: 55.9 ps at SS, 6 of 12 loads to clkbuf_split_routed_1
    clock net clknet_4_15__leaf_clk_regs split: 58.0 ps at SS, 6 of 12 loads to clkbuf_split_routed_2
    clock pins routed again: 5201, worst slew 53.7 ps at clkbuf_leaf_5_clk_regs/A

On the final layout the check passes in both modes:

::

    clock_slew lde_strip func SS: 5785 pins from clk, worst 50.0 ps at clkbuf_leaf_5_clk_regs/A, limit 60 ps
    clock_slew lde_strip func TT: 5785 pins from clk, worst 39.8 ps at clkbuf_leaf_5_clk_regs/A, limit 60 ps

The partition's sign-off gave SIGNOFF OPEN with 29 checks passing and
``rebuilt`` open on its row (the committed views are release 1.2's).
Setup is +35.9 ps at SS and hold +10.2 ps at FF, and its floorplan rules,
scan shift through its 4 chains and the bad cases of its own checks pass.
Its abstract is byte for byte frame_mark_1's.

The flag in the RTL
-------------------

In run frame_mark_1 the metal-only ECO of ``MAP_STALLED`` read -128.5 ps of
setup at SS, because its stage tapped product nets of the address decode
driven near x = 113 um from spares near x = 245 to 275 um, and the scratch
route laid those nets on M2. The top had to be laid out again for the
partition's new views in any case, so the flag went into the top's RTL,
model and testbench as the ECO's two patches gave them, and the top was
synthesized, placed and timed with it. The top's function sign-off of
commit d31fddf (run fold_fn) passed 12 of 12 bench runs, coverage 99.18 %
of 970 lines and 98.89 % of 360 branches, and mutants 30 of 30 and 19 of 20
(survivor 107, listed in *Verification*). The flag's synthesis adds
9.5 um2 of cell area to the top.

Bus plan
--------

The first top build of this run met timing (flow +22.5 ps setup at SS and
+13.8 ps hold at FF, flat +22.5 ps and +10.2 ps in ``func``) and passed
every own check but the bus plan:

::

    bus read_data   u_strip1: 32 pins, M2-M5, none over partitions, stations 1 in channel 1, bottom strip, repeaters 5 (1 a bit), span 55.0 um, feedthroughs 0: FAIL (station in channel 1, plan bottom strip)

Every stage was positive (the station's own stage +582.8 ps setup and
+42.1 ps hold). The plan puts each strip's read-data return station below
its partition, but global placement gathers only the column and the
channel stations and left the return stations free. One register of
``u_reg_return1`` went up into channel 1 towards the read multiplexer in
the left column. Global placement now gathers every ``u_reg_return*`` cell
into the bottom strip (commit 9d1680c). Its sign-off had passed 19 checks,
``bench`` among them, when it was stopped for the new build.

In the build of 9d1680c the gathering moved 140 cells, and 3_1_global_place
left every register of the four return stations below the partitions. The
check still fails on the same station, and on a second line that the first
build did not show:

::

    bus read_data   u_strip0: 32 pins, M2-M6, none over partitions, stations 1 in bottom strip, repeaters 7 (2 a bit), span 114.7 um, feedthroughs 0: FAIL (reg_rdata[0] reaches port scan_out[19], not logic)
    bus read_data   u_strip1: 32 pins, M2-M6, none over partitions, stations 1 in channel 1, bottom strip, repeaters 5 (1 a bit), span 55.0 um, feedthroughs 0: FAIL (station in channel 1, plan bottom strip)

The placement stage legalized ``u_reg_return1.read_data[16]`` from the top
row of the bottom strip (y 49.41 um after global placement) to x 116.208 um,
y 49.68 um, the first row of channel 1, and it stays there to the final
layout. The gathering moves each cell once, to the nearest point of its
area, and the rows next to the partitions' lower edge are full, so
legalization can still lift a register by one row. Gathering into an area
that ends a few rows below the partitions, or moving strays back after
legalization, would hold it. Neither was built in this run, so the miss
stands in ``signoff/pending`` under ``bus_plan``.

The second line is the check's own fault. The gathering changed where the
return registers lie, so chain 19 now ends on ``u_reg_return0.read_data[0]``,
and the check followed that register's output onto the chain's port
``scan_out[19]``. The check already treats a scan input as the chain's, not
the bus's, and it now does the same for a scan output reached through a
station register. With that change the check gives one problem, the
station in channel 1. Three of the check's 19 bad cases (span, layers and
setup floor) had been written against an earlier layout's figures and no
longer made a bad input on this one (the register bus of ``u_strip1`` spans
138.0 um against the case's 150 um). Their bad values now lie beyond any
layout's figure (100 um, M2-M4 and 900 ps), and all 19 cases fail as they
must on this layout.

Results
-------

Sign-off of each level, the top over this run's partition:

::

    SIGNOFF OPEN lde_strip (not signed off): 29 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN clackamas_lde (not signed off): 27 passed; open: drc, rebuilt, levels, record; not applicable: frozen, antenna, faults
            fail rule/M4.W.3: 980 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

Every open item stands on a row of ``signoff/pending``. ``drc`` is the
``tool:`` row, tried again here with the same 980 markers inside the
partitions. ``levels`` is open because the partition's verdict is.

==========================================  ==================  ==================
figure                                      frame_mark_1        frame_mark_2
==========================================  ==================  ==================
partition clock-pin slew at SS, own check   60.8 ps, fails      50.0 ps, passes
partition clock-pin slew at TT, own check   53.1 ps             39.8 ps
partition setup at SS / hold at FF          +34.9 / +11.3 ps    +35.9 / +10.2 ps
top with the flag, setup at SS              -128.5 ps (ECO)     +14.5 ps
top with the flag, hold at FF               +14.1 ps (ECO)      +8.8 ps
top with the flag, slew and capacitance     1.046 ns, 55.2 fF   255 ps, 12.0 fF at worst
top clock-pin slew at SS / TT, own check    passes              49.3 / 40.8 ps
flat timing, func SS setup / FF hold        fails (ECO)         +10.1 / +8.8 ps
flat timing, shift SS setup / FF hold       passes              +828.0 / +8.8 ps
top cell area, wire length                  3241.2 um2, 197.8   3251.2 um2, 196.9
                                            mm                  mm
top placed cells, hold buffers              not kept            21,762, 3,171
bus plan check                              passes              fails (channel 1)
==========================================  ==================  ==================

The top's own checks pass but the bus plan: floorplan rules (SLVT 0.6 %,
133 of 21,762 cells), scan shift through all 21 chains, the four-state
reset simulation and the latencies (2 cycles to every strip, 3 for the
map). The hand-off read-back first failed in mode ``shift`` at both levels:

::

    FAIL timing lde_strip shift: Warning 1521: propagated logic value 0 differs from constraint value of 1 on pin spare_00_sdfhx1_0/SE.

The hand-off SDC held ``scan_en`` at the SE pin of every scan flip-flop,
the spares' tied ones too. It and flat timing now hold only the SE pins
that ``scan_en`` drives (21,797 in flat timing, against 21,898 with the
spares). Flat timing gave the same figures, and the read-back then passed
on all 18 views. The top's function sign-off caught 30 of 30 mutants and 19
of 20 control mutants (survivor 107, listed in *Verification*), with
coverage of 99.18 % of lines and 98.89 % of branches.

The checks that failed before the mend pass after it: ``make strip-clock-slew`` failed in run
frame_mark_1 and passes here, and the top that holds ``MAP_STALLED`` passes
``slack``, ``electrical`` and ``goals`` and flat timing in both modes at SS
and FF, which the metal top failed.


Not run: the release run, with its views, record and second build;
``make handoff-cases``; the sign-off command again after the change to the
hand-off SDC, whose rebuilt check was already open on its row. The bus plan
miss is not mended in this layout, and ``doc/bus_plan_measured.rst`` keeps
run frame_mark_1's figures, since the table is written only from a passing
check.
