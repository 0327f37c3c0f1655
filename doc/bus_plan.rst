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

===========  ==============================================  =========  =====  ===============
bus          partition ports                                 direction  width  top end
===========  ==============================================  =========  =====  ===============
pixel        pix_valid, pix_data                             in         63     ``u_pix_input``
register     reg_valid, reg_write, reg_addr, reg_wdata       in         42     ``u_reg_control``
read data    reg_rdata                                       out        32     logic
decision     dec_valid, dec_row, dec_col, dec_level          out        15     ``u_collect``
reset        rst_n                                           in         1      ``u_reset``
clock        clk                                             in         1      port
scan chain   scan_in, scan_out                               both       8      port
scan enable  scan_en                                         in         1      port
===========  ==============================================  =========  =====  ===============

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

``dec_valid``, ``dec_row``, ``dec_col`` and ``dec_level`` leave the bottom
edge and are captured by the decision registers of ``u_collect`` in the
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

Repeaters over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A wire over a partition runs on M6 and M7, and its driver and repeaters can
stand only in the left column, the channels and the bottom strip. The
longest span without a repeater is therefore one partition (92.016 um) and
the part of the column or channel on either side, about 110 um at most. A stage of the pixel or the register bus starts at a station register
(``SDFHx1``, with an inverter behind its only output, ``QN``) or at a
repeater in a channel, and each such span gets a buffer of at least the
strength of BUFx4 in the channel where it starts. BUFx2 and BUFx3 are left
out of slew repair at global routing and on the routed database, because a
BUFx2 that the routed-database repair put in front of a 96 um wire of the
pixel bus over ``u_strip0`` gave 326.4 ps of slew at SS against the 320 ps
limit (run top_route_3). The repair on the routed database sees no wire on
the nets that it makes, so it takes the weakest buffer that would serve an
unloaded net. The flow prints the worst slew at SS on the wires over each
partition, by the bus that they lead to, after the routed-database stage.

Plan by strip
-------------

Strip ``s`` is the instance ``u_strip<s>``. The columns give, for one copy:

* layers: the lowest and highest routing layer with a wire of the bus on the
  top's side.
* stations: registers on each bit between the top end and the partition pin,
  and the area that holds them (left column, channel ``s`` on the left of
  ``u_strip<s>``, bottom strip).
* repeaters: buffers and inverters of the top on the bus, in all and at most
  on one bit, hold buffers included. The scan flip-flops have only an
  inverted output, so each register on the way is followed by an inverter.
* feedthroughs: partition pins other than the bus's own on the way.
* setup and hold: the worst slack of any stage of the bus in flat timing with
  extracted parasitics of both levels, setup at SS and hold at FF, with the
  mode of the run that gave it. A clock row repeats the worst of its strip,
  because the clock arrival on both sides enters every stage. ``none`` means
  that no stage is timed in any mode.

===========  =====  ======  ============================  =========  =======  ============  ==============  ==============
bus          strip  layers  stations                      repeaters  per bit  feedthroughs  setup           hold
===========  =====  ======  ============================  =========  =======  ============  ==============  ==============
pixel        0      M2-M7   1 in left column              232        8        0             572 (func SS)   21 (func FF)
pixel        1      M2-M7   1 in channel 1                215        5        0             582 (func SS)   20 (func FF)
pixel        2      M2-M7   1 in channel 2                252        4        0             550 (func SS)   51 (func FF)
pixel        3      M2-M7   1 in channel 3                302        5        0             491 (func SS)   50 (func FF)
register     0      M2-M7   1 in left column              126        8        0             543 (func SS)   24 (func FF)
register     1      M2-M7   1 in channel 1                166        6        0             600 (func SS)   49 (func FF)
register     2      M2-M7   1 in channel 2                196        6        0             534 (func SS)   49 (func FF)
register     3      M2-M7   1 in channel 3                209        6        0             509 (func SS)   43 (func FF)
read data    0      M2-M6   1 in bottom strip             37         4        0             507 (func SS)   13 (func FF)
read data    1      M2-M6   1 in bottom strip             24         3        0             593 (func SS)   24 (func FF)
read data    2      M2-M5   1 in bottom strip             24         4        0             547 (func SS)   23 (func FF)
read data    3      M2-M6   1 in bottom strip             36         4        0             449 (func SS)   23 (func FF)
decision     0      M2-M6   0                             29         2        0             500 (func SS)   102 (func FF)
decision     1      M2-M6   0                             1          1        0             578 (func SS)   70 (func FF)
decision     2      M2-M5   0                             0          0        0             728 (func SS)   24 (func FF)
decision     3      M2-M5   0                             0          0        0             658 (func SS)   62 (func FF)
reset        0      M2-M6   1 in left column              1          1        0             657 (func SS)   37 (func FF)
reset        1      M2-M6   1 in channel 1                2          2        0             600 (func SS)   72 (func FF)
reset        2      M2-M6   1 in channel 2                3          3        0             657 (func SS)   55 (func FF)
reset        3      M2-M6   1 in channel 3                3          3        0             615 (func SS)   46 (func FF)
clock        0      M2-M5   0                             14         14       0             242 (func SS)   13 (func FF)
clock        1      M2-M5   0                             9          9        0             211 (func SS)   20 (func FF)
clock        2      M2-M5   0                             10         10       0             190 (func SS)   23 (func FF)
clock        3      M2-M5   0                             9          9        0             205 (func SS)   23 (func FF)
scan chain   0      M2-M6   0                             8          1        0             242 (func SS)   66 (func FF)
scan chain   1      M2-M7   0                             11         3        0             211 (func SS)   42 (func FF)
scan chain   2      M2-M7   0                             8          1        0             190 (func SS)   67 (func FF)
scan chain   3      M2-M7   0                             12         2        0             205 (func SS)   57 (func FF)
scan enable  0      M2-M4   0                             8          8        0             none            none
scan enable  1      M2-M4   0                             8          8        0             none            none
scan enable  2      M2-M5   0                             12         12       0             none            none
scan enable  3      M2-M4   0                             27         27       0             none            none
===========  =====  ======  ============================  =========  =======  ============  ==============  ==============

Figures
-------

The table by strip is generated: ``make bus-plan-table`` writes it with
``flow/scripts/bus_plan_table.py`` from the lines that ``make bus-plan-check``
printed for one run, and the check holds every later run to it. It comes from
the routed top database of the clean run closing_2 (release 1.0) and from
``make flat-timing`` on it, which times both levels flat with extracted
parasitics in four runs, modes ``func`` and ``shift`` at SS and FF, one mode
and corner a run. Each run writes ``build/flat_timing/<mode>_<corner>.rpt``.
The bus stages do not pass through an SRAM, so their slack does not rest on
the abstract SRAM views. The whole-block figures below do, and are
estimates.

=====  ======  ==============  ==============  =============
mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)
=====  ======  ==============  ==============  =============
func   SS      11.9            0.0             17.3
func   FF      234.5           0.0             3.1
shift  SS      831.2           0.0             17.3
shift  FF      913.9           0.0             3.1
=====  ======  ==============  ==============  =============

Across the boundary the worst setup path is the scan input of ``u_strip2``
(189.8 ps at SS), and the worst hold path runs from the read data of
``u_strip0`` to its return station (13.0 ps at FF). In closing_2 the check
first failed on all 32 rows against the table of the run before, and passed
once the table was rewritten from its own lines.

Flat timing also holds the port budgets of the partition's sign-off
configuration to the time spent outside the partition. At an input this is
the latest and earliest arrival at the first cell inside, counted from the
partition's mean clock arrival. At an output it is the delay to the capture
plus its setup or hold time, counted from the same mean. The scan ports take
70 % of the period in ``func``, and the decision and read-data outputs allow
their capture 50 ps after the partition's mean clock arrival. Run top_route_2,
with budgets of 40 % and 0, missed them by 74 to 220 ps and by up to 40 ps.

``make bus-plan-check`` holds this table to the routed database and to the
flat timing reports, and prints one line per row. It fails on a row that it
cannot read or match, on a partition port that no bus names, and where the
width, the layers, the stations and their areas, the repeaters, the
feedthroughs or a slack differ from what it finds, or where a slack is
negative. ``make flat-timing-cases`` and ``make bus-plan-cases`` run the bad
inputs under ``tests/cases/flat_timing`` and ``tests/cases/bus_plan``, each
of which must fail for its own reason.
