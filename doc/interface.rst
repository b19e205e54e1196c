=====================================
Sinoite-TXC interface specification
=====================================

This document gives what the transcoder shows at its ports and registers. The
behaviour behind them, the decoding rules and the figures are in the plan.

Conventions
===========

- A valid/ready port transfers in a cycle where valid and ready are both high
  at the rising edge of its clock. Where our side drives valid, it keeps valid
  and the payload stable until the transfer, except when a reset takes effect.
  On our inputs we do not require the source to hold a word it has offered.
- Bit 0 is the least significant bit of a field. Byte k of a line or stream
  string sits at bits 8k+7:8k.
- Resets are active low at the pins and asynchronous. Each partition
  synchronizes them itself (plan, section Resets).
- The package ``txc_pkg`` defines ``LANES`` (4), ``TILE_CHAINS`` (50),
  ``TOP_CHAINS`` (42), ``SCAN_CHAINS_TOP_PORTS`` (342) and the codes used below.

Top ports
=========

``txc_top``. The clock column names the clock a port is timed to.

.. list-table::
   :header-rows: 1
   :widths: 20 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz, enters at the southwest corner
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset
   * - ``stream_in_valid``
     - in
     - 1
     - clk
     - stream word valid
   * - ``stream_in_ready``
     - out
     - 1
     - clk
     - the word is taken when valid and ready are high
   * - ``stream_in_data``
     - in
     - 256
     - clk
     - stream word (section Stream words)
   * - ``stream_in_space``
     - out
     - 32
     - clk
     - bit t high when a word of tag t will not stall on its lane FIFO
       (section Stream flow control)
   * - ``l2_wr_valid``
     - out
     - 1
     - clk
     - line write valid
   * - ``l2_wr_ready``
     - in
     - 1
     - clk
     - the L2 takes the line
   * - ``l2_wr_addr``
     - out
     - 32
     - clk
     - line address in 64-byte units
   * - ``l2_wr_data``
     - out
     - 512
     - clk
     - line, byte k at bits 8k+7:8k
   * - ``l2_wr_strb``
     - out
     - 64
     - clk
     - byte enables, bit k for byte k
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring byte
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, shift and capture
   * - ``scan_in``
     - in
     - 342
     -
     - chain c of tile t at bit 50t + c, the top's chain c at bit 300 + c
   * - ``scan_out``
     - out
     - 342
     -
     - same order, low in the RTL until the chains are stitched
   * - ``mbist_en``
     - in
     - 1
     - clk
     - level, runs the memory BIST in all tiles
   * - ``mbist_done``
     - out
     - 1
     - clk
     - all tiles have finished
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - some macro failed

Tile ports
==========

``txc_tile``. Each output comes straight from a flop, and each input goes to
a flop first, except the clocks, the resets and the static ``tile_id``,
``scan_en`` and ``test_mode``. The top registers its side as well.

.. list-table::
   :header-rows: 1
   :widths: 20 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock from the tile's clock gate in the top
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, synchronized in the tile
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, synchronized in the tile
   * - ``tile_id``
     - in
     - 3
     - static
     - 0 to 5, tied at the top
   * - ``feed_valid``
     - in
     - 1
     - clk
     - a feed operation for this tile
   * - ``feed_op``
     - in
     - 3
     - clk
     - operation (section Feed bus)
   * - ``feed_lane``
     - in
     - 3
     - clk
     - lane of SLICE_OPEN and SLICE_WORD
   * - ``feed_addr``
     - in
     - 12
     - clk
     - row or place
   * - ``feed_last``
     - in
     - 1
     - clk
     - SLICE_WORD is the marked last word of its slice
   * - ``feed_data``
     - in
     - 256
     - clk
     - payload
   * - ``feed_ready``
     - out
     - 1
     - clk
     - level, the tile is out of reset and takes feed operations
   * - ``lane_credit``
     - out
     - ``LANES``
     - clk
     - one-cycle pulse for each word freed in that lane's FIFO
   * - ``lane_done``
     - out
     - ``LANES``
     - clk
     - one-cycle pulse, the lane has finished its slice and is free
   * - ``line_valid``
     - out
     - 1
     - clk
     - line beat valid
   * - ``line_ready``
     - in
     - 1
     - clk
     - the top takes the beat
   * - ``line_data``
     - out
     - 128
     - clk
     - beat k carries line bytes 16k to 16k+15
   * - ``line_addr``
     - out
     - 32
     - clk
     - line address, the same on all four beats
   * - ``line_strb``
     - out
     - 8
     - clk
     - block enables, bit b for bytes 8b to 8b+7, the same on all four beats
   * - ``line_last``
     - out
     - 1
     - clk
     - fourth beat of the line
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - ring from the previous stop
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - ring to the next stop
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - as at the top
   * - ``scan_in``
     - in
     - 50
     -
     - the tile's chains
   * - ``scan_out``
     - out
     - 50
     -
     - low in the RTL until the chains are stitched
   * - ``mbist_en``
     - in
     - 1
     - clk
     - level
   * - ``mbist_done``
     - out
     - 1
     - clk
     - the tile has tested all its macros
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - some macro of the tile failed

Stream words
============

Bits 255:240 of ``stream_in_data`` are the word header and bits 239:0 the
payload. A payload bit string is read from bit 0 upward, so bit 0 is its first
bit and byte k of the string sits at payload bits 8k+7:8k. That is the order
"Basis Universal ETC1S and UASTC formats" gives in its section "Bits and
Huffman tables" (least significant bit of the first byte first).

.. list-table:: Header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 255:254
     - kind: 0 slice data, 1 file header, 2 global data, 3 slice open
   * - 253
     - last (slice data only), set on the marked last word of the slice
   * - 252:248
     - tag 0 to 31, in slice data and slice open
   * - 247:240
     - zero

Fields that a word's kind does not use are ignored.

.. list-table:: File header payload
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 5:0
     - tile mask, bit t for tile t
   * - 9:6
     - file number 0 to 15
   * - 20:10
     - endpoint count, 1 to 1,024
   * - 31:21
     - selector count, 1 to 1,024
   * - 43:32
     - endpoint section length in global words
   * - 55:44
     - selector section length in global words
   * - 67:56
     - table section length in global words

The global words follow their header directly: the endpoint section, then the
selector section, then the table section. Each section starts in a new word
and fills 240 bits a word without gaps, and the unused bits at the end of its
last word are zero. A section may end with whole words of zeros, which are
ignored.

.. list-table:: Slice open payload
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 9:0
     - width in blocks minus 1 (1 to 1,024 blocks)
   * - 19:10
     - height in blocks minus 1
   * - 20
     - format: 0 BC1 (color slice), 1 BC4 (alpha or single-channel slice,
       from green)
   * - 52:21
     - line address of the slice's first block, in 64-byte units
   * - 56:53
     - file number

A slice data word carries 240 bits of its slice's bit string. The data words
of a slice follow its slice open word, other slices' words may come in
between, and a slice has at least one data word. The last one has header bit
253 set, and the bits after the end of the data in it are zero.

Stream flow control
===================

``stream_in_ready`` is low while the dispatcher stalls (plan, section
Dispatcher), from the second cycle after ``mbist_en`` rises until the second
cycle after it falls, and while the core reset is in effect (section Resets
and transfers below). The top registers ``mbist_en`` beside its pin before
any logic uses it.

``stream_in_space`` is registered. Bit t is high when tag t is not open, when
it is dropping, or when its lane has at least five credits. Five covers the
words of a tag that the dispatcher can hold between the port and its credit
count. A source that presents a word of tag t only in cycles where
``stream_in_space[t]`` is high is never stalled by that lane's FIFO. It can
still be stalled by the 4-cycle spacing of words to one lane and by the other
causes in the plan.

Feed bus
========

The top sends at most one operation a cycle to each tile. ``feed_valid`` is
per tile, and the other feed lines are shared by all six. A tile takes each
operation it is sent. There is no ready besides the level ``feed_ready``.
Between the dispatcher's send register and the tile the bus passes a relay
register for each column of tiles and a copy register for each tile, so an
operation reaches the tile two cycles after it is sent, with the spacing it
was sent with. The top samples ``feed_ready``, ``lane_credit`` and
``lane_done`` through two registers.

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - Op
     - Name
     - Fields
   * - 0
     - SLICE_OPEN
     - ``feed_lane``, and ``feed_data[56:0]`` = the slice open payload
   * - 1
     - SLICE_WORD
     - ``feed_lane``, ``feed_data[239:0]`` = the 240 payload bits,
       ``feed_last`` = marked last word
   * - 2
     - EP_WRITE
     - ``feed_addr[7:0]`` = row r. ``feed_data[64b+63:64b]`` is endpoint entry
       4r + b, written into endpoint bank b at address r (b = 0 to 3).
   * - 3
     - SEL_WRITE
     - ``feed_addr[7:0]`` = row r. ``feed_data[32b+31:32b]`` is selector entry
       4r + b, written into selector bank b at address r.
   * - 4
     - MAP_WRITE
     - ``feed_addr[11:0]`` = place p, ``feed_data[10:0]`` = symbol. Each lane
       of the tile writes field p[11:8] of word p[7:0] of its symbol map.
   * - 5
     - REG_WRITE
     - ``feed_addr[7:0]`` = row, ``feed_data`` = the row (section Lane table
       rows). Each lane of the tile loads it.
   * - 6
     - FILE_SET
     - ``feed_data[3:0]`` = file number, ``feed_data[4]`` = valid. The tile
       shows it in its ring register FILE.
   * - 7
     - reserved
     - ignored

The top keeps these pacing rules, and the tile may rely on them:

- SLICE_WORD operations to one lane are at least 4 cycles apart.
- MAP_WRITE operations to one tile are at least 2 cycles apart.
- EP_WRITE, SEL_WRITE, MAP_WRITE, REG_WRITE and FILE_SET go only to a tile
  whose lanes are all free.
- SLICE_OPEN goes only to a free lane of a tile that holds the slice's file.
- Nothing goes to a tile while its ``feed_ready`` is low.

A lane is free from reset, and again from its ``lane_done`` pulse until the
next SLICE_OPEN to it. Each lane FIFO holds 12 words, and the top keeps 12
credits per lane. Each SLICE_WORD a lane receives returns exactly one
``lane_credit`` pulse, also when the lane discards the word.

Table entries
-------------

.. list-table:: Endpoint entry (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 4:0
     - R5
   * - 9:5
     - G5
   * - 14:10
     - B5
   * - 17:15
     - intensity table 0 to 7
   * - 33:18
     - BC1 color0 (565)
   * - 49:34
     - BC1 color1 (565)
   * - 63:50
     - zero

A selector entry is 32 bits, texel i = 4y + x at bits 2i+1:2i.

A symbol map place p is field p[11:8] of map word p[7:0], and field f sits at
bits 11f+10:11f of the 128-bit word. Each field holds the 11-bit symbol value.
Places of unused ranks are not written.

Lane table rows
---------------

REG_WRITE rows, with t the table number (0 endpoint prediction, 1 endpoint
delta, 2 selector, 3 run length). Bits not listed are zero. The quantities are
defined in the plan, section Tables.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Row
     - Contents
   * - 0x00 + 2t
     - limit[L] of table t for L = 1 to 8, at bits 24(L-1)+16 : 24(L-1), 17
       bits each
   * - 0x01 + 2t
     - limit[L] of table t for L = 9 to 16, at bits 24(L-9)+16 : 24(L-9)
   * - 0x08 + t
     - place offset[L] of table t for L = 1 to 16, at bits 12(L-1)+11 :
       12(L-1)
   * - 0x0C
     - [10:0] endpoint count, [21:11] selector count, [28:22] history size
       (1 to 64), [37:29] rank of the repeat symbol 256 in table 0 (0x1FF if
       unused), [48:38] rank of the run symbol (selector count + history size)
       in table 2 (0x7FF if unused), [55:49] rank of the escape symbol 63 in
       table 3 (0x7F if unused)
   * - 0x10 + j
     - steering for j = 0 to 4. For rank r = 60j + i of table 0 (i = 0 to
       59, r <= 256), bits 4i+3:4i are {p[7:6] == 3, p[5:4] == 3, p[3:2] ==
       3, p[1:0] == 3} of that rank's symbol p. The repeat symbol's rank gets
       0.

The builder writes rows 0x00 to 0x0C and 0x10 to 0x14 for each file.

Line port and L2 write port
===========================

A tile sends a line as four beats on its line port. Beat k carries line bytes
16k to 16k+15 on ``line_data``, and ``line_addr`` and ``line_strb`` are the
same on all four beats. ``line_last`` marks the fourth. Once a line's first
beat is offered its four beats are consecutive transfers, and no other line's
beat comes between them. ``line_strb`` bit b enables block b, bytes 8b to
8b+7.

The merger writes a tile's line to the L2 in one transfer. Beat k goes to
``l2_wr_data[128k+127:128k]``, and ``line_strb`` bit b becomes
``l2_wr_strb[8b+7:8b]``, so the byte enables always come in whole blocks of
eight. ``l2_wr_addr`` is the line address in 64-byte units. A line written
has at least one block enabled.

Ring
====

The ring carries 8-bit bytes with a valid bit on ``ring_clk``. A packet is
three consecutive valid bytes: command, address and data. Each stop counts
the bytes 0, 1, 2 while valid is high and starts again at 0 when valid is low.
A run of six or more valid bytes is taken as consecutive packets. The master
sends whole packets only.

.. list-table:: Command byte
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 7
     - 1 write, 0 read
   * - 6:4
     - stop: 0 the top, t + 1 tile t (7 addresses no stop)
   * - 3
     - acknowledge, 0 from the master, set by the addressed stop when it
       serves the packet
   * - 2:0
     - zero

The stops lie in the order ``ring_in``, top, tile 3, 0, 1, 4, 5, 2, output
register, ``ring_out``. Each registers the bytes through with exactly one
``ring_clk`` cycle of delay, so a byte presented on ``ring_in`` appears on
``ring_out`` 8 cycles later. A stop forwards packets for other stops
unchanged, and a packet for stop 7 passes the whole ring unchanged.

The acknowledge bit travels in the command byte, ahead of the address, so a
stop decides it from the command and its handshake state alone:

- A read addressed to the stop is always acknowledged, and the stop replaces
  the data byte with the register value.
- A write addressed to the stop is acknowledged when the stop's handshake to
  the core domain is free, and then performed. A write that finds the
  handshake busy is neither acknowledged nor performed.
- An acknowledged write to a read-only or unlisted address changes nothing.
- A write's address and data bytes pass unchanged.
- Addresses 0x10 and above, and addresses not listed below, read as 0x00, as
  do the write-only registers.

All registers below are in the core domain. Reads come from a shadow copy
that the stop refreshes continuously, so a value is at most 8 ``ring_clk``
cycles old when its data byte passes the stop. An acknowledged write is
performed in the core domain, and the handshake is free again, at most 8
``ring_clk`` cycles after its data byte passed the stop. Two writes to one
stop with at least 8 idle ``ring_clk`` cycles between their packets are
therefore not refused. A read of a register returns what a write put there
when at least 13 idle cycles separate the two packets, unless the logic has
changed the register meanwhile.

Top registers
-------------

.. list-table:: Stop 0
   :header-rows: 1
   :widths: 10 20 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0xC7
   * - 0x01
     - STREAM_ERR
     - RO
     - sticky stream error bits, see below, reset 0
   * - 0x02
     - STREAM_ERR_CLEAR
     - WO
     - a 1 clears the same bit of STREAM_ERR
   * - 0x03
     - TILE_ENABLE
     - RW
     - [5:0] tiles that file headers may select, reset 0x3F, taken at the
       next file header. Bits 7:6 read 0.
   * - 0x04
     - STATUS
     - RO
     - [0] ``mbist_done``, [1] ``mbist_fail``, [2] table builder busy, [3]
       dispatcher stalled
   * - 0x05
     - TILES_LOADED
     - RO
     - [5:0] bit t set while tile t holds a file with all tables written

.. list-table:: STREAM_ERR bits
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Class
     - Set when
   * - 0
     - TOO_MANY_SLICES
     - a slice open finds ``LANES`` x (tiles holding or loading its file)
       slices of that file partly sent
   * - 1
     - UNKNOWN_TAG
     - a slice data word has a free tag
   * - 2
     - BUSY_HEADER
     - a file header selects a tile with a partly sent slice
   * - 3
     - NO_FILE
     - a slice open names a file that no tile holds or loads
   * - 4
     - DUPLICATE_TAG
     - a slice open names a tag that is open or dropping
   * - 5
     - STRAY_GLOBAL
     - a global word comes outside the N words that follow a header (those
       are global words whatever their kind)
   * - 6
     - TABLE_ERROR
     - the builder rejects a file
   * - 7
     - EMPTY_MASK
     - a file header's mask AND TILE_ENABLE is empty

Tile registers
--------------

.. list-table:: Stop t + 1
   :header-rows: 1
   :widths: 10 20 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - LANE_BUSY
     - RO
     - [``LANES``-1:0] bit l set while lane l holds a slice
   * - 0x01
     - FILE
     - RO
     - [3:0] file number, [4] valid, from the last FILE_SET
   * - 0x02
     - ERR_SUMMARY
     - RO
     - [``LANES``-1:0] bit l set while LANE_ERR of lane l is not zero
   * - 0x03 + l
     - LANE_ERR
     - RO
     - lane l: [2:0] class of the first error since the last clear, [7:3]
       number of errors, saturating at 31
   * - 0x08
     - MBIST
     - RO
     - [0] done, [1] fail, [5:2] index of the first failing macro (plan,
       section Memory BIST). It reads 0 while ``mbist_en`` is low, and the
       index is 0 until a macro fails.
   * - 0x09
     - ERR_CLEAR
     - WO
     - a 1 in bit l clears LANE_ERR of lane l
   * - 0x0A
     - CONFLICTS_LO
     - RO
     - bits 7:0 of the conflict count
   * - 0x0B
     - CONFLICTS_HI
     - RO
     - bits 15:8 of the conflict count

The lane error classes are 0 none, 1 INVALID_CODE, 2 INVALID_PREDICTION, 3
INVALID_SYMBOL and 4 COUNT_OVERRUN. The conflict count is a 16-bit saturating
count since the core reset. It grows by one for each cycle in which the
endpoint crossbar leaves a request waiting, and by one for each such cycle of
the selector crossbar. The two bytes are read separately, so a reader that
needs a consistent value reads HI, LO and HI again until the two HI values
agree.

The registers of both maps are reset by the core reset and kept through a ring
reset.

Test and BIST ports
===================

``scan_en`` and ``test_mode`` select the mode, and in shift the tester drives
``clk`` at 600 MHz (plan, section Test). The chains connect to ``scan_in`` and
``scan_out`` as the port table gives.

``scan_en`` and ``test_mode`` must change only while ``clk`` is stopped, at
least 1.667 ns after its last rising edge and at least 3.333 ns before its
next. A change with ``clk`` running is not allowed, because the shift phase
counters of the seven clock gates could then start or stop on different edges.

``mbist_en`` is a level. While it is high each tile tests its macros and then
holds ``mbist_done``. The top raises ``mbist_done`` when all tiles are done
and ``mbist_fail`` when any tile failed. Both fall within three ``clk``
cycles after ``mbist_en`` falls.
``mbist_done`` rises at most 45,000 ``clk`` cycles after ``mbist_en`` rises.

Where requests meet
===================

These are the outcomes wherever two requests can meet on one address or
resource, or the statement that their order is free.

Codebook banks and lines
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two or more lanes of a tile request one endpoint or selector bank in
       one cycle.
     - The bank grants one lane round robin, starting after the lane it
       granted last, in rising lane order with wrap-around (lane 0 first after
       reset). A losing lane keeps its request and waits. A lane loses at most
       ``LANES`` - 1 times in a row, and its data comes exactly four cycles
       after the grant. Decoded blocks do not depend on the order.
   * - Several lanes of a tile have a line ready.
     - The line arbiter grants whole lines, round robin over the lanes. The
       order between lanes is free, and one lane's lines leave in order.
   * - Several tiles offer a line to the merger.
     - The merger takes whole lines, round robin over the tiles. The order
       between tiles is free, and the order of one tile's lines, so of one
       lane's, is kept.
   * - ``l2_wr_ready`` stays low while lines are waiting.
     - The merger holds its line, the tiles hold their line ports, and a lane
       stops decoding when its line buffer is full. Its FIFO then fills and
       the stream stalls through the credits. No line or word is lost, and
       decoding resumes where it stopped.
   * - Two slices write blocks into one L2 line.
     - Each write enables only the blocks of its slice, so a block that only
       one of the two writes always lands. Where both write a block, the order is free
       between lanes and the last write wins. Two slices decoded in turn on
       one lane write in stream order.

Tables and slices
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A file header selects tiles that are still decoding.
     - Loads go only to idle tiles. The header waits, and the stream stalls,
       until the selected tiles' lanes are all done and the builder is free.
       The other tiles decode on. A selected tile with a partly sent slice
       makes the header a BUSY_HEADER error instead of a wait.
   * - A slice open names a file that is still loading.
     - It waits until a tile holding the file has all tables written and a
       free lane. A tile that already held the file before may take it
       earlier.
   * - A header for file F arrives while slices of F decode in tiles outside
       its new mask.
     - Those slices finish on the tables they have. Later slices of F go only
       to the new tile set.
   * - A surplus word arrives for a slice whose last block is decoded.
     - The lane discards it and returns its credit. The slice ends with its
       marked last word.

Ring and registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A TILE_ENABLE write meets a file header.
     - A header uses the value TILE_ENABLE holds when the dispatcher examines
       it. A write performed in that same cycle applies to the next header. A
       header accepted on ``stream_in`` 8 ``ring_clk`` cycles or more after
       the write's data byte has left ``ring_out`` sees the new value. A
       header that waits takes the value of the cycle in which it is loaded
       or dropped, so a write performed during the wait applies to it.
   * - ERR_CLEAR for lane l meets a new error of lane l in the same cycle.
     - The new error wins. LANE_ERR of lane l then holds the new class and a
       count of 1, and its ERR_SUMMARY bit is set.
   * - STREAM_ERR_CLEAR meets a new stream error of the same class in the
       same cycle.
     - The new error wins and the bit stays set. Other bits are cleared as
       written.
   * - Two stream errors of different classes in one cycle.
     - Both bits are set.
   * - A ring write arrives while the stop's handshake is busy.
     - It is not acknowledged (the bit stays 0) and not performed. The master
       may send it again.
   * - A ring read arrives during a write to the same register.
     - It is acknowledged and returns the shadow copy, which may still hold
       the old value.

Modes and resets
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``mbist_en`` rises.
     - Allowed only with no traffic in flight, that is with LANE_BUSY 0 in
       all tiles and all lines taken by the L2. While ``mbist_en`` is high,
       ``stream_in_ready`` is low (from its second cycle) and the top sends
       nothing to the tiles. The
       test overwrites the tables, so afterwards TILES_LOADED is 0, each
       tile's FILE shows valid 0, and a slice open before the next file
       header is a NO_FILE error. A load in progress is lost without an
       error, and its remaining global words are still taken as global words.
       Raised with traffic in flight, the outcome is undefined until the next
       core reset.
   * - A transfer meets the cycle in which a reset takes effect.
     - The readies, credits and valids of the reset domain drop from
       synchronizer stage 2, one cycle before its logic resets at stage 3, so
       no transfer is accepted while that logic is in reset. A transfer
       accepted before the ready dropped is discarded by the reset. A line the
       L2 took before ``l2_wr_valid`` dropped is complete. Readies rise only
       after stage 3 has released, and the first transfer in the first cycle
       with ready high is taken normally.
   * - A core reset meets a ring write to a core register.
     - A write that the core domain has not performed when its reset takes
       effect is lost and is never performed later. Whether it was
       acknowledged is free. A write whose packet passes the stop while the
       core reset is in effect is not performed. Within 8 ``ring_clk`` cycles
       after the core reset is released the handshake is free again.
   * - A ring reset meets ring traffic or a ring write.
     - Packets on the ring are lost and ``ring_out_valid`` is low while the
       ring logic is in reset. A write already acknowledged is performed at
       most once. Bytes sampled from the fifth rising edge of ``ring_clk``
       after ``ring_rst_n`` rises are forwarded. Until a stop holds a shadow
       copy taken after the reset it refuses reads (no acknowledge, data byte
       unchanged), because an older copy could be stale by any time, and it
       may refuse writes while its write handshake settles. Every access is
       served from the 16th rising edge of ``ring_clk`` after ``ring_rst_n``
       rises. The master starts no packet before the fifth rising edge of
       ``ring_clk`` after ``ring_rst_n`` rises. Stream, feed and L2 traffic go
       on unaffected.
