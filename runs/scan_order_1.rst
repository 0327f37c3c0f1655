Scan chains ordered by clock leaf group
=======================================

The chains are stitched by location after global placement, before the
clock tree exists, so neighbours on a chain often hang from different leaf
nets. A scan shift path is a QN-to-SI link with almost no logic, so every
such link carries the full skew between two leaves, late capture against
early launch. At the top in run closing_1 that left 415 scan endpoints under
0 ps and 1,317 under the 15 ps margin at FF.

Fix
---

The tree stage of each level now orders every chain again once the tree is
built (``flow/scripts/scan_reorder.tcl``, called at the end of
``strip_cts.tcl`` and ``top_cts.tcl``). A chain keeps its flip-flops, its
ports and its length. Its members are grouped by the net on their clock pin,
the groups are visited from the one nearest the chain's input buffer, each
group is walked by nearest neighbour, and the path is then shortened towards
the output buffer with the groups kept whole. A synchronizer's first stage
still never ends a chain. The procedure traces each chain again afterwards
and stops on a broken or looped chain (seen once on a chain with one SI pin
disconnected).

Trials
------

The stage was applied to release 1.0's saved tree databases (run closing_2)
and the repair stages were run after it at 4 threads. The same stages on the
unchanged databases reproduced the build's own logs exactly. These trials
repaired with buffers alone, before the hold cells of
the run record *Hold repair with the kit's hold cells*.

=======  ==========  ============  =====================  =====================
chain    flip-flops  leaf groups   links between groups   link wire (um)
=======  ==========  ============  =====================  =====================
strip 0  1,145       84            467 to 83              2,157 to 2,157
strip 1  1,145       117           498 to 116             2,161 to 2,309
strip 2  1,145       119           569 to 118             2,009 to 2,446
strip 3  1,146       117           599 to 116             1,991 to 2,773
top 16   834         89            405 to 88              2,971 to 2,443
top 17   834         101           410 to 100             4,447 to 2,314
top 18   834         85            479 to 84              4,032 to 2,435
top 19   834         81            301 to 80              10,878 to 2,216
top 20   84          10            23 to 9                183 to 163
=======  ==========  ============  =====================  =====================

The top removed 72 buffers that served only old links. Scan shift endpoints
at the tree (scan enable free, 15 ps margin), under 0 and under the margin:

======================================  ===================  ===================
class                                   before               after
======================================  ===================  ===================
partition SS, between leaf groups       115 and 340          21 and 63
partition FF, between leaf groups       330 and 1,544        59 and 297
top SS, scan shift                      105 and 613          27 and 111
top FF, scan shift                      425 and 1,270        82 and 262
partition FF, every class               2,396 under margin   1,096
top FF, every class                     2,150 under margin   1,184
======================================  ===================  ===================

=========================================  ===========  ===========  ===========  ===========
figure                                     partition    partition    top before   top after
                                           before       after
=========================================  ===========  ===========  ===========  ===========
hold buffers at the tree                   3,302        1,793        4,391        2,959
setup at SS after the tree's repair        +24.1 ps     +20.2 ps     +19.7 ps     +20.4 ps
hold at FF after the tree's repair         +14.8 ps     +14.7 ps     +12.2 ps     +14.4 ps
hold buffers at global routing             154          90           351          255
setup at SS after global routing's repair  +21.9 ps     +24.1 ps     -19.8 ps     -43.5 ps
=========================================  ===========  ===========  ===========  ===========

The scan shift simulation (``tests/scan/run.sh``) passed through the
partition's 4 chains and the top's 21 on netlists written from the
re-ordered, repaired tree databases (21,744 flip-flops), and the floorplan
rules' chain check passed on both.

Open
----

At the top, setup after global routing's repair came out at -43.5 ps
against -19.8 ps. The failing path is the same functional one in both
(``u_reg_control.bus_address[1]`` to ``u_top_registers.read_data``), with
the same load on its first register, and both databases routed again from
scratch gave -17.8 and -9.5 ps, so it is taken as routing variation; the
routed-database stage's setup repair has to recover it. Long links between
groups have no repeater until global routing, which leaves 14 slew and
capacitance misses at the tree for that stage's repair. The first flip-flop
of each chain now sits beside its input buffer with no wire, so its input
hold starts lower (top SS -71.3 to -87.0 ps) and is repaired. Choosing the
direction of each link between groups from the clock arrivals, late launch
to early capture, was not tried.
