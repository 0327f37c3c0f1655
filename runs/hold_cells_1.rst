Hold repair with the kit's hold cells
=====================================

Release 1.0 placed 20,837 hold buffers in the block, every one a BUFx2. The
platform's dont-use pattern ``*xp*`` also removes the kit's hold cells
HB1xp67 to HB4xp67, so the repair had only buffers of 13 to 19 ps at FF.
The repair now allows the hold cells, and only there: setup, slew and
capacitance repair still run with them in the dont-use list
(``flow/scripts/hold_repair.tcl``, settings ``STRIP_HOLD_CELLS`` and
``TOP_HOLD_CELLS``).

The repair keeps one cell for a whole run, chosen by delay over area. With
the hold cells allowed it takes HB4xp67 (0.102 um2, 1.4 times a BUFx2), in
RVT at the partition and LVT at the top. HB4xp67 drives weakly, 208 ps of
slew at SS into 11.5 fF, and the top's full reroute grew slew by up to 1.56
times (run record *Top: slew after the reroute, at partition pins and at ports*). A hold cell whose output slew at SS passes
200 ps (320 ps over 1.6) is therefore turned into a BUFx2 of the same Vt
after the repair, and a second pass with buffers alone mends what that
leaves and the endpoints where a hold cell would cost the setup margin. The
repair keeps the stage's setup margin (20 ps at both levels, 10 ps in the
routed-database stage), since a hold cell takes about 114 ps at SS at the
partition, where an early trial without it lost 10 ps of setup (24.1 to
14.2 ps).

Trials
------

Each trial ran the repair stage alone at 4 threads on release 1.0's saved
database (run closing_2), with placement parasitics at the tree and
extracted parasitics in the routed-database stage.

==========================  ================  ================  ======================
figure                      release 1.0       hold cells        stage, trial
==========================  ================  ================  ======================
partition, hold cells       3,302 BUFx2       2,144 HB4xp67     tree, strip_hb2
                                              and 3 BUFx2
partition, their area       240.7 um2         218.9 um2         tree, strip_hb2
partition, setup at SS      +24.1 ps          +21.3 ps          tree, strip_hb2
partition, hold at FF       +14.8 ps          +14.8 ps          tree, strip_hb2
top, hold cells             4,391 BUFx2       2,142 HB4xp67     tree, top_hb
top, setup at SS            +19.7 ps          +20.2 ps          tree, top_hb
top, hold at FF             +12.2 ps          +13.9 ps          tree, top_hb
top, hold cells             2,271 BUFx2       2,214 HB4xp67     routed database, top_incr
==========================  ================  ================  ======================

The hold cells themselves, at SS (``report_hold_cells``):

================  =====  ===============  ===============  ================  ================
trial             cells  mean delay       worst delay      least setup       worst output
                                                           slack through     slew
================  =====  ===============  ===============  ================  ================
strip_hb2         2,144  113.9 ps         181.9 ps         +30.6 ps          189.8 ps
top_hb            2,142  85.1 ps          141.1 ps         +27.0 ps          100.4 ps
top_incr          2,214  81.4 ps          111.2 ps         +37.5 ps          73.1 ps
================  =====  ===============  ===============  ================  ================

Two hold cells of the partition passed 200 ps and became buffers. Trial
top_hb ran before the repair kept the setup margin, trial top_incr's
routed-database stage stopped in detailed routing (run record *Routed-database stage: hold margin and the reroute*),
so the slew of the hold cells after the reroute is not measured yet.

Where the cells go
------------------

The classes of the top's hold record, and the same report at the partition
with the clock leaf net in place of the trunk region, before the repair at
the tree (FF, margin 15 ps, endpoints under 0 and under the margin):

==================================  ===========  ===========
partition class                     under 0      under 15 ps
==================================  ===========  ===========
scan shift, between leaf groups     330          1,544
functional, between leaf groups     2            442
into srams                          232          264
from input ports                    108          110
to output ports                     0            18
scan shift, within a leaf group     0            18
==================================  ===========  ===========

==================================  ===========  ===========
top class                           under 0      under 15 ps
==================================  ===========  ===========
scan shift, within a region         368          1,175
functional, within a region         41           418
from input ports                    299          303
scan shift, between regions         57           98
into srams                          0            86
functional, between regions         0            51
scan shift, off the trunk           0            19
==================================  ===========  ===========

At the tree a hold cell replaces about two buffers, because most endpoints
there miss by 20 to 45 ps. In the routed-database stage it does not help:
the 2,319 endpoints under its 20 ps margin lie between +4.4 and +20 ps, so
each takes one cell whatever its delay. That count is set by the stage's
margin.
