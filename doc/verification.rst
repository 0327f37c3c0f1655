Verification
============

Both levels are verified against the reference model ``lde_ref_pkg``, a
SystemVerilog package written from the specification. It models binning, the
zone decision, the strip's frame, swap, error and overrun rules with the
working and search copies, and the map's spatial step, filter and stream
order. Its decision, binning, filter, spatial-step and stream functions were
compared with a second implementation in Python on 6,000 random cases with no
difference.

The testbenches are self-checking and written from the specification. They
read no internal signal of the design. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``, and every expected value comes from the model.

Partition testbench
-------------------

``lde_strip_tb`` checks ``dec_valid`` in every cycle and each decision
(``dec_row``, ``dec_col``, ``dec_level`` and ``dec_first``) at its cycle (row
end plus a constant latency plus 16 cycles a zone column), and ``reg_rdata``
in every cycle after the first read. A run can take several tests, separated
by commas, with a reset between them, because the bench is limited to 12
runs. All 12 runs take about 11 s.

=======================  =====================================================================
run                      what it checks
=======================  =====================================================================
``workload``             full rate, zones of 2 x 12, two back-to-back frames with settings
                         changed in mid-frame; prints ``FIGURE zone_cycles 16``
``min_zone``             zone size 17 gives no overrun, size 16 (four shapes) gives an overrun
                         and a correct prefix; a swap during each of the 8 zones of a search
                         (R3); the search's start delay measured from the ports, then a
                         swap in every cycle of a search (153 zone rows) and budgets
                         changed at 127 frame starts that land in every cycle of the last
                         zone row's search
``midframe``             all thresholds and ``ZONE_HEIGHT`` rewritten in zone row 5; budgets
                         and ``DARK_BIN`` written in mid-frame (R5, R10)
``errors``               beats before the first SOF, early, late and missing EOL, SOF in rows
                         4, 9 and 17, extra beats after row 17
``mark_cut``             zones of 17 x 1 with zone rows of 12 beats, which end before the
                         search of the row before reads zone column 0, and of 40 beats,
                         which end after it has read columns 0 and 1: ``dec_first`` moves to
                         row 1 when row 0 is cut, to row 2 when rows 0 and 1 are cut and to
                         row 17 when rows 0 to 16 are cut, and stays on row 0 (or row 1)
                         once zone column 0 is read; the rows of the marked decisions are
                         compared with this list as well as with the model (run with
                         ``errors``)
``mark_next_frame``      frames that issue no decision (a SOF error five beats after the
                         SOF, every zone row cut, zone rows 0 and 1 cut and then a SOF
                         error), each followed by a frame whose first decision is marked:
                         row 0, or row 1 when that frame's row 0 is cut as well (run with
                         ``errors``)
``full_zone``            three 240 x 240 zone rows at the reset geometry, flat zones of 57,600
                         pixels in one bin, budgets at 26-bit and 22-bit edges
``wide``                 six 5,120-pixel zone rows with random budgets
``tight``                zones that decide exactly at a count, luminance or leakage edge
``registers``            reset values of all 256 addresses, patterns, clamping, unmapped
                         addresses
``counters``             saturation at 65,535, clearing, a write in the same cycle as an event
``reset``                minimum-length ``rst_n`` in traffic and in a search, first-cycle
                         accesses after reset
``random`` (2 seeds)     random geometry, gaps, settings, errors
=======================  =====================================================================

Top testbench
-------------

``clackamas_lde_tb`` checks every map word against the model, clamped by
the drive limit that the map took. The expected maps come from the
testbench's own decision collection, which takes each decision of the strip
model with its ``dec_first`` mark and follows the specification's Decision
collection. A marked decision of zone row 0 starts the strip's frame. One of
another zone row ends the open frame and discards a complete frame of the
strip that waits for the others, as a new frame does. A run can take several
tests, separated by commas, each after a core reset, because the bench is
limited to 12 runs. In every cycle
it checks that ``map_valid`` is low when no complete map is due, that
``map_data`` and ``map_last`` hold while stalled, that ``cfg_ack`` rises only
for an outstanding request, and that ``cfg_rdata`` changes only on a read
acknowledge. ``cfg_clk`` runs at 5.0 ns with a phase that is not a multiple of
the core period. All 12 runs take 12.1 s of simulation (run fold_bench),
4.8 s of it in the register run. The three ``lost_row_zero`` tests run with
``partial_frame``, which took 2.5 s of the 16.0 s that all 12 runs took in run
top_fn on a loaded machine. On the RTL before ``dec_first`` the first two fail: a map
that mixes strip 0's frames A and B streams first, and ``PARTIAL_FRAMES``
stays 0. On the RTL that still kept a waiting complete frame at a marked
decision of another zone row, ``lost_row_zero_waiting`` and the frame D phase
of ``lost_row_zero_sof`` fail: a map that mixes strip 0's older frame with the
other strips' newer one streams where none is due.

=========================================  ==================================================
run                                        what it checks
=========================================  ==================================================
``workload``                               four strips at full rate, six short frames,
                                           random ``map_ready`` stalls, settings in mid-frame,
                                           gains during processing, budgets set for each frame
                                           so that the count, luminance and leakage limits each
                                           decide zones, on exact boundaries; prints
                                           ``FIGURE map_cycles``
``gaps``                                   15 % idle beats, thresholds in any order
``map_drop``                               ``map_ready`` low across two completions (R2)
``overrun``                                a zone row of one strip lost to an overrun or cut
                                           short, so that its frame gives no map and the next
                                           complete frame does
``partial_frame``                          a new SOF after 9 zone rows on every strip (R8,
                                           R11)
``lost_row_zero_line``                     zones of 17 x 1, count budget and dark bin 0,
                                           so each zone decides its frame's pixel level.
                                           Strip 0 sends frame A with a one-beat zone row
                                           6, whose swap cuts row 5's search, and then
                                           frame B with a one-beat zone row 1, whose swap
                                           cuts row 0's search before zone column 0. Strips
                                           1 to 3 send a frame A three frame times later,
                                           then all strips send frame C. Exactly one map
                                           streams, every zone of it at frame C's level,
                                           ``PARTIAL_FRAMES`` is 1 and ``MAPS_DONE`` 1
                                           (run with ``partial_frame``, after a core reset)
``lost_row_zero_sof``                      as ``lost_row_zero_line`` with frame A cut by a
                                           SOF in zone row 9; then strip 0 sends a
                                           complete frame D and a frame E with zone row
                                           0 lost while strips 1 to 3 send D. E discards
                                           strip 0's D, so no map streams and
                                           ``MAPS_DONE`` stays 1. Frame F on every strip
                                           then gives one map, the filter's step from C
                                           towards F, with ``PARTIAL_FRAMES`` still 1
                                           (run with ``partial_frame``)
``lost_row_zero_waiting``                  zones and budgets as ``lost_row_zero_line``. In
                                           frame 1 strip 0 is whole and waits, and strip 1's
                                           one-beat zone row 6 cuts its row 5 search. In
                                           frame 2 strip 0's one-beat zone row 1 cuts its row
                                           0 search before zone column 0, so its marked
                                           decision of row 1 discards its frame 1, and strips
                                           1 to 3 are whole. No map streams and ``MAPS_DONE``
                                           is 0. Frame 3 on every strip gives exactly one
                                           map, every zone at frame 3's level, with
                                           ``PARTIAL_FRAMES`` 1 (run with ``partial_frame``)
``read_reset`` (two phases)                a 20 ns core reset started at each core cycle of
                                           a read, and a reset after the acknowledge with
                                           ``cfg_req`` still high (R1, R9)
``core_reset``, ``port_reset``,            each reset alone and both together in
``both_reset``                             mid-traffic, swept over each cycle of a transfer,
                                           with an access in the first cycle after reset
``registers +drive_limit``                 every register, broadcast and strip addresses,
                                           clamping, then the drive-limit tests (see Drive
                                           limit)
``counters``                               saturation, clearing, overruns counted at the top
=========================================  ==================================================

Latency test
------------

``tests/latency/run.sh`` probes the RTL's own registers (it is a project test,
not a sign-off bench). It measures 2 cycles from the block's input register
to each strip's input register on all four strips over 5,760 beats each, and
3 cycles from a map SRAM read address to the output register. It fails on any
other value, and failed as expected on copies with a 4-cycle pixel path, a
5-cycle map path and one extra station on strip 3.

Scan shift simulation
---------------------

``tests/scan/run.sh`` shifts a pseudo-random pattern through every scan chain
of a netlist, the partition's alone or the top's with the partition's netlist
beneath it. The chains are traced first, from each ``scan_out`` back through
buffers, inverters and scan flip-flops, and into each ``lde_strip`` instance.
The trace gives each chain's clock, its length and whether it inverts, since
``SDFH`` has only ``QN``. A chain fails when it does not start at its own
``scan_in`` bit, mixes clocks or meets a net with two drivers, and the run
fails when a scan flip-flop is on no chain. A spare flip-flop (``spare_*``)
may stay off every chain only with its D, SI and SE tied low, and one that a
metal fix has stitched into a chain counts as a member. Icarus then simulates the netlist
with ``scan_en`` high and both clocks at 200 MHz, from unknown flip-flops, with
the kit's models of the combinational cells and the project's own models of
``SDFH`` and ``ICG`` (``tests/scan/scan_cells.v``). Each ``scan_out`` must show
the bits that entered its ``scan_in`` exactly one chain length later, over at
least 256 bits. ``tests/cases/scan/run.sh`` runs it on two bad copies of the
partition netlist (one scan input moved, one scan enable tied low) and on a
missing netlist, and each of them fails. Its spare cases, a spare
flip-flop with D or SI driven by logic and a flip-flop outside the pattern
left off every chain, fail too, and a spare stitched into a chain passes
(run on run spares_1's partition netlist).

The partition's chains hold 1,147 flip-flops (1,148 for chain 3), and the
top's own chains 839 on ``clk`` (840 for chain 19) and 84 on ``cfg_clk``
(run frame_mark_4). The run has no delays, so
shift timing is left to sign-off's timing in mode ``shift``. Capture is not
simulated, and every Vt flavour is simulated with the RVT model. The first
run on the placed top found ``scan_out[16]`` shorted to a constant in the
written netlist: the scan stitching left synthesis's constant net with the
port's name. The stitching now renames that net.

Clock slew on the routed layout
-------------------------------

``flow/scripts/check_clock_slew.tcl`` reads a level's routed database with
its extracted parasitics and, at SS and TT in both modes, the slew at every
pin of the clock network from each clock port: tree buffers and gates,
every register's and macro's clock pin and, at the top, the partitions'
clock pins. It fails where one passes 60 ps, where a register or macro clock
pin is on no tree, and where an input cannot be read. ``make signoff`` runs
it at both levels (``strip-clock-slew``, ``top-clock-slew``), and
``tests/cases/clock_slew`` holds its bad cases (a leaf buffer made an
HB1xp67, an added register with an open clock pin, a missing SPEF), each of
which fails at TT on the routed partition.

Reset simulation
----------------

``tests/reset/run.sh`` simulates the RTL of the block in Icarus, four-state,
from unknown registers and SRAM contents. ``clk`` runs at 1.0 ns and
``cfg_clk`` at 5.0 ns off the core's grid. Every reset is held low for 20 ns,
the minimum, starting 0.15, 1.9, 3.7 or 4.95 ns after a ``cfg_clk`` edge. The
12 runs take about 12 s, and the test is part of ``make ci``.

==========  ===============================================================
scenario    resets
==========  ===============================================================
together    both at once, from the unknown start
alone       ``cfg_rst_n`` alone from the unknown start, then ``rst_n`` alone
running     both, then ``rst_n`` alone and ``cfg_rst_n`` alone while running
==========  ===============================================================

The port domain is reset first in ``alone`` because the core takes the
port's request through a synchronizer without a reset, which the
specification's power-up rule covers. From the end of each reset,
``cfg_ack``, ``map_valid``, ``map_last`` and each partition's ``dec_valid``,
``dec_first`` and ``reg_rdata`` must be known at every edge of their clock.
40 ns after each reset and after 400 ns idle, every register whose synchronous reset comes from
``rst_n`` or ``cfg_rst_n`` (6,230 bits in 570 signals, found by Yosys) and
every clock-gate enable must be known. An unknown gated clock is held low, so
a gated register takes its reset value only through an open gate. A clock
gate that does not open in reset (design review R4,
``tests/cases/reset/clock_gate.sv``) leaves 280 of these signals unknown, and
``make ci`` checks that this case fails.

Registers without a reset, traffic during reset and the first access after
it are not covered here. The top testbench covers the last two.

Gate-level simulation from a random start
-----------------------------------------

Sign-off simulates the synthesized and the routed netlist of the top from
random register values. In the routed netlist of run top_route_3 every run
failed at 19.87 ns with ``cfg_rdata is a6e1f9b5 in register port reset`` for
the first random start, and the synthesized netlist failed the same way for
other starts (4 of 12 tried). The top testbench counted the edges of
``cfg_clk`` in a register-port reset from 1 at power-up but from 0 after a
reset in mid-run, so at power-up it checked ``cfg_rdata`` at the 4th edge of
the reset, the edge at which the read-data register takes its reset value
(synchronizer, reset register, clock gate). A start in which the register
was not already loaded with zero through an open gate failed. The count now starts from 0 in both cases, so the check begins after the 4th
edge, as the specification's minimum reset length of 4 ``cfg_clk`` cycles
implies. Sign-off's gate-level simulation then passed all 24 runs.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic (bars 85 % and 70 %). For the partition the bench catches 30 of
30 and 19 of 20. For the top it catches 30 of 30 and 19 of 20, with one
mutant of each draw set aside by the command as equivalent.

With ``dec_first`` (runs strip_fn and top_fn) the figures are unchanged. The
partition's draw holds four mutants of the mark's logic (the reset value and
a stuck-at-0 of the flag that zone column 0 was read, the term that sets it,
and the decision's mark register), and the bench catches all four, the first
in the ``mark_cut`` run. The top's draw holds two (the mark inverted in a
strip's search pipeline, and the zone-row-0 test of a frame start stuck at
0), both caught. Coverage is 100 % of the partition's 493 lines and 159
branches, and 98.96 % of the top's 961 lines and 98.59 % of its 355
branches. Every line of the marked-decision logic is reached. What is left is
a frame start in the cycle where the processing starts and the write-wins
and saturation branches of the top's counters, as before.

With the collection discarding a waiting complete frame at a marked decision
of another zone row (run top_fn), all 12 runs pass and the top's bench catches
30 of 30 and 19 of 20, with survivor 107 as below. The draw holds one mutant
of the collection's frame logic (a bit of the presence bits' clear value at a
frame start), caught in the ``overrun`` run. The discard itself is not in the
draw, and removing it (the RTL before the change) fails
``lost_row_zero_waiting`` and ``lost_row_zero_sof``. Coverage is 98.96 % of the top's 962 lines and 98.59 %
of its 355 branches, with the same points left.

With ``MAP_STALLED`` in the top's RTL (run fold_fn, commit d31fddf), all 12
runs pass, the bench catches 30 of 30 and 19 of 20 with survivor 107 alone,
and coverage is 99.18 % of the top's 970 lines and 98.89 % of its 360
branches. The flag's lines are all reached.

Two mutants survive and have no test:

* Partition, survivor 94 (95 in run strip_fn): bit 2 of the search's zone
  column stuck at 0 on the path where a step other than the last is read. No output differed in the
  bench (a swap in every cycle of a search, 127 frame starts), in 40 random
  comparisons of the mutated and the unmutated partition (zone widths 1 to
  20 beats, early end of line, gaps, SOF in mid-frame and resets at random
  cycles, about 100,000 output events) or with a reset at every offset from 1
  to 150 cycles after a swap. Sign-off's own proof found no difference in 8
  cycles and then ran out of time, so equivalence is not proved.
* Top, survivor 107: bit 3 of a strip's search step inverted in the value
  loaded at a swap, in ``u_strip1``. The step is not used while the search
  waits after a swap and is set to zero before the first read, so the value
  loaded at the swap never reaches a read address or the busy flag.
  Directed runs at the top's ports (frame starts 1 to 140 cycles into a
  search, zone rows ending 1 to 156 cycles apart, cut-off searches, three
  frames at the minimum zone size) showed no difference.

Drive limit
-----------

``DRIVE_LIMIT`` (*Clackamas-LDE specification*, Drive limit) was added in
release 1.2 as an ECO whose RTL, model and top testbench changes were a
patch. Release 1.3 holds them in the base design. The model clamps the
streamed words alone and keeps the filter state unlimited. The map checker
compares each word with the model's word clamped by one limit: for each map
it finds every value that ``DRIVE_LIMIT`` could hold at that map's swap, and
every word of the map must match one and the same of them. The drive-limit
tests run only with the plusarg ``+drive_limit``, which the register run
takes, after the register test and a core reset:

* the reset value and read-back of ``DRIVE_LIMIT``, the unmapped addresses
  around it and the addresses that share its low byte;
* the clamp at limits 255 and 0 and at limits chosen from the map's own
  levels, so that zones lie one below, at and one above the limit in each of
  the four positions of a word;
* a write while a map streams, and while the next map waits behind it;
* a write at the edge where a map starts streaming, found by bisection over
  lone frames: a write requested 13 cycles before the map's first word acts on
  it, one requested 12 cycles before takes the old limit, and a
  ``MAP_STATUS`` read requested 12 cycles before still shows bit 1 low;
* a map dropped while the limit changes, a register-port reset and a core
  reset during a ``DRIVE_LIMIT`` write (for the port reset both outcomes are
  allowed and the next map must use the value read back);
* a sustained run with random ``map_ready`` and the limit below the peak
  drive.

In run fold_bench the register run streamed 47 maps, each matching the
model at its limit, and printed for instance::

  the swap takes a limit written 13 cycles before the first word, not 12
  limit writes cut by a port reset: 9 performed, 1 not
  limit writes across a core reset: 14 performed after it, 34 cleared by it

The drive-limit logic is ``rtl/top/top_registers.sv`` lines 58, 64 and 117
(reset, write and read-back of ``DRIVE_LIMIT``) and
``rtl/top/map_output.sv`` lines 177 to 187, 202 and 239 (the limit held at
the swap, the clamp of each zone and its use in the skid entries and the
output register). In run fold_cov coverage reached every one of these lines
and both arms of each of their branches. Coverage left 10 of 940 lines and
5 of 350 branches of the design unreached (98.9 % and 98.6 %), none of them
in the drive-limit logic. They lie in the top's event counters and in the
decision collection's frame start.

No mutant of the base configuration's configured draw falls in the
drive-limit logic. In run fold_cov the bench caught 30 of 30 and 19 of 20,
with one mutant of each draw set aside and survivor 107 alone, as listed
under Mutants. Five faults were therefore written by hand into a copy of
the RTL in release 1.2: zone 2
not clamped, the limit followed live instead of held from the swap, a reset
value of 0x7F, the skid entries not clamped, and the limit taken one cycle
after the swap. The bench failed on each. In release 1.2 the release 1.1
bench, unchanged, passed on the RTL with the drive limit and on its
resynthesized and routed netlists (run release_1_3: bench 16 of 16, gate
simulation 24 of 24). The bench's ``FIGURE`` values are those of release
1.1 (``map_cycles`` 2876).

Found while the tests were written, and not fixed by the specification:
``MAP_STATUS`` shows bit 2 (a map waits) for a few cycles before a map that
completes while none streams is swapped; the cycles from a frame's last beat
to its map's first word differ by one with the parity of the start cycle;
and ``map_data`` while ``map_valid`` is low is not specified, so a fault that
changes it only there, such as the map's limit losing its reset, is not
caught.

Map stall flag
--------------

The tests of ``MAP_STALLED`` (*Clackamas-LDE specification*, Map stall flag)
run with the plusarg ``+map_stalled`` after the map-drop test and a core
reset, and the top's ``map_drop`` run passes it.

The testbench records ``map_valid``, ``map_ready`` and the core reset in every
cycle and runs the model's stall-flag function over them. The core can
perform an access in any cycle from its request to its acknowledge, so a read
is checked against every value that the model gives over those cycles and
over the cycles in which the last clear can have been performed. Where the
test knows the core's cycle, one value is expected. The tests cover:

* the reset value, bits 31:1 and the unmapped 0x019 and 0x01B read as zero,
  writes to 0x01A that never set the flag, and ``map_ready`` low with
  ``map_valid`` low or a map streamed with ``map_ready`` high, which are no
  stall;
* one stall cycle in mid-map, on the first word and on the last word, 40 stall
  cycles and two apart, the flag held across a map without a stall, and
  cleared by writes of 0, 1, all ones, all ones but bit 0 and bit 31 alone;
* writes to 0x019, 0x01B and the eleven addresses that differ from 0x01A in
  one bit, which leave the flag set and read back as their own registers;
* the read and clear timing. The core's cycle of an access is found from
  ``MAP_STATUS`` bit 1 against the swap, by bisection over lone frames. One
  stall cycle is then placed in each cycle around a read's request, its core
  cycle and its acknowledge, and around a clear's, with a read requested as
  soon as the clear is done;
* random stalls (``map_ready`` low in 20 % of cycles) with clears and reads;
* a register-port reset alone and during a read of 0x01A, which leave the
  flag, and a core reset with the flag set and one that stall cycles run
  into, with a read requested in the reset that must return zero.

In run fold_fn the ``map_drop +map_stalled`` run printed::

  an access requested in cycle r is performed in cycle r+7, cfg_ack rises in cycle r+23
  a read requested as soon as a write is done follows it by 30 cycles, cfg_ack 28 cycles after it
  stall cycles swept from -3 to 24 cycles after a read's request and from -3 to 59 after a clear's
  reads in random stalls: 205 clear, 16 set, 3 either
  stall cycles ran on until 3 cycles after rst_n fell

A read requested in cycle ``r`` sees a stall in cycle ``r+6`` and not one in
``r+7``, and a clear requested in cycle ``r`` clears a stall in ``r+6`` and
keeps one in ``r+7``, as the specification gives for an access performed in
cycle ``r+7``. The run takes 5.7 s of the 21.3 s of simulation of all 12 runs.
No mutant of the configured draw falls in the flag's logic, and none of two
further draws (``--seed 2`` and ``--seed 3``) does. In the configured draw
the bench caught 30 of 30 and 19 of 20, with survivor 107 alone, as listed
under Mutants.

The swap is the fourth edge before the edge at which ``map_valid`` rises,
as the specification states it (Drive limit). Counted from the edge that
samples ``map_valid`` high, the same results would put the core's cycle at
``r+8`` and every outcome of the flag one cycle late. A core reset that meets a stall in one
cycle cannot be told from one that does not, because the later cycles of the
reset clear the flag. The port never takes a read while a clear is in
progress, so the nearest case, a read requested as soon as the clear is done,
stands for it.

Known weaknesses
----------------

These survive the benches, or are not checked, and are listed here because
no test yet shows them:

* The two surviving mutants above.
* A review draw of the top's mutants with ``--seed 2`` (not the configured
  draw), taken when the flag was a patch on the same RTL, caught 25 of 30, with survivors 5, 15, 18, 20, 32,
  107 and 108 in the strip logic, the top's ``maps_done`` count and the
  register control. They were not worked on.
* The histogram's word-valid reset value and a staging word's open flag are
  overwritten before they can be seen at the ports.
* ``dec_row``, ``dec_col``, ``dec_level`` and ``dec_first`` while ``dec_valid``
  is low, and ``reg_rdata`` before the first read, are not fixed by the
  specification and are not checked.
* Write-wins on the top's counters is not checked, because an event and a
  write cannot be aligned from the ports.
* Strip register writes within 4 cycles of a SOF, where either outcome is
  allowed, are not tested.
* Lines far beyond ``8 * ZONE_WIDTH`` beats without an EOL are not tested.
* The bus plan check leaves out a scan output that a bus register drives,
  and no bad case shows that it still fails on any other port that a bus
  reaches.
* The hand-off SDC and flat timing hold ``scan_en`` only at the SE pins that
  it drives, and no bad case shows the read-back failing on a view that
  holds a tied SE pin. The read-back failed on such views before the change
  (run frame_mark_2).
