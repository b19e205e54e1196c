=========================
Sinoite-TXC specification
=========================

The transcoder sits beside the GPU's L2 in the console APU. It takes textures
streamed as ETC1S slices with BasisLZ supercompression and writes BC1 blocks
(color slices) and BC4 blocks (alpha or single-channel slices) into the L2,
where the texture units read them natively. Other formats stay on the shader
path. The block runs on the core clock, which is also the L2 fabric clock, so
the write port needs no crossing.

We build it on ASAP7 for 1.2 GHz (0.833 ns) at SS, 0.63 V, 100 C with 5% OCV,
and check hold at FF as well. One tile (``txc_tile``) is hardened and placed six
times (``u_tile0`` to ``u_tile5``) around a spine that holds the top level
(``txc_top``). The sizing parameter ``LANES`` in ``txc_pkg`` sets the lanes per
tile. It is 4, and the accepted range after trial synthesis is 2 to 5. All
figures below are for ``LANES`` = 4 and are estimates until the trial synthesis
replaces them.

Ports, stream word fields, feed bus operations, lane table rows and ring
registers are specified bit by bit in the interface specification. This
document gives the behaviour behind them and the physical plan.

Data flow
=========

A file's global data comes first on ``stream_in``. Its file header carries a
tile mask that the source chooses from the file's slice count, and the
endpoint, selector and table sections follow it. The dispatcher waits until
the tiles of the mask are idle, then passes the header and the global words to
the table builder. The builder decodes the code-length headers into canonical
limits and symbol maps for the four slice tables, decodes the endpoint and
selector codebooks, and writes everything over the feed bus into the masked
tiles:

- codebook entries into the four endpoint and four selector banks,
- symbol maps into each lane's map SRAM,
- limits, place offsets, counts and steering bits into each lane's flops,
- the file number into the tile's ring register.

Tiles outside the mask keep decoding meanwhile, so a file with a few long
slices does not hold up the next file.

Slice data follows. A slice begins with a slice open word, which the dispatcher
sends to a free lane in a tile that holds the slice's file. The slice's data
words carry its tag, so several slices can be interleaved in the stream. Each
lane buffers up to 12 words in an input FIFO and returns a credit for each
word it frees.

A lane decodes one 4 x 4 block every four cycles. Its Huffman decoder reads the
prediction, delta, selector and run symbols, the endpoint predictor takes the
row above from the lane's row buffer, and the selector history supplies
repeated selectors. The fetch stage then reads the endpoint and selector
entries through the tile's two crossbars, and the re-packer turns each block
into BC1 or BC4 and collects eight blocks into a 64-byte line. The tile's line
arbiter sends whole lines out on the 128-bit line port in four beats. The
output merger in the spine assembles each tile's beats into a 512-bit line and
arbitrates the six tiles round robin onto ``l2_wr``.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Level
     - Contents
   * - Stream input and dispatcher
     - top
     - input register, word parser, tag table (32 tags), lane credit counters,
       feed bus driver
   * - Table builder
     - top
     - code-length decoder, canonical code builder, codebook decoders with
       their small tables in flops, BC1 extreme calculation
   * - Output merger
     - top
     - six two-line assemblers, round-robin arbiter, ``l2_wr`` output register
   * - Ring master
     - top
     - ring stop for the top registers, ring output register
   * - Test control
     - top
     - shift-phase sequencer, tile and top clock gates, MBIST start and
       result gathering
   * - Lane (x ``LANES``)
     - tile
     - input FIFO, bit window, canonical Huffman decoder with limits in flops,
       endpoint predictor, 64-entry selector history, block queue, fetch
       stage, BC1/BC4 re-packer, line buffer
   * - Crossbars
     - tile
     - endpoint and selector crossbars, round robin per bank
   * - Tile services
     - tile
     - feed decoder, line arbiter, ring stop, MBIST engine, reset synchronizers

Memories
--------

A tile holds 16 single-port ASAP7 fakeram macros. Each stands behind a
project wrapper (``txc_sram_256x32``, ``txc_sram_256x64``, ``txc_sram_256x128``)
that adds the BIST collar. The collar registers sit on the BIST side only, so
the functional path gains one mux. The kit's simulation models OR a write into
the old word, so we simulate with separate models of the same pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 50

   * - Memory
     - Macro
     - Per tile
     - Contents
   * - Endpoint banks ``u_ep_bank0..3``
     - ``fakeram_256x64``
     - 4
     - 1,024 endpoint entries, interleaved on index bits 1:0
   * - Selector banks ``u_sel_bank0..3``
     - ``fakeram7_256x32``
     - 4
     - 1,024 selector entries, interleaved on index bits 1:0
   * - Row buffer ``u_rowbuf<l>``
     - ``fakeram_256x64``
     - 1 per lane
     - endpoint index and prediction of the row above, and the input FIFO
   * - Symbol map ``u_map<l>``
     - ``fakeram_256x128``
     - 1 per lane
     - the four slice tables in canonical order

A row buffer entry is a 10-bit endpoint index and a 2-bit prediction, so five
entries fit in a 64-bit word. A row of 1,024 blocks takes 205 words and leaves
51 of the 256. Twelve 240-bit FIFO words take four 64-bit words each, which is
48 of the 51. The row traffic itself uses the port for one read and one write
every five blocks, that is 2 cycles in 20.

Stream packets
==============

A stream word is 256 bits, a 16-bit header (kind, last flag, tag) and a
240-bit payload. Payload bit strings are read from bit 0 upward.

.. list-table::
   :header-rows: 1
   :widths: 8 16 46 30

   * - Kind
     - Word
     - Payload
     - Position in the stream
   * - 1
     - file header
     - tile mask, file number, codebook sizes, section lengths
     - starts a file load
   * - 2
     - global data
     - 240 bits of the endpoint, selector or table section
     - directly after its file header, in section order
   * - 3
     - slice open
     - size in blocks, format, first line address, file number
     - before the slice's first data word
   * - 0
     - slice data
     - 240 bits of the slice's bit string, the last word marked
     - after its slice open, interleaved with other slices

We derive the tag overhead from two parts: the 16 header bits of each word
(6.25%) and the open word of each slice. For a slice of n data words the share
of stream bits spent on tags is

  (16 n + 256) / (256 (n + 1))

which is under 15% from n = 10 upward, that is for any slice of more than
2,160 bits. Typical slices are far longer. The table gives the tag share and,
for comparison, the total share that also counts the unused bits of each
slice's last word.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Slice
     - Bits a block
     - Data words
     - Tag share
     - Total share
   * - 64 x 64 texels (256 blocks)
     - 16
     - 18
     - 11.2%
     - 15.8%
   * - 64 x 64 texels
     - 32
     - 35
     - 8.9%
     - 11.1%
   * - 128 x 128 texels (1,024 blocks)
     - 16
     - 69
     - 7.6%
     - 8.6%
   * - 256 x 256 texels (4,096 blocks)
     - 16
     - 274
     - 6.6%
     - 6.9%
   * - 256 x 256 with its mip chain (9 slices)
     - 16
     - 372
     - 8.5%
     - 10.4%
   * - 1,024 x 1,024 with its mip chain (11 slices)
     - 16
     - 5,835
     - 6.4%
     - 6.6%

Dispatcher
==========

The dispatcher takes one stream word a cycle and routes it by kind. It keeps
a tag table of 32 entries (free, open on a lane, or dropping) and, for each of
the six tiles, the file it holds or is loading.

File header
  The selected tiles are the header's mask AND the ring register
  ``TILE_ENABLE``. The header is a stream error, and it and its global words
  are dropped, if the selection is empty (EMPTY_MASK) or if any selected tile
  has a lane holding a partly sent slice, that is opened but without its marked
  last word yet (BUSY_HEADER). Otherwise the dispatcher stalls until the
  selected tiles' lanes are all done and the builder is free, records the tiles as
  loading file F and passes the header and its global words to the builder. A
  header for F replaces F's tile set, and tiles outside it lose F. When the
  builder has written all tables the tiles hold F. A table the builder
  rejects (TABLE_ERROR) leaves its tiles holding no file.

Slice open with tag t
  If t is open or dropping already, the word is dropped with DUPLICATE_TAG
  and the slice on t continues. If no tile holds or loads the slice's file, the error is
  NO_FILE and t becomes dropping until its marked last word. If the partly sent
  slices of that file already number ``LANES`` times the tiles holding or
  loading it, the error is TOO_MANY_SLICES and t becomes dropping. Otherwise the dispatcher
  stalls until a lane is free in a tile that holds the file with all tables
  written, sends SLICE_OPEN to that lane and maps t to it. An open for a file
  that is still loading waits for the load, and becomes NO_FILE if the
  builder rejects the file.

Slice data with tag t
  A word of an open tag goes to its lane as SLICE_WORD once the lane has a
  credit and its previous word left at least 4 cycles earlier. The marked last
  word closes the tag, while the lane may still be decoding. A word of a
  dropping tag is dropped, and its marked last word frees the tag. A word of a
  free tag is dropped with UNKNOWN_TAG, and only that word is lost.

Global data
  The N words that follow a file header (N is the sum of its three section
  lengths) are its global words, whatever their kind field, also when the
  header itself is dropped. A global word outside such a run is dropped with
  STRAY_GLOBAL. The source therefore sends no slice word between a header and
  its last global word.

The per-file limit keeps the stream from deadlocking. A slice waiting for a
lane stalls all words behind it, so the lanes it waits for must be able to
finish without those words. That holds while a file has no more partly sent
slices than lanes in the tiles holding it. Because each tile holds one file,
the limit also caps the whole block at 6 x ``LANES`` = 24 partly sent slices.

Each lane FIFO holds 12 words. The dispatcher keeps 12 credits per lane, takes
one for each word it sends and gets one back with each ``lane_credit`` pulse.
It reports on ``stream_in_space`` which tags can take a word without stalling,
so that one long run that fills its lane's FIFO does not block the words of
the other lanes. The source must still interleave slices in proportion to
their compressed size per block to keep all lanes fed.

The stream stalls (``stream_in_ready`` low) only while:

- a file header waits for its tiles and the builder,
- a slice open waits for a free lane in a tile holding its file,
- a slice word's lane has no credit or received a word less than 4 cycles
  earlier,
- the builder is not ready for the next global word, or a feed bus cycle
  goes to the builder's table writes,
- the dispatcher evaluates a slice open of a free tag (two cycles) or a file
  header (one cycle),
- ``mbist_en`` is high or the core reset is in effect.

Tables
======

The table builder decodes the three global sections as the format description
"Basis Universal ETC1S and UASTC formats" lays them out in its sections "Bits
and Huffman tables", "Endpoint codebook", "Selector codebook" and "Slice
tables". It writes the endpoint and selector rows up to the count rounded up
to four entries (entries past the count are zero), the lane table rows, one
symbol map place for each coded symbol, and finally the tile's file number.
It always takes all the global words that the header announces, also after
an error. A rejected file ends with FILE_SET valid 0.

Supported maxima
----------------

A file outside these bounds is rejected with TABLE_ERROR, and so is a section
that the format description does not allow (code length coding, codebooks,
tables). Tables 1 to 3 may have no symbols, and any code read from such a
table is invalid. Table 0 has a symbol count of 257.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Supported
   * - endpoint count, selector count
     - 1 to 1,024
   * - table 0, endpoint prediction
     - exactly 257 symbols (256 groups of four predictions, and the repeat
       symbol 256)
   * - table 1, endpoint delta
     - at most the endpoint count
   * - table 2, selector
     - at most selector count + history size + 1 (selectors, history slots,
       run symbol), so at most 1,089
   * - table 3, run length
     - at most 64
   * - selector history size
     - 1 to 64
   * - code length
     - at most 16
   * - global and hybrid codebook flags
     - both 0
   * - codebook section tables
     - color deltas at most 32 symbols, intensity at most 8, selector bytes
       at most 256
   * - slice size
     - 1 to 1,024 blocks in each direction (4,096 texels)

Canonical code
--------------

For a table with code lengths len[s] (0 for an unused symbol, else 1 to 16) let
count[L] be the number of symbols of length L. Then, starting from code = 0,
for L = 1 to 16

- first_code[L] = code,
- code = (code + count[L]) << 1.

Ordered by (length, symbol value) the symbols get ranks 0 to n - 1, and
first_rank[L] is the number of symbols shorter than L. A code is read from its
most significant bit, which is the first bit of the stream.

The decoder looks at a 16-bit window w of the next stream bits, the first at
w[15]. With the 17-bit limits

  limit[L] = (first_code[L] + count[L]) << (16 - L)

the code length is the smallest L with w < limit[L], and the rank is
first_rank[L] + (w >> (16 - L)) - first_code[L]. If no L matches (an
incomplete or empty table) the code is invalid. Because the limits are in
flops, the length and the next table are known without the map read, so the
map read is pipelined behind the bit-pointer loop.

Symbol map
----------

Each lane's map holds all four tables in canonical order, rank k of table t at
place base_t + k.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Table
     - Largest size
     - Base
     - Last place
   * - 0 endpoint prediction
     - 257
     - 0
     - 256
   * - 1 endpoint delta
     - 1,024
     - 257
     - 1,280
   * - 2 selector
     - 1,089
     - 1,281
     - 2,369
   * - 3 run length
     - 64
     - 2,370
     - 2,433

The largest symbol value is 1,088, so a field is 11 bits and a 128-bit word
holds eleven of them. The map is packed by columns. Place bits 7:0 select the
word and bits 11:8 the field, which gives 11 x 256 = 2,816 places for the
2,434 needed (86%) with no division in the address. The decoder adds a
per-length offset, offset[L] = (base_t + first_rank[L] - first_code[L]) mod
4,096, to w >> (16 - L) and takes the sum modulo 4,096 as the place. The macro
has no write mask, so the lane loads its map by read-modify-write and the top
spaces map writes to one tile at least 2 cycles apart, so the maps of the
largest tables alone take 2 x 2,434 cycles. From the file header to
TILES_LOADED the largest tables take about 17,700 cycles (14.7 us).

Slice decoding
==============

A lane decodes its slice as "Basis Universal ETC1S and UASTC formats", section
"A slice", describes it, with the rules below. The reference model is the
oracle where a question remains.

Bits and counts
---------------

- A Huffman code is read from its most significant bit. A raw field of n bits
  takes the next n stream bits, the first as its least significant bit.
- Bits past the end of the slice's data read as zero.
- The repeat count after the prediction repeat symbol and the run count after
  the last run symbol are chunked variable-length codes, as the format's
  reference transcoder reads them (``basisu_transcoder.cpp`` in Binomial's
  Basis Universal), not the plain 4 and 7 bits of the format description.
  VLC(k) reads chunks of k + 1 raw bits. The low k bits of a chunk are value
  bits and bit k asks for another chunk. The first chunk holds the least
  significant value bits. The repeat count uses VLC(4) and the run count
  VLC(7).
- The counters cover a whole slice: 512 x 512 = 262,144 groups for the repeat
  count and 1,048,576 blocks for the run. The value of a count decides, not the
  number of its chunks. Every chunk is read, also past 32 value bits.

Block order
-----------

Blocks are visited row by row from the top left, W x H blocks as the slice
open gives them. For each block the stream holds, in this order:

#. the prediction symbol from table 0, on an even row at an even column and
   only when no repeat count is running, followed by the chunks of the repeat
   count when the symbol is 256,
#. the delta symbol from table 1, when the block's prediction is 3,
#. the selector symbol from table 2, unless a run is running, followed by the
   run symbol from table 3 when it is the run symbol, and by the chunks of the
   run count when that is the escape symbol 63.

Endpoint
--------

A prediction symbol p covers a 2 x 2 group. Its bits low to high give the
2-bit predictions of the blocks (even row, even column), (even row, odd
column), (odd row, even column) and (odd row, odd column). Predictions of
blocks outside the slice (odd W or H) are ignored and raise no error.

Symbol 256 repeats the previous prediction symbol (0 at the slice start) for
this group and for R = VLC(4) + 3 - 1 further groups, which then read no
symbol. Groups are counted in the order the even rows visit them, and a slice
has ceil(W/2) x ceil(H/2) groups. The error is COUNT_OVERRUN when the groups
covered (this one and R more) exceed the groups left in the slice, this one
included.

"Previous" below means the previous block in raster order, and its endpoint is
0 at the slice start.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Prediction
     - Endpoint index
     - Error
   * - 0
     - the left block's (the previous block's) index
     - INVALID_PREDICTION in column 0
   * - 1
     - the index of the block above
     - INVALID_PREDICTION in row 0
   * - 2
     - the index of the block above and to the left
     - INVALID_PREDICTION in row 0 or column 0
   * - 3
     - (previous index + d) mod endpoint count, d from table 1
     - INVALID_SYMBOL if d >= endpoint count

Selector
--------

Let S be the selector count and N the history size. When a run is running the
block takes history[0]. Otherwise the lane decodes s from table 2:

- s < S: the selector is s, and s is added to the history.
- S <= s < S + N: the selector is history[s - S]. If that position i is not 0,
  entries i and i/2 (integer) are then swapped.
- s = S + N: a run. The lane decodes r from table 3. The count is C = r + 3, or
  VLC(7) + 3 when r = 63. This block and C - 1 further blocks take history[0].
  The error is COUNT_OVERRUN when C exceeds the blocks left, this one included.
- s > S + N: INVALID_SYMBOL.

The history has N entries, all 0 at the start of a slice, and a rover that starts
at N/2 (integer). An add writes at the rover and advances it, and past the
last entry the rover returns to N/2, so the first half keeps the entries that
history symbols have moved forward. A run length symbol above 63 cannot occur,
because table 3 has at most 64 symbols.

Slice end
---------

A slice ends when its last block is decoded and its marked last word has been
taken, both. Words that arrive after the last block and before the marked last
word are discarded in the lane, with their credits returned. A flat slice
whose data fits in one word therefore still ends correctly. The lane then
pulses ``lane_done`` and is free.

Codebook fetch
--------------

Each block needs the endpoint and selector entries at the indices decoded
above. A lane keeps the last endpoint and selector index it fetched, each with
a valid bit. Both valid bits are cleared at reset and at each slice start, and
a block whose index equals the valid stored one skips the bank. Without the
valid bit the first block of a slice could reuse an entry of the previous
file.

Re-packing
==========

The builder writes endpoint entries that carry the ETC1S base color (R5, G5,
B5), the intensity table and the BC1 extremes, and selector entries of sixteen
2-bit selectors, texel i = 4y + x at bits 2i+1:2i.

The ETC1 modifier table, by intensity 0 to 7, is {-8, -2, 2, 8}, {-17, -5, 5,
17}, {-29, -9, 9, 29}, {-42, -13, 13, 42}, {-60, -18, 18, 60}, {-80, -24, 24,
80}, {-106, -33, 33, 106} and {-183, -47, 47, 183}. Selector s picks entry s
(rising order). Each 5-bit component expands to c8 = (c5 << 3) | (c5 >> 2).

BC1
---

- hi = clamp(c8 + mod[3], 0, 255) and lo = clamp(c8 + mod[0], 0, 255) per
  component.
- color0 = 565(hi) and color1 = 565(lo), where 565 = {R8[7:3], G8[7:2],
  B8[7:3]} with red at bits 15:11.
- The block is eight bytes, little-endian: color0 in bytes 0 and 1, color1 in
  bytes 2 and 3, and a 32-bit index word in bytes 4 to 7 with texel i at bits
  2i+1:2i.
- If color0 > color1 the index of selector s is 1, 3, 2, 0 for s = 0, 1, 2, 3.
  If color0 == color1 all indices are 0.

Because mod[3] > mod[0] and the clamp and the truncation keep order, hi >= lo
holds in each component, so color0 >= color1 as a 16-bit number. The BC1
block is therefore always in its four-color mode, except when the two colors
are equal. Equal colors would select the three-color mode, in which index 3 is
transparent black, so we write index 0 for all texels there. In fact the
modifier gap of at least 16 keeps red5(hi) above red5(lo) for all base colors
and tables, so equal extremes cannot arise from a codebook the builder accepts.
The rule stays so that the re-packer cannot emit index 3.

BC4
---

- a_hi = clamp(G8 + mod[3], 0, 255) and a_lo = clamp(G8 + mod[0], 0, 255),
  from the green component.
- Byte 0 is a_hi, byte 1 is a_lo, and bytes 2 to 7 hold the 48-bit index field
  with texel i at bits 3i+2:3i.
- If a_hi > a_lo the index of selector s is 1, 5, 4, 0 for s = 0, 1, 2, 3. If
  they are equal all indices are 0.

For the same reason a_hi > a_lo for all G8, since a_hi >= 8 and a_lo <= 247.
The equal case is again defensive.

Lines
-----

Block k of a slice (raster order, k = 0 to W x H - 1) goes to line (first line
address + k / 8) at bytes 8(k mod 8) to 8(k mod 8) + 7. A lane writes a line
once all its blocks are decoded, or at the slice end or an error, with a byte
strobe for each block it holds. Lines of one lane leave in order, while lines
of different lanes and tiles leave in any order.

Throughput
==========

A lane takes at most four cycles a block, and fewer where runs, repeats and
short codes remove symbols (about 3.9 cycles for all-delta slices with long
codes and about 2.9 for mixed content). The 24 lanes therefore make at least
6,000 blocks per 1,000 cycles while they are fed, and at most what ``l2_wr``
takes, one line of eight blocks a cycle or 8,000 blocks per 1,000 cycles. Our
goal for the workload run is at least 5,700 (95% of the four-cycle rate). The
workload run loads three files into two tiles each and then sends 66 slices of
16 to 64 by 8 to 20 blocks (30,944 blocks, mostly mixed content, every fourth
slice BC4, 11.4 bits a block), and it counts the blocks written from the cycle
in which 24 of its slices are open at once to the cycle in which its last
slice opens.

Lane
----

A group of four blocks has 16 cycles. The worst case without runs is an
all-delta group, which needs 9 symbols: one prediction, four deltas and four
selectors. The Huffman bit-pointer loop (length compare, pointer add, window
select) closes in two cycles and resolves up to two symbols in each turn, with
a second compare bank on the window shifted by the first length. Nine symbols
then take five turns, 10 of the 16 cycles. With one symbol a turn and the map
read inside the loop they would take 18 cycles, 4.5 cycles a block, which
gives 24 x 1,000 / 4.5 = 5,333 blocks per 1,000 cycles, under the goal. No
slice needs more than nine symbols per group in steady state, because runs and
repeats only remove symbols.

The next table is chosen from flops alone: the limits, four delta flags for
each rank of table 0 (whether each block of the group uses a delta), and the
ranks of the repeat, run and escape symbols.

Crossbars
---------

Each codebook has a full crossbar from the lanes to its four banks, which are
interleaved on index bits 1:0 (bank = index[1:0], address = index[9:2]). A
request granted in cycle t has its data in the lane's register at the end of
cycle t + 3 and in use from t + 4, exactly four cycles (crossbar register,
bank read, return mux, lane register). Each bank grants one lane a cycle,
round robin, so a lane loses at most ``LANES`` - 1 arbitrations in a row and
waits at most 3 + 4 = 7 cycles from request to data. A lane makes at most one
request per codebook per block, so four lanes bring one request a cycle to
four banks. The last-index registers skip the bank for left predictions and
selector runs, so conflicts are rare. The tile counts them for the workload.

Output and stream
-----------------

A line takes four beats on its tile's line port. At four cycles a block a
tile makes one block a cycle and its port is half busy, and at 2.9 cycles a
block it makes 1.4 blocks a cycle and the port is 69% busy. Six tiles at that
rate would make 1.03 lines a cycle, so ``l2_wr`` at one line a cycle can be the
limit, and ``l2_wr_ready`` then holds the tiles back.

The stream carries one 240-bit payload a cycle. At the ``l2_wr`` limit the six
tiles consume 8 b bits a cycle for b bits a block, so the stream keeps up for a
mean of up to 30 bits a block. One lane can take a word every 4 cycles,
60 bits a cycle, far more than it needs. Twelve FIFO words hold 2,880 bits,
which at 32 bits a block is 90 blocks or 360 cycles of decoding.

Errors
======

The dispatcher records stream errors as sticky bits in ``STREAM_ERR`` and
drops what the error concerns, and the stream goes on. The classes are
TOO_MANY_SLICES, UNKNOWN_TAG, BUSY_HEADER, NO_FILE, DUPLICATE_TAG,
STRAY_GLOBAL, TABLE_ERROR and EMPTY_MASK, as given under Dispatcher.

A lane error has one of four classes: INVALID_CODE (no code length matches),
INVALID_PREDICTION, INVALID_SYMBOL and COUNT_OVERRUN, as given under Slice
decoding. On an error the lane

#. records the class for the ring,
#. stops decoding,
#. writes out its partly filled line with strobes for the blocks finished
   before the failing block,
#. drops the slice's remaining words up to the marked last word, returning
   their credits,
#. pulses ``lane_done`` and is free.

The blocks of a failed slice are therefore written up to the failing block and
not at all from it on. Lines finished earlier stay written, and the L2 keeps
its old contents for the failing block and the blocks after it. A line with
no finished block is not written. A bad slice does not stop the other lanes.

Resets
======

Each partition synchronizes each of its resets locally, for assertion and
release, in ``txc_reset_sync``. Stages 1 and 2 synchronize the pin. Stage 2
drops the port readies, credits and valids, and stage 3, one cycle later,
resets the logic. The logic uses synchronous resets only, because ASAP7's scan
flops have none, so both clocks must run while their reset is asserted. A
reset must stay asserted for at least 4 cycles of its own clock.

Readies come from stage 2 rather than stage 1, because stage 1 can be
metastable. They rise only after stage 3 has released, so no port accepts a
transfer while the logic behind it is in reset. A transfer accepted before the
cycle the ready drops is discarded by the reset.

Core reset alone (``rst_n``)
  ``stream_in_ready`` drops, ``l2_wr_valid`` and the tile ports' valids drop,
  and the lanes, the dispatcher, the builder and the merger reset. Slices in
  flight and lines not yet taken by the L2 are lost. Afterwards no tag is open,
  no tile holds a file and the core registers (``TILE_ENABLE``, the error and
  status registers) hold their reset values. The source must resend from a
  file header. The ring keeps running, and a ring write that the reset
  catches is lost.

Ring reset alone (``ring_rst_n``)
  Each ring stop resets its byte counter and registers, ``ring_out_valid``
  drops, and packets on the ring are lost. Bytes on ``ring_in`` are ignored
  until the ring logic has left reset. Core registers and all stream and L2
  traffic are not affected.

Each tile synchronizes both resets itself, so its release may differ from the
top's by one cycle. The top sends nothing to a tile while its ``feed_ready``
is low.

Ring
====

Configuration and status travel on an 8-bit daisy-chained ring on
``ring_clk`` (100 MHz, asynchronous to ``clk``). It enters at the top's stop,
passes a stop in each tile and leaves through an output register. Each stop
forwards the bytes with one cycle of delay and serves the packets addressed to
it.

All registers on the ring are in the core domain. A stop answers reads from a
shadow copy of its registers that it refreshes continuously, and passes writes
to the core domain through a four-phase handshake. We use four phases rather
than a toggle so that a reset of either domain alone neither makes nor repeats
a write. In test mode each stop's clock mux selects ``clk``, so a tile is one
clock domain in shift and capture.

.. list-table:: Stops and their registers
   :header-rows: 1
   :widths: 10 20 70

   * - Stop
     - Partition
     - Registers
   * - 0
     - top
     - ID, STREAM_ERR, STREAM_ERR_CLEAR, TILE_ENABLE, STATUS, TILES_LOADED
   * - t + 1
     - tile t
     - LANE_BUSY, FILE, ERR_SUMMARY, LANE_ERR per lane, MBIST, ERR_CLEAR,
       CONFLICTS_LO, CONFLICTS_HI

The packet format, the order of the stops, the timing of reads and writes,
and the addresses, fields and reset values of the registers are in the
interface specification, section Ring.

Test
====

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Mode
     - Pins
     - Clocks
     - Clock gates
   * - ``func``
     - ``test_mode`` 0, ``mbist_en`` 0
     - ``clk`` 1.2 GHz, ``ring_clk`` 100 MHz
     - all open
   * - ``mbist``
     - ``test_mode`` 0, ``mbist_en`` 1
     - as ``func``
     - all open
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk`` 600 MHz from the tester, each tile and the top at 150 MHz
     - one phase in four
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - ``clk`` 150 MHz
     - all open

Scan and shift phases
---------------------

Scan uses SDFHx1 flops, swapped and stitched by script. Each chain stays
inside one tile or inside the top and connects straight to the top-level
``scan_in`` and ``scan_out`` ports. The chain counts follow the synthesized
flop counts (24,171 scan flops a tile and 22,652 at the top at commit 2900e3c):
a tile has 50 chains and the top 42, so ``scan_in`` and ``scan_out`` are
6 x 50 + 42 = 342 bits wide. A chain may hold 600 flops, and we plan at most 560
to leave room for ECO flops, so a tile chain holds about 484 and a top chain
about 540. The shift phase counters of the test control stay out of the
chains, because they must count while the chains shift.

The port band (section West end) adds 1,149 scan flops to the top: the 496
stream entries, the 32 registers of the space relay, the second 608-bit L2
entry, 10 control registers and the 3 of its reset synchronizer. The top then
holds about 23,800 (estimate), which on 42 chains would be 567 a chain, over
the 560 we plan. With the band the top therefore takes 43 chains of about 554
flops, ``scan_in`` and ``scan_out`` become 343 bits wide, and the south edge
gains two pins. The interface specification's widths change with the RTL.

Shift is staggered in four phases, because the tester supply and the package
limit the peak shift current to 35% of the scan flops on one edge. A 2-bit
counter steps every ``clk`` cycle and opens one group of clock gates per
count. Each gate has its own copy of the counter beside it. The copies are
held at zero outside shift, and ``scan_en`` and ``test_mode`` change only
while ``clk`` is stopped (interface specification, Test and BIST ports), so
every copy leaves zero on the same edge and they count in step. The change
reaches the copies through the scan enable tree, up to 1.7 ns at SS, which is
why the ports are not allowed to change with the clock running. The shift
entry constraints time both ports to every copy and gate under that rule.
Each group shifts at 150 MHz (6.667 ns) and the groups are 1.667 ns apart. The gates are ``u_tile_gate0`` to
``u_tile_gate5`` and ``u_top_gate``, and their outputs are the generated
clocks ``shift_ph0`` to ``shift_ph3`` in the shift constraints, so each path
between phases is timed with its real offset.

.. list-table:: Shift edge share (24,171 scan flops a tile, 22,652 at the top, 167,678 in all)
   :header-rows: 1
   :widths: 14 16 26 22 22

   * - Count
     - Clock
     - Gates
     - Scan flops
     - Share of all
   * - 0
     - ``shift_ph0``
     - tiles 0 and 3 (west)
     - 48,342
     - 28.8%
   * - 1
     - ``shift_ph1``
     - tiles 1 and 4 (centre)
     - 48,342
     - 28.8%
   * - 2
     - ``shift_ph2``
     - tiles 2 and 5 (east)
     - 48,342
     - 28.8%
   * - 3
     - ``shift_ph3``
     - top
     - 22,652
     - 13.5%

Two tiles of six carry less than a third of all scan flops whatever the tile
and top counts are, so the share stays under 35% after the trial synthesis
too.

Memory BIST
-----------

While ``mbist_en`` is high each tile runs a March C- test over its 16 macros
at ``clk``, one macro at a time or several together, and then holds
``mbist_done``. ``mbist_fail`` is sticky until ``mbist_en`` falls. March C-
takes 10 operations per address, 2,560 cycles a macro, so even 16 macros in
turn finish in about 41,000 cycles. The interface specification bounds
``mbist_done`` from that figure. The top reports all tiles done and any tile failed, and each tile
keeps the index of its first failing macro for the ring.

.. list-table:: Macro index
   :header-rows: 1
   :widths: 30 70

   * - Index
     - Macro
   * - 0 to 3
     - endpoint banks 0 to 3
   * - 4 to 7
     - selector banks 0 to 3
   * - 8 + l
     - row buffer of lane l
   * - 12 + l
     - symbol map of lane l

While ``mbist_en`` is high the top holds ``stream_in_ready`` low and sends
nothing to the tiles. The test overwrites the macros, so afterwards no tile
holds a file and the tables must be reloaded. Raising ``mbist_en`` with
traffic in flight is not allowed. The source must first let all slices
finish (``LANE_BUSY`` 0 in all tiles) and all lines reach the L2.

Clocking
========

``clk`` enters at the southwest corner from the GPU clock spine. The L2 and
the fabric hang on the same tree, so every sink must see at most 650 ps from
the corner pin with at most 120 ps of skew, both with 5% OCV. We plan 600 ps
nominal as the ceiling, which is 630 ps derated.

.. list-table:: Insertion budget (nominal)
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget
   * - corner pin to a tile clock pin, through the trunk, the branch and the
       tile's clock gate
     - 380 ps
   * - tile clock pin to the sinks in the tile
     - 210 ps
   * - total (derated 620 ps, 30 ps under the limit)
     - 590 ps

Nominal skew is 30 ps between tile pins and 35 ps inside a tile, 65 ps in all,
which leaves 55 ps of the 120 ps. We plan 45 ps of it for OCV on the branches
below the common trunk and keep 10 ps in reserve. With early and late paths
derated by 5% each, 45 ps covers 450 ps of path that two sinks do not share,
so at least 590 - 450 = 140 ps must lie on the common trunk.

We build our own trunk from the corner pin to the centre of the spine, with
strong buffers on M6 and M7 under a double-width, double-spacing rule. The
seven clock gates of the test control sit at its end, and a balanced tree
branches from them to each tile's clock pin and to the top's registers.
A tile's clock pin stands on its spine edge 13.5 um from its west corner, so
on the die of 0f76dc1 the east tiles' clock pins (x = 621.3 um) lie 649 and 676 um
from the corner in a straight line and about 830 um along the trunk, and most
of their path is common with the other sinks. The gates of the west tiles
also stand at the trunk's end, and their branches run back west along the
spine to the clock pins at x = 23.4 um, so that every tile shares the trunk up
to the centre. The top's registers are delayed to match the tiles' internal
insertion. Our insertion and skew script reports the derated figures at SS
and FF.

The build of commit 47076d7 misses this budget in both segments. At SS and
nominal the trunk, branches and gates reach the tile pins at 397 to 440 ps
(380 planned, 42.6 ps apart against 30) and the tile's tree adds 232.6 to
254.8 ps (210), so the die reads 729.6 ps derated and 371.8 ps of derated
skew with common path removed (``make check-insertion``). The skew is mostly
the top's own registers and phase counters against the tiles' sinks. The
fixes are a faster trunk (stronger buffers, the clock wire's RC on M7), a
shallower tile tree, and the top's sinks balanced to the tiles' sinks through
the routed tile's timing model. They are not yet built.

``ring_clk`` enters on the south edge and drives a small separate tree. It is
asynchronous to ``clk``, and all crossings go through ``txc_sync`` or the
ring stops' handshakes.

Floorplan
=========

The outline is 2:1 with the tiles in two rows of three about a horizontal
spine. Tiles 0, 1 and 2 form the south row from west to east, and tiles 3, 4
and 5 the north row, mirrored about the x axis (MX) so that the pins of all tiles
face the spine. The ring then zigzags west to east through the columns, and
each shift phase is one column. A port band at the spine's west end holds
the first register of every fabric port bit. The merger's assemblers stand in
a row east of it, the stream input and the front of the dispatcher east of
them, and the table builder and the clock gates at the spine's centre
(section West end).

Sizes
-----

The figures are those of the build of commit 47076d7, which sizes the tile
core for 63% once placed. The port band and the assembler row are planned,
and their figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Figure
     - Derivation
   * - macros per tile
     - 12,640 um2
     - 4 maps of 16.72 x 84 um, 4 endpoint banks and 4 row buffers of
       16.72 x 42 um, 4 selector banks of 8.36 x 42 um
   * - tile core
     - 284.0 x 173.1 um
     - 1.06 times the synthesized 17,288 um2 of cells plus the macros at
       63%, the height from 3 w = 4 h + 2 x 80 um; 62.9% once placed
   * - tile outline
     - 285.1 x 174.2 um
     - the core and 0.54 um (two rows) of margin on each side, 49,660 um2
       against the goal of 50,900 um2
   * - channels
     - 10 um
     - between the tiles and along all four die edges, rounded up to the
       site or row grid
   * - spine
     - 79.4 um
     - half the die's width less two tile heights and two channels, rounded
       up to whole rows. The wider spine (below) makes it about 88.4 um
       (estimate)
   * - die
     - 895.4 x 447.9 um
     - 3 x 285.1 + 4 x 10 um across, 2 x 174.2 + 79.4 + 2 x 10 um up, each
       rounded up to the site or row grid, 2:1 within 0.1%; 401,050 um2
       against the goal of 408,300 um2
   * - port band
     - 36 x 76.8 um
     - 1,130 um2 of port registers at 41% beside the pin window, every
       register within 46 um of its pin (section West end)
   * - assembler row
     - 120 um x the spine's rows
     - six assemblers of about 760 um2, the arbiter and the west tiles'
       port and feed registers, about 5,000 um2. That is 48% of the 86.2 um of
       rows of the wider spine, and would be 54% of the 76.8 um of rows of
       the spine of 0f76dc1, over the half-area rule below

The spine's height is set by the outline and by routing, not by the top's
cells, which must only stay within half its area. Its busiest cut lies at the
west end at x = 150 um, where about 1,642 wires cross (section West end).
Further east, west of the centre tiles, it carries about 1,400: the shared
feed bus (about 290), four tiles' line ports with their credits (about 740),
and the ring, scan and control wires. All of them route on M4 and M6, which
give 1,642 and 1,231 tracks across the 78.8 um spine of the die of 0f76dc1. On
the top's grid the via stacks from the rails to each M5 strap pair close 555
of the M4 tracks, and the M6 straps 185 of the M6 tracks, so 1,087 + 1,046 =
2,133 remain. The router takes 75% of each layer. The cut west of the centre
tiles stands at 66% of the 2,133 tracks, but x = 150 stands at 77%, over the
limit.

We therefore take the wider spine. The north and south channels go to
5.5 um, and the 2:1 outline then leaves 87.7 um for the spine on the built
die and about 88.4 um on the build of 47076d7, with about 2,370 free tracks (11%
more). The cut at x = 150 then stands at 69% and the one west of the centre
tiles at 59%. A 60 um spine would put the latter alone at 86%.

Spine timing
------------

The dispatcher and the merger sit at the spine's west end, and the east
tiles' ports lie up to 700 um away. At SS a buffered wire on the placed
estimate costs about 1.4 ps/um, so no signal crosses that distance within one
cycle together with logic. We therefore split every path between a tile and
the spine as follows.

- The tile keeps 283 ps of each feed and line port path (250 ps of its
  registers' share for the line data), and the top takes 550 ps. Each tile's
  feed and line ports sit at the west end of its spine edge.
- The feed bus passes the send register, a relay register for each column of
  tiles and a copy register beside each tile. A feed operation reaches the
  tile two cycles after it is sent.
- ``lane_credit``, ``lane_done`` and ``feed_ready`` pass two registers on their
  way back, so a credit reaches the dispatcher's count two cycles after the
  tile's pulse. The lane FIFO's twelve words cover that delay.
- The tile's line buffer holds two beats in slots with read and write
  pointers, so ``line_ready`` moves only the pointers and the count.
- Each tile's beats pass a port register beside the tile and a relay
  register halfway, with no logic between them, before they reach the
  merger's assembler. ``line_ready`` comes from a port register beside the
  tile, two cycles after the merger decides it.
- Each assembler holds two whole lines, written and read in turn, and offers
  ready while the beats it holds, the beat in its relay and one beat for each
  ready of the last three cycles are fewer than eight. A tile can then send
  its next line while the last one waits for the port, so the longer loop
  costs no throughput.

In functional and MBIST mode the scan ports carry nothing that the design
keeps, because ``scan_en`` is held at 0. Their paths are false at the top,
and a tile keeps a nominal 83 ps outside for them, so that its timing model
still carries their arcs for the shift mode.

The port band (section West end) turns each fabric port path into a short
path at the pin and a register-to-register path into the spine, which has the
whole cycle less the 25 ps of setup uncertainty, 808 ps. We estimate these
paths at SS with the figures of the routed top of commit 0f76dc1: 76 ps from
clock to output of an SDFHx1 (the median of its reported paths), 43 ps of
setup, 35 ps for a mux or gate, 30 ps for each AO stage of the select chain,
a buffer tree of 120 ps to about 600 loads (90 ps to 250, 60 ps to the 128
gates of a grant copy), and 1.4 ps/um of buffered wire.

Each path is taken at the largest Manhattan distance between its two regions
and derated as sign-off times it. The estimate takes the 5% late derate as a
whole, and the clock adds 21 ps, because the band and the regions east of it
hang on separate branches of the top's tree below the trunk's end, each with
about 210 ps of its own (the top's registers are delayed to match a tile's
insertion), and 5% early on one and 5% late on the other come to 0.1 x
210 ps.

.. list-table:: West end paths at SS (estimates)
   :header-rows: 1
   :widths: 36 14 24 14 12

   * - Path
     - Wire
     - Cells and setup
     - Derated, with clock
     - Slack
   * - band read pointer to the stream input's head and skid registers
     - 220 um, 308 ps
     - 76 + 90 + 35 + 35 + 43 = 279 ps
     - 637 ps
     - 171 ps
   * - band valid to the stream input's load enables (496 loads)
     - 220 um, 308 ps
     - 76 + 35 + 120 + 35 + 43 = 309 ps
     - 669 ps
     - 139 ps
   * - stream input's ``ready_q`` to the band's pointers and ready
     - 220 um, 308 ps
     - 76 + 70 + 43 = 189 ps
     - 543 ps
     - 265 ps
   * - dispatcher's ``stream_space`` to the band's space relay
     - 330 um, 462 ps
     - 76 + 43 = 119 ps
     - 631 ps
     - 177 ps
   * - ``mbist_request`` to the band's ready
     - 355 um, 497 ps
     - 76 + 35 + 43 = 154 ps
     - 705 ps
     - 103 ps
   * - grant copy through the assemblers' select chain to a band entry
     - 170 um, 238 ps
     - 76 + 60 + 6 x 30 + 35 + 43 = 394 ps
     - 685 ps
     - 123 ps
   * - band space flag to the arbiter's grant, slot and full registers
     - 245 um, 343 ps
     - 76 + 100 + 43 = 219 ps
     - 611 ps
     - 197 ps
   * - ``grant_valid`` to the band's write enables (608 loads)
     - 10 um, 14 ps
     - 76 + 70 + 120 + 35 + 43 = 344 ps
     - 397 ps
     - 411 ps

The stream rows hold the band's read muxes at x = 1.1 to 37 um and the stream
input's registers (head, skid and ``ready_q``) in their own region at x = 170
to 195 um, so these paths span at most 194 um across and 25.6 um up. Left to
the placer, the stream front's low density (13%) would let those registers
spread up to 336 um from the band, and the valid path would then miss by about
30 ps. The dispatcher's ``stream_space`` stood at most 261 um from its pins on
0f76dc1, and the relay stands within 46 um of them, so 330 um covers it. The
memory test request comes from the test control's register, which must stay
within 355 um of the band. In the select chain each bit's stages keep within
10 um of its row, and the chain runs from the far block's east edge at x = 160
um to the band.

The tightest are the stream valid into the stream front and the memory test
request. None of them needs more than one buffered wire and two gates. The
line relays from the east tiles make two hops from tile 2's line pins (x = 618
to 688 um) to its assembler (x = 120 to 140 um), at most about 330 um each,
which with their cells come to 631 ps derated and leave 177 ps.

West end
--------

Every fabric port bit meets its first register in a port band at the west end
of the spine, so that no port path crosses the spine. On the routed top of
commit 0f76dc1 those registers stood a median 77 um (``l2_wr_data``) to
320 um (``stream_in_data``) from their pins, and 1,377 port paths missed
setup at SS by up to 130.3 ps (run record "West end at 0f76dc1"). The
arrangement below replaces that. The RTL and the flow keep the measured
arrangement until the change is made.

Heights in the west end count from the spine's south edge, which lies at
y = 187.4 um on the die of 0f76dc1 and at about 181.3 um on the next build (estimate) with
the wider spine. The pins and the port band take 1.0 to 77.8 um above it
(y = 188.4 to 265.2 um on the die of 0f76dc1), and the stream rows are the south
25.6 um of that window. The assembler row and the stream front take all of
the spine's rows.

.. list-table:: West end regions (x from the die's west edge)
   :header-rows: 1
   :widths: 16 12 48 12 12

   * - Region
     - x (um)
     - Contents
     - Cells
     - Density
   * - port band
     - 1.1 to 37
     - the registers below and the trunk's turn into the spine
     - 1,130 um2
     - 41%
   * - assembler row
     - 40 to 160
     - six assemblers in blocks of 20 um, tiles 0, 3, 1, 4, 2 and 5 from
       the west, the arbiter at the row's west end, and the line port
       registers of tiles 0 and 3 beside their pins
     - 5,000 um2
     - 48%
   * - stream front
     - 170 to 260
     - the stream input, whose registers stand in a region of their own at
       x = 170 to 195 um in the stream rows, the dispatcher's lookup and
       decision stages, and the line relays of tiles 1 and 4
     - 1,000 um2
     - 13%

The feed copies and return registers of tiles 0 and 3 stand beside the
tiles' feed pins, which lie at x = 90 to 190 um, so they share the assembler
row and the stream front. The rest of the dispatcher, the table builder and
all seven clock gates stay toward the centre as placed now. The band is an
exclusive placement region, because cells drawn into it by their nets would
take the rows that the port registers need beside their pins. The stream
input's region is exclusive for the same reason, and holds its 496 head and
skid registers, their load muxes and ``ready_q`` at about 44%.

Port band
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Group
     - Registers
     - Connections
   * - stream entries
     - 2 x 248
     - a load mux on each data pin in each entry, one read mux toward the
       stream input
   * - stream control
     - 5
     - two valid flags, write and read pointers, ``stream_in_ready``
   * - space relay
     - 32
     - from the dispatcher's ``stream_space`` to ``stream_in_space``
   * - L2 entries
     - 2 x 608
     - 512 data, 32 address and 64 strobe bits, one read mux on each pin
   * - L2 control
     - 5
     - two valid flags, write and read pointers, space flag
   * - reset synchronizer
     - 3
     - the band's own ``txc_reset_sync``
   * - total
     - 1,757
     -

Bits 247:240 of ``stream_in_data`` are zero by definition and end at their
pins, so 892 of the 900 pins meet a register. The band's area follows from
the registers:

- 1,757 SDFHx1 at 0.3645 um2 give 640 um2,
- 1,712 load muxes and 856 read muxes, AO22x1 at 0.131 um2, give 337 um2,
- 15% more covers the enable and select trees, the clock leaves, the hold
  buffers of the 250 input bits (section Port timing) and repair, about
  1,130 um2 in all,
- the band's rows are 35.9 x 76.8 = 2,757 um2, so it stands at 41%. The
  stream's 336 um2 fill its south 25.6 um to 37% and the L2's 787 um2 its
  north 51.2 um to 43%.

The spine keeps its cells at no more than half its area, which needs at least
29 um of band. We take 36 um, which leaves room for the pin wires' runs and
the trunk's turn. The farthest register then stands 36 um east of its pin and
at most 10 um north or south of it, 46 um in all.

Stream ready
~~~~~~~~~~~~

The band holds a two-entry FIFO of the 248 kept bits. ``stream_in_ready``
comes straight from a register, ANDed only with the band's early reset. The
register is high when fewer than two words will be held after the edge and
``mbist_request`` is low, as the stream input's ready is now. The entry at the
write pointer loads in every cycle with ready high, so ``stream_in_valid``
reaches only the valid flags and the write pointer, and each data pin drives
two load muxes, one in each entry. The FIFO's head goes to the stream input's
head and skid registers in the stream front, and the stream input's
registered ready pops it. The stream input itself does not change.

- The port still takes one word a cycle, because two entries cover the
  registered ready.
- A word reaches the dispatcher one cycle later.
- ``stream_in_space`` passes the band's relay and is one cycle older at the
  pin. A tag can now have six words between the port and its credit count
  (two in the band, two in the stream input, one each in the lookup and
  decision stages) and one more sent on the older value, so the dispatcher
  gives space at eight free FIFO words instead of five. The interface
  specification's figure in its section Stream flow control changes with
  the RTL.
- With 12 FIFO words, space still shows while a lane holds four words or
  fewer. At 32 bits a block that is 120 cycles of decoding, against a loop
  of about 11 cycles from a credit pulse to the next word in the lane.
- ``stream_in_ready`` falls in the second cycle after ``mbist_en`` rises, as
  the interface specification requires, because the band takes the same
  registered request as the stream input.

L2 ready
~~~~~~~~

The band holds two line entries of 608 bits, written in turn and read in
turn, with a valid flag each, a read pointer, a write pointer and a space
flag. ``l2_wr_ready`` goes only to the read pointer, the two valid flags and
the space flag, four registers beside its pin, and fans out no further. The
space flag is high when an entry will be free after the edge. The merger's
arbiter uses it where it now uses ``l2_wr_ready`` (the output load), and
offers the granted line with ``grant_valid``. The band writes that line into
the entry at the write pointer when its space flag is high. ``l2_wr_valid``
is the valid flag at the read pointer, ANDed with the band's early reset, and
the data, address and strobe pins take the two entries through 2:1 muxes that
the read pointer selects.

- A line is presented until it is taken and does not change meanwhile,
  because an entry is written only while it is free.
- The lines of one tile leave in order, because the entries are written and
  read in turn.
- One line a cycle still leaves while the L2 holds ready high. The entry
  taken at one edge is written again at the next, and the other entry is
  presented in between.
- The time from grant to pin does not change. After a stall the arbiter
  learns one cycle later that an entry is free, and the second entry covers
  that cycle.
- Each strobe bit is held eight times, once for each of its pins, so that
  every pin has its own register. Synthesis must keep the copies, which it
  would otherwise merge as equal registers.

The band synchronizes the core reset itself, because its readies and valid
must drop at stage 2 beside their pins, and the spine's synchronizer lies
beyond the port budget. The stream ready register and the L2 space flag reset
to 0, not to the 1 of an empty FIFO, and stage 3 holds them there. Stage 2
releases one cycle before stage 3, and a ready register at 1 would then show
``stream_in_ready`` high in that cycle while the valid flags are still held,
so the word taken would be lost. The band's release may differ from the stream
input's and the merger's by one cycle. No transfer is lost through that. The
band's readies rise only after its own stage 3, a word it holds waits while
the stream input is still in reset, and no line can reach it until a file has
been loaded after the release.

Routing into the west end
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port bit crosses into the spine once. The band sends 855 nets east: 250
for the stream FIFO's head and handshake, 32 into the space relay, 554 for
the merger's line and handshake, ``mbist_request``, the reset and the clock.
We count every crossing against the free M4 and M6 tracks of section Sizes,
2,133 on the spine of 0f76dc1 and about 2,370 on the wider one, and leave M2 to
the cells. The router takes 75% of each layer. The table compares the routed
top of 0f76dc1, whose crossings also use M2, with the planned arrangement.

.. list-table:: Nets crossing the spine at x
   :header-rows: 1
   :widths: 10 30 10 14 18 18

   * - x (um)
     - 0f76dc1 (M2, M4, M6)
     - Share
     - Planned
     - Share, spine of 0f76dc1
     - Share, wider spine
   * - 37
     - 963 (160, 407, 396)
     - 45%
     - 855
     - 40%
     - 36%
   * - 60
     - 2,029 (655, 899, 633)
     - 95%
     - 1,025
     - 48%
     - 43%
   * - 100
     - 2,563 (839, 1,088, 765)
     - 120%
     - 1,463
     - 69%
     - 62%
   * - 150
     - 1,187 (314, 459, 417)
     - 56%
     - 1,642
     - 77%
     - 69%
   * - 250
     - 1,454 (482, 494, 484)
     - 68%
     - 1,148
     - 54%
     - 48%

Tiles block M1 to M6 and the channels run north and south, so the feed bus
of tiles 0 and 3 (about 290 wires) and their returns (18) run along the spine
between the dispatcher, east of x = 170 um, and the tiles' feed pins at x =
90 to 190 um. Part of the bus ends before x = 100, but the pin placer orders
those pins freely, so we count the whole bus and its returns at x = 100 and
at x = 150. The returns also cross x = 250.

At x = 100 we count the line select (552), the stream path (283), tile 1's
beats on their way to its block (170), the west tiles' feed bus and returns
(308) and about 150 wires inside the blocks at the cut. The drop against
0f76dc1 comes from two choices:

- the line select runs as a chain of AND-OR stages through the six blocks
  toward the band, so 552 wires cross between neighbouring blocks, where a
  select tree in the middle of the row drew up to three times as many,
- the blocks of the far tiles stand at the row's east end, so a tile's beats
  cross only the blocks east of its own.

The peak moves to x = 150, where the beats of tiles 1, 2 and 4 (510) and
part of tile 5's (about 85), half of the select chain (276), the stream path
(283), about 150 wires inside the blocks and about 30 others meet the west
tiles' feed bus and returns. At 1,642 wires the cut stands at 77% of the
tracks of the spine of 0f76dc1, over the router's limit, and at 69% on the wider
spine. Moving the dispatcher's send register and the west column's relay
west of the assembler row would not lower it, because the bus would then
cross the west end twice, once westward to the send register and again
eastward to the other columns' relays. If synthesis rebuilds the select
chain as a balanced tree, the counts inside the row rise toward those of
0f76dc1, so the chain's order must survive into the netlist.

Candidates
~~~~~~~~~~

We weighed three other ways of giving the port registers room.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - Candidate
     - Pins
     - Register to pin
     - Binding figure
   * - port band and assembler row on the wider spine (chosen)
     - 900 on 76.8 um of the spine's edge, M4 and M6
     - at most 46 um
     - peak cut at 69% of the free M4 and M6 tracks (x = 150), 77% on the
       built spine
   * - wider spine alone, more of the west edge
     - 900 on up to 85.7 um
     - at most 46 um
     - the 2:1 outline with 10 um channels between the tiles and 5.5 um
       north and south channels caps the spine at 87.7 um on the die of 0f76dc1,
       11% more on every cut. With the assemblers where 0f76dc1 placed
       them, x = 100 would still stand at 108%
   * - pins beside the west tiles, registers in the west channels
     - up to 200 beside each of tiles 0 and 3, the rest on the spine
     - under 10 um
     - the channel spans 8.86 um between the core's edge and tile 0 (x =
       1.08 to 9.94 um), and its rows 7.9 um of that. Its free vertical
       tracks over the whole span (246 on M3, 164 on M5, 117 on M7) carry
       about 300 wires at the router's 75% once cells use M3. 200 bits a
       side fill 66% of that, and every bit still turns into the spine's
       west end
   * - pins beside the west tiles, brought to the spine on M7 over the
       west tiles
     - as above
     - 20 to 60 um
     - a tile's abstract blocks M1 to M6 over its whole area and M8 carries
       power, so no wire reaches the M7 tracks over a tile from the edge.
       The pin wires then share the channel's tracks as above, with the
       register beyond the band

We chose the port band with the assembler row, on the wider spine. It is the
only candidate that lowers the cuts at x = 60 to 100, where the port slices
of the third back-end pass overflowed, and it keeps every register within
46 um of its pin without the west channels, the southern of which also
carries the clock trunk. The wider spine takes 4.5 um from the north and
south channels, and the south channel carries the wires of the 712 pins on
the south edge, so it is checked for congestion together with the west end.
Should the west end still overflow, the tile's feed and return pins can move
east along its spine edge, so that the west tiles' feed bus ends short of
x = 150.

Pins
----

- Fabric ports (``stream_in_*``, ``l2_wr_*``, 900 pins) on the spine's west
  edge from 1.0 to 77.8 um above its south edge (y = 188.4 to 265.2 um on
  the die of 0f76dc1), on M4 and M6. The 290 stream pins take
  the south 25.6 um and the 610 L2 pins the north 51.2 um, so that each
  interface's registers stand together in the port band. A pin stands on a
  track that the via stacks of the first M5 strap pair (x = 1.4 um) leave
  free. The stream pins then use 290 of 693 free tracks (42%) and the L2 pins
  610 of 1,386 (44%), about one pin per 0.18 um on each layer.
- Ring, reset, scan, test and MBIST pins and ``ring_clk`` on the south edge,
  710 of them, and 712 once the top has 43 chains.
- ``clk`` at the southwest corner.
- All tile pins (550 at ``LANES`` = 4) on the tile's spine edge, on M3, M4
  and M5.

Macros
------

Inside a tile the 16 macros stand in back-to-back column pairs. A macro has
its pins on one long side, so one column of a pair is mirrored (MY) and both
face outward toward the logic. A column holds at most 126 um of macros.
Stacked macros stand 0.96 um apart and every column starts on the 0.048 um
grid of the M4 tracks, so that the router reaches each macro's pins. Each lane's map and row buffer stack into one column of 84 +
42 = 126 um beside that lane's logic, lanes 0 and 1 as a pair at the west end
and lanes 2 and 3 at the east end. The eight codebook banks stand in two pairs
in the middle of the tile beside the crossbars, endpoint banks two to a
column and selector banks two to a column (84 um). The crossbars cross the
macros on M5 and M6.

Power
=====

A tile's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M7 straps over the tiles to reach those pins and an M8 and
M9 mesh, fed from bumps at a 50 um pitch over the whole outline, alternating
VDD and VSS. Sign-off takes the bump positions as the grid's sources. About
14 bumps lie over each tile.

The static drop must stay within 3% per rail at 1.25 times the power of the
full-load decode run, and separately of the shift run. The drops of the two
levels add, so we share the limit out. The top's mesh carries the current of
all six tiles and of the spine logic, so it gets three quarters.

.. list-table:: IR budget per rail
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - At 1.25 x load
     - At the run's power
     - Drop at the run's power
   * - tile
     - 0.75%
     - 0.6%
     - 3.8 mV
   * - top
     - 2.25%
     - 1.8%
     - 11.3 mV
   * - total
     - 3.0%
     - 2.4%
     - 15.1 mV

For IR a 256x128 macro draws 3.0 mW, a 256x64 1.8 mW and a 256x32 1.1 mW when
read every cycle, and 0.1 mW each in shift. A tile's macros then draw 4 x 3.0
+ 8 x 1.8 + 4 x 1.1 = 30.8 mW in the decode run and 1.6 mW in shift. The kit's
fakeram views carry a clock-pin energy (about 3.3 mW each at
1.2 GHz), which would be added to these figures, so the power runs use copies
of the views with their power groups removed and their timing unchanged, made
at build time.

Port timing
===========

Port delays count from the mean clock arrival at our port registers, because
the fabric's and the L2's flops hang on the same balanced tree. Referred to the
ideal clock at the corner pin they would be off by the whole insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - External delay
     - Left for our side (setup uncertainty 25 ps)
   * - ``stream_in_*``
     - 375 ps
     - 433 ps from pin to input register, or from output register to pin
   * - ``l2_wr_*``
     - 335 ps
     - 473 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 50% of 10 ns
     - 5 ns
   * - ``mbist_*``, ``scan_in``, ``scan_out``
     - 50% of 0.833 ns
     - 392 ps
   * - tile ports
     - 50% of 0.833 ns each side
     - registered on both sides, until flat timing gives better figures

Hold uncertainty is 10 ps.

With the port band every port path stays within 46 um of its pin. The table
estimates them with the figures of section Spine timing, against the
measured worst slack of the routed top of 0f76dc1 (SS, on its SPEF). Each
input bit carries one hold buffer (below), 43 ps at SS like the BUFx4 on the
worst stream path of 0f76dc1. Each estimate takes the 5% late derate as a
whole, and the clock adds 30 ps, 5% of the 590 ps insertion at the band's
registers, which the budgets leave out.

.. list-table:: Port paths at SS
   :header-rows: 1
   :widths: 30 9 27 10 10 14

   * - Path
     - Budget
     - Planned estimate
     - Derated, with clock
     - Slack
     - 0f76dc1
   * - ``stream_in_data`` to a band entry
     - 433 ps
     - 9 + 43 + 64 + 35 + 43 = 194 ps
     - 234 ps
     - 199 ps
     - -112.4 ps
   * - ``stream_in_valid`` to the band's flags and pointer
     - 433 ps
     - 9 + 43 + 64 + 70 + 43 = 229 ps
     - 270 ps
     - 163 ps
     - -102.5 ps
   * - band ready to ``stream_in_ready``
     - 433 ps
     - 76 + 35 + 64 = 175 ps
     - 214 ps
     - 219 ps
     - -8.6 ps
   * - space relay to ``stream_in_space``
     - 433 ps
     - 76 + 64 = 140 ps
     - 177 ps
     - 256 ps
     - 58.0 ps
   * - ``l2_wr_ready`` to the band's four registers
     - 473 ps
     - 9 + 43 + 64 + 70 + 43 = 229 ps
     - 270 ps
     - 203 ps
     - -130.3 ps
   * - read pointer to ``l2_wr_data``, ``l2_wr_addr``, ``l2_wr_strb``
     - 473 ps
     - 76 + 120 + 35 + 64 = 295 ps
     - 340 ps
     - 133 ps
     - 14.2 ps
   * - valid flag to ``l2_wr_valid``
     - 473 ps
     - 76 + 35 + 35 + 64 = 210 ps
     - 251 ps
     - 222 ps
     - 75.5 ps

The 64 ps are 46 um of wire at 1.4 ps/um, and 9 ps is the input pin's own
delay. These slacks hold only if the band's registers are clocked at the mean
arrival that the budgets count from, so the tree stage balances the band with
the top's other registers. At 0f76dc1 the stream input's registers were
clocked 77 ps before it (540.0 against 617.3 ps), which the input paths lost.

Hold buffers go on all 250 input bits of the band (248 data bits,
``stream_in_valid`` and ``l2_wr_ready``), also with the band clocked exactly
at the mean arrival. Their minimum external delay is 0. At FF the shortest
of them, into the four ``l2_wr_ready`` registers and the stream flags a few
micrometres from their pins, take about 15 to 20 ps through the pin and one
gate. That is less than the 10 ps of hold uncertainty, the flop's hold time
and the 5% derate of the FF insertion (about 15 ps) together. The buffers fit in the band's 15%
allowance and add far less than the 7% of cell area allowed for hold
buffers.

Status
======

- RTL freeze: declared at commit cf042e8. From the freeze on, an RTL change
  needs a reason from a report, a review finding or a failing test, and its
  commit message gives that reason. One change followed: the feed decoder's
  field registers load in every cycle (commit d896e62), because sign-off of
  the tile missed setup by 10.8 ps from ``feed_valid``, the enable of 276 of
  them. With the flow aimed at sign-off's timing the tile then met setup
  (``runs/closure_build.rst``). An earlier trial of the same change, made
  while the flow's repairs aimed 53 ps too low, was not kept
  (``runs/tile_back_end.rst``).
- The fabric ports' first registers at the top still stand far from their
  pins. The west end above places a register within 46 um of every fabric
  pin, and R19 to R26 list what its review found; its RTL is not yet written.
  A register slice at each port without the rest of the west end was tried
  before and not kept, because the merger's assemblers left no room for it
  (``runs/top_back_end.rst``).
- Figures above the trial synthesis are plan estimates; the trial synthesis
  and the runs in ``runs/`` replace the cell, flop and area figures.
