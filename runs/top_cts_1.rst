Top: clock tree, hold repair and global routing
===============================================

The first clock tree of the top was built by the tree builder alone, with
the partitions' and the SRAMs' clock pins on the clock net. Hold repair then
stopped::

    [INFO CTS-0011]  Clock net "clk" for macros has 42 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 918 sinks.
    tree ss: setup -20.9 ps, tns -65.6 ps, hold -160.7 ps
    [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_25542_/SN' is not connected to net '_05666_'.

Four causes were found in turn, each from the paths and the clock reports.

Causes and fixes
----------------

1. The builder put the four partitions on one macro tree with the 38 clock
   gates and balanced the partitions' insertion delay (164 to 219 ps in the
   slow view) against every register. Fourteen delay buffers went in front
   of the register tree: 520 ps of latency at SS and 385 ps between a
   partition pin and the pixel stations. The partitions' clock pins are now
   held back with the SRAMs' and hung on the tree afterwards, each through a
   buffer of its own fed from the tree net whose arrival best matches the
   registers' mean less the partition's insertion delay.
2. ``ODB-1200`` came from hold repair on the half adders of the stock adder
   map (``HAxp5``, two outputs). The top is now synthesized as the partition
   is, with ``ADDER_MAP_FILE`` empty and ``SYNTH_ARGS = -noabc``.
3. With the partitions off the macro tree, the clock gates' tree was still
   balanced coarsely: the mean arrivals of the 92 register groups (a group a
   clock gate, leaf buffer or SRAM buffer) spread from 361 to 469 ps, and
   hold repair ran out of buffers (``RSZ-0060`` after 4,744). Each early
   group now gets delay buffers in front of its gate or leaf buffer, in two
   rounds. The spread fell to 485 to 508 ps and hold repair converged.
4. At global routing setup fell to -314 ps. The pixel input paths ran
   through buffers 100 and 200 um away from both their pin and their
   register (``input159`` at x 1 um, ``place3852`` at 116 um, ``place3851`` at
   216 um, the register at 14 um). The timing-driven global placement keeps
   its repair buffers, and the gathering of the left column and the
   stations then moved their registers away from them. The placer's repair
   is now virtual (``-keep_resize_below_overflow 0``), and the placement stage
   buffers the gathered nets.

The scan stitching also left synthesis's constant net with the name of the
port ``scan_out[16]``, which shorted the port to the constant in the written
netlist (found by the scan shift simulation). The net is now renamed.

Result
------

=================================  ===============  ===============
figure (SS unless named)           first tree       this run
=================================  ===============  ===============
registers' mean clock arrival      537 ps           476 ps
register group means               376 to 471 ps    485 to 508 ps
partition clock pins               289 to 330 ps    264 to 302 ps
setup after the tree               -20.9 ps         -55.0 ps
setup, repaired                    stopped          +12.4 ps
hold FF, repaired                  stopped          +13.3 ps
hold buffers                       4,744, stopped   6,580
global routing wirelength          377,541 um       296,198 um
setup after global routing         -314 ps          -98 ps
setup / hold FF, repaired          not reached      +7.6 / -23.8 ps
=================================  ===============  ===============

Global routing ended without overflow after 12 extra rounds. The hold
paths left after the repair at global routing are a few scan paths in the
left column and the channels, left to the repair on the routed database.
The latency stays long because the clock gates' tree spans the die, and the
derate on it costs the I/O and scan paths most of the hold buffers.
