Clackamas-LDE interface
=======================

This is what is seen at the ports and registers of the block ``clackamas_lde``
and of the strip partition ``lde_strip``. Signals are active high unless named
``_n``. A transfer on a valid/ready pair happens at a rising edge of its clock
where both are high. Cycle ``n`` is the clock period that ends with rising edge
``n``, and a signal "in cycle ``n``" is sampled by edge ``n``.

Block ports
-----------

================  ====  =====  =========  ==================================================
port              dir   width  clock      function
================  ====  =====  =========  ==================================================
``clk``           in    1                 core clock, 1.0 GHz
``cfg_clk``       in    1                 register port clock, 200 MHz, asynchronous to ``clk``
``rst_n``         in    1      async      core reset, low active, synchronized inside
``cfg_rst_n``     in    1      async      register port reset, low active, synchronized inside
``pix_valid``     in    4      clk        bit ``s``: a beat of strip ``s`` in this cycle
``pix_data``      in    256    clk        strip ``s`` in bits ``64s+63:64s``, layout below
``cfg_req``       in    1      cfg_clk    access request
``cfg_write``     in    1      cfg_clk    1 write, 0 read
``cfg_addr``      in    12     cfg_clk    word address
``cfg_wdata``     in    32     cfg_clk    write data
``cfg_ack``       out   1      cfg_clk    access done
``cfg_rdata``     out   32     cfg_clk    read data, valid while ``cfg_ack`` is high
``map_valid``     out   1      clk        drive-map word valid
``map_last``      out   1      clk        last word (143) of a map
``map_data``      out   32     clk        four zones of 8 bits
``map_ready``     in    1      clk        the bridge takes a word
``scan_en``       in    1                 scan shift enable, low in mode ``func``
``scan_in``       in    21     clk/cfg    chains 0-15 strips, 16-19 top ``clk``, 20 top ``cfg_clk``
``scan_out``      out   21     clk/cfg    as ``scan_in``
================  ====  =====  =========  ==================================================

Pixel beat layout of one strip's 64 bits:

=========  ========================================================
bits       content
=========  ========================================================
29:0       pixel 0 (even column): R 29:20, G 19:10, B 9:0
59:30      pixel 1 (odd column): R 59:50, G 49:40, B 39:30
60         SOF, first beat of a frame
61         EOL, last beat of a line
63:62      reserved, not read
=========  ========================================================

Pixel input
~~~~~~~~~~~

The pixel ports have no back-pressure. A beat with ``pix_valid[s]`` high is
taken in every cycle. It reaches strip ``s``'s input register exactly 2 cycles
after the block's input register, on every strip. Beats while the core is in
reset are ignored.

The four strips must run in step: a strip must end zone row 0 of a frame at
least ``8 * 64 / BINS_PER_CYCLE`` cycles (128 at four bins a cycle) after
every strip has ended zone row 17 of the frame before. Otherwise the strip's
frame before may be discarded, without a count.

Drive-map output
~~~~~~~~~~~~~~~~

A map is 144 words. Word ``k`` carries zones ``(r, 4j)`` to ``(r, 4j+3)`` with
``r = k/8`` and ``j = k%8``, zone ``(r, 4j+i)`` in bits ``8i+7:8i``. Zone
column ``c`` is ``8*strip + zone column``. ``map_last`` is high with word 143.
``map_valid`` stays high and ``map_data`` stable until the word is taken.
While ``map_ready`` is high, each word of a map follows the one before in the
next cycle, after a stall too. Each word leaves the output register 3 cycles
after its SRAM read address is registered. A map only reaches the port once all its words are computed.
Maps are dropped, never mixed, when the bridge holds ``map_ready`` low for
longer than a map takes to compute. Each zone field is limited by
``DRIVE_LIMIT`` (see *Top registers*). From release 1.3 every cycle with
``map_valid`` high and ``map_ready`` low sets ``MAP_STALLED``.

Register port
~~~~~~~~~~~~~

The master drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` with
``cfg_req`` and holds them until ``cfg_ack`` is high. It then drops
``cfg_req``. ``cfg_ack`` stays high, with ``cfg_rdata`` valid for a read, and falls at
the ``cfg_clk`` edge that samples ``cfg_req`` low. The
master raises the next request only when it has seen ``cfg_ack`` low.

* The block takes a request only when ``cfg_ack`` is low and its acknowledge
  from the core has returned low, so a late acknowledge of an earlier access
  is never taken as the acknowledge of a new one.
* A request is acknowledged about 4 to 6 ``cfg_clk`` cycles after it is
  taken, counted from the edge that takes the request to the edge that
  raises ``cfg_ack``, depending on the phase of the clocks. The master must not assume an
  upper bound, since a core reset holds the access until the core leaves
  reset.
* For a read, ``cfg_rdata`` is loaded on the edge that raises ``cfg_ack`` and
  is held until the next read is acknowledged. A write leaves ``cfg_rdata``
  unchanged.

Strip partition ports
---------------------

Every input is registered at the pin, and every output comes from a register.

================  ====  =====  ======================================================
port              dir   width  function
================  ====  =====  ======================================================
``clk``           in    1      core clock
``rst_n``         in    1      synchronous reset, low active, from the top's reset pipeline
``pix_valid``     in    1      beat valid
``pix_data``      in    62     bits 61:0 of the strip's beat
``reg_valid``     in    1      register access for this strip in this cycle
``reg_write``     in    1      1 write, 0 read
``reg_addr``      in    8      strip register word address
``reg_wdata``     in    32     write data
``reg_rdata``     out   32     read data
``dec_valid``     out   1      one zone decided
``dec_first``     out   1      first decision issued for its frame
``dec_row``       out   5      zone row, 0 to 17
``dec_col``       out   3      zone column, 0 to 7
``dec_level``     out   6      drive level, 0 to 63
``scan_en``       in    1      scan shift enable
``scan_in``       in    4      scan chain inputs
``scan_out``      out   4      scan chain outputs
================  ====  =====  ======================================================

Reset. ``rst_n`` is sampled at the pin like every input: low in cycle ``n``,
the strip's registers take their reset values at edge ``n+1``. A beat or
register access in the first cycle with ``rst_n`` high is taken.

Register bus. A write with ``reg_valid`` and ``reg_write`` high in cycle ``n``
changes the register at edge ``n+1``. A read with ``reg_valid`` high and
``reg_write`` low in cycle ``n`` returns the register in ``reg_rdata`` in cycle
``n+2``, and ``reg_rdata`` holds it until the next read. An access can be
issued in every cycle. A read in the cycle after a write to the same address
returns the new value.

Decisions. ``dec_valid`` is high for one cycle per decided zone. Decisions of a
zone row come in zone column order, ``64 / BINS_PER_CYCLE`` cycles apart
(16 cycles at the chosen ``BINS_PER_CYCLE`` of 4). Zone row ``r``'s decisions
start after zone row ``r`` has ended and before zone row ``r+2`` can end.
``dec_first`` is high with the first decision issued for each frame, as given
in the specification's Decision section.

Top registers
-------------

=========  ==================  =====  ===========  ==========================================
address    name                bits   reset        function
=========  ==================  =====  ===========  ==========================================
0x000      ``SPATIAL_STEP``    5:0    8            levels subtracted from a neighbour's level
0x001      ``RISE_GAIN``       7:0    128          filter gain ``g/256`` when the target is above the state
0x002      ``FALL_GAIN``       7:0    32           filter gain ``g/256`` otherwise
0x010      ``MAPS_DONE``       15:0   0            maps completed by the processing
0x011      ``MAPS_DROPPED``    15:0   0            complete maps dropped before streaming
0x012      ``PARTIAL_FRAMES``  15:0   0            strip frames ended by a new frame before they were complete
0x013      ``MAP_STATUS``      2:0    0            bit 0 processing, bit 1 streaming (falls at the edge at which word 143 is taken), bit 2 a map waits
0x018      ``DRIVE_LIMIT``     7:0    255          ceiling on each zone's drive in ``map_data``
0x01A      ``MAP_STALLED``     0      0            a stall cycle since the last clear
=========  ==================  =====  ===========  ==========================================

``DRIVE_LIMIT`` was added in release 1.2. A map takes its value at the edge
where the map starts streaming (``MAP_STATUS`` bit 1 rises), and each 8-bit
zone field of its words leaves as the smaller of the zone's drive and that
value.

Bit 0 of ``MAP_STALLED`` is set after every cycle in which ``map_valid`` is high and ``map_ready`` is low, and
holds until a write of any value to 0x01A clears it. Bits 31:1 read as zero.
The cycle from which a read returns the bit set is given in *Clackamas-LDE
specification*, Map stall flag.

``MAP_STATUS`` ignores writes. Addresses 0x003 to 0x00F, 0x014 to 0x017,
0x019 and 0x01B to 0x0FF read as zero and ignore writes.

Strip registers
---------------

Word address within a strip's space, reached at ``0x200 + 0x100*s + address``
for strip ``s`` and at ``0x100 + address`` for all strips.

=============  ======================  =====  ===========  ==========================================
address        name                    bits   reset        function
=============  ======================  =====  ===========  ==========================================
0x01 to 0x3F   ``THRESHOLD1`` to 63    9:0    ``16*i``     bin threshold ``i``
0x40           ``ZONE_WIDTH``          6:0    120          zone width in beats, 1 to 120
0x41           ``ZONE_HEIGHT``         7:0    240          zone height in lines, 1 to 240
0x42           ``CLIP_COUNT_BUDGET``   15:0   576          clipped pixels allowed in a zone
0x43           ``CLIP_LUMA_BUDGET``    25:0   589,824      clipped luminance allowed in a zone
0x44           ``LEAK_BUDGET``         21:0   0x3FFFFF     bound on level times dark count
0x45           ``DARK_BIN``            5:0    4            bins below this one are dark
0x50           ``LINE_ERRORS``         15:0   0            lines whose EOL was not on the last beat
0x51           ``SOF_ERRORS``          15:0   0            SOF inside a frame
0x52           ``EXTRA_BEATS``         15:0   0            beats after zone row 17 and before SOF
0x53           ``OVERRUNS``            15:0   0            buffer swaps during a search
=============  ======================  =====  ===========  ==========================================

* Unused bits read as zero. Addresses that are not listed read as zero and
  ignore writes.
* A write of a value outside 1 to 120 to ``ZONE_WIDTH`` stores the nearer
  bound, and likewise 1 to 240 for ``ZONE_HEIGHT``. The value is taken as the
  whole 32-bit word, unsigned.
* The four counters saturate at 65,535. A write of any value clears a counter.
  When a write and a counted event meet in the same cycle, the write wins and
  the event is not counted. The same holds for the top's counters.

Requests that meet
------------------

======================================================================================  =====================================================================
case                                                                                    outcome
======================================================================================  =====================================================================
histogram word read and written in one cycle                                            the count stage forwards the pending write, counts are exact
four strips complete a zone-row word in one cycle                                       all four are written in the next four cycles, order not visible
raw-map write and processing read in one cycle                                          the write goes first, the read waits a cycle
strip register written during a frame                                                   read back at once, acts from the next SOF (search: next swap after it)
strip register written within 4 ``clk`` cycles of a SOF beat, both at the strip's pins  acts from that SOF or the next, either may happen
strip register write near a SOF, seen at the block's ports                              acts from that SOF if ``cfg_ack`` rose before the SOF beat is sampled at the block input, from the next SOF if ``cfg_req`` rose after it, else either
a strip decides zone row 0, column 0 in the cycle that the processing starts            the processing takes that strip's complete frame
``SPATIAL_STEP`` or a gain written during processing                                    acts from the next map's processing
register write and counted event in one cycle                                           the write wins
register access across a core reset                                                     held if not yet performed, then performed once the core leaves reset, acknowledged once
core reset during the acknowledge phase                                                 ``cfg_rdata`` is the access's data, never a later or mixed value
register port reset during an access                                                    the access may or may not be performed, no acknowledge is given
broadcast read (0x100 to 0x1FF)                                                         returns strip 0's register
map completes while another streams                                                     waits in the back buffer
processing starts while a complete map waits                                            waiting map dropped and counted, newer map streamed when complete
``DRIVE_LIMIT`` written while a map streams                                             the streaming map keeps its limit, the new one acts from the next map
``DRIVE_LIMIT`` written at the edge where a map starts                                  that map takes the old limit, the new one acts from the next map
``DRIVE_LIMIT`` write near a map's start, seen at the port                              new limit if ``cfg_ack`` rose before the start, old if ``cfg_req`` rose after it, else either
``DRIVE_LIMIT`` write across a core reset                                               255 after the reset if the core had performed the write, else the written value
register port reset during a ``DRIVE_LIMIT`` write                                      ``DRIVE_LIMIT`` is not reset, the write may or may not be performed
map dropped while ``DRIVE_LIMIT`` changes                                               the dropped map is never streamed, the newer map takes the limit at its own start
stall in cycle ``n`` and a read of ``MAP_STALLED``                                      set if the core performs the read in cycle ``n+1`` or later, else the earlier value
stall and clearing write of 0x01A in one cycle                                          the bit stays set, so no stall is lost
read requested while a clear of 0x01A is in progress                                    taken after the clear, set only if a stall fell in the clear's cycle or later
``MAP_STALLED`` read near a stall, seen at the port                                     set if ``cfg_req`` rose after the stall's edge, earlier value if ``cfg_ack`` rose before it, else either
``MAP_STALLED`` clear near a stall, seen at the port                                    set if ``cfg_ack`` rose before the stall's edge, cleared if ``cfg_req`` rose after it, else either
stall and core reset in one cycle                                                       the reset wins, ``MAP_STALLED`` reads 0 after the reset
======================================================================================  =====================================================================
