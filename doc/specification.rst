Clackamas-LDE specification
===========================

Clackamas-LDE decides the backlight drive of the 576 local-dimming zones of an
8K LCD panel once per frame. The display back-end sends each frame as four
vertical strips. Four copies of the strip partition ``lde_strip`` bin and count
the pixels of their strip and search each zone's histogram for the lowest drive
level that keeps clipping within budget. The top level ``clackamas_lde``
collects the 576 decisions, raises each zone towards its neighbours, filters
the result over time and streams the drive map to the LED driver bridge.

The block runs on the core clock ``clk`` at 1.0 GHz. The register port runs on
``cfg_clk`` at 200 MHz, asynchronous to ``clk``. Ports, registers and the
ordering rules seen at them are given in the interface description
(*Clackamas-LDE interface*). This document gives the function, the pipelines,
the floorplan and the clocking.

Frame geometry
--------------

The nominal frame is 7680 x 4320 pixels. Strip ``s`` carries columns
``1920*s`` to ``1920*s + 1919``, two pixels a beat, so a line is 960 beats.
A zone is 240 x 240 pixels. A strip is 8 zones wide and a frame is 18 zone
rows high, which gives 4 x 8 x 18 = 576 zones.

Zone width (in beats) and zone height (in lines) are registers of each strip,
with reset values 120 and 240. The number of zones across a strip (8) and the
number of zone rows (18) are fixed. A line is therefore ``8 * ZONE_WIDTH``
beats and a zone row ``ZONE_HEIGHT`` lines. Zone width is limited to 1 to 120
beats and zone height to 1 to 240 lines, so one lane of one zone counts at most
120 x 240 = 28,800 pixels and both lanes together 57,600, and every bin count
fits 16 bits.

Minimum zone size
~~~~~~~~~~~~~~~~~

The search of a zone row reads its buffer while the next zone row fills the
other buffer. A zone row must last at least as long as the search takes to read
its buffer, which is ``8 * 64 / BINS_PER_CYCLE`` cycles plus the time from the
buffer swap to the first search read. That time is at most 8 cycles. With
back-to-back beats a zone row lasts ``8 * ZONE_WIDTH * ZONE_HEIGHT`` cycles,
so the minimum zone size is

==================  =============================  ===========================
``BINS_PER_CYCLE``  search read time (cycles)      minimum ``ZONE_WIDTH * ZONE_HEIGHT``
==================  =============================  ===========================
4                   128                            17 (136 cycles)
2                   256                            33 (264 cycles)
==================  =============================  ===========================

One step below the minimum (16 at ``BINS_PER_CYCLE`` = 4) gives an overrun in
every zone row, with the outcome given under *Search*. The last zone row of a
frame overruns only when the next frame follows it without a gap.
Gaps in ``pix_valid`` lengthen a zone row and never cause an overrun.

Strip partition
---------------

The partition has one pipeline for each pixel lane and one search engine
shared by both lanes. Lane 0 takes the even column of a beat (``pix_data``
bits 29:0) and lane 1 the odd one (bits 59:30). Each pixel is R in its top ten
bits, then G, then B.

Input register
~~~~~~~~~~~~~~

Every partition input and output is registered at the pin. ``pix_valid`` and
``pix_data`` are captured by the partition's input register, which is the
reference point of the pixel latency.

Position
~~~~~~~~

The position stage follows SOF (``pix_data[60]``) and EOL (``pix_data[61]``)
of each valid beat and gives the beat's zone column, its line within the zone
row and its zone row. Beats after reset and before the first SOF are ignored
and not counted as errors.

* A beat with SOF is beat 0 of line 0 of zone row 0 of a new frame. The
  working copies of thresholds, zone geometry, budgets and dark bin are loaded
  from the programmed registers at this beat.
* A line ends at the beat that carries EOL. A line whose EOL is not on beat
  ``8 * ZONE_WIDTH - 1`` counts one line error. Beats of a line past beat
  ``8 * ZONE_WIDTH - 1`` are not counted into any zone.
* The zone row ends with the EOL of its line ``ZONE_HEIGHT - 1``. The fill and
  search buffers then change roles (the buffer swap).
* The frame ends with the end of zone row 17. Beats after that and before the
  next SOF are dropped and counted as extra beats.
* A SOF while a frame is in progress (after its first beat and before the end
  of zone row 17) counts one SOF error. The zone row in progress is discarded,
  and the SOF beat starts a new frame as above. Zone rows of the old frame that
  had already ended are searched and decided as usual.

Binning
~~~~~~~

The largest of the three 10-bit channels is compared with the 63 threshold
registers ``THRESHOLD1`` to ``THRESHOLD63``. The bin is the number of
thresholds that the value reaches (``value >= threshold``), from 0 to 63. This
is defined for any threshold order. Every beat is binned with the thresholds
that were copied at its own frame's SOF.

Count
~~~~~

Each lane has two ``fakeregfile_128x64`` SRAMs, one for each buffer. A word
holds four 16-bit bin counts. The word address is ``{zone column[2:0],
bin[5:2]}`` and the field is ``bin[1:0]`` (field 0 in bits 15:0). The count
stage reads the word of each pixel from the lane's fill SRAM, adds one to the
field and writes the word back. Writes are whole words.

Consecutive pixels often hit the same word. The read-modify-write pipeline
forwards write data that has not yet reached the SRAM, and never uses what the
SRAM returns for a word that is written in the same cycle. Each buffer has a
128-bit word-valid vector for each lane. A word whose valid bit is clear reads
as zero, so a buffer is emptied in one cycle, and SRAM contents after power-up
never matter. The counts are exact for any sequence of pixels.

Buffer swap
~~~~~~~~~~~

At the end of each zone row the fill buffer becomes the search buffer, and the
old search buffer becomes the fill buffer with all its valid bits cleared. The
search of the new search buffer starts once the last write of the zone row has
reached the SRAM, at most 8 cycles after the last beat of the zone row leaves
the partition's input register.

Search
~~~~~~

For each zone, in the order zone column 0 to 7, the search reads the same word
from both lanes' search SRAMs, from bins 60 to 63 down to bins 0 to 3, and adds
the two lanes. ``BINS_PER_CYCLE`` bins are taken each cycle, so a zone takes
``64 / BINS_PER_CYCLE`` cycles and consecutive decisions of a zone row are
``64 / BINS_PER_CYCLE`` cycles apart. With ``h[b]`` the count of bin ``b`` in
both lanes and ``T[b]`` the search copy of threshold ``b`` (``T[0] = 0``):

* Level ``L`` (0 to 63) means that pixels in bins above ``L`` clip.
  ``count(L)`` is the sum of ``h[b]`` over ``b > L``, and ``luma(L)`` the sum of
  ``h[b] * T[b]`` over ``b > L``. Both fall as ``L`` rises, and
  ``count(63) = luma(63) = 0``.
* The clip level is the lowest ``L`` with ``count(L) <= CLIP_COUNT_BUDGET`` and
  ``luma(L) <= CLIP_LUMA_BUDGET``.
* The dark count ``D`` is the sum of ``h[b]`` over ``b < DARK_BIN``.
* The leakage cap is the highest ``L`` in 0 to 63 with
  ``L * D <= LEAK_BUDGET``. It is 63 when ``D`` is 0.
* The decision is the lower of the clip level and the leakage cap.

``luma`` needs 26 bits (57,600 x 1023) and ``L * D`` 22 bits.

The search takes its own copy of the thresholds, budgets and dark bin from the
frame's working copies at every buffer swap. Since the working copies change
only at SOF, a zone row is searched with the settings of the frame that its
pixels belong to, even when the next frame has started.

The accumulate-and-compare loop is the partition's critical loop. The products
``h[b] * T[b]``, the sums within each group of bins and the budget minus each
group's prefix are formed in the stages ahead of the loop, so the loop itself
is one add and a compare.

Overrun. A buffer swap that arrives before the search has finished reading the
search buffer, even before its first read, is an overrun. The zones whose
reads were complete are decided as usual. The zone being read and the later
zones of that zone row are never decided. ``OVERRUNS`` counts one, and the
search of the new search buffer starts as usual. The decisions that were
issued are therefore a prefix of the zone row, zone column 0 upwards.

Decision
~~~~~~~~

``dec_valid`` is high for one cycle for each decided zone, with ``dec_row``,
``dec_col`` and ``dec_level``. Decisions of a zone row are issued in zone
column order.

``dec_first`` marks the first decision issued for each frame. The search of
zone row 0 carries the mark. A search that ends before its zone column 0 is
read (an overrun) passes the mark on to the next search, even one of a later
frame. A marked decision is therefore always of zone column 0, and it is of
zone row 0 unless the frame's zone row 0 was never decided.

Registers of a strip
~~~~~~~~~~~~~~~~~~~~

The strip's registers are reached over the register bus from the top. A write
changes the programmed register at once, and reads return the programmed
value. Writes never act in the middle of a frame: thresholds, zone geometry,
budgets and dark bin act through the working copies loaded at SOF, and the
search copy taken at each swap. The status counters saturate at 65,535, and a
write of any value to a counter clears it. No register has a read side effect.

Top
---

Pixel input
~~~~~~~~~~~

Pixel input registers at the left edge capture ``pix_valid`` and bits 61:0 of
each strip's slice of ``pix_data``. One pipeline station per strip then drives
the partition's input register, so every strip sees each beat exactly 2 cycles
after the block's input register (the limit is 3).

Register port
~~~~~~~~~~~~~

The port is a four-phase request and acknowledge handshake on ``cfg_clk``.
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are captured in ``cfg_clk`` port
registers on the edge where the request is taken, which also sets the request
qualifier. The qualifier crosses to ``clk`` through a two-flop synchronizer.
The core performs the access, loads its read-data register and raises its
acknowledge, which returns through a two-flop synchronizer. ``cfg_ack`` and
``cfg_rdata`` are ``cfg_clk`` registers, loaded on the edge where the
synchronized acknowledge is first seen high, and the qualifier is cleared on
that edge. ``cfg_ack`` then stays high until ``cfg_req`` is seen low. The core
drops its acknowledge once it sees the qualifier low. A new request is taken
only when ``cfg_ack`` and the synchronized acknowledge are both low.

The core read-data register has no reset and is not loaded while the core is
in reset, so it holds the last access's data across a core reset. Every
crossing is register to register inside the left column.

Core accesses reach the top's registers directly and the strips over the
register bus. Word addresses: 0x000 to 0x0FF top registers, 0x100 to 0x1FF all
strips (writes go to all four, reads return strip 0), and ``0x200 + 0x100*s``
to ``0x2FF + 0x100*s`` strip ``s``. Addresses from 0x600 up read as zero and
ignore writes. Every access is acknowledged.

Decision collection
~~~~~~~~~~~~~~~~~~~

Each strip's 8 decisions of a zone row are packed into one 64-bit word, zone
column ``c`` in bits ``8c+7:8c`` with the level in bits 5:0 and bits 7:6 zero.
The raw-map SRAM (``fakeram_256x64``) holds two halves, each with one frame of
72 words at address ``128*half + 4*row + strip``.

* Each strip has a staging word. A decision of zone column 0 starts a new
  staging word, and the word is complete when column 7 of the same zone row
  has arrived after columns 0 to 6. An incomplete word (after an overrun) is
  discarded by the next column-0 decision.
* One write port serves four strips. Complete words wait in a per-strip
  register and are written in round-robin order, one a cycle, ahead of any
  read by the map processing. When four strips complete a word in the same
  cycle, all four are written in the next four cycles, and the order is not
  visible at the outputs.
* A marked decision (``dec_first``) of zone row 0 starts a new frame for its
  strip. The strip's presence bits are cleared, and a frame of that strip that
  was complete but not yet processed is discarded. If the strip's previous
  frame was not complete, ``PARTIAL_FRAMES`` counts one.
* A marked decision of any other zone row belongs to a frame whose zone row 0
  was never decided. Like a new frame, it discards a complete frame of its
  strip that waits for the processing, and it ends the strip's open frame,
  which ``PARTIAL_FRAMES`` counts. The words of that frame are dropped.
* A strip's frame is complete when all 18 of its zone-row words of that frame
  are written. The map processing starts when the frames of all four strips
  are complete. Each strip writes its next frame into the half that the
  processing does not read.

The collection assumes that the strips run in step, within the skew bound
of *Clackamas-LDE interface*, Pixel input.

Because every frame's first decision is marked, a lost or aborted frame
delays the map until every strip has delivered all of zone rows 0 to 17 of one
frame again, and a map never mixes two frames of one strip.

Map processing
~~~~~~~~~~~~~~

``R[r][c]`` is the raw level of zone row ``r`` (0 to 17) and zone column ``c``
(0 to 31, ``c = 8*strip + zone column``). The processing copies
``SPATIAL_STEP``, ``RISE_GAIN`` and ``FALL_GAIN`` when it starts, and handles
the map one zone row at a time.

Spatial step: the target ``t[r][c]`` is the larger of ``R[r][c]`` and the
largest of its up to eight neighbours minus ``SPATIAL_STEP``, floored at 0.
Neighbours outside the panel are left out.

Temporal step: each zone has a 16-bit state ``S`` with 10 fractional bits, four
states to a word of the filter-state SRAM (zone ``(r, c)`` at word
``8*r + c/4``, field ``c%4``). With ``T = t << 10``:

* For the first map after a core reset, ``S' = T``.
* Otherwise ``d = T - S``, ``g`` is ``RISE_GAIN`` when ``T > S`` and
  ``FALL_GAIN`` otherwise, and ``S' = S + floor(d * g / 256)``. ``S'`` lies
  between ``S`` and ``T``.

The output level of the zone is ``S'[15:8]``, 8 bits. The processing writes the
output map into the back buffer, zone ``(r, c)`` at word ``4*r + c/8``, byte
``c%8``.

Output
~~~~~~

Two ``fakeram_256x64`` hold the front and back output buffers. The front
buffer is streamed row-major as 144 words of 32 bits. Word ``k`` holds zones
``4*(k%8)`` to ``4*(k%8)+3`` of zone row ``k/8``, the lowest column in bits
7:0, and ``map_last`` marks word 143. Each output word has its own SRAM read
(word ``4*(k/8) + (k%8)/2``, half ``k%2``), and leaves the output register
exactly 3 cycles after its read address is registered when ``map_ready`` is
high (the limit is 4).

* A map that completes while no map is streaming is swapped to the front and
  streamed.
* A map that completes while the previous one is still streaming waits in the
  back buffer, and is swapped to the front when the stream ends.
* When the processing of a newer map starts while a complete map waits, the
  waiting map is dropped and ``MAPS_DROPPED`` counts one. The stream then
  waits for the newer map to complete. A swap therefore only ever exposes a
  complete map, and the processing never waits for the output.

Drive limit
~~~~~~~~~~~

The drive limit is part of the top's map output. It was added in release
1.2, and the SoC's backlight power limiter uses it as a ceiling on every
zone's drive.

Each map takes the value of ``DRIVE_LIMIT`` once, at the edge where it starts
streaming (the buffer swap, where ``MAP_STATUS`` bit 1 rises), and every word
of that map leaves with each 8-bit zone field set to the smaller of the
zone's drive and that limit. A write to ``DRIVE_LIMIT`` while a map streams,
or at the edge where a map starts streaming, acts from the next map that
starts streaming. The clamp is applied between the read stage and the output
register, so the output buffers, the raw map and the filter state keep the
unlimited values. Raising the limit restores the filtered drive with the next
map, with no transient in the filter. The clamp adds no cycle to the
drive-map latency of 3 cycles and does not change how ``map_ready`` is used.

Seen at the ports, ``map_valid`` rises for a map's first word at the fourth
``clk`` edge after the edge where the map starts streaming. A write to
``DRIVE_LIMIT`` whose ``cfg_ack`` rose before the edge where the map starts
streaming acts on that map, and one whose ``cfg_req`` rose after it
acts from the next map. For a write in between, either may happen, because
the request crosses into ``clk`` through a synchronizer.

``DRIVE_LIMIT`` resets to 255, at which no zone is changed, and is reset by
the core reset alone. A write that the core has not yet performed when a
core reset begins is performed after it, as every held access is. A write
that the core performed before the reset is lost, even though its
acknowledge may come during or after the reset, so software writes
``DRIVE_LIMIT`` again after every core reset.

At the reset value no zone is limited, so in mode ``func`` every port
behaves as it did in release 1.1, and a read of 0x018 is the only
difference. In mode ``shift`` the top's ``clk`` chains also hold the 16
flip-flops of ``DRIVE_LIMIT`` and of the limit that the streaming map took.

Map stall flag
~~~~~~~~~~~~~~

``MAP_STALLED`` tells software whether the LED driver bridge has held back
the drive map since the flag was last cleared.

A stall cycle is a ``clk`` cycle in which ``map_valid`` is high and
``map_ready`` is low. The flag is one flip-flop in the top's register block.
It is set at the edge that ends every stall cycle and holds until a write to
0x01A clears it, whatever the written value. When a stall cycle and the
clearing write fall in the same cycle, the flag stays set, so no stall is
lost. A core reset clears the flag and wins over a stall in the same cycle.
The register port reset does not change it.

The core performs each access to a top register in one ``clk`` cycle. A
write acts at the edge that ends that cycle, and a read returns the value
that the register holds during that cycle. After a stall in cycle ``n``, a
read returns the flag set when the core performs it in cycle ``n+1`` or
later, and a read performed in cycle ``n`` returns the earlier value. The
register port carries one access at a time, so a read can never be performed
in the cycle of a clearing write. A read requested while the clear is in
progress is taken only after the write is acknowledged. It returns the flag
set exactly when a stall cycle fell between the clear's cycle, included, and
the read's cycle. These outcomes are listed in *Clackamas-LDE interface*,
Requests that meet.

Seen at the ports, for a stall in cycle ``n`` and no clear after it, a read
whose ``cfg_req`` rose after edge ``n`` returns the flag set, and one whose
``cfg_ack`` rose before edge ``n`` returns the earlier value. A clearing write
whose ``cfg_ack`` rose before edge ``n`` leaves the flag set by that stall,
and one whose ``cfg_req`` rose after edge ``n`` clears it. For an access in
between, either may happen, because the request crosses into ``clk`` through
a synchronizer.

The flag drives no other output, so in mode ``func`` a read of 0x01A is the
only place where it can be seen. In mode ``shift`` its flip-flop is one bit
on one of the top's ``clk`` chains.

Clocks and resets
-----------------

=================  ===========  ===========  ========================================
clock              ``func``     ``shift``    reaches
=================  ===========  ===========  ========================================
``clk``            1.0 ns       5.0 ns       partitions, top core logic, all SRAMs
``cfg_clk``        5.0 ns       5.0 ns       register port (left column)
=================  ===========  ===========  ========================================

Every register uses a synchronous reset, because the kit's scan flip-flops have
no asynchronous reset. Each reset input is synchronized into its own domain by
a two-flop synchronizer and a reset register.

* ``rst_n`` resets the core domain: every core register takes its reset
  value, the programmed registers of the top and strips included. The strips
  wait for a SOF, the buffers are empty, the collection forgets all frames, no
  map streams (``map_valid`` low) and the next map takes its targets directly.
  A register access in progress stays pending in the register port and is
  performed after the reset ends.
* ``cfg_rst_n`` resets the register-port domain: ``cfg_ack`` is low,
  ``cfg_rdata`` is zero and the qualifier is cleared, so no request is taken.
  An access whose qualifier had reached the core may or may not be performed.
  The core domain is not affected.

A domain enters reset on the 3rd rising edge of its clock after its reset
input falls. From the 4th, ``cfg_ack`` is low and ``cfg_rdata`` zero, or
``map_valid`` is low.

Reset timing, with rising edges of each clock counted from the one after the
reset input rises:

* The core leaves reset on the 3rd rising edge of ``clk``. The first pixel
  beat accepted is the one sampled by the 4th edge, on every strip. The strips'
  ``rst_n`` pins are driven through the same number of stations as the pixel
  bus, so a beat accepted at the block input is never lost in a strip.
* The register port leaves reset on the 3rd rising edge of ``cfg_clk``, and the
  first request can be taken on the 4th.
* Each reset must be held low for at least 4 ``cfg_clk`` cycles (20 ns). This
  covers the two-flop synchronizer of each clock and lets an acknowledge that
  the register port has already seen be taken before a core reset can end, so
  the read-data register is never loaded again while it is being sampled.
* At power-up both resets must be asserted. ``cfg_rst_n`` must be asserted at
  least 4 ``cfg_clk`` cycles (20 ns) before ``rst_n`` is released. The core
  samples the port's request through a synchronizer without a reset, so a core
  reset alone leaves the core's view of an unknown port domain unknown.

The clock-gate wrapper enables its clock while its domain is in reset, so gated
registers take their reset values. The strip's working copies and search copy
have no reset of their own. They load from the programmed registers while the
core is in reset, so they hold the reset values from the third cycle of reset.
Clock gates are ``ICG`` cells with the test enable on ``scan_en``.

Test
----

Full scan: every flip-flop becomes an ``SDFH`` scan flip-flop after synthesis,
and chains are stitched by location within one clock domain. Each strip has 4
chains, and the top has 4 ``clk`` chains and 1 ``cfg_clk`` chain, 21 in all.
No chain ends on the first stage of a synchronizer. In mode ``shift`` the scan
enable is high and both clocks run at 200 MHz. ``scan_in[4*s+3:4*s]`` and
``scan_out[4*s+3:4*s]`` serve strip ``s``, bits 19:16 the top's ``clk`` chains
and bit 20 the ``cfg_clk`` chain.
