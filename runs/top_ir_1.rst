Top: IR drop, M8 straps 2.0 um and M9 every 10.8 um
===================================================

Sign-off read 1.95 % (13.6 mV) of static drop on VDD in run top_route_3,
against the top's 2 % share. The figure rests on the estimated power of the
SRAM models and of the partitions (51.5 mW each, from their own run), so it
is an estimate.

Where the drop lay
------------------

Sign-off's current file (``ir/VDD.current.csv``) gives each segment and via
with its current. Over ``u_strip3``, one partition copy:

================================  ===========================  ===========================
segments                          top_route_3                  closing_1
================================  ===========================  ===========================
M5 within the partition's pins    352, up to 1.98 mA           352, up to 1.69 mA
M5 to M8 stacks                   352, up to 1.77 mA           352, up to 1.51 mA
M8 segments                       1,034, up to 4.84 mA         2,046, up to 2.87 mA
M8 to M9 cuts                     1,284, up to 0.71 mA         3,288, up to 0.67 mA
M9 segments                       820, below 1 nA              1,816, below 1 nA
================================  ===========================  ===========================

The command draws a partition's whole current (73.5 mA) at the middle of its
height, at (373.1, 97.9) for ``u_strip3``, so the current runs along the
partition's M5 pins to the two M8 straps next to the middle, down their
stacks, and along those straps to the M9 straps, which are the supply pins
and carry almost none of it. With sign-off's resistances (M5 0.463 and M8
0.401 ohm a square, V5 11.8 and V6 and V7 8.2 ohm a cut), the drop of
top_route_3 was about 7 mV along M8 and about 6 mV in the stacks and the
partition's pins.

Fix
---

The M9 straps come every 10.8 um instead of 21.6 um, which halves the
longest M8 run to an M9 strap, and the M8 straps are 2.0 um wide instead of
1.6 um, the widest that the kit's rules allow (PDN-0107 at 2.4 um). The M8
pitch (8.64 um) and its offset from the partition origin stay, so the
landing points on the partitions are the same 704 a copy (design review R6).
The stacks keep four rows of cuts for the M6 width rule. The derivation is in
the power-grid section of the top floorplan document.

Result
------

==========  ===========  ===========
net         top_route_3  closing_1
==========  ===========  ===========
VDD         1.95 %       1.65 %
VSS         1.95 %       1.65 %
==========  ===========  ===========

The drop fell by 2.1 mV, less than the 4 mV estimated for the M8 part,
because the current now spreads over more M8 segments but still
enters through the same stacks. What is left lies mostly in the partition's
M5 pins between the middle row, where the command draws the current, and the
nearest landing (1.69 mA over 2.16 um of a 0.216 um strap, about 7.8 mV).
That stretch is inside the partition, where the partition's own analysis,
fed at the landing points, already counts the drop along M5 (0.53 %), so
the two figures overlap there. Neither was changed to remove the overlap.
