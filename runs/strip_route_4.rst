Partition: a tie cell for each constant output, and budgets the top meets
========================================================================

The first whole sign-off of the top (run top_route_2) found two faults that
the partition causes.

LVS of the top reported four shorts, one a partition copy::

    4 shorts: u_reg_return0.reg_rdata[26] to u_reg_return0.reg_rdata[27] to
    u_reg_return0.reg_rdata[28] to u_reg_return0.reg_rdata[29], ...

The bits 31 to 26 of ``reg_rdata`` are constant 0. Synthesis shares one
TIELOx1 among all constants, with a BUFx2 in front of each output, and
``remove_buffers`` in the global placement stage then put all six outputs on
the shared tie net. The stage now gives every output that is driven by a tie
cell a tie cell of its own, and the shared net loses the port's name. Ten
outputs were separated. In ``6_final.v`` each of ``reg_rdata[31:26]`` now has
its own ``TIELOx1``.

Flat timing across both levels of run top_route_2 showed that the
partition's port budgets did not hold at the top, although every path met
timing. The scan ports had 40 % of the period outside the partition in mode
``func``, and the chains between partitions took 474 to 620 ps there, through
the top's hold buffers for shift. The decision and read-data outputs had a
hold floor of 0, and their capture registers at the top were clocked up to
40 ps after the partition's mean clock arrival. The budgets are now 70 % for
the scan ports in ``func`` and a minimum output delay of -50 ps for the
decisions and read data, in ``constraints/lde_strip/func.sdc`` and in the
partition's sign-off configuration alike. Inside the partition a scan port
reaches one flip-flop, and the outputs come straight from registers.

The partition was rebuilt from synthesis (the constraints are an input of
every stage), and signed off again (``signoff run signoff/lde_strip.toml``,
run strip_signoff_3)::

    SIGNOFF PASS lde_strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  =================  =================
figure                          strip_signoff_2    strip_signoff_3
==============================  =================  =================
setup at SS                     +49.6 ps           +42.6 ps
hold at FF                      +10.8 ps           +9.7 ps
cells placed                    29,055             29,370
utilization                     61.5 %             61.8 %
IR drop, landing points (est.)  0.51 %             0.53 %
power (est.)                    51.4 mW            51.5 mW
clock latency at SS, mean       208.2 ps           217.8 ps
clock-pin slew at TT            not recorded       23.9 ps
DRC markers judged              0                  0
==============================  =================  =================

Power and IR drop rest on the abstract regfile views and are estimates. The
new views were written one corner a session, as before.

Flat timing of the top on this partition (run top_route_3) then found the
scan ports up to 202 ps over their 40 % in mode ``shift``, where each chain
starts at a top scan port with a budget of 40 % of its own, and read data up
to 26 ps under the hold floor of 0 in ``shift`` too. The shift budgets are
now 60 % for the scan ports and -50 ps for the decisions and read data, in
``constraints/lde_strip/shift.sdc`` and the sign-off configuration. The
constraints of mode ``shift`` are no input of the partition's flow, so the
layout stayed as it was. Sign-off passed again (run strip_signoff_4), and
the figures were recorded (``--record``, run strip_signoff_5, SIGNOFF PASS).
