# Clackamas-LDE

Clackamas-LDE is the local-dimming backlight decision engine of an 8K LCD TV
SoC. Each frame arrives from the display back-end as four vertical strips.
Four copies of the hardened strip partition `lde_strip` bin the pixels of their
strip into per-zone histograms and search each histogram for the lowest drive
level that keeps clipping within budget. The top level `clackamas_lde` collects
the 576 zone decisions, raises each zone towards its neighbours, filters the
map over time and streams it to the LED driver bridge. The block is built in
ASAP7 at 1.0 GHz with about 108,000 placed cells and 20 SRAM macros.

![Routed top clackamas_lde, run frame_mark_4](runs/clackamas_lde_layout.png)

## Targets and results

Every figure comes from run frame_mark_4 (`runs/frame_mark_4.rst`), which
built both levels of commit a2dbb44 with the partition's frame mark
(`dec_first`) and the register `MAP_STALLED` in the top's RTL. It is not a
release run, so the committed views under `views/` and the sign-off record
in `runs/signoff.csv` are still release 1.2's, and `rebuilt` and `record`
stand open on their rows in `signoff/pending` until the release run of 1.3
renews them. Figures from abstract SRAM views (power, IR drop, slack on
paths through an SRAM) are estimates.

| target | specification | measured in frame_mark_4 |
|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, `rebuilt` open on its row until the release run renews the committed views |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; `electrical` fails on the slew of one pin (see Status), a miss now listed in `signoff/pending`; `drc` on its `tool:` row (896 markers inside the partitions), `rebuilt` and `record` on their rows until the release run, `levels` open because the partition's verdict is |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, hold at FF | partition +35.9 ps setup at SS, +10.2 ps hold at FF; top +21.5 ps, +10.3 ps (sign-off) |
| flat timing across both levels | clean in both modes at SS and FF | func +14.3 ps setup at SS, +10.2 ps hold at FF; shift +830.8 ps, +10.2 ps; partition budgets held |
| partition size | about 24,000 cells | 23,852 logic cells (synthesized, buffers and ties aside), 26,805 placed |
| top own size | about 12,000 cells | 15,271 logic cells, 16,378 synthesized, 21,812 placed (see Size below) |
| total | about 108,000 placed cells | 129,032 placed (4 x 26,805 + 21,812), 110,679 logic cells |
| bins searched per cycle | 2 to 4 | 4 (16 cycles a zone, partition bench `FIGURE zone_cycles 16`) |
| partition utilization | 52 % at the start | 59.9 % routed |
| die | 3:1 rectangle | top 436.32 x 144.72 um (3.015), 63,144 um2; partition 92.016 x 95.04 um, 8,745 um2 |
| channels | at most 12 um | 11.232 um (floorplan rules) |
| SLVT share | at most 25 % of cells | partition 7.3 %, top 0.9 % (floorplan rules) |
| clock port skew, clock-pin slew | 50 ps, 60 ps at TT (sign-off) | partition 18.8 ps, 22.1 ps; top 37.3 ps, 28.8 ps |
| clock-pin slew on every pin of the tree | 60 ps at SS and TT, both modes (own check) | partition 50.0 ps at SS, 39.8 ps at TT on 5,785 pins; top 49.2 ps, 42.7 ps on 6,506 pins |
| slew | 320 ps at SS on every pin | partition 280 ps; top 384 ps at one pin (`_19973_/B`, see Status) |
| pixel latency | at most 3 cycles, equal on all strips | 2 cycles on every strip (`tests/latency/run.sh`) |
| drive-map latency | at most 4 cycles | 3 cycles (`tests/latency/run.sh`) |
| static IR drop | 1 % partition, 2 % top | partition 0.60 % fed at the M8 landing points, top 1.63 % with each partition at its own 51.0 mW (estimates) |
| power at TT | | block 238.1 mW, 51.0 mW a partition (estimates) |
| bus plan | plan held to the routed database, every stage positive | plan held on every bus, every stage positive; measured figures in `doc/bus_plan_measured.rst` |
| scan | 21 chains | scan shift simulation passes through all 21 (and the partition's 4 alone) |
| reset | no control output unknown after reset | four-state reset simulation passes |

## Status

The design is not signed off at the top. Its sign-off fails `electrical` on
the slew of one pin, `_19973_/B` at 384 ps at SS against 320 ps. The net
into it runs 160 um unrepeated from the register read multiplexer along the
bottom strip, and the ECO stage's slew handling left it
(`runs/frame_mark_4.rst`, row `clackamas_lde:electrical:slew/*` in
`signoff/pending`). The top's `drc` stands on a `tool:` row in
`signoff/pending`: its markers of the rule M4.W.3 lie only inside the four
partitions, on the via pads of the regfiles' M4 supply pins, because the
command leaves the regfile cells inside the partition's GDS undrawn at the
top. The partition's own DRC, with no marker, stands in for those windows.
The other open rows wait for the release run. Every own check passes.
Weaknesses that no check fails are listed in *Verification*, Known
weaknesses.

Release 1.3 folds the drive limit of release 1.2 and the register
`MAP_STALLED` into the design, places spare cells at both levels so that a
later fix of the logic needs only metal masks, and marks each frame's first
decision on the partition's pin `dec_first`, so that a map never mixes two
frames of one strip (*Clackamas-LDE specification*, Decision collection).
The partition's abstract therefore has one more pin on its bottom edge, and
the top's 32 scan pins that face the partitions' bottom pins sit 0.096 um
further right than in release 1.2. The top's other pins and both outlines
are release 1.2's.

The metal-only ECO that first added `MAP_STALLED` on the routed top stays
in the tree as it ran at commit 911f76b: its stage `eco/map_stalled.tcl`
with `eco/map_stalled_route.tcl` and `eco/map_stalled_extract.tcl`, the
patches `eco/map_stalled.patch` and `eco/map_stalled_tb.patch`, the make
targets of `flow/eco.mk`, the configuration `signoff/clackamas_lde_metal.toml`
with its designs and the stale-patch case `tests/cases/eco`. There, `make
eco-final` builds it on the base top. The RTL here holds the register, so
the patches no longer apply, and neither `make signoff` nor `make ci` runs
any of it.

## Releases

| release | commit | release run | result |
|---|---|---|---|
| 1.0 | 96df3bb | closing_2 (`runs/closing_2.rst`) | partition SIGNOFF PASS; top OPEN on the `tool:` DRC row |
| 1.1 | 7fd7485 | release_1_2 (`runs/release_1_2.rst`) | hold and repair buffers recovered (5,448 hold cells in the block against 20,837); partition PASS, top OPEN on the same row |
| 1.2 | 7b67677 | release_1_3 (`runs/release_1_3.rst`) | `DRIVE_LIMIT` as a functional ECO on the routed top; partition PASS, frozen and ECO top OPEN on the same row |
| 1.3 | in progress | not yet made | this commit |

To rebuild a release, clone its commit, point `build/` at an empty folder
and run `make -k signoff handoff NUM_CORES=8`. Runs at a fixed thread count
repeat exactly, also on other hosts of the machine kind (runs host_repeat_1,
release_1_3, frame_mark_2 and frame_mark_4). Runs frame_mark_4, frame_mark_2, release_1_3 and the releases before
were built with OpenROAD 26Q2 and the ORFS flow installed with it, Yosys
0.69 (with `read_slang`), OpenSTA 3.1.0, Verilator 5.046, Icarus Verilog
13.0, KLayout 0.30.8 (the Python module 0.30.12) and `signoff` 1.6d.

## Hand-off views

`make handoff` writes these into `build/handoff` and reads each back
(`build/handoff/readback.txt`), after flat timing of the same build. The
figures here come from run frame_mark_4.

| view | `lde_strip` | `clackamas_lde` |
|---|---|---|
| GDS | `lde_strip.gds` | `clackamas_lde.gds`, the partition merged in |
| abstract | `lde_strip.lef`, M1 to M5 blocked | `clackamas_lde.lef`, M1 to M9 blocked, the PLL keep-out open below M8 |
| Liberty, one per corner | `lde_strip_ss.lib`, `_ff`, `_tt` | `clackamas_lde_ss.lib`, `_ff`, `_tt` |
| netlist | `lde_strip.v` | `clackamas_lde.v` |
| parasitics | `lde_strip.spef` | `clackamas_lde.spef` |
| SDC, per mode | `lde_strip_func.sdc`, `_shift.sdc` | `clackamas_lde_func.sdc`, `_shift.sdc` |

The SDC files are written by the timer from the constraint files, so they
stand alone. In mode `shift` they hold `scan_en` at the SE pins that it
drives (a spare flip-flop's SE is tied low and left out), as flat timing does, so that OpenSTA times the registers behind
clock gates. Every Liberty view carries `max_transition` on its inputs (the
320 ps that the block was closed with) and `max_capacitance` on its
outputs (the driver's limit less the block's own load). The read-back fails
on a view without these limits, on a timer warning such as a case value
that the logic contradicts, and on a level
and mode whose unconstrained endpoints differ from flat timing's. In run
frame_mark_4 it passes on all 18 views. The top's views read +19.7 ps of
setup at SS and +10.3 ps of hold at FF in mode `func`, as flat timing does
within 5.4 ps of setup and 0.1 ps of hold. `make handoff-cases` on this
build: all 19 bad views fail as they must.
`doc/integration.rst` tells the SoC what the block needs.

The abstracts, Liberty views and SDC files are also committed in `views/`,
those of release 1.2's frozen levels (build A of run host_repeat_1). Sign-off's
rebuilt check compares every rebuild with them, and only a release run
renews them (`make renew-views`), together with the sign-off record in
`runs/signoff.csv`, for the configurations that `RECORD` names.

## Size

The placed figures count every instance except fill, taps and macros, as
sign-off does, and come from `make cell-count` on the routed databases of
run frame_mark_4. The logic figures are sign-off's count of the synthesized
netlists with buffers and ties aside.

| level | logic cells | placed cells | hold, clock and repair buffers | inverters of the netlist | spare cells |
|---|---|---|---|---|---|
| `lde_strip`, each of 4 copies | 23,852 | 26,805 | 2,625 | 3,392 | 320 |
| `clackamas_lde`, own cells | 15,271 | 21,812 | 6,202 | 2,637 | 336 |
| block | 110,679 | 129,032 | 16,702 | 16,205 | 1,616 |

The block has 19 % more placed cells than the requirements' estimate of
108,000. Most of the difference lies in hold buffers (1,067 in each
partition and 3,180 in the top, 7,448 in all), clock and repair buffers, and the
inverters of the synthesized netlist, many of them on the scan flip-flops'
only output, which is inverted (`runs/other_buffers_1.rst`). `make
top-count` gives each unit's cells from a synthesis that keeps module
boundaries (16,803 cells and 3,441 flip-flops in all, on commit 9d1680c),
and that count is the corrected planned size of the top:

| unit | instances | cells | flip-flops |
|---|---|---|---|
| `map_process` (`u_process`) | 1 | 10,133 | 1,424 |
| `decision_collect` (`u_collect`) | 1 | 2,510 | 640 |
| `map_output` (`u_output`) | 1 | 1,222 | 244 |
| `top_registers` (`u_top_registers`) | 1 | 618 | 95 |
| `pix_station` (`u_pix_station0` to 3) | 4 | 516 | 256 |
| `pix_input` (`u_pix_input`) | 1 | 509 | 252 |
| `reg_control` (`u_reg_control`) | 1 | 408 | 138 |
| `reg_station` (`u_reg_station0` to 3) | 4 | 348 | 168 |
| `reg_return` (`u_reg_return0` to 3) | 4 | 292 | 136 |
| `cfg_port` (`u_cfg_port`) | 1 | 212 | 81 |
| `reset_control` (`u_reset`) | 1 | 21 | 7 |
| top level glue | 1 | 14 | 0 |

The map processing (spatial step and recursive filter over 576 zones, with
its pipelined products) alone is 10,133 cells, 60 % of the top, and the
decision collection with its per-strip staging words another 2,510.

The RTL was frozen at commit 295a8f6. Release 1.3 changes it by folding in
the drive limit of release 1.2 and `MAP_STALLED`, and by the partition's
frame mark (`dec_first`). A later RTL change needs a reason from a report,
a review or a failing test, recorded in `runs/`.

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
