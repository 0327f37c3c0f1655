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
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | runs/strip_signoff_2.rst |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (routing and three others on reruns after fixes); open are slew (3 pins over by up to 19 ps), clock port skew and clock-pin slew, DRC markers, and LVS (constant partition outputs on one net) | runs/top_route_1.rst, runs/top_route_2.rst |
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, hold at FF | partition +49.6 ps setup SS, +10.8 ps hold FF; top +32.1 ps setup SS, +5.6 ps hold FF (extracted, both modes, partitions by their views) | runs/strip_route_3.rst, runs/top_route_1.rst |
| flat timing across both levels | clean in both modes at SS and FF | slack clean (func: setup +28.3 ps SS, hold +2.8 ps FF; shift: +831.1 ps, +2.8 ps); partition port budgets missed on scan ports and on the hold floor of read data and decisions | runs/top_route_2.rst |
| partition size | about 24,000 cells | 25,805 synthesized, 29,055 placed | runs/strip_route_3.rst |
| top own size | about 12,000 cells | 16,230 synthesized, 25,852 placed with about 6,700 hold buffers; 111,612 cells at both levels | runs/top_route_1.rst |
| bins searched per cycle | 2 to 4 | 4 (16 cycles a zone) | partition bench, `FIGURE zone_cycles 16` |
| partition utilization | 52 % at the start | 52.5 % outline, 61.5 % routed | runs/strip_route_3.rst |
| die | 3:1 rectangle | 436.32 x 144.72 um (3.015) | runs/top_place_1.rst |
| channels | at most 12 um | 11.232 um | floorplan check |
| SLVT share | at most 25 % of cells | partition 8.3 %, top 1.9 % (routed) | floorplan check on the routed databases |
| pixel latency | at most 3 cycles, equal on all strips | 2 cycles on every strip | latency test |
| drive-map latency | at most 4 cycles | 3 cycles | latency test |
| static IR drop | 1 % partition, 2 % top | partition 0.51 % fed at the M8 landing points; top 1.53 % with each partition at its own 51.4 mW (both estimates) | runs/strip_route_3.rst, runs/top_route_1.rst |
| bus plan | table held to the routed database, every station positive | check passes on 32 rows; worst stage hold +2.8 ps FF | doc/bus_plan.rst, runs/top_route_2.rst |

## Status

The partition `lde_strip` is routed and signed off at its own level
(SIGNOFF PASS, run strip_signoff_2), with its GDS, abstract and one Liberty
view per corner. The top `clackamas_lde` is routed to GDS on those views and
meets setup and hold in both modes at SS and FF, alone and in flat timing
across both levels, but it is not signed off. Its first whole sign-off run
(top_route_1) and the rerun of the changed checks after the routed-database
stage was fixed (top_route_2) leave open: slew on 3 long wires (up to 339 ps
against 320 ps), clock port skew at the pixel input registers and clock-pin
slew, DRC markers (24,296 in four rules, not yet traced to their stage), and the partitions' constant outputs that meet on one net
inside each partition. Flat timing also shows partition port budgets that
the top does not meet. Every open item stands in `signoff/pending` with its
figure, and the design is therefore not signed off.

The scan shift simulation passes through all 21 chains (top_route_1), the four-state reset
simulation and the latency test pass, and the bus plan matches the routed
database.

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
