# Clackamas-LDE

Clackamas-LDE is the local-dimming backlight decision engine of an 8K LCD TV
SoC. Each frame arrives from the display back-end as four vertical strips.
Four copies of the hardened strip partition `lde_strip` bin the pixels of their
strip into per-zone histograms and search each histogram for the lowest drive
level that keeps clipping within budget. The top level `clackamas_lde` collects
the 576 zone decisions, raises each zone towards its neighbours, filters the
map over time and streams it to the LED driver bridge. The block is built in
ASAP7 at 1.0 GHz with about 108,000 placed cells and 20 SRAM macros.

![Routed base top clackamas_lde with spare cells and dec_first, run frame_mark_1](runs/clackamas_lde_layout.png)

## Targets and results

Every figure comes from run release_1_3 (`runs/release_1_3.rst`), the
release run of release 1.2 from a clean checkout of commit b22e18f. The
frozen levels are release 1.2's base, and the ECO top is the hand-off's top.
Release 1.1's figures are in `runs/release_1_2.rst`. Figures from abstract
SRAM views (power, IR drop, slack on paths through an SRAM) are estimates.
The table describes release 1.2 (commit 7b67677), not this commit: here the
drive limit is folded into the base design, the ECO configuration
`clackamas_lde_eco` is retired, both levels carry spare cells, and the
partition has the pin `dec_first`. What this
commit has met and what it has not is given under Release 1.3 below and in
`signoff/pending`.

| target | specification | measured in release_1_3 |
|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `record` and `rebuilt` against the committed record and views |
| sign-off, frozen top | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass, `drc` stands on its `tool:` row (980 markers inside the partitions, see below) |
| sign-off, ECO top (`clackamas_lde_eco`) | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass (`lock`, `equiv`, `rtl`, `frozen`, `goals` and `levels` among them), `drc` stands on the same `tool:` row with the same 980 markers; its record is this run's |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, hold at FF | partition +34.9 ps setup SS, +11.0 ps hold FF; frozen top +31.6 ps, +7.6 ps; ECO top +37.3 ps, +9.4 ps (sign-off) |
| ECO goals | setup at least +10 ps, hold at least +5 ps, at most 600 cells added | see the line above; 304 cells added (274 of new function, 13 repair buffers, 17 hold cells, no copied cone) |
| flat timing across both levels | clean in both modes at SS and FF | frozen top: func +31.6 ps setup SS, +8.7 ps hold FF, shift +825.5 ps, +8.7 ps; ECO top: func +37.3 ps, +11.3 ps, shift +823.8 ps, +11.3 ps; partition budgets held |
| partition size | about 24,000 cells | 24,130 logic cells (synthesized, buffers and ties aside), 26,683 placed |
| top own size | about 12,000 cells | frozen: 14,996 logic cells, 16,109 synthesized, 19,227 placed; ECO: 15,528 logic cells, 16,675 in the patched resynthesis, 19,531 placed (see Size below) |
| total | about 108,000 placed cells | 125,959 placed frozen (4 x 26,683 + 19,227), 126,263 with the ECO top; 111,516 and 112,048 logic cells |
| bins searched per cycle | 2 to 4 | 4 (16 cycles a zone, partition bench `FIGURE zone_cycles 16`) |
| partition utilization | 52 % at the start | 52.5 % outline, 59.7 % routed |
| die | 3:1 rectangle, goals 8,750 and 63,200 um2 | top 436.32 x 144.72 um (3.015), 63,144 um2; partition 92.016 x 95.04 um, 8,745 um2 |
| channels | at most 12 um | 11.232 um (floorplan rules) |
| SLVT share | at most 25 % of cells | partition 8.7 %, frozen top 1.8 %, ECO top 1.7 % (floorplan rules) |
| clock port skew, clock-pin slew | 50 ps, 60 ps at TT | frozen top 32.3 ps, 28.0 ps; ECO top 32.2 ps, 26.8 ps; partition 18.9 ps, 22.5 ps |
| slew | 320 ps at SS on every pin, partition pins and ports included | partition 246 ps, frozen top 269 ps, ECO top 271 ps at worst |
| pixel latency | at most 3 cycles, equal on all strips | 2 cycles on every strip (`tests/latency/run.sh`, frozen RTL and patched copy) |
| drive-map latency | at most 4 cycles | 3 cycles (`tests/latency/run.sh`, frozen RTL and patched copy) |
| static IR drop | 1 % partition, 2 % top | partition 0.51 % fed at the M8 landing points; frozen top 1.63 %, ECO top 1.63 % with each partition at its own 50.9 mW (estimates) |
| power at TT | | frozen block 237.2 mW, ECO block 237.2 mW, 50.9 mW a partition (estimates) |
| bus plan | plan held to the routed database, every stage positive | the plan's designed bounds hold on the frozen and the ECO top (`make bus-plan-check`), measured figures in `doc/bus_plan_measured.rst` |
| scan | 21 chains | scan shift simulation passes through all 21 on the frozen and the ECO top (and the partition's 4 alone) |
| top abstract | the ECO changes no pin | the ECO top's LEF is byte for byte release 1.1's |

## Release 1.3

Release 1.3 is in progress, and the figures of the table above are still
release 1.2's. It folds the drive limit into the design, adds spare cells
to both levels so that a late fix needs only metal masks, marks each
frame's first decision on the partition's new pin `dec_first`, and adds the
register `MAP_STALLED` as a metal-only ECO on the routed top.

The RTL, model, top testbench and tests hold the drive limit of release 1.2
as part of the design, and the top's register run takes `+test=registers
+drive_limit`, so the base configuration's bench, gate simulation, coverage
and mutants run the drive-limit tests (`runs/fold_1.rst`).

Spare cells are placed by a stage of each level's flow after the chains are
stitched: 20 clusters of 16 cells in the partition and 21 at the top, with
the mix, count, pitch and reach derived in *Strip partition floorplan and
clocking* and *Top floorplan*, Spare cells. The floorplan rules hold them to
that plan, and the scan check leaves unchained spare flip-flops out only
when their D, SI and SE are tied low. Both tree stages aim at 60 ps of
clock slew at SS, which the project's own clock slew check on the routed
layout (`make strip-clock-slew top-clock-slew`) holds at SS and TT in both
modes.

The partition's search marks the first decision issued for each frame with
`dec_first`, also when an overrun cut the frame's zone row 0, and the top
starts a strip's frame only at a marked decision of zone row 0, so a map
never mixes two frames of one strip (*Clackamas-LDE specification*,
Decision and Decision collection). The partition's abstract therefore has
one more pin on its bottom edge, and the top's 32 scan pins that face the
partitions' bottom pins sit 0.096 um further right. The top's other pins
and both outlines are release 1.2's.

Run frame_mark_1 (`runs/frame_mark_1.rst`) built both levels with the mark
from an empty `build/`:

* The partition signs off OPEN with 29 checks passing and `rebuilt` open on
  its row until the release run renews the views: setup +34.9 ps at SS,
  hold +11.3 ps at FF. Its own clock slew check fails at SS, 60.8 ps on 2
  of 5,779 clock pins against 60 ps (`strip_clock_slew` in
  `signoff/pending`). Its other own checks pass.
* The top signs off OPEN: `drc` stands on its `tool:` row, now narrowed to
  the rule M4.W.3 (980 markers inside the partitions), `rebuilt` and
  `record` on their rows until the release run, and `levels` follows the
  partition. Setup is +39.7 ps at SS and hold +13.7 ps at FF, flat timing
  across both levels +35.7 ps and +12.3 ps in `func`, and every own check
  passes. The block has 128,899 placed cells (1,616 spares) and 7,277 hold
  cells.
* The metal ECO top is not signed off. The stage `eco/map_stalled.tcl`
  (`make eco-final`) wired its 15 spares with no cell added, removed, moved
  or resized, but the taps of the address decode that it connects run 150
  to 270 um on this layout and the scratch route laid them on M2, so setup
  reads -128.5 ps at SS. Its sign-off fails `slack`, `electrical` and
  `goals` on that cause, and `routing` (10 markers) and `drc` (7 markers of
  M2.S.6, M3.S.6 and M4.S.2) where the scratch route, which holds every
  other net as special wiring, did not check corner and end-of-line spacing
  against the held wires. Each miss has its row in `signoff/pending`.

The metal ECO is specified in *Clackamas-LDE specification*, Map stall
flag, and *Clackamas-LDE interface*. Its RTL and model change is
`eco/map_stalled.patch`, which `make eco-src` applies to a copy under
`build/eco/src`, and its sign-off configuration is
`signoff/clackamas_lde_metal.toml`. The stage finds its signals by query,
stitches the flag's flip-flop into a chain on its own clock leaf, and routes
only the changed nets with every other wire held, the short ones at twice
the minimum spacing on M2 and M3.

The release run of 1.3 has not been made, so the committed views and
record are still release 1.2's.

## Release 1.2

Release 1.2 is commit 7b67677, and it still builds from a clone of that
commit (`make -k signoff handoff NUM_CORES=8`, with its ECO). The ECO's
files and targets named below exist only there. It adds the register
`DRIVE_LIMIT` as a functional ECO on the routed top, and makes the rebuild of both levels
repeat on any host of the machine kind. Its release run, release_1_3, ran
`make -k renew-views signoff handoff-cases RECORD=clackamas_lde_eco
NUM_CORES=8` once in a fresh clone of commit b22e18f with an empty
`build/` (4 h 13 min at 8 threads). It renewed the ECO configuration's views
under `views/eco/` and its rows of `runs/signoff.csv`, and compared the
frozen levels with their committed record and views, which passed at both
levels with no Liberty entry different. The release commit adds those
files, the ECO top's layout picture and the run's record to commit 61c8798,
which changes only documents after b22e18f.

The first run of the command, on commit 9a42b32, stopped at the top's clock
tree: with the ECO's views as the first goal, make reached the top before
the partition's Liberty views, which the top's stages named only where they
already existed. Commit b22e18f makes them plain prerequisites.

A rebuild of release 1.1 on another host of the same machine kind did not
repeat it: the partition's layout differed from its clock-tree stage on
(run `host_repeat_1`), so sign-off's `rebuilt` check failed on the committed
Liberty and SDC views, although every figure met its bar. The stage had
taken the regfiles in the order of their Tcl handles, which follows memory
addresses and moves with the size of the environment. Commit d9ed110 takes
them in order of name. Two fresh builds of that commit, one with a padded
environment, no address randomization and another CPU set, gave the same
databases at every stage of both levels and byte-identical views
(`runs/host_repeat_1.rst`), and so did build B of run release_1_3 beside
the release run. The layout of both levels therefore differs from release
1.1's, and release 1.2's base differs from 1.1 only in this sort. Its views
and record were renewed from build A of host_repeat_1. The abstracts did not
change. `make -k signoff` runs the top's sign-off even when the partition's
fails, and `RECORD` names the configurations to record.

The ECO is specified in *Clackamas-LDE specification*, Drive limit, and
*Clackamas-LDE interface*, Top registers. The frozen RTL, model, testbench,
constraints and stage scripts are unchanged. The patch `eco/drive_limit.patch`
is applied by make to a copy under `build/eco/src`, the patched RTL is
resynthesized with the frozen settings, and the stage `eco/drive_limit.tcl`
adds the logic to the routed top and routes it again (1,599 s at 8 threads
in release_1_3). Its sign-off configuration is
`signoff/clackamas_lde_eco.toml`. The stage added 304 cells (258 logic
cells and 16 flip-flops of new function, 13 repair buffers, 17 hold cells),
resized 4 start flip-flops from SDFHx1 to SDFHx2 and moved or removed none,
and routed the 19,996 signal nets of the top again along their global
routes. A route of the changed nets alone with every other wire held (trial
eco_splice_1, `runs/eco_drive_limit_1.rst`) did not route clean. The
release 1.1 testbench passes unchanged on the ECO's RTL and on its
resynthesized and routed netlists. The design review of the ECO is in
*Design review*, Drive-limit ECO.

A second fresh clone, build B, built both levels and the ECO beside the
release run under changed conditions and gave byte-identical netlists and
views of all three; plain `make -k signoff-strip signoff-top` then passed
`record` and `rebuilt` there at both frozen levels. With the ECO's record
rows and `views/eco/` of run release_1_3 put in, `signoff run
signoff/clackamas_lde_eco.toml` in build B gave SIGNOFF OPEN with 31 checks
passing, `record` (16 figures) and `rebuilt` among them, and `drc` open on
its row (29 min). So all three configurations pass `record` and `rebuilt` on
a second build. The whole `make -k signoff` of the release commit in a new
clone was not run, and the own checks were not run in build B.

`.ci/run` from a clean clone of commit 61c8798 with an empty `HOME` passed
in 18 min 52 s.

Open: the `tool:` row of the top's DRC, whose key is `clackamas_lde*:drc`
so that it covers the ECO configuration too (980 markers inside the
partitions again in release_1_3, for the frozen and the ECO top). The
design is therefore still not signed off at the top.

Weaknesses that no check fails: the ECO's full reroute took up to 20.9 ps
of hold from a single endpoint that it did not patch
(`u_top_registers.read_data[8]`, whose D logic shares the new read-back's
address decode), and up to 4.9 ps from untouched ones, all of which stay
above the goal; no mutant of the configured draw falls in the new logic,
which only the patched bench's own tests and five hand-made faults
exercise; the flow's own clock report lists 16 clock pins on one net at
70.0 ps of slew at SS on the frozen and the ECO top, where sign-off's limit
of 60 ps at TT holds (26.8 ps at worst).

## Release 1.1

Release 1.1 is commit 7fd7485. It recovers the area and power of the hold
and repair buffers and corrects the hand-off. Its release run,
release_1_2, ran `make -k renew-views signoff handoff-cases RECORD=1
NUM_CORES=8` once in a fresh clone of commit 4f52b08 with an empty
`build/` (2 h 50 min at 8 threads), and renewed `views/` and
`runs/signoff.csv`. Commit 7fd7485 adds them, with the layout picture and
the bus plan's measured figures, to commit 4f52b08 and a trial's record,
and later commits change only documents and the table of runs.

| figure | release 1.0 (closing_2) | release 1.1 (release_1_2) | release 1.1 target |
|---|---|---|---|
| hold cells in the block | 20,837 | 5,448 (4 x 1,014 + 1,392) | at most 10,000 |
| placed cells in the block | 142,666 | 125,954 (4 x 26,683 + 19,222) | at most 130,000 |
| hold at FF, partition / top / flat, both modes | +9.7 / +3.1 / +3.1 ps | +9.4 / +8.7 / +11.3 ps | at least +5 ps |
| setup at SS, partition / top / flat | +42.6 / +11.9 / +11.9 ps | +36.3 / +36.7 / +36.7 ps | at least +10 ps |
| worst slew at SS | within 320 ps | 251 / 267 ps | within 320 ps |
| power at TT (estimate) | 240.5 mW | 237.2 mW; the removed buffers took 3.3 mW, 1.4 % | reported |
| sign-off | partition PASS, top open on the `tool:` DRC row | the same, no new pending row | the same |

Both levels' sign-off configurations hold the release's targets for hold
(+5 ps) and setup (+10 ps) as goals, and both pass them. The first run of
the release command, release_1_1 on commit 2613ff5 (`runs/release_1_1.rst`),
met every target but the top's hold at FF, +4.98 ps at
`u_process.out_data[7]`. The routed-database stage had put a hold cell on
the 41 um scan branch of that endpoint's launch register, which made the
register 10 ps faster, while its hold repair kept the net's old extraction.
The stage now estimates the nets of every changed cell again from the
legalized placement and repairs hold a second time (`runs/top_eco_2.rst`),
which added 4 hold cells in run release_1_2.

Changes since release 1.0, each with its run record:

* hold repair may use the kit's hold cells (HB4xp67), bounded at 200 ps of
  output slew at SS and kept to the stage's setup margin (`runs/hold_cells_1.rst`);
* scan chains are ordered by clock leaf group once the tree exists
  (`runs/scan_order_1.rst`), and both trees are built without dummy loads
  (`runs/other_buffers_1.rst`);
* the routed-database stage estimates the nets of the cells that it changed
  from placement for its hold repair, repairs hold a second time on the
  legalized placement, and takes its hold margin by class from the measured
  shift of its reroute, 6 to 14 ps in place of 20 ps (`runs/top_eco_1.rst`,
  `runs/top_eco_2.rst`); the partition keeps its 15 ps
  (`runs/strip_hold_margin_1.rst`);
* the input port registers' clock lead is 48 ps in place of 64 ps, after
  the port skew of run validation_1 (`runs/validation_1.rst`);
* the hand-off: `make signoff` compares sign-off's record and renews it only
  with `RECORD=1`; the Liberty views carry `max_transition` and
  `max_capacitance`; the SDC of mode `shift` holds `scan_en` at the scan
  flip-flops' SE pins, and the read-back compares its unconstrained
  endpoints with flat timing; the small views are committed under `views/`
  and compared by sign-off's rebuilt check; the bus plan states designed
  bounds and its measured figures are generated.

Closed in run release_1_2: the partition's sign-off (SIGNOFF PASS), every
check of the top's sign-off but `drc`, the goals at both levels, flat
timing in both modes at SS and FF, the bus plan, the floorplan rules at
both levels, scan shift through all 21 chains, the reset simulation, the
latencies, and the read-back of all 18 hand-off views, whose 19 bad cases
each failed as they must.

A second fresh clone of commit 4f52b08 with an empty `build/` built both
levels to their hand-off views side by side with the release run, also at
8 threads (2 h 01 min). Its netlists, abstracts, Liberty views and SDC
files are byte for byte the release run's, and its SPEF differs only in the
date line. Moved to commit 7fd7485, that clone then ran plain
`make -k signoff NUM_CORES=8` (32 min, no stage rebuilt): sign-off's
`record` and `rebuilt` checks passed at both levels against the committed
record and views (SIGNOFF PASS for the partition with 30 checks, SIGNOFF
OPEN for the top with 30 checks and `drc` open), and every own check passed.
Its only change to the checkout was the run name in the bus plan
measurements, whose figures were the same.

Open: `clackamas_lde:drc`, a `tool:` row in `signoff/pending` (below). The
design is therefore not signed off at the top.

Weaknesses that no check fails: the partition's setup at SS is +36.3 ps
against +42.6 ps in 1.0, on the same path with 5 ps more data delay; the
reroute of the routed-database stage still takes up to 26.1 ps from single
endpoints (scan shift within a region), all of which stay above +11 ps;
flat timing moves the shift case analysis after reading the SDC, so the
top's mean clock arrival in shift is taken without the gated registers (up
to 4 ps at the partition's ports); two surviving mutants are listed in
*Verification*, Known weaknesses.

## Release 1.0

Release 1.0 is commit 96df3bb. `make -k signoff handoff-cases NUM_CORES=8`
ran on it once in a fresh clone with an empty `build/` (run closing_2,
193 minutes to the end of the project's checks at 8 threads;
`runs/closing_2.rst`). It closed the partition's sign-off, every check of
the top's sign-off but `drc` (on the same `tool:` row as now, with 896
markers), flat timing, the bus plan, the floorplan rules, scan shift through
all 21 chains, the reset simulation, the latencies and the read-back of its
18 hand-off views. Its top held only +3.1 ps of hold at FF after 7,013 hold
buffers, which release 1.1 addresses.

Open, with its row in `signoff/pending`: `clackamas_lde:drc`, a `tool:` row.
The top's DRC finds markers of M4.W.3 (896 in closing_2, 980 in release_1_1
and release_1_2) on the sampled windows, all inside the four partitions on
the via pads of the regfiles' M4 supply pins. The top's run takes only the
top's own SRAM as its LEF pins and leaves the regfile cells inside the
partition's GDS undrawn. The partition's own sign-off takes the regfiles as
their LEF pins and passes DRC with no marker (runs closing_2, release_1_1
and release_1_2), and that check stands in for these windows.

Runs closing_2, release_1_1, release_1_2, host_repeat_1 and release_1_3 were built with OpenROAD 26Q2
and the ORFS flow installed with it, Yosys 0.69 (with `read_slang`), OpenSTA
3.1.0, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (the Python
module 0.30.12) and `signoff` 1.6d. To rebuild a commit, clone it, point
`build/` at an empty folder and run `make -k signoff handoff NUM_CORES=8`.
Release 1.2 repeats on other hosts of the machine kind (runs host_repeat_1
and release_1_3, build B).
Runs at a fixed thread count repeat exactly.

### Hand-off views

`make handoff` writes these into `build/handoff` and reads each back
(`build/handoff/readback.txt`), after flat timing of the same build. In
release 1.2 the top's views were those of the ECO top, which keeps the
module name `clackamas_lde`. From release 1.3 they are the base top's again.
The figures here come from run release_1_3.

| view | `lde_strip` | `clackamas_lde` |
|---|---|---|
| GDS | `lde_strip.gds` | `clackamas_lde.gds`, the partition merged in |
| abstract | `lde_strip.lef`, M1 to M5 blocked | `clackamas_lde.lef`, M1 to M9 blocked, the PLL keep-out open below M8 |
| Liberty, one per corner | `lde_strip_ss.lib`, `_ff`, `_tt` | `clackamas_lde_ss.lib`, `_ff`, `_tt` |
| netlist | `lde_strip.v` | `clackamas_lde.v` |
| parasitics | `lde_strip.spef` | `clackamas_lde.spef` |
| SDC, per mode | `lde_strip_func.sdc`, `_shift.sdc` | `clackamas_lde_func.sdc`, `_shift.sdc` |

The SDC files are written by the timer from the constraint files, so they
stand alone. In mode `shift` they hold `scan_en` at the scan flip-flops'
SE pins, as flat timing does, so that OpenSTA times the registers behind
clock gates. Every Liberty view carries `max_transition` on its inputs (the
320 ps that the block was closed with) and `max_capacitance` on its
outputs (the driver's limit less the block's own load). The read-back fails
on a view without these limits and on a level and mode whose unconstrained
endpoints differ from flat timing's. In run release_1_3 it passes on all
18 views and each of its 19 bad cases fails, and the ECO top reads +8.0 ps
of hold at FF in mode `func` and +9.3 ps in mode `shift` (the top alone
over the partition's Liberty views; flat timing reads +11.3 ps).
`doc/integration.rst` tells the SoC what the block needs.

The abstracts, Liberty views and SDC files are also committed in `views/`,
those of release 1.2's frozen levels (build A of run host_repeat_1). Release
1.2 also committed the ECO top's under `views/eco/` (run release_1_3), which
release 1.3 removes with the ECO. Sign-off's rebuilt check compares
every rebuild with them, and only a release run renews them (`make
renew-views`), together with the sign-off record in `runs/signoff.csv`, for
the configurations that `RECORD` names.

## Size

The placed figures count every instance except fill, taps and macros, as
sign-off does, and come from `make cell-count` on the databases of run
release_1_3. The logic figures are sign-off's count of the synthesized
netlists with buffers and ties aside.

| level | logic cells | placed cells | hold, clock and repair buffers | inverters of the netlist |
|---|---|---|---|---|
| `lde_strip`, each of 4 copies | 24,130 | 26,683 | 2,545 | 3,453 |
| `clackamas_lde` as frozen, own cells | 14,996 | 19,227 | 4,231 | 2,602 |
| `clackamas_lde` with the ECO, own cells | 15,528 | 19,531 | 4,299 | 2,602 |
| block, frozen | 111,516 | 125,959 | 14,411 | 16,414 |
| block, with the ECO | 112,048 | 126,263 | 14,479 | 16,414 |

The frozen block has 17 % more placed cells than the requirements' estimate
of 108,000, and 3 % more logic cells. In release 1.1 (run release_1_2) the
difference lay in 5,448 hold buffers, 3,294 clock buffers, 5,664 buffers of slew, wire and setup repair
and 16,414 inverters of the synthesized netlist, 2,100 a partition of them
directly on the scan flip-flops' only output, which is inverted
(`runs/other_buffers_1.rst`). Release 1.0 had 142,666 placed cells and
47,532 buffers and inverters of these kinds. The top's own logic is 16,109
cells at synthesis against a planned 12,000. `make top-count` gives each unit's cells from a synthesis
that keeps module boundaries (16,451 in all, 2 % above the flat count; run
on the frozen RTL when the target was added in commit 9d811e0, not inside
closing_2, whose flat synthesis gave the same 16,109), and
that count is the corrected planned size of the top:

| unit | instances | cells | flip-flops |
|---|---|---|---|
| `map_process` (`u_process`) | 1 | 9,991 | 1,424 |
| `decision_collect` (`u_collect`) | 1 | 2,496 | 636 |
| `map_output` (`u_output`) | 1 | 1,073 | 236 |
| `top_registers` (`u_top_registers`) | 1 | 571 | 86 |
| `pix_station` (`u_pix_station0` to 3) | 4 | 516 | 256 |
| `pix_input` (`u_pix_input`) | 1 | 509 | 252 |
| `reg_control` (`u_reg_control`) | 1 | 408 | 138 |
| `reg_station` (`u_reg_station0` to 3) | 4 | 348 | 168 |
| `reg_return` (`u_reg_return0` to 3) | 4 | 292 | 136 |
| `cfg_port` (`u_cfg_port`) | 1 | 212 | 81 |
| `reset_control` (`u_reset`) | 1 | 21 | 7 |
| top level glue | 1 | 14 | 0 |

The map processing (spatial step and recursive filter over 576 zones, with
its pipelined products) alone is 9,991 cells, 61 % of the top, and the
decision collection with its per-strip staging words another 2,496. The top
is 4,109 cells over its estimate, and these two units hold 12,487 of its
cells.

The RTL was frozen at commit 295a8f6 (the last RTL change keeps one reset
register per strip station), and release 1.3 changes the top's RTL only by
folding in the drive limit of release 1.2. A later RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, OpenSTA (`sta`),
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function groups with coverage and mutants at both levels, the latency test and the four-state reset simulation, then the partition through placement with the flow's checks, sign-off's early checks at both levels and the floorplan rules |
| `make strip-views strip-gds`, `make top-final top-gds` | a level to GDS, a database after each stage under `build/` |
| `make -k signoff` | both levels from the checkout to GDS, `signoff run` for `lde_strip` and `clackamas_lde` (the top's even when the partition's fails), and the project's own checks: scan shift through all 21 chains, flat timing, the bus plan, the floorplan rules on the routed databases, the reset simulation, the latencies and the cell counts. Sign-off compares its figures with `runs/signoff.csv` and the rebuilt views with `views/` |
| `make -k renew-views signoff RECORD="lde_strip clackamas_lde"` | a release run: the committed views of the named configurations renewed from the build and their record rewritten (`--record`) instead of compared, both then committed; the other configurations are compared |
| `make strip-views strip-sdc`, `make top-views top-sdc` | a level's abstract, its Liberty view of each corner and its SDC of each mode, under `build/lde_strip/` and `build/clackamas_lde/` |
| `make handoff`, `make handoff-cases` | GDS, LEF, one Liberty view a corner, netlist, SPEF and SDC of each mode for both levels in `build/handoff`, each read back into OpenROAD, OpenSTA and KLayout after flat timing of the same build; the bad views that the read-back must fail |
| `make cell-count`, `make top-count` | placed instances of both routed levels by kind, and the top's cells by unit |
| `make flat-timing`, `make bus-plan-check`, `make bus-plan-table` | flat timing across both levels (both modes, SS and FF), the bus plan against the routed top and flat timing, and its measured figures written from the last passing check (`BUS_PLAN_RUN` names the run) |
| `tests/latency/run.sh`, `tests/reset/run.sh`, `tests/scan/run.sh` | the fixed latencies, the four-state reset simulation and the scan shift simulation |

`.ci/run` installs what is missing and calls `make ci`. Each stage depends on
content stamps of its scripts, settings and input views, so a checkout laid
over an old `build/` reruns only the stages whose inputs changed.

## Documents

- `doc/specification.rst`: the function, pipelines, clocks and resets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/floorplan_strip.rst`, `doc/floorplan_top.rst`: floorplans, clocking and the power grid with their sizes derived.
- `doc/bus_plan.rst`: every bus between the top and the partitions as designed, with its stations, span bound and slack floor.
- `doc/bus_plan_measured.rst`: the measured figures of every bus and stage, generated by `make bus-plan-table`.
- `doc/integration.rst`: what the SoC needs to place the block, and the hand-off views.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the benches, the project's own simulations, mutants and known weaknesses.
- `runs/`: the table of runs (`runs/runs.csv`), the recorded sign-off figures (`runs/signoff.csv`) and a record of each run that decided something.
