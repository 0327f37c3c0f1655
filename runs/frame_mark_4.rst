Frame mark, fourth layout: every gathered group in its region, port skew
===========================================================================

Run frame_mark_4 laid out the two mends that run frame_mark_3 asked for:
every gathered group held inside its region through legalization, and the
port registers' clock advance held to their own mean. It built both levels at
8 threads into an empty ``build/``. The partition and the top's synthesis
were built from a clean clone of commit fe0e86a while the mends were being
written. The clone was then moved to commit a2dbb44, whose partition
scripts, settings, RTL and constraints and the top's synthesis inputs are
the same content, so the content stamps kept those stages, and every later
stage of the top ran from a2dbb44. Then ``signoff run`` for each level, ``make
-k signoff-strip-own signoff-top-own handoff-cases`` and ``make
bus-plan-table``. It is not a release run, and its views and record were
not committed.

Gathered groups
---------------

Each area now stops 2.16 um short of every edge that it shares with
another area's rows, and the placement stage checks every member against
the region that the bus plan check gives it. Global placement and the
placement stage gave:

::

    gathered 590 cells in left_column, 0.000 49.680 17.280 144.450, 0.000 0.270 15.120 49.680 um
    gathered 107 cells in channel_1, 109.296 51.840 120.528 144.450 um
    gathered 140 cells in bottom_strip, 19.440 0.270 436.320 47.520 um
    gathered left_column: 590 cells, 0 out of its region
    gathered channel_1: 107 cells, 0 out of its region
    gathered bottom_strip: 140 cells, 0 out of its region

Channels 2 and 3 gave the same lines as channel 1 at their own x. No
member was out of its region, so neither the second legalization nor the
stop ran. Before this run, a probe on a scratch top over release 1.2's
partition views moved one register of ``u_reg_return1`` to x 116.208 um,
y 49.68 um (where run frame_mark_2 had it) and one of ``u_pix_station2``
below the partitions. The check reported both strays (``bottom_strip: 140
cells, 1 out of its region``, and the same for ``channel_2``), and after they
were moved back and legalized again it reported none. The stop itself was
not seen to fire, because no layout left a stray after the second
legalization.

The bus plan check passes on the routed top, every read-data bus with
``stations 1 in bottom strip``:

::

    bus read_data   u_strip1: 32 pins, M2-M6, none over partitions, stations 1 in bottom strip, repeaters 9 (2 a bit), span 56.9 um, feedthroughs 0: ok

Port skew
---------

The tree stage found 250 input port registers on ``clk``, 111 of them in
8 leaf groups that hold only port registers, and cut their advance to keep
both sides within 20 ps of the port registers' mean on the placement
estimate:

::

    port registers led: 111 of 250, lead 36.0 ps

Sign-off's ``clocks`` passes with 37.3 ps of port skew (limit 50 ps),
against 57.7 ps in frame_mark_3.

Slew
----

The top's sign-off fails ``electrical`` on one pin:

::

    fail slew/func/SS: 1 pins over; worst _19973_/B 0.3841 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst _19973_/B 0.3262 ns (at most 0.32)

The net ``_07116_`` of the register read multiplexer runs 160 um along the
bottom strip from ``_19972_`` (OA22x2, x 270.9 um) to its only load
``_19973_`` (x 110.1 um), with no repeater. The ECO stage's long-net pass
found it over the slew that the reroute can stand, with no larger driver
to size to, and left it to the slew repair after it:

::

    long net _07116_ (160 um): 227.9 ps at its largest driver OA22x2_ASAP7_75t_L
    long net u_reg_control.read_value\[22\] (108 um): 326.6 ps, _19973_ sized from NAND2x1_ASAP7_75t_L to NAND2x2_ASAP7_75t_L

The same pass then sized ``_19973_`` up for its own output net, which
raised the load on ``_07116_``. The slew repair that follows, with a margin
of 20 % under 320 ps, left the net as it was, and the full reroute took it
to 384 ps at SS. Two gaps meet here: the long-net pass does not
come back to a net whose load it has resized, and a net left at its
largest driver gets no repeater from the pass. A mend is to buffer such a
net in the pass (a repeater at the middle, so that each half stays under
the limit over the reroute's growth of 1.6) and to run the pass again over
the nets of cells that it resized. It was not built in this run, so the
miss stands in ``signoff/pending`` under ``clackamas_lde:electrical:slew/*``.
With that row in place, ``signoff run --only electrical`` on this build gave
``open: electrical``. The whole command was not run again, so the verdict
below is the run's own.

Results
-------

::

    SIGNOFF OPEN lde_strip (not signed off): 29 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL clackamas_lde (not signed off): 26 passed; failed: electrical; open: drc, rebuilt, levels, record; not applicable: frozen, antenna, faults

==========================================  ==================  ==================
figure                                      frame_mark_2        frame_mark_4
==========================================  ==================  ==================
partition sign-off                          OPEN, 29 pass       OPEN, 29 pass
partition clock-pin slew at SS / TT         50.0 / 39.8 ps      50.0 / 39.8 ps
partition setup at SS / hold at FF          +35.9 / +10.2 ps    +35.9 / +10.2 ps
top sign-off                                OPEN, 27 pass       FAIL, 26 pass
top setup at SS / hold at FF, sign-off      +14.5 / +8.8 ps     +21.5 / +10.3 ps
top worst slew at SS                        255 ps              384 ps (1 pin)
top port skew, sign-off (at most 50 ps)     31.7 ps             37.3 ps
top clock-pin slew at SS / TT, own check    49.3 / 40.8 ps      49.2 / 42.7 ps
flat timing, func SS setup / FF hold        +10.1 / +8.8 ps     +14.3 / +10.2 ps
flat timing, shift SS setup / FF hold       +828.0 / +8.8 ps    +830.8 / +10.2 ps
top cell area, wire length                  3251.2 um2,         3257.2 um2,
                                            196,950 um          197,053 um
top placed cells, hold buffers              21,762, 3,171       21,812, 3,180
top DRC markers (M4.W.3 only)               980                 896
top IR drop, power (estimates)              1.63 %, 238.1 mW    1.63 %, 238.1 mW
bus plan check                              fails (channel 1)   passes
==========================================  ==================  ==================

The partition's own checks pass: floorplan rules, clock slew and scan shift
through its 4 chains. The top's own checks pass: floorplan rules (SLVT 199
of 21,812 cells, 0.9 %), clock-pin slew on 6,506 pins, scan shift through
all 21 chains, flat timing in both modes at SS and FF, the bus plan, the
reset simulation and the latencies (2 cycles to every strip, 3 for the
map). The hand-off read-back passes on all 18 views. The top's views read
+19.7 ps of setup at SS and +10.3 ps of hold at FF in mode ``func``,
within 5.4 ps and 0.1 ps of flat timing. ``make handoff-cases`` failed all
19 bad views as it must.

Not run: the release run, with its views and record.
