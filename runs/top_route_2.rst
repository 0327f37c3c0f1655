Top: slew repair and router patches in the routed-database stage
================================================================

Run top_route_1 left slew over the 320 ps limit on 17 pins at SS and 17,112
routing markers (13,867 of them Min_Area on M2). The routing check named the
cause of the markers::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routed-database stage (``flow/scripts/top_eco.tcl``) extracted the top
for its report and then wrote its database, so the router's patches were
lost before the final stage. It now writes the database first. It also runs
``repair_design`` with a 10 % slew margin ahead of the hold repair, which
inserted 43 buffers on 36 nets and resized 4 cells, then 111 hold buffers.
The top was routed again along its global routes with no violation.

Result
------

``signoff run signoff/clackamas_lde.toml --only electrical,slack,clocks,routing,lvs,drc``
and the project's own checks on the new database:

=================================  =================  =================
figure                             top_route_1        top_route_2
=================================  =================  =================
setup at SS (sign-off)             +32.1 ps           +32.0 ps (flow)
hold at FF (sign-off)              +5.6 ps            +8.6 ps (flow)
pins over the slew limit, SS       17 (378 ps)        3 (339 ps)
routing markers                    17,112             0
LVS                                4 shorts, 8 shapes 4 shorts
                                   missing from GDS
port skew at SS                    54.6 ps            56.6 ps
clock-pin slew at TT               151.5 ps           157.2 ps
flat timing func SS setup / hold   +27.2 / +18.7 ps   +28.3 / +17.1 ps
flat timing FF hold                +4.5 ps            +2.8 ps
bus plan check                     pass               pass (table redone)
=================================  =================  =================

``slack`` passed in both modes at every corner, and ``routing`` passed. The
three pins left over the slew limit are on wires that OpenROAD's extraction
put under the limit with 10 % to spare, so the two extractions differ by
more than that margin on them.

DRC fell from 43,501 to 24,296 markers in rules that stock blocks break
nowhere: M5 may not bend (22,602), M4 width an even multiple of its minimum
(938), M6 wider than 640 nm (702, near the left edge) and V7 enclosure by M7
(54). The corner-spacing and minimum-area markers went with the patches. The
rest sit in the power grid of the left column and along the supply stacks
and are not yet traced to the stage that draws them.

Not rerun on this database: the whole sign-off run (gatesim, equiv, rtl,
power, IR drop, record and the rest passed on top_route_1), the scan shift
simulation and the views.

The picture ``runs/clackamas_lde_layout.png`` shows this run's GDS (M5 to M7,
the PLL keep-out blank at the middle of the bottom edge).
