Metal ECO: the base bench and the stall-flag tests on the patched RTL
=====================================================================

Runs metal_base_bench and metal_function applied ``eco/map_stalled.patch``
(and, for metal_function, ``eco/map_stalled_tb.patch``) to the copy under
``build/eco/src`` and ran sign-off's function checks of
``signoff/clackamas_lde_metal.toml``. They decided that the ECO's RTL
change leaves the folded testbench's view of the block unchanged, and that
the stall flag behaves as the specification gives.

Before the RTL patch was written, the folded bench was read for accesses
near 0x01A. It reads 0x018 (``DRIVE_LIMIT``), writes and reads 0x019 and
0x020 as unmapped, and never reads or writes 0x01A to 0x01F.

::

    metal_base_bench (-D bench=clackamas_lde_metal_base, unpatched bench)
    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 480 s

    metal_function (patched bench, map_drop run with +map_stalled)
    PASS  bench        16 of 16 items passed, 1116 s
    PASS  mutants      2 of 2 items passed
    an access requested in cycle r is performed in cycle r+7, cfg_ack rises in cycle r+23
    reads in random stalls: 205 clear, 16 set, 3 either

The configured mutant draw caught 30 of 30 and 19 of 20, with survivor 107
in the partition's search alone, and none of its mutants falls in the stall
flag's logic. Two further draws (``--seed 2`` and ``--seed 3``) also drew
none there, so the mutant check has not yet judged the flag's tests. The
``--seed 2`` draw left seven survivors elsewhere (listed in *Verification*,
Known weaknesses).

Not run: gate simulation and every layout check of the metal
configuration, since the stage that connects the spares on the routed top
does not exist yet.
