Partition: registers shared by the lanes, rebuilt to GDS
========================================================

The first whole sign-off run of the partition failed ``rtl``::

    rtl     fail  145 of 4606 registers' next states differ from the RTL: u_search.column[0], ...
            fail  8 of 584 macro inputs differ from the RTL: ...u_sram.u_regfile/waddr_in[6], ...

Cause
-----

``points.txt`` of the check listed 18 registers that exist only in the RTL.
Both lanes' count pipelines registered the same enable, buffer, generation and
zone column (the upper three bits of the word address) in their update and
write stages, and the search terms registered the group's valid and zone
flags twice. Synthesis kept one copy of each. The proof then had no partner
for the other copy, and its fan-out, which reaches the search through the
SRAM read and write addresses, could not be matched. Listing the registers
under ``[[retimed]]`` was tried on the old netlist and still failed: 15
registers differed, because the random runs start the two RTL copies at
different values, a state that the netlist cannot hold.

Fix
---

The RTL now holds each of these registers once. ``strip_count_control``
registers the stage controls of the count pipeline for both lanes, and the
search terms take their valid and zone flags from the dark-count stage.
Behaviour is unchanged (partition bench 15 of 15, mutants at the bar). The
partition was rebuilt from synthesis with unchanged settings.

Result
------

``signoff run signoff/lde_strip.toml``, whole run on the rebuilt layout:

=================================  =================  =================
figure                             strip_route_2      this run
=================================  =================  =================
``rtl``                            fail (145, 8)      pass
synthesized cells                  25,746             25,805
placed cells                       29,116             29,055
cell area                          4,180.3 um2        4,193.8 um2
utilization                        61.4 %             61.5 %
setup WNS at SS                    +19.2 ps           +49.6 ps
hold at FF                         +10.6 ps           +10.8 ps
clock latency at SS (mean)         206.8 ps           208.2 ps
clock skew                         36 ps              37 ps
power (workload, TT)               51.35 mW           51.40 mW
static IR drop, at the landings    0.51 %             0.51 %
router violations, DRC markers     0, 0               0, 0
=================================  =================  =================

Every check passed except ``record``, which needs the run's row in
``runs/signoff.csv``. The setup gain comes with the new netlist, not with a
setting, and is not understood in detail. Power and IR drop rest on the
abstract regfile views and are estimates.

The picture ``runs/lde_strip_layout.png`` shows this run's GDS (M2 to M5).
