# Clackamas-LDE

Clackamas-LDE is the local-dimming backlight decision engine of an 8K LCD TV
SoC. Each frame arrives from the display back-end as four vertical strips.
Four copies of the hardened strip partition `lde_strip` bin the pixels of their
strip into per-zone histograms and search each histogram for the lowest drive
level that keeps clipping within budget. The top level `clackamas_lde` collects
the 576 zone decisions, raises each zone towards its neighbours, filters the
map over time and streams it to the LED driver bridge. The block is built in
ASAP7 at 1.0 GHz with about 108,000 placed cells and 20 SRAM macros.

![Routed top clackamas_lde](runs/clackamas_lde_layout.png)

## Targets and results

Figures from abstract SRAM views (area, timing, power) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | runs/strip_route_4.rst (strip_signoff_5) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass (LVS and clocks on a rerun after stale pending rows were removed), figures recorded; open are slew on one pin (326.4 ps against 320 ps) and DRC markers on the partitions' regfile pads, which the top's run leaves unfilled (a `tool:` row) | runs/top_route_3.rst |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, hold at FF | partition +42.6 ps setup SS, +9.7 ps hold FF; top +32.3 ps setup SS, +1.1 ps hold FF (extracted, both modes, partitions by their views) | runs/strip_route_4.rst, runs/top_route_3.rst |
| flat timing across both levels | clean in both modes at SS and FF | clean, partition budgets held (func: setup +33.1 ps SS, hold +1.1 ps FF; shift: +785.9 ps, +1.1 ps) | runs/top_route_3.rst |
| partition size | about 24,000 cells | 25,805 synthesized, 29,370 placed | runs/strip_route_4.rst |
| top own size | about 12,000 cells | 16,109 synthesized, 26,454 placed with its clock tree and hold buffers; 111,516 cells at both levels | runs/top_route_3.rst |
| bins searched per cycle | 2 to 4 | 4 (16 cycles a zone) | partition bench, `FIGURE zone_cycles 16` |
| partition utilization | 52 % at the start | 52.5 % outline, 61.8 % routed | runs/strip_route_4.rst |
| die | 3:1 rectangle | 436.32 x 144.72 um (3.015) | runs/top_place_1.rst |
| channels | at most 12 um | 11.232 um | floorplan check on the routed top, run top_route_3 |
| SLVT share | at most 25 % of cells | partition 8.4 %, top 2.3 % (routed) | floorplan check on the routed databases of runs strip_route_4 and top_route_3 |
| clock port skew, clock-pin slew | 50 ps, 60 ps at TT | top 36.4 ps, 36.9 ps; partition 15.1 ps, 23.9 ps | runs/top_route_3.rst, runs/strip_route_4.rst |
| pixel latency | at most 3 cycles, equal on all strips | 2 cycles on every strip | `tests/latency/run.sh` on the frozen RTL (295a8f6), in CI |
| drive-map latency | at most 4 cycles | 3 cycles | `tests/latency/run.sh` on the frozen RTL (295a8f6), in CI |
| static IR drop | 1 % partition, 2 % top | partition 0.53 % fed at the M8 landing points; top 1.95 % with each partition at its own 51.5 mW (both estimates) | runs/strip_route_4.rst, runs/top_route_3.rst |
| bus plan | table held to the routed database, every station positive | check passes on 32 rows; worst stage hold +12 ps FF | doc/bus_plan.rst, runs/top_route_3.rst |

## Status

The partition `lde_strip` is routed and signed off at its own level
(SIGNOFF PASS, run strip_signoff_5), with its GDS, abstract and one Liberty
view per corner. The top `clackamas_lde` is routed to GDS on those views
(run top_route_3). It meets setup and hold in both modes at SS and FF, alone
and in flat timing across both levels with the partition's port budgets
held, its clock meets the port-skew and clock-pin-slew limits, and LVS,
routing and gate-level simulation pass. It is not signed off. Two items stand
in `signoff/pending` with their figures:

* Slew of 326.4 ps against 320 ps on one pin at SS, a wire of the pixel bus
  behind a buffer that the routed-database repair inserted.
* DRC: 980 markers of one rule, all on the via pads of the regfiles' supply
  pins inside the partitions. This row is marked `tool:`. The top's sign-off
  run leaves the regfile cells inside the partition's GDS empty, while the
  partition's own run fills them with their LEF pins and passes DRC with no
  marker. The partition's DRC stands in for these windows.

The scan shift simulation passes through all 21 chains, the four-state reset
simulation and the latency test pass, the bus plan matches the routed
database, and the floorplan rules pass on both routed databases.

The RTL is frozen at commit 295a8f6 (the last RTL change keeps one reset
register per strip station). A later RTL change needs a reason from a report,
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
| `make -k signoff` | both levels from the checkout to GDS, `signoff run` at each level, and the project's own checks: scan shift through all 21 chains, flat timing, the bus plan, the floorplan rules on the routed databases, the reset simulation and the latencies |
| `make handoff` | GDS, LEF, one Liberty view a corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make flat-timing`, `make bus-plan-check` | flat timing across both levels (both modes, SS and FF), and the bus plan against the routed top |
| `tests/latency/run.sh`, `tests/reset/run.sh`, `tests/scan/run.sh` | the fixed latencies, the four-state reset simulation and the scan shift simulation |

`.ci/run` installs what is missing and calls `make ci`. Each stage depends on
content stamps of its scripts, settings and input views, so a checkout laid
over an old `build/` reruns only the stages whose inputs changed.

## Documents

- `doc/specification.rst`: the function, pipelines, clocks and resets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/floorplan_strip.rst`, `doc/floorplan_top.rst`: floorplans, clocking and the power grid with their sizes derived.
- `doc/bus_plan.rst`: every bus between the top and the partitions, with its stations and flat slack.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: the benches, the project's own simulations, mutants and known weaknesses.
- `runs/`: the table of runs (`runs/runs.csv`), the recorded sign-off figures (`runs/signoff.csv`) and a record of each run that decided something.
