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
return station ``u_reg_return<s>`` below the partition. Part of the station
of ``u_strip3`` is placed in channel 3, just above the bottom strip. The stage
after the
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
through one station, so the first beat accepted at the block input meets a
strip that is already out of reset. The four stations of the RTL hold equal
values, and synthesis merges them into one register,
``u_pix_station3.strip_rst_n``, which drives all four partitions from channel
3. ``clk`` reaches the partition's clock pin through the top's clock tree,
with no gate on the way. The partition scan chains run from
``scan_in[4s+3:4s]`` to ``scan_out[4s+3:4s]`` on the bottom edge under each
partition, through one port buffer each way. ``scan_en`` is held by case
analysis in both modes, so it has no timed path.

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
pixel        0      M2-M5   1 in left column              168        4        0             598 (func SS)   16 (func FF)
pixel        1      M2-M7   1 in channel 1                246        5        0             578 (func SS)   39 (func FF)
pixel        2      M2-M7   1 in channel 2                324        7        0             474 (func SS)   40 (func FF)
pixel        3      M2-M7   1 in channel 3                254        6        0             379 (func SS)   47 (func FF)
register     0      M2-M7   1 in left column              370        12       0             395 (func SS)   3 (func FF)
register     1      M2-M7   1 in channel 1                330        12       0             437 (func SS)   55 (func FF)
register     2      M2-M7   1 in channel 2                359        13       0             379 (func SS)   47 (func FF)
register     3      M2-M7   1 in channel 3                376        13       0             272 (func SS)   47 (func FF)
read data    0      M2-M7   1 in bottom strip             18         3        0             494 (func SS)   15 (func FF)
read data    1      M2-M6   1 in bottom strip             15         2        0             585 (func SS)   12 (func FF)
read data    2      M2-M5   1 in bottom strip             10         2        0             494 (func SS)   10 (func FF)
read data    3      M2-M6   1 in channel 3, bottom strip  40         4        0             416 (func SS)   12 (func FF)
decision     0      M2-M6   0                             28         2        0             545 (func SS)   149 (func FF)
decision     1      M2-M6   0                             0          0        0             631 (func SS)   39 (func FF)
decision     2      M2-M5   0                             0          0        0             768 (func SS)   12 (func FF)
decision     3      M2-M6   0                             0          0        0             716 (func SS)   31 (func FF)
reset        0      M2-M7   1 in channel 3                5          5        0             214 (func SS)   286 (func FF)
reset        1      M2-M7   1 in channel 3                5          5        0             201 (func SS)   286 (func FF)
reset        2      M2-M7   1 in channel 3                5          5        0             393 (func SS)   201 (func FF)
reset        3      M2-M7   1 in channel 3                5          5        0             414 (func SS)   69 (func FF)
clock        0      M2-M7   0                             6          6        0             184 (func SS)   3 (func FF)
clock        1      M2-M7   0                             6          6        0             191 (func SS)   12 (func FF)
clock        2      M2-M7   0                             6          6        0             161 (func SS)   10 (func FF)
clock        3      M2-M6   0                             8          8        0             93 (func SS)    12 (func FF)
scan chain   0      M2-M5   0                             20         5        0             184 (func SS)   39 (func FF)
scan chain   1      M2-M5   0                             8          1        0             191 (func SS)   78 (shift FF)
scan chain   2      M2-M5   0                             8          1        0             161 (func SS)   87 (shift FF)
scan chain   3      M2-M7   0                             8          1        0             93 (func SS)    86 (func FF)
scan enable  0      M2-M4   0                             9          9        0             none            none
scan enable  1      M2-M5   0                             9          9        0             none            none
scan enable  2      M2-M4   0                             14         14       0             none            none
scan enable  3      M2-M6   0                             31         31       0             none            none
===========  =====  ======  ============================  =========  =======  ============  ==============  ==============

Figures
-------

The table comes from the routed top database of run top_route_2 and from
``make flat-timing`` on it,
which times both levels flat with extracted parasitics in four runs, modes
``func`` and ``shift`` at SS and FF, one mode and corner a run. Each run
writes ``build/flat_timing/<mode>_<corner>.rpt``. The bus stages do not pass
through an SRAM, so their slack does not rest on the abstract SRAM views. The
whole-block figures below do, and are estimates.

=====  ======  ==============  ==============  =============
mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)
=====  ======  ==============  ==============  =============
func   SS      28.3            0.0             17.1
func   FF      206.7           0.0             2.8
shift  SS      831.1           0.0             17.1
shift  FF      914.0           0.0             2.8
=====  ======  ==============  ==============  =============

The worst setup path is the ``map_ready`` input to the output register, which
is not a bus. Across the boundary the worst setup path is the scan input of
``u_strip3`` (92.6 ps at SS), and the worst hold path runs from the register
station of ``u_strip0`` into the partition (2.8 ps at FF), which is also the
worst hold path of the block.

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
