Buffers and inverters other than hold cells, by cause
=====================================================

Release 1.0's cell count (run closing_2) listed 4,721 other buffers in each
partition and 4,497 at the top. They were sorted by the name that each tool
gives the cells it inserts and by the stage log that reports them, on the
final databases of closing_2.

==========================================================  =========  =====
cause (name prefix of the cells)                            partition  top
==========================================================  =========  =====
inverters of the synthesized netlist (``_N_``)              3,453      2,602
electrical repair at placement (``place``)                  712        0
fanout repair (``load``)                                    131        280
long-wire repeaters (``wire``)                              26         807
input and output port buffers (``input``, ``output``)       147        399
clock tree dummy loads (``clkload``)                        212        204
setup repair (``rebuffer``, ``clone``, ``split``)           0          165
scan input and output buffers (``scan``)                    8          10
others                                                      32         30
==========================================================  =========  =====

The partition's placement repair (818 buffers in 277 nets at global
placement, 157 in one net, the scan enable, at placement) gives most of its
``place``, ``load`` and ``wire`` cells.

Inverters of the netlist
------------------------

Most of them follow a flip-flop: of the partition's 3,453, 2,100 are driven
directly by an SDFHx1 QN and 754 by a buffer on one. The kit's scan
flip-flop has only a QN output, and synthesis maps every register to a
QN-only cell (``DFFHQx4``, the one cell with Q, has no scan twin), so the
true output needs an inverter wherever logic cannot absorb it. This is a
cause in the cell library, not in the flow, and the cell count now lists
these inverters apart (``netlist inverter`` in ``make cell-count``) instead
of among the other buffers.

Dummy loads of the clock tree
-----------------------------

The tree builder adds inverters as dummy loads to even out the load of its
leaves. Built without them (``-dont_use_dummy_load``) on release 1.0's
placed databases with the hold cells allowed, the partition's tree kept its
setup (+21.3 ps at SS after repair) and needed 196 fewer hold cells (2,147 to
1,951, trial strip_nodummy), and the top needed 150 fewer (2,142 to 1,992,
trial top_nodummy) with the register groups' means and the partition clock
taps within 3 ps of before. Both levels now build their trees without them.

Scan enable tree
----------------

The partition's placement stage buffers the scan enable, 4,581 SE pins, with
157 buffers. Barring BUFx2 to BUFx5 from that repair gave 159 (trial
strip_place), so the count is set by the resizer's load and slew targets and
not by the buffer size. It was left as it is.

Other causes
------------

The electrical repair at placement splits high-fanout nets (the threshold
and budget registers feed both lanes' comparators), and at the top it also
repeats the buses across the die, which the bus plan bounds. Port buffers
give every partition input a known drive and load and add hold delay where
the input's minimum delay is 0. Neither was changed. No RTL change was made
for any cause.
