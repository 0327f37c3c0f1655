Bus plan
========

Every data signal between the top level ``clackamas_lde`` and the four copies
of ``lde_strip`` is registered at the partition pin, so each bus is a chain of
register-to-register stages with a whole clock period each. The top drives the
partition's left-edge pins from the left column and the channels, and takes
the bottom-edge outputs in the bottom strip. Wires that pass over a partition
use M6 and M7 only, because the partition abstract blocks M1 to M5 over each
copy. No signal passes through a partition, so no copy carries a feedthrough,
and the four copies stay identical.

Buses
-----

Each bus begins or ends at the top end named below: the registers of that
instance (or a gate right in front of them), the first logic gate, or a block
port. A register between that end and the partition pin is a pipeline
station. Width counts the partition pins of one copy.

===========  ====================================================  =========  =====  ===============
bus          partition ports                                       direction  width  top end
===========  ====================================================  =========  =====  ===============
pixel        pix_valid, pix_data                                   in         63     ``u_pix_input``
register     reg_valid, reg_write, reg_addr, reg_wdata             in         42     ``u_reg_control``
read data    reg_rdata                                             out        32     logic
decision     dec_valid, dec_first, dec_row, dec_col, dec_level     out        16     ``u_collect``
reset        rst_n                                                 in         1      ``u_reset``
clock        clk                                                   in         1      port
scan chain   scan_in, scan_out                                     both       8      port
scan enable  scan_en                                               in         1      port
===========  ====================================================  =========  =====  ===============

Pixel bus
~~~~~~~~~

The block's input register ``u_pix_input`` captures bits 61:0 and the valid
of each strip at the left edge. Bits 63:62 are reserved and are not wired. One
station per strip, ``u_pix_station<s>``, is placed in the channel on the
partition's left (in the left column for ``u_strip0``), so every strip sees a
beat exactly 2 cycles after the block's input register. The stretch from the
left column to the station of ``u_strip3`` is the longest wire of the block
and crosses three partitions on M6 and M7. The requirements leave room for
one station on it, and it has a whole cycle.

Register bus
~~~~~~~~~~~~

The issue register of ``u_reg_control`` in the left column drives write,
address and write data to all four strips and one valid per strip. Each strip
has a forward station ``u_reg_station<s>`` beside its pixel station. The
station's data registers are loaded only with an access, through a clock
gate.

Read data
~~~~~~~~~

``reg_rdata`` leaves the partition's bottom edge and is captured by the
return station ``u_reg_return<s>`` below the partition. The stage after the
station ends at the read multiplexer of ``u_reg_control`` in the left column,
whose result is loaded into the core read-data register. ``reg_rdata[31:26]``
are tied low inside the partition, so they carry no timing.

Decisions
~~~~~~~~~

``dec_valid``, ``dec_first``, ``dec_row``, ``dec_col`` and ``dec_level``
leave the bottom edge and are captured by the decision registers of ``u_collect`` in the
bottom strip, between the keep-out halo and the raw-map SRAM. The valid
passes the synchronous-reset gate of its register first. The decisions of
``u_strip0`` and ``u_strip1`` pass above the keep-out halo. There is no
station on the way.

Reset, clock and test
~~~~~~~~~~~~~~~~~~~~~

Each strip's ``rst_n`` is driven from the reset pipeline of ``u_reset``
through one station of its own, ``u_pix_station<s>.strip_rst_n``, so the
first beat accepted at the block input meets a strip that is already out of
reset. The four stations hold equal values, and the register keeps a keep
attribute in the RTL, because synthesis otherwise merges them into one
register that drives all four partitions from one channel.
``clk`` reaches the partition's clock pin through the top's clock tree,
with no gate on the way. The partition scan chains run from
``scan_in[4s+3:4s]`` to ``scan_out[4s+3:4s]`` on the bottom edge under each
partition, through one port buffer each way. ``scan_en`` is held by case
analysis in both modes, so it has no timed path.


Repeaters
~~~~~~~~~

A wire over a partition runs on M6 and M7, and its driver and repeaters can
stand only in the left column, the channels and the bottom strip. A stage of
the pixel or the register bus starts at a station register (``SDFHx1``, with
an inverter behind its only output, ``QN``) or at a repeater in a channel,
and each wire over a partition gets a buffer of at least the strength of
BUFx4 where it starts. BUFx2 and BUFx3 are left out of slew repair at global
routing and on the routed database, because a BUFx2 that the routed-database
repair put in front of a 96 um wire of the pixel bus over ``u_strip0`` gave
326.4 ps of slew at SS against the 320 ps limit (run top_route_3). The repair
on the routed database sees no wire on the nets that it makes, so it takes
the weakest buffer that would serve an unloaded net. The flow prints the
worst slew at SS on the wires over each partition, by the bus that they lead
to, after the routed-database stage.

The plan bounds the repeaters by the longest unrepeated span of a bus rather
than by their number, because hold repair adds buffers to any stage and the
number changes with every layout. The span of a net is the largest distance
(x plus y) from its driver to one of its loads, scan loads included. The
bound holds for every net on the top's side of the bus.

Plan
----

Every bus is designed as the table below gives, and the same plan holds for
every copy of the partition. The columns are:

* layers: the routing layers that a wire of the bus may use in the top, and
  those that it may use over a partition. M1 is left to the cells' pins, and
  M8 and M9 carry power.
* stations: registers on each bit between the top end and the partition pin.
  ``left of partition`` is the left column for ``u_strip0`` and channel ``s``
  for ``u_strip<s>``.
* span: the longest unrepeated span in um.
* setup and hold: the floor in ps that the slack of every stage of the bus
  must exceed, in both modes at both corners. ``untimed`` means that no
  stage of the bus may be timed.

===========  ======  ===============  ========  =================  ============  =========  ==========  =========
bus          layers  over partitions  stations  station area       feedthroughs  span (um)  setup (ps)  hold (ps)
===========  ======  ===============  ========  =================  ============  =========  ==========  =========
pixel        M2-M7   M6-M7            1         left of partition  0             240        0           0
register     M2-M7   M6-M7            1         left of partition  0             240        0           0
read data    M2-M7   M6-M7            1         bottom strip       0             210        0           0
decision     M2-M7   M6-M7            0         none               0             210        0           0
reset        M2-M7   M6-M7            1         left of partition  0             240        0           0
clock        M2-M7   M6-M7            0         none               0             120        0           0
scan chain   M2-M7   M6-M7            0         none               0             210        0           0
scan enable  M2-M7   M6-M7            0         none               0             210        untimed     untimed
===========  ======  ===============  ========  =================  ============  =========  ==========  =========

The layers are the top's signal layers, and over a partition the two layers
that the partition abstract leaves free. The stations are those of the
sections above, and no bus has a feedthrough, since the top crosses the
partitions above M5. The spans follow from the sizes in *Top floorplan*:

* Pixel, register and reset buses: 240 um, which is two partitions with the
  channel between them and the column or a channel on either side (223.8 um
  across), and the 16 um of the partition's input pin rows. The stage from
  the left column to the station of ``u_strip3`` crosses three partitions,
  so the bound leaves it at least one repeater in a channel. A wire over two
  partitions stays within the slew limit with a strong driver: the longest in
  run closing_2, 201 um of the register bus from the left column to channel 2
  (net ``net4680``), reached 245.6 ps at SS after the routed-database stage.
* Read data, decisions, scan chains and scan enable: 210 um, the longest
  wire that the bottom strip asks of one driver. The decisions of
  ``u_strip1`` run from its bottom pins over the keep-out halo to the
  decision collection, whose far corner lies 156 um further right and
  49.7 um lower, at the die edge (205.7 um). A scan input runs from its port
  under the partition to the partition's left edge, 105 um up and about
  50 um across (154 um in closing_2). Sign-off found no pin over the slew
  limit on these wires in closing_2.
* Clock: 60 um, the longest leg of the wire from the tap buffer that feeds
  a partition's clock buffer (*Top floorplan*, Clocking).

The slack floors are 0 ps, since the requirements ask for positive slack at
every station. No margin is added, because flat timing already carries the
30 ps setup and 8 ps hold uncertainty and the 5 % derate. ``scan_en`` is held
by case analysis in both modes, so its floors are ``untimed``.

Stages
~~~~~~

A bus with a station has two stages on every bit, and a bus without one has
a single stage. Flat timing names each stage by where it is captured:

=========  ==========================================================================
stage      paths
=========  ==========================================================================
station    from the top end or the partition's output register into a station
partition  from a station or the top end into the partition's input register
top        from a station or the partition's output register into the top end
all        every stage of the strip, for the clock, whose arrival enters each of them
=========  ==========================================================================

A stage's slack is the worst slack at the pins that capture it, or at the
partition's output driver that launches it. The scan chain has a
``partition`` stage for ``scan_in`` and a ``top`` stage for ``scan_out``.

Figures
-------

The measured figures of each bus and stage are generated and stand in *Bus
plan measurements*: ``make bus-plan-table`` writes them with
``flow/scripts/bus_plan_table.py`` from the lines of a passing ``make
bus-plan-check``, and names the run. A release run renews them. They are not
compared from one run to the next, since the check holds every run to the
plan above instead.

The check reads the routed top database and ``make flat-timing`` on it,
which times both levels flat with extracted parasitics in four runs, modes
``func`` and ``shift`` at SS and FF, one mode and corner a run. Each run
writes ``build/flat_timing/<mode>_<corner>.rpt``. The bus stages do not pass
through an SRAM, so their slack does not rest on the abstract SRAM views.
The whole-block figures below do, and are estimates. They come from the
clean run closing_2 (release 1.0).

=====  ======  ==============  ==============  =============
mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)
=====  ======  ==============  ==============  =============
func   SS      11.9            0.0             17.3
func   FF      234.5           0.0             3.1
shift  SS      831.2           0.0             17.3
shift  FF      913.9           0.0             3.1
=====  ======  ==============  ==============  =============

Across the boundary the worst setup path in closing_2 is the scan input of
``u_strip2`` (189.8 ps at SS), and the worst hold path runs from the read
data of ``u_strip0`` to its return station (13.0 ps at FF).

Flat timing also holds the port budgets of the partition's sign-off
configuration to the time spent outside the partition. At an input this is
the latest and earliest arrival at the first cell inside, counted from the
partition's mean clock arrival. At an output it is the delay to the capture
plus its setup or hold time, counted from the same mean. The scan ports take
70 % of the period in ``func``, and the decision and read-data outputs allow
their capture 50 ps after the partition's mean clock arrival. Run top_route_2,
with budgets of 40 % and 0, missed them by 74 to 220 ps and by up to 40 ps.

Check
-----

``make bus-plan-check`` holds the plan to the routed top database and to the
four flat timing reports. It prints one line for each bus on each copy and
one for each of its stages, and fails on any of these:

* a row of either table that it cannot read, or a bus without a plan
* a partition port that no bus names, or a bus with no pin on a copy
* a width other than the table's
* a wire on a layer outside the plan, in the top or over a partition, or a
  net of the bus without wires
* a station count or station area other than the plan's, bits with
  different station counts, or a wrong top end
* a feedthrough
* a net longer than the span bound
* a missing report, or a report without its verdict or bus stages
* a line of the bus stages that it cannot read, or a planned stage missing
  from a report
* a stage slack at or below its floor in any report, a stage untimed in every
  report that has a floor, or a timed stage of an ``untimed`` bus

A scan input or scan output that a bus register also drives belongs to its
chain, not to the bus, so the check does not follow a bus into either.

``make flat-timing-cases`` and ``make bus-plan-cases`` run the bad inputs
under ``tests/cases/flat_timing`` and ``tests/cases/bus_plan``, each of which
must fail for its own reason.
