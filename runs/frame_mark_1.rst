Frame mark: both levels built again with dec_first
===================================================

Run frame_mark_1 built both levels from synthesis with the strip's frame
mark (pin ``dec_first``) and the top's collection that starts a frame only
at a marked decision of zone row 0 (commits 74d5fe1 and a41604e), signed
off each level and ran the metal-only ECO on the new top. It ran on a new
host with an empty ``build/``, at 8 threads, from the working tree of
commit 8888b59 with the ECO route script of the last section. It is not a
release run, and its views and record were not committed.

Cause
-----

The collection marked a strip's new frame only by a decision of zone row
0, column 0. A short zone row (one beat with EOL, a line error) swaps the
buffers one cycle after the row before it, so the search of that row is cut
before zone column 0 is read, and no decision of zone row 0, column 0 comes
for the frame. The frame's zone-row words were then written into the strip's
open frame and could complete it. The top bench's new test
``lost_row_zero_line`` on the RTL of commit 15cb8cb:

::

    ERROR at 10556.500 ns: map_valid rose with no complete map expected
    ERROR at 13149.500 ns: map 0 word 0 is 7e7e9898, expected cccccccc at limit 255 (first of 144 words that differ)
    ERROR at 14742.370 ns: read of 012 returned 00000000, expected 00000001

The decision port carried nothing else that marks a frame, so the fix needs
the partition: its search takes a mark at each swap of zone row 0 and passes
it on from a search cut before zone column 0 is read, and the first decision
issued for each frame leaves with ``dec_first``. The review of the change
found that a marked decision of a later row kept a complete frame of the
strip that waited, so a map could still join two frames across strips
(review item F2). Such a decision now discards the waiting frame as a new
frame does.

Results
-------

=====================================  ========================  ========================
figure                                 top_spares_2 / spares_4   frame_mark_1
=====================================  ========================  ========================
partition sign-off                     OPEN (rebuilt)            OPEN (rebuilt)
partition setup SS, hold FF            +41.8 ps, +12.4 ps        +34.9 ps, +11.3 ps
partition clock slew at SS (own)       50.9 ps                   60.8 ps, fails (limit 60)
partition placed cells, hold cells     26,900, 901               26,797, 1,062
top sign-off                           OPEN (drc, rebuilt,       OPEN (drc on M4.W.3,
                                       record, levels)           rebuilt, record, levels)
top setup SS, hold FF                  +23.2 ps, +8.2 ps         +39.7 ps, +13.7 ps
flat func setup SS, hold FF            +23.2 ps, +8.2 ps         +35.7 ps, +12.3 ps
flat shift setup SS, hold FF           +840.8 ps, +8.2 ps        +830.8 ps, +12.3 ps
top clock slew SS, TT (own)            47.3 ps, 43.6 ps          48.1 ps, 36.4 ps
top placed cells, hold cells           21,958, 3,073             21,711, 3,029
block placed cells (spares)            129,558 (1,616)           128,899 (1,616)
block hold cells                       6,677                     7,277
top DRC markers (all M4.W.3)           914                       980
power at TT, block (estimate)          238.1 mW                  238.3 mW
=====================================  ========================  ========================

The partition signed off with 29 checks passing, ``rebuilt`` open on its
row (the committed views are release 1.2's and have no ``dec_first``). Its
bench passed 15 of 15 items with the ``dec_first`` check, and one mutant
survived (95, a column bit of the search that the verification notes
list). Its own checks passed except the clock slew at SS:

::

    FAIL clock_slew: lde_strip func SS: 2 of 5779 clock pins over 60 ps, worst 60.8 ps at clkbuf_leaf_8_u_settings.frame_clk/A

One BUFx12f drives 11 BUFx12f leaf buffers of ``u_settings.frame_clk`` over
about 13 x 32 um. The tree stage holds the slew at SS on the placement
estimate, and the partition has no split of such nets at global route as
the top has. The miss stands in ``signoff/pending`` as
``strip_clock_slew``. A fix in the partition's tree or global-route stage
changes its views, and with them every stage of the top, which did not fit
this run.

The top's full sign-off ran before the top bench took the collection rule
of F2, and failed ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on
the combined run of ``partial_frame``, ``lost_row_zero_line`` and
``lost_row_zero_sof`` ("1 expected maps not streamed"). With the bench of
commit a0ab386, the same configuration with ``--only
lock,bench,coverage,mutants,gatesim`` passed ``bench`` (16 of 16),
``coverage``, ``mutants`` (survivor 107, listed) and ``gatesim`` (24 of 24). Every other
check of the full run passed except ``drc``, ``rebuilt``, ``record`` and
``levels``, which stand on their rows. ``drc`` found only M4.W.3:

::

    fail rule/M4.W.3: 980 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... stock blocks have none

The top's own checks all passed: floorplan rules with spares, clock slew,
scan shift through 21 chains, flat timing, the bus plan, the reset
simulation, the latencies and the cell counts. The top's LEF keeps its pins
and outline. The 32 pins of the partitions' scan chains on the bottom edge
sit 0.096 um further right than in release 1.2's, because they face the
partitions' bottom pins, which now number 52.

Metal ECO
---------

The ECO stage wired 15 spares again by query, with no cell added, removed,
moved or resized, and changed 41 nets. Its estimate before routing met the
goals (setup +39.7 ps, stall path +150.3 ps). After the scratch route the
top read setup -139.6 ps at SS:

::

    eco path flag next state  spare_14_sdfhx1_0/D: ss setup arrival 1554.0 ps slack -139.6 ps from u_reg_control.bus_address[6]$_DFF_P_/QN
    eco slew routed: worst 199.2 ps at SS on the new nets, at spare_09_nor2x1_1/B

On this layout the address decode's product nets that the stage taps
(``_01558_``, ``_01559_``, ``_03417_``, ``_10558_``) are driven near
x = 113 um, while the spare gates that the stage took stand in clusters 09
and 10 near x = 245 to 275 um. The changed nets span 150 to 270 um, and the
scratch session's global router, which sees the held wiring of every other
net as blockage, laid them on M2 (``_10558_``: 142.7 um of M2, against
139.7 um of M4 in the base). Routing the changed nets at twice the minimum
spacing on M2 to M7 and then on M2 and M3 for the short nets alone gave the
same routes (setup -139.6 ps and -128.5 ps), so the spacing rule is not the
cause. The stage has no repeater on a tapped existing net and no limit on a
tap's distance, and this layout is the first whose decode lies that far
from the clusters. The metal top is therefore not signed off.

Its sign-off ended SIGNOFF FAIL with 24 checks passing, ``equiv``,
``frozen``, ``bench``, ``gatesim`` and ``mutants`` among them. ``slack``
(-128.5 ps), ``electrical`` (slew up to 1.046 ns at the spare NAND2 inputs
on the long taps, 55.2 fF on ``u_reg_control.bus_address[6]``) and
``goals`` fail on that cause. ``routing`` found 10 markers and ``drc`` 7
besides the M4.W.3 markers of the partitions, at the same places, each
between a changed net and a neighbour:

::

    fail rules/Corner_Spacing/M3: 4 ... _07115_ and net4732 at 260.739 28.541 um, _09925_ and u_output.limited_data[24] at 433.719 16.608 um, ...
    fail rule/M2.S.6: 1 ... fail rule/M3.S.6: 4 ... fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (201.02, 35.72)

With the top's DRC row narrowed to M4.W.3, these markers now fail
``drc`` of the metal top, and each rule stands in ``signoff/pending`` as a
miss. The metal top's own checks passed the floorplan rules, clock slew
and scan shift, and its flat timing failed on the same setup path.

Not run: the release run and the second build under changed conditions,
the handoff cases, and a sign-off of the metal top with the stage fixed.
