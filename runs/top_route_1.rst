Top: detailed routing, repair on the routed database and first sign-off
=======================================================================

The top was routed from the global routes of run top_cts_1 on M2 to M7 with
8 threads: 6,180 violations after the first pass, none after 21 passes, in
30 minutes. Extracted, it had positive setup but 73 hold misses::

    routed ss: setup 31.1 ps, tns 0.0 ps, hold -43.7 ps
    routed ff: setup 217.3 ps, tns 0.0 ps, hold -43.5 ps

Repair on the routed database
-----------------------------

``flow/scripts/top_eco.tcl`` repairs hold with the extracted parasitics and
a 10 ps margin. The first version destroyed the wires of the 186 nets that
the 71 new buffers touched and ran the detailed router. The router took a
guide for every net from the incremental global routing and routed every net
again over the wires that it still had::

    Completing 90% with 584155 violations.

That run was stopped. The stage now removes every signal wire and routes the
whole top again along the guides (another 30 minutes), which ended with no
violation::

    eco ss: setup 29.5 ps, tns 0.0 ps, hold 20.2 ps
    eco ff: setup 216.3 ps, tns 0.0 ps, hold 5.6 ps

Sign-off and own checks on this database
----------------------------------------

``signoff run signoff/clackamas_lde.toml`` on it failed or left open:

=================  ===========================================================
check              miss
=================  ===========================================================
electrical         slew over 320 ps on 17 pins at SS (worst 378 ps at
                   ``_19308_/C2``), on long wires of the read data below the
                   partitions and of the pixel bus
clocks             port skew 54.6 ps at SS (at most 50) at the pixel input
                   registers; clock-pin slew 151.5 ps at TT (at most 60) on 66
                   pins of ``u_process``
constrained        24 return registers of ``reg_rdata[31:26]``, which the
                   partitions tie low and their views do not time
lvs                8 M2 shapes of the database missing from the GDS; the
                   constant ``reg_rdata[29:26]`` of each partition meet on one
                   net inside it, a short between four top nets
structure,         8 reserved pixel inputs unread and 103 crossings unlisted;
crossings          listed with reasons after the run and passed on rerun
=================  ===========================================================

The other checks passed: lock, size, design, bench, coverage, mutants,
exceptions, sdc, placement, grid, macros, equiv, rtl, gatesim, parasitics,
corners, slack (both modes at SS, TT and FF: setup +32.1 ps at SS, hold
+5.6 ps at FF), power (240.5 mW with each partition at the 51.4 mW of its own
run, an estimate), ir (1.53 % VDD, 1.46 % VSS, at most 2 %, an estimate) and
levels. Twelve of them were reported as failures only because their pending
rows, written before the top was routed, had nothing left under them. After
the run, ``structure``, ``crossings`` and ``constrained`` passed on reruns of
those checks alone, with the entries below.

=================================  ==========================================
own check                          result
=================================  ==========================================
scan shift, 21 chains              pass, 21,741 flip-flops, 389 s
floorplan rules, routed            pass, SLVT 1.9 %, top cells 15.6 % of the
                                   free area, keep-out clear below M8
flat timing func SS / FF           setup +27.2 / +207.7 ps, hold +18.7 /
                                   +4.5 ps
flat timing shift SS / FF          setup +831.7 / +914.3 ps, hold +18.7 /
                                   +4.5 ps
flat timing, partition budgets     fail: scan ports 73 to 201 ps over 40 %,
                                   read data and decisions up to 38 ps under
                                   the hold floor of 0
bus plan against the database      pass, 32 rows
=================================  ==========================================

Fixes that followed
-------------------

* Slew: the routed-database stage now runs ``repair_design`` with a 10 %
  slew margin ahead of the hold repair (43 buffers on 36 nets, 4 cells
  resized, then 111 hold buffers). Its result is run top_route_2.
* ``reg_rdata[31:26]``: a case analysis in the sign-off modes
  (``constraints/clackamas_lde/partition_outputs.sdc``) states the constant.
* Reserved pixel bits and the register port's crossings are listed in the
  top's sign-off configuration.

Open for the next runs: port skew and clock-pin slew (the group balancing
must hold the port registers within 50 ps of the mean and the leaves within
60 ps of slew), separate tie cells for the partition's constant outputs, the
missing M2 shapes, and partition scan and output budgets that the top can
meet.
