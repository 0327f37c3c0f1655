Partition: whole sign-off run
=============================

``signoff run signoff/lde_strip.toml`` on the layout of run strip_route_3,
after its figures were recorded with ``--record`` into ``runs/signoff.csv``
and the pending rows of the RTL comparison and the record were removed. The
bench in this run is the one with the swap and frame-start sweeps. The
verdict lines, with the run times cut::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed
    SIGNOFF PASS lde_strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition is signed off at its own level. Figures that rest on the
abstract regfile views (power 51.4 mW, IR drop 0.51 % at the landing points,
the paths through the macros) are estimates. Flat timing of the partition
inside the top, which sign-off does not judge, is a project script of its own
and is recorded with the top.
