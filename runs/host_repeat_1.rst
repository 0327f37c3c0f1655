Run host_repeat_1: a rebuild that did not repeat on another host
=================================================================

Release 1.1 (commit 7fd7485, run release_1_2) was rebuilt from a fresh clone
of commit aef326f with an empty ``build/`` on another host of the same
machine kind (AMD EPYC, family 25 model 1, AVX2 and FMA, no AVX-512), with
``make -k signoff handoff-cases NUM_CORES=8``. Every figure met its bar, but
the partition failed sign-off's ``rebuilt`` check on its own committed views:
the three Liberty views differed beyond 1 % in 148 to 215 entries
(``dec_valid`` capacitance 0.2040 against 0.1954, ``pix_valid`` setup 71.9
against 73.0 ps), and both SDC files named another ``-reference_pin``
(``u_settings.search_thresholds[284]`` against ``[194]``). The LEF was equal.
The top was not signed off by make, because ``signoff-top`` waited on a
passing ``signoff-strip``.

First stage that differs
------------------------

Each stage database was read at one thread with ``read_db`` and written with
``write_def``, and the DEF's md5 was taken without its ``DATE`` and comment
lines:

=================  ============  ============  =====================================
stage              other host    release_1_2   after the fix, builds A and B
=================  ============  ============  =====================================
2_1_floorplan      2dd67f6b      2dd67f6b      2dd67f6b, both
2_2_pdn            c7b67fec      c7b67fec      c7b67fec, both
2_3_scan_swap      ff11642c      ff11642c      ff11642c, both
3_1_global_place   aa0709fe      aa0709fe      aa0709fe, both
3_2_scan_stitch    ceee0091      ceee0091      ceee0091, both
3_place            503e3d78      503e3d78      503e3d78, both
4_1_cts            f0a32d47      c012d632      333a7f94, both
4_cts              78ad9544      1bc50e18      8e013b9c, both
5_1_grt            fd52252e      111165d7      5b3c8491, both
5_2_route          01f10fa7      4bef554c      01a882ea, both
6_final            695919f8      ab48fbb8      13db0292, both
=================  ============  ============  =====================================

The placed partition is the same on both hosts, and the clock-tree stage is
the first that differs. The md5 of ``1_synth.v`` is not comparable between
clones, because Yosys writes the clone's path into every ``src`` attribute.

Cause
-----

The clock-tree stage holds the regfiles' clock pins back from the tree
builder and then gives each regfile a clock buffer of its own
(``hang_macro_clocks``). It took the four regfiles in the order of
``lsort -unique`` over their Tcl handles. A handle's text is the object's
address, written byte by byte from the lowest, so the order followed the
low bytes of four heap addresses. Those move with everything that the
process allocated before, the size of its environment among them.

The unchanged stage was run again on release_1_2's placed partition with an
extra environment variable of a given size, everything else equal:

=========================================  ============================  ==========
condition                                  regfile order (lane, buffer)  4_1_cts
=========================================  ============================  ==========
as in release_1_2                          11 00 01 10                   c012d632
extra 0 or 16 bytes                        11 00 01 10                   c012d632
extra 32, 48, 80, 128, 200 or 300 bytes    00 01 10 11                   333a7f94
``setarch -R``, no address randomization   11 00 01 10                   c012d632
``taskset -c 0-3`` or ``10-14``            11 00 01 10                   c012d632
clone at a longer path                     11 00 01 10                   c012d632
=========================================  ============================  ==========

Address randomization and the CPU set changed nothing, because only the low
bytes of the addresses decide the order and randomization moves whole
pages. The other host, with its own environment, gave a third order and a
third layout (f0a32d47). The buffers then have other names and the
database another instance order, so detailed placement, the repair and
routing take other paths.

Fix
---

Commit d9ed110 takes the regfiles in order of name. That order is the one
that the padded runs had found, so the fixed stage gives 333a7f94 with no
extra environment and with 48 extra bytes under ``setarch -R`` and
``taskset -c 8-14``. No other sort of handles is left in the stages that
write a layout. The top's clock-tree stage uses the same procedure for its
four SRAMs, so its layout changes too.

Two fresh clones of commit d9ed110 with empty build folders were then built
side by side at 8 threads: build A (run rel13a) as a release run
(``make -k renew-views signoff handoff-cases RECORD="lde_strip
clackamas_lde"``) and build B with 1000 extra bytes of environment under
``setarch -R taskset -c 7-14``. The fingerprints of every stage of both levels
are in the table above (partition) and below (top).

=================  ============  ============  ==============
top stage          release_1_2   build A       build B
=================  ============  ============  ==============
2_1_floorplan      94b6cc56      94b6cc56      94b6cc56
2_2_keepout        97e8acc9      97e8acc9      97e8acc9
2_3_pdn            aae1eeb2      aae1eeb2      aae1eeb2
2_4_scan_swap      6f2853e3      6f2853e3      6f2853e3
3_1_global_place   51c1557d      51c1557d      51c1557d
3_2_scan_stitch    28ad9cc9      28ad9cc9      28ad9cc9
3_3_place          3b4d8b78      3b4d8b78      3b4d8b78
4_1_cts            1d45c79d      3cdc065b      3cdc065b
4_cts              d84ee3c7      83d2d0eb      83d2d0eb
5_1_grt            a66fc2da      381632e8      381632e8
5_2_route          df84aeaa      d07c798b      d07c798b
5_3_eco            3bf82129      aacb2cd6      aacb2cd6
6_final            32cb9e74      8ffed5ff      8ffed5ff
=================  ============  ============  ==============

Both builds wrote the same databases at every stage of both levels, and
their abstracts, Liberty views and SDC files of both levels are byte for
byte the same.

The layout of both levels differs from release 1.1's, so release 1.2's base
gets a new record and new views. Commit d9ed110 differs from release 1.1 in
this sort alone, apart from the make targets and documents. The abstracts of
both levels are byte for byte release 1.1's.

Build A's sign-off, which wrote the record and whose views were renewed
and committed with this record::

  SIGNOFF PASS lde_strip: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN clackamas_lde (not signed off): 29 passed; open: drc;
    not applicable: frozen, antenna, faults, record
  fail rule/M4.W.3: 980 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]

=========================  ==============  ==============  ==============  ==============
figure                     lde_strip 1.1   lde_strip A     top 1.1         top A
=========================  ==============  ==============  ==============  ==============
setup at SS                +36.3 ps        +34.9 ps        +36.7 ps        +31.6 ps
hold at FF                 +9.4 ps         +11.0 ps        +8.7 ps         +7.6 ps
wire length                130,726 um      130,772 um      189,430 um      189,412 um
cell area                  4,037.8 um2     4,037.8 um2     2,978.1 um2     2,978.7 um2
power (estimate)           50.9 mW         50.9 mW         237.2 mW        237.2 mW
=========================  ==============  ==============  ==============  ==============

Every figure stays within its target of release 1.1 (setup at least +10 ps,
hold at least +5 ps). Build A's run time is not a figure of the flow: its
process group was stopped twice, for 21 and 12 minutes, while trials of the
ECO stage ran, because three routers at once would not fit the machine's
memory. Stopping a process does not change what it writes.
