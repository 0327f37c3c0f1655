Design review
=============

The plan was read against the requirements by readers who had no part in it.
Each finding below is a failing case that they worked through. The fix is in
the specification, and the last column names the test or run that covers it.
Rows R1 to R6 come from the first reading of the plan, R7 to R10 from a second
reading, and R11 onwards from the project's own work.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - ``cfg_addr`` and ``cfg_wdata`` went from the pins straight into core
       flip-flops and ``cfg_rdata`` came from a core register, so the 2.2 ns
       port budget sat inside the 1.0 ns bound of the crossing (about -1.2 ns
       on both sides). A core reset in the acknowledge phase could return
       cleared or mixed read data.
     - high
     - ``cfg_clk`` port registers loaded with the request qualifier.
       ``cfg_ack`` and ``cfg_rdata`` from ``cfg_clk`` registers. The core
       read-data register has no reset and is not loaded in reset.
     - top bench run ``test=read_reset``; STA of the ``cfg_*`` paths in
       ``func`` at SS
   * - R2
     - Map N streams from buffer A with ``map_ready`` low, map N+1 waits in
       B, and map N+2's processing writes B. B was then streamed holding rows
       of two maps, with nothing counted.
     - high
     - A waiting map is dropped and counted when a newer map's processing
       starts, and the stream waits for the newer map to complete.
     - top bench run ``test=map_drop``
   * - R3
     - A zone of 4 beats by 4 lines at full rate gives a 128-cycle zone row,
       shorter than the search, so the next swap emptied the buffer while
       zone 7 was still being read.
     - medium
     - Minimum zone size of 17 beat-lines at 4 bins a cycle. A swap during a
       search is a counted overrun, and the unread zones are not decided.
     - strip bench run ``test=min_zone``
   * - R4
     - A register behind a clock gate that opens only on its write strobe
       never saw an edge during reset, and kept a random value.
     - medium
     - The clock-gate wrapper opens while its domain is in reset.
     - four-state reset simulation ``tests/reset/run.sh`` (in ``make ci``,
       with a bad clock gate that must fail); gate-level runs from random
       starts in sign-off's ``gatesim``
   * - R5
     - Thresholds halved in the middle of a zone row weighted the row's
       earlier pixels with the new thresholds, and a zone-height change in
       the middle of a row let the line counter run to 356 lines.
     - medium
     - Working copies of thresholds and geometry load at SOF, the search
       copy at each swap. Zone width and height are clamped to 120 and 240.
     - strip bench run ``test=midframe``
   * - R6
     - The partition's IR run fed its M5 straps along their whole length and
       the top fed only its via stacks, so the M5 drop between landings was
       counted by neither level.
     - medium
     - One M8 pitch and offset over all four partitions. The partition's IR
       run is fed only at the M8 landing points.
     - partition IR run with sources at the landing points (sign-off
       ``ir``, 0.51 % in run strip_route_3, an estimate)
   * - R7
     - The top's IR limits load only the four ``fakeram_256x64`` and its own
       cells, not the 80 mW of partition SRAMs and 96,000 partition cells
       that draw through the same M8 and M9 mesh.
     - high
     - The top's IR analysis loads each ``lde_strip`` with its own run's
       power, which is the sign-off command's default for a hardened block.
     - top IR run: sign-off's ``ir`` in the clean run closing_2 (release
       1.0), 1.65 % on VDD and VSS against the top's 2 % (estimate)
   * - R8
     - A frame aborted after 9 zone rows left 36 words in the collector. A
       word count then completed the next frame with rows 9 to 17 of the old
       one, and the offset stayed until reset.
     - high
     - A decision of zone row 0, column 0 restarts its strip's frame and
       discards the strip's presence state and staging word. Processing
       starts only when every strip has delivered rows 0 to 17 of one frame.
     - top bench run ``test=partial_frame``
   * - R9
     - A core reset after an acknowledge dropped ``cfg_ack`` while
       ``cfg_req`` was still high. The core repeated the access, and the
       master's next read took the old acknowledge and data.
     - high
     - ``cfg_ack`` is held until ``cfg_req`` is seen low, the qualifier is
       cleared when the acknowledge is taken, and a new request waits for the
       synchronized acknowledge to be low.
     - top bench run ``test=read_reset``
   * - R10
     - Budgets and dark bin were copied at the first swap, 240 lines into the
       frame, so a write at line 100 acted on a frame binned with the old
       thresholds.
     - medium
     - Thresholds, budgets and dark bin are copied together at SOF, and the
       search copies only from those working copies.
     - strip bench run ``test=midframe``
   * - R11
     - With one raw-map buffer, a strip that restarts its frame (or a fast
       strip that starts the next frame) while the map processing reads the
       raw map overwrote rows that were still to be read.
     - medium
     - The raw-map SRAM holds two halves. A strip writes a new frame into
       the half that the processing does not read.
     - top bench run ``test=partial_frame``
   * - R12
     - At power-up with unknown flip-flops, a core reset alone left the core
       unknown, because the core samples the port's request through a
       synchronizer that has no reset and the port domain was still unknown.
     - low
     - The specification requires both resets at power-up. ``cfg_rst_n``
       must be asserted at least 4 ``cfg_clk`` cycles (20 ns) before
       ``rst_n`` is released.
     - four-state reset simulation, scenario ``alone``

Drive-limit ECO
---------------

The functional ECO of release 1.2 changes the architecture, so its work
order and the patched specification were read in the same way. E1 to E5 are
the findings on the work order, and E6 to E10 come from a reader who had no
part in the change and who worked cases through the patched specification,
the ECO plan and the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - Routing only the changed nets of the routed top made the router route
       the kept nets again over their own wires (trial top_incr, about
       171,000 violations). The full reroute that works moves untouched
       endpoints by up to 9 ps of hold against the top's +8.7 ps, and the
       start database has no free site while its fill is in.
     - high
     - The fill is removed first and placed again at the end. The DEF splice
       that holds the unchanged wiring is tried first, else the routed
       top's full reroute along the global routes. Hold is repaired over
       every endpoint with the margins by class, twice.
     - ECO run records: hold by class before and after, and the worst shift
       of an untouched endpoint
   * - E2
     - With ``DRIVE_LIMIT`` at 0x003 and its reset value 255, the release 1.1
       testbench, which reads 0x003 to 0x00F, 0x014, 0x020 and 0x0FF as
       unmapped, fails its register test.
     - high
     - ``DRIVE_LIMIT`` at 0x018. The claim of unchanged behaviour leaves out
       a read of that address.
     - the release 1.1 testbench on the ECO's RTL and routed netlist
       (``tests/eco/released_bench.sh``)
   * - E3
     - The ECO configuration (``clackamas_lde_eco``) sees the same 980
       markers of M4.W.3 inside the partitions, and the pending row
       ``clackamas_lde:drc`` does not cover its name, so its verdict is
       SIGNOFF FAIL.
     - medium
     - The row's key is widened to ``clackamas_lde*:drc`` with the same
       reason, and no row is added.
     - the ECO configuration's sign-off: SIGNOFF OPEN with ``drc`` alone
   * - E4
     - Recording every configuration at once would rewrite the frozen levels'
       record in a release run that records the ECO, so they would no longer
       be compared, and the ECO top's views would overwrite the frozen top's,
       which have the same file names.
     - medium
     - ``RECORD`` names the configurations to record and renew. The ECO's
       views are committed under ``views/eco/``.
     - the release run records the ECO and compares ``lde_strip`` and
       ``clackamas_lde``
   * - E5
     - A cap of 400 added cells leaves out the hold cells of the reroute
       (57 in release 1.1) and any copied cones.
     - medium
     - At most 600 cells added, split by cause in the run record.
     - ECO run records: cells added by cause
   * - E6
     - A write of ``DRIVE_LIMIT`` that the core had performed when a core
       reset began is not repeated after it, although its acknowledge can
       come during the reset, so the register reads 255 afterwards. The
       specification promised the written value.
     - medium
     - The specification gives both outcomes: a write not yet performed is
       performed after the reset, one already performed is lost, and
       software writes ``DRIVE_LIMIT`` again after every core reset.
     - top bench, the limit across a core reset
   * - E7
     - The edge where a map starts streaming is internal, and a write crosses
       a synchronizer, so a write taken about 4.5 ns before the last word of
       the previous map is taken can act on either map. The specification
       gave no window.
     - medium
     - In port terms: a write whose ``cfg_ack`` rose before the ``clk``
       edge four edges ahead of the one at which the map's first
       ``map_valid`` rises acts on that map,
       one whose ``cfg_req`` rose after it acts from the next, and either
       may happen in between.
     - top bench, a write at the start of a map
   * - E8
     - The row "top register written during processing" also covered
       ``DRIVE_LIMIT``, which acts on the next map to stream and not on the
       next map's processing. The row "register port reset alone" said that
       ``DRIVE_LIMIT`` keeps its value, but a write in flight may already
       have been performed.
     - low
     - The processing row names ``SPATIAL_STEP`` and the gains. The port
       reset row says that the register is not reset and that a write in
       flight may or may not be performed.
     - top bench, the limit across a register-port reset
   * - E9
     - In mode ``shift`` the top's ``clk`` chains hold 16 more flip-flops, so
       release 1.1 scan patterns shift out of step, although the
       specification said that every port behaves as before.
     - low
     - The claim is made for mode ``func``. The integration notes give the
       new chain lengths.
     - scan shift simulation through all 21 chains of the ECO top
   * - E10
     - The ECO's checks left out the floorplan rules on the ECO top (SLVT
       share, keep-out, utilization), although new cells are placed near
       the PLL keep-out.
     - low
     - ``make signoff`` runs the floorplan rules, scan, flat timing, the bus
       plan and the cell counts on the ECO top too.
     - ``make -k signoff``, target ``eco-check-final``

Release 1.3
-----------

Release 1.3 builds the block again with spare cells at both levels, folds
``DRIVE_LIMIT`` into the base RTL, and adds the register ``MAP_STALLED`` at
0x01A. The work order added the register by a metal-only ECO on the routed
top, which now stands in ``eco/`` as it ran at commit 911f76b, and the
register is part of the top's RTL (see Layout of the frame mark). The change
touches the architecture, so its work order was read in the same way before
its RTL and flow work began. S1 to S5 are the findings on the work order,
and S6 onwards come from cases worked through the repository as the fold
was made.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The drive-limit tests of the top bench run only under the plusarg
       ``+drive_limit``, which only the drive-limit ECO's configuration
       passed. With the base's register run left at ``+test=registers`` and
       the bench already at its 12 runs, the base's bench, gate simulation,
       coverage and mutants would never exercise ``DRIVE_LIMIT``.
     - high
     - The base's register run takes ``+test=registers +drive_limit``.
     - top bench run ``test=registers,drive_limit`` (run fold_bench); the
       base's ``bench`` and ``gatesim`` in the release run
   * - S2
     - Spare cells set ``dont_touch`` at their own stage include spare
       flip-flops that are sinks of the ``clk`` tree, and the tree builder
       stops on them (ODB-0370). The ECO's disconnection of a spare's
       inputs from a ``dont_touch`` tie net stops in the same way.
     - high
     - Spare gates and their tie nets are ``dont_touch`` from placement on,
       spare flip-flops only after the clock tree. The ECO clears
       ``dont_touch`` on exactly the cells and nets that it changes and sets
       it again afterwards.
     - the base's clock-tree stage log; the metal ECO's stage log in run
       frame_mark_1
   * - S3
     - The scan shift simulation fails when a scan flip-flop is on no chain
       (``off every chain``), so the base top with its unchained spare
       flip-flops fails a project check that must pass.
     - medium
     - The check leaves out spares by their name pattern and checks that
       their D, SI and SE inputs are tied low. On the metal top the used
       spare must be on a chain. The new bad case is seen to fail.
     - scan shift simulation on the base top, and on the metal top in run
       frame_mark_1, and its bad case
   * - S4
     - Stitching the used spare into the nearest chain repeats the scan-link
       hold failure of the drive-limit ECO's first trial, where a new
       flip-flop on a clock leaf 70 ps later than its chain predecessor read
       -13.2 ps of hold at FF on its SI pin (trial eco_drive_limit_1).
       Release 1.2 repaired such links with hold cells, which a metal-only
       change cannot add.
     - medium
     - The used spare is stitched just ahead of the nearest chained register
       on its own ungated ``clk`` leaf, and the stage reports hold at FF on
       both of its scan links before routing.
     - the metal ECO's stage report and the metal configuration's timing in
       mode ``shift`` in run frame_mark_1; with the flag in the RTL, the
       flow stitches its flip-flop
   * - S5
     - The drive-limit ECO's reroute along the global routes took up to
       4.9 ps of hold at FF from untouched scan endpoints and 20.9 ps from
       ``u_top_registers.read_data[8]``, whose D logic shares the address
       decode that the read-back of ``MAP_STALLED`` will share (run
       release_1_3). The base top closed at +7.6 ps, so such a shift leaves
       about +2.7 ps against the goal of +5 ps, and no hold cell can be
       added.
     - medium
     - Hold-delay spares in each cluster, sized from those losses. The base
       top is closed with the hold margin that the ECO's reroute needs. The
       DEF splice that holds every other wire is tried first, and after
       routing every endpoint under the goal is repaired with spares and
       listed.
     - the metal ECO's stage report in run frame_mark_1: hold by class,
       shift of untouched endpoints, list of spare repairs
   * - S6
     - A metal-only change keeps every cell in its place, fill included
       (sign-off's frozen ``base_layers``). The drive-limit ECO's stage
       removed 596,134 fill cells and placed 594,900 again (run
       release_1_3), so a metal stage built on that stage fails its frozen
       check.
     - medium
     - The metal stage removes and places no cell, fill included. It only
       connects spares and routes. Its configuration keeps
       ``base_layers``.
     - the metal configuration's ``frozen`` check in run frame_mark_1
   * - S7
     - The drive-limit ECO's slew repair resized four start flip-flops,
       ``u_reg_control.bus_address[5]``, ``[6]``,
       ``u_reg_control.bus_write_data[5]`` and ``[6]``, from SDFHx1 to SDFHx2,
       because they also drove the new decode (run release_1_3). The decode
       of 0x01A loads the same address bits again, and a resized cell is a
       change of the base layers.
     - medium
     - The metal stage resizes nothing. A changed net over its slew limit is
       repaired with a spare buffer, so the spares next to
       ``u_reg_control`` and ``u_top_registers`` include buffers.
     - the metal configuration's ``frozen`` check (no cell resized) in run
       frame_mark_1; its ``electrical`` check failed there on the long taps
       (Layout of the frame mark)
   * - S8
     - The drive-limit ECO's configuration ran in CI without coverage, so
       the coverage of the drive-limit logic was never measured in
       release 1.2.
     - low
     - The fold puts that logic under the base configuration's coverage.
     - sign-off ``coverage`` of the base (run fold_cov: every drive-limit
       line reached)
   * - S9
     - After the fold the rebuilt base top no longer matches the views and
       record committed for release 1.2's frozen top. Its SDC of mode
       ``shift`` holds ``scan_en`` at the SE pins of 16 more flip-flops, as
       the ECO top's did, and its cell counts change, so ``make signoff``
       fails ``rebuilt`` and ``record`` at the top.
     - low
     - ``clackamas_lde:rebuilt`` and ``clackamas_lde:record`` stand in
       ``signoff/pending`` until the release run of 1.3 renews the top's
       views and record (``RECORD`` naming ``clackamas_lde``), and are then
       removed.
     - the release run of 1.3
   * - S10
     - Retiring the drive-limit ECO removes the make target that copies the
       RTL, model, testbench and tests and patches the copy, and its case
       with a stale patch. The metal ECO's RTL change for ``MAP_STALLED``
       needs both, because an ECO's RTL change is a patch that make applies
       to a copy.
     - low
     - The metal ECO brings back the copy-and-patch target with its
       stale-patch case in CI.
     - the stale-patch case ``tests/cases/eco``, which ``make ci`` ran
       until the flag became part of the RTL and which runs at commit
       911f76b

Checked and found sound:

* The pending key ``clackamas_lde*:drc`` covers a configuration named
  ``clackamas_lde_metal``.
* The register test of the top bench never reads or writes 0x01A, and it
  reads 0x019 and 0x020 as unmapped. The flag's own tests run under
  ``+map_stalled``.
* The target of at most 130,000 placed cells leaves about 3,700 for spares
  and ties over release 1.2's 126,263.

Frame mark
----------

The strip's frame mark adds the pin ``dec_first`` to the partition and
changes how the top collects a strip's frames, so the change was read in the
same way, after its RTL was written and before the layout of both levels was
built again. The reader worked cases through the specification, the RTL and
the strip model, and drove the collection alone in a small simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - Neither bench checked the mark. With the pass-on removed from the
       strip's search, the partition bench still passed its minimum-zone
       run, and with the top's half of the change reverted the top bench
       passed ``test=overrun`` and ``test=partial_frame``. No top test cut
       the search of a zone row 0 before zone column 0.
     - medium
     - The partition bench compares ``dec_first`` with the model at every
       decision. The top bench's collector follows the marked decisions, and
       top tests cut a frame's zone row 0 after a frame that lost a row and
       after one cut by a SOF error.
     - partition bench's ``dec_first`` check, its runs ``test=mark_cut``
       and ``test=mark_next_frame``; top bench tests ``lost_row_zero_line``
       and ``lost_row_zero_sof``
   * - F2
     - A marked decision of a zone row other than 0 kept a complete frame of
       its strip that waited for the processing. Strip 0's frame 1 complete,
       strip 1's frame 1 missing row 5, strip 0's frame 2 with its zone row 0
       cut and strips 1 to 3 delivering frame 2 whole: the map held frame 1 of
       strip 0 and frame 2 of the others, although the specification requires
       a lost frame to delay the map until every strip has delivered a whole
       frame again.
     - medium
     - Such a decision discards the waiting frame as a new frame does.
     - top bench test ``lost_row_zero_waiting``
   * - F3
     - The bus plan listed the decision bus without ``dec_first`` (15 pins),
       while the constraints, port budgets and flat timing carried 16.
     - low
     - The bus plan lists 16 pins, and its measured figures come from the
       layout built with the pin.
     - ``make bus-plan-check`` on the rebuilt top

Checked and found sound:

* A swap in the search's start delay or inside zone 0's reads passes the
  mark on, and a swap at zone 0's last read does not, in the RTL and the
  model alike, at 4 and at 2 bins a cycle.
* A SOF error inside zone row 0, or one whose beat itself ends zone row 0,
  leaves the mark to the next search of zone row 0.
* A frame with no decision passes the mark on, and two frames in a row whose
  zone row 0 is cut each end in a new frame or an ended frame without
  writing into another frame.
* A core reset clears the mark at both levels, and no decision from before
  the reset reaches the top after it.
* A marked decision never meets a waiting word or a write of its own strip,
  because decisions of one strip are at least 16 cycles apart and the
  writer takes a word within 4.

Layout of the frame mark
------------------------

The first layout with the frame mark missed two figures that the layout
before it had met: the partition's clock-pin slew at SS (60.8 ps against
60 ps, on one leaf net of ``u_settings.frame_clk``) and the metal top's
setup at SS (-128.5 ps, on the ECO's taps of the address decode). The
partition's global-route stage now splits clock nets over the split slew on
the routes' parasitics, as the top's does, and ``MAP_STALLED`` became part
of the top's RTL, which the metal-only ECO's patches gave. The change was
read after it was made and before the layout was signed off. The reader
worked cases through the repository, the partition's new global-route
database and its final layout, and ran the clock slew check, the floorplan
rules, the reset simulation and the latency test.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - The metal ECO no longer runs from this checkout. ``make eco-src``
       stops with "Reversed (or previously applied) patch detected",
       because its patches are already in the RTL, model and testbench, and
       the stale-patch case fails before it reaches the stale patch. The
       README and the integration notes still sent the reader to
       ``make eco-final``.
     - medium
     - The stage, patches, make targets and configuration stay in the tree
       as they ran at commit 911f76b, outside ``make signoff`` and
       ``make ci``, and the README and the integration notes say so.
     - ``make eco-src`` in this checkout stops on the first patch (seen by
       the reader)
   * - L2
     - ``signoff/pending`` kept eleven rows of the metal configuration and
       the row ``metal_flat_timing``, under which nothing runs any more, and
       the DRC row's reason still spoke of both top configurations.
     - medium
     - The rows are removed and the DRC row's reason names the top alone.
     - ``make -k signoff`` of run frame_mark_2
   * - L3
     - Rows S2 to S7 and S10 named checks of the metal configuration as
       their test, and the line on 0x01A under Checked and found sound was
       no longer true.
     - medium
     - The rows name the run in which those checks ran (frame_mark_1), and
       the line is restated.
     - this table
   * - L4
     - The README, the integration notes, the specification, the interface
       and *Verification* still described ``MAP_STALLED`` as the metal ECO
       top's alone.
     - low
     - Restated.
     - reading the documents
   * - L5
     - *Strip partition floorplan and clocking* did not mention the split at
       global route.
     - low
     - Stated with the run's figures.
     - reading the document
   * - L6
     - Spare flip-flops are ``dont_touch`` from the tree stage on, and the
       split at global route moves half of a net's loads. On the
       partition's new global-route database 8 of the 20 spare flip-flops sit
       in the half that a split would move. With the split slew lowered to
       21.9 ps so that such a net qualifies, the split stopped with ODB-0370
       (a ``dont_touch`` instance's CLK cannot be disconnected). The top's
       stage has the same exposure.
     - low
     - Not changed in this layout, because on the partition's routes no
       net that holds a spare flip-flop reads over 22 ps (the top's were
       not measured), and the stage stops with an error rather than
       passing. Leaving such loads on
       the original net in ``split_clock_nets`` is the fix.
     - the global-route stage logs of both levels (no stop)

Checked and found sound:

* The partition's worst clock pin on the global routes fell from 69.6 ps to
  53.7 ps, and on the final layout it reads 50.0 ps at SS and 39.8 ps at TT,
  worst at ``clkbuf_leaf_5_clk_regs/A``.
* No split net feeds an SRAM clock pin directly, since each macro clock
  buffer drives one load. The split of ``clknet_4_15__leaf_clk_regs`` moved
  both clock buffers of one regfile with their neighbouring leaf buffer, and
  the macro's clock arrives 9.0 ps after that leaf's, against 9.6 ps before.
* The 148 port registers' mean clock arrival at SS moved by 0.1 ps, so the
  port budgets and the top's balance against the partition's views hold.
* Hold at FF before repair went from 8.1 ps to 8.8 ps, and after repair it
  is 14.8 ps with 97 hold cells in place of 92.
* The floorplan rules pass on the new partition, and the split buffers moved
  at most 0.3 um when they were legalized.
* The RTL, model and testbench equal the two patches applied to the commit
  before the fold, byte for byte. The reset simulation lists
  ``u_top_registers.map_stalled`` among the registers and passes, and the
  latency test passes (2 cycles on every strip, 3 for the map).

Not checked by the reader: the folded top's layout, its gate-level and scan
shift simulations, and the top's function sign-off after the fold (run
fold_fn, *Verification*).
