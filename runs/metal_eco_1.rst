Metal-only ECO of MAP_STALLED
=============================

Run metal_eco_1 ran ``make eco-final eco-views eco-sdc`` of commit f731749
on the routed base top of run top_spares_2, then sign-off of
``signoff/clackamas_lde_metal.toml`` and the metal top's own checks. The
stage (``eco/map_stalled.tcl``) had been written and tried on the routed top
of trial top_spares_1, whose figures are not repeated here. It is not a
release run, and the metal top's views and record were not committed.

The stage
---------

The stage finds its signals by query. Registers are found by their RTL
names, and nets by truth tables evaluated from the cells' Liberty functions
through buffers and gates: every address bit in both polarities, the
inverse of the write strobe (merged by synthesis with the reset into the
configuration clock gate's enable), the core reset and the output stage's
free signal, ``~map_valid | map_ready``, taken after the base's hold cell on
``map_ready``. The upper half of the 0x1A decode already existed as a net,
so three gates were not needed.

::

    eco decode: upper_hit taken from 3 existing nets, _06374_ first
    eco flag flip-flop spare_14_sdfhx1_0 at 425.0 25.5 um, 14.1 um from the free signal's driver
    eco scan: spare_14_sdfhx1_0 stitched ahead of u_output.write_pointer\[1\]$_SDFF_PP0_ on leaf clknet_3_6__leaf_clkbuf_region_10_net_regs, 3.6 um apart
    eco repeaters on map_stalled_flag_n, 181 um: spare_14_bufx4f_0 (cluster 14), spare_12_bufx4f_0 (cluster 12) for 1 of its loads
    eco repeaters on map_stalled_clear, 181 um: spare_09_bufx4f_0 (cluster 09), spare_11_bufx4f_0 (cluster 11) for 1 of its loads

The flag's flip-flop stands beside the output stage, because ``map_ready``
has the shortest budget (500 ps of input delay). The clear and the
read-back cross the bottom strip in a full cycle. With the flip-flop in the
register block, the first trial on top_spares_1 read -9.5 ps of setup once
routed.

========  =====  ===================
spare     used   clusters
========  =====  ===================
NAND2x1   4      09, 10, 10, 14
NOR2x1    3      09, 10, 14
INVx1     1      10
OAI21x1   2      09, 14
BUFx4f    4      09, 11, 12, 14
SDFHx1    1      14
========  =====  ===================

Thirty-two nets changed, and only those were routed, in a scratch session
from the patched DEF with every other net held as special wiring. The
router ended with no violation, and the wiring was spliced back. Extraction
runs in a session of its own, because ``extract_parasitics`` in the stage's
session reordered every wire and dropped the router's patches (the first
trial's final database had lost all 32,156 of them, and sign-off counted
14,408 nets rerouted).

Results
-------

::

    eco path flag next state   spare_14_sdfhx1_0/D: ss setup slack 114.3 ps from map_ready; ff hold slack 38.9 ps from map_ready
    eco path read data bit 0   u_top_registers.read_data[0]$_SDFF_PN0_/D: ss setup slack 166.4 ps; ff hold slack 87.3 ps
    eco path scan link in      spare_14_sdfhx1_0/SI: ff hold slack 37.6 ps
    eco path scan link out     u_output.write_pointer[1]$_SDFF_PP0_/SI: ff hold slack 23.1 ps
    eco slew routed: worst 197.9 ps at SS on the new nets, at u_top_registers.read_data[0]$_SDFF_PN0_/D
    eco hold repairs: 0
    eco goals: setup 23.2 ps at SS against 10.0, hold 7.8 ps at FF against 5.0

No untouched endpoint lost more than 1.0 ps of hold at FF, apart from the
re-stitched scan link itself (``u_output.write_pointer[1]`` SI, 13.0 ps,
now at +23.1 ps). The worst hold of the metal top, +7.8 ps, is the base's
scan-shift endpoint between regions at +8.2 ps, which lost 0.4 ps.

==================================  ==================  ==================
figure                              base, top_spares_2  metal, metal_eco_1
==================================  ==================  ==================
setup at SS (flow)                  +23.2 ps            +23.2 ps
hold at FF (flow)                   +8.2 ps             +7.8 ps
flat timing func, setup SS / hold   +23.2 / +8.2 ps     +23.2 / +7.8 ps
flat timing shift, setup SS / hold  +840.8 / +8.2 ps    +840.8 / +7.8 ps
cells added, removed, moved         none                0, 0, 0
spares used                         none                15 of 336
nets changed, nets rerouted         none                32, 32
worst clock pin slew at SS / TT     47.3 / 43.6 ps      47.3 / 43.6 ps
LEF                                 release 1.2's       the base top's
==================================  ==================  ==================

The metal top's own checks passed: the floorplan rules with the spare rule,
clock slew at SS and TT in both modes, the scan shift simulation through all
21 chains with the used spare flip-flop on one of them, and flat timing in
both modes at SS and FF. The stage ran in 7 minutes at 8 threads. The hold
repair with spare hold buffers was not exercised, because no endpoint fell
under the goal.

Sign-off
--------

Sign-off of the metal configuration ended SIGNOFF FAIL with 27 checks
passing, ``lock``, ``equiv``, ``rtl``, ``frozen``, ``goals``, ``bench``,
``gatesim`` and ``mutants`` among them (``frozen``: cells added, removed,
resized and moved 0; goals: setup +23.2 ps, hold +7.8 ps). The run was
started before the configuration listed the views under ``views/eco``, so
``rebuilt`` was not applicable. Two checks failed:

::

    FAIL  routing      5 of 10 items passed
            fail rules/Corner_Spacing/M2: 4 ... _03872_ and spare_12_tie_lo at 346.457 24.507 um, _06458_ and net4497 at 259.909 30.339 um ...
            fail rules/Corner_Spacing/M3: 3 ... _10131_ and u_output.limited_data[1] at 429.939 25.099 um ...
            fail rules/Lef58EolKeepOut/M4: 3 ... _03325_ and net5083 at 424.159 29.664 um ...
    ERROR record       runs/signoff.csv has no row for clackamas_lde_metal

Every router marker lies between a net that the ECO changed and a
neighbour, and ``drc`` finds 7 markers at the same places (M2.S.6 2,
M3.S.6 3, M4.S.2 2) beside the partitions' 914 of M4.W.3. The scratch
session held every other net as special wiring and its router reported no
violation, so it did not check corner spacing and the end-of-line rules
against the held wires. A repair of these places is still to be found, and
until then they stand in ``signoff/pending`` with the missing record.
``levels`` follows the partition's open ``rebuilt``.

A trial in a separate clone, not landed, ran the stage with the changed
nets routed at twice the minimum spacing (a non-default rule of the scratch
session). Its router went from 105 violations to 0 in four passes, and the
stage ended at setup +23.2 ps and hold +7.9 ps. Its layout was not signed
off, so whether it clears the 12 markers is not known.
