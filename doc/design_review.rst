=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each finding below has a failing case
worked through the plan, and the plan and the specification now carry its fix.
R1 to R12 come from that review, and R13 to R18 from a second reading of the
plan done the same way. A serious finding breaks a requirement or hangs or
corrupts the output, and a moderate one costs margin or throughput only.
R19 to R26 come from a reading of the revised west end, done the same way,
which graded its findings medium (a stated limit lost) and low. The west end
is not built yet, so their fixes stand in the plan and the runs that cover
them are planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An all-delta group without runs needs 9 symbols. With one symbol per
       two-cycle turn and the map read inside the loop, a lane takes 4.5
       cycles a block, and 24 lanes give 5,333 blocks per 1,000 cycles, short
       of one block in four cycles and of the 5,700 goal.
     - serious
     - The loop resolves up to two symbols a turn with a second compare bank.
       The next table comes from flops (limits, delta flags per prediction
       rank, ranks of the repeat, run and escape symbols), and the map read
       follows the loop.
     - bench run ``all_delta``, one block in four cycles per lane, and placed
       timing of the tile at SS (``make check-timing``)
   * - R2
     - The stream is in order and a lane buffers two words. A 25th slice
       opened while all 24 lanes are mid-slice deadlocks the dispatcher.
       Slices longer than a lane's buffer, or of unequal rates (12 at 16 and
       12 at 32 bits a block), throttle the stream to 4,500 blocks per 1,000
       cycles.
     - serious
     - A tag on each word and a marked last word. A slice past the limit of
       partly sent slices is a stream error. Each lane has a 12-word FIFO in
       the spare words of its row buffer, and the source interleaves slices in
       proportion to their compressed size.
     - bench run ``rates``, unequal rates and one slice too many
   * - R3
     - One table copy for the whole block and a barrier between files. A
       1,024 x 1,024 RGBA file with its mip chain has two level-0 slices of
       65,536 blocks, so 22 lanes idle and the next file waits, about 11% of
       peak.
     - serious
     - Tables load into a tile mask and each tile records its file. A file's
       slices go only to its tiles, and the next file loads into idle tiles
       while the others decode.
     - bench runs ``workload`` (three files, each in two tiles) and
       ``table_masks`` (a load while other tiles decode)
   * - R4
     - A slice one word short, a code in the unused range of an incomplete
       table, or prediction 0 in column 0 leaves a lane waiting for data that
       never comes. It returns no credits, the next word blocks the
       dispatcher and all lanes starve. After a core reset alone the fabric
       keeps sending the file's words to empty tables.
     - serious
     - Bits past the data read as zero. On an error the lane records the
       class, drops the words up to the marked last word, keeps returning
       credits and frees itself. After a core reset no tile holds a file, and
       words without a file or an open tag are dropped with an error.
     - bench runs ``errors`` (each class in mid-traffic, then a good slice
       that must decode exactly) and ``reset_core``
   * - R5
     - A reset asserted asynchronously and taken synchronously. With
       ``stream_in`` valid and ready high when ``rst_n`` falls, the ready
       flop still shows 1 at the next edge, the fabric counts the transfer,
       and the input register resets at that same edge.
     - serious
     - Each reset passes a local synchronizer for assertion and release.
       Readies and credits drop one cycle before the logic resets, and
       transfers accepted before then are discarded, as the specification
       states.
     - bench runs ``reset_core`` and ``reset_ring``, each reset alone in
       mid-traffic with an access in the first cycle after release
   * - R6
     - The format description gives 4 bits after the prediction repeat symbol
       and 7 after the last run symbol, but the reference transcoder reads
       chunked codes there. A decoder built from the description slips by a
       bit after the first repeat in any encoder-made stream, and reads a
       1,021-block run as 128.
     - serious
     - Both counts are chunked codes (4 and 7 value bits a chunk plus a
       continuation bit), least significant chunk first. The counters cover a
       whole slice, and a count past the slice is an error.
     - bench run ``limits``, multi-chunk counts and a run across a full
       1,024-block row
   * - R7
     - 17,000 SDFHx1 flops alone take 6,197 um2 of the 7,800 um2 planned for a
       tile's cells, leaving 0.052 um2 per other cell, less than the smallest
       NAND2. A 225 x 144 um tile would sit near 68%, not 63%.
     - serious
     - Tile cells about 9,700 um2, tile about 35,400 um2 (242 x 146 um), spine
       about 80 um, die about 766 x 383 um, all recomputed from the trial
       synthesis.
     - trial synthesis and placement, then the utilization and floorplan
       check on the placed tile (``make check-floorplan``)
   * - R8
     - 400 ps in the top and 220 ps in a tile are 620 ps nominal and 651 ps
       with a 5% late derate, over 650. With the tiles branching early, east
       and west sinks differ by about 138 ps after common-path removal, over
       120.
     - serious
     - At most 600 ps nominal (380 ps to a tile pin including its gate,
       210 ps inside), 30 + 35 ps nominal skew, and a long common trunk to the
       spine centre. The derated figures are reported by script.
     - insertion and skew script (``make check-insertion``) on the levels
       with their clock trees at SS with OCV and at FF (planned, the flow's
       trees are not built yet)
   * - R9
     - With the map read in the loop, its address needed a division by
       eleven in the loop's first cycle, about 1,000 ps against 833.
     - serious
     - The map is packed by columns (word from place bits 7:0, field from bits
       11:8) and loaded by read-modify-write, so there is no division. With
       R1 the map read is outside the loop anyway.
     - placed timing of the tile at SS (``make check-timing``), and bench run
       ``table_masks``, map entries checked through decoding
   * - R10
     - Port delays referred to the ideal clock at the corner pin leave
       ``l2_wr`` about 270 ps short, because its register is clocked about
       600 ps later to match the tiles. Hold on ``stream_in`` fails by about
       225 ps the other way.
     - moderate
     - Port delays count from the mean clock arrival at our registers, which
       models the fabric's and the L2's flops on the same balanced tree.
     - sign-off early checks of the port budgets in every mode (``make
       early-top``), then its timing checks of the routed top at SS and FF
       (planned)
   * - R11
     - With rotating crossbar slots a request just after its slot waits three
       cycles and returns seven cycles after it was ready. At ``LANES`` = 5 a
       lane meets a bank once in five cycles, so a left-predicted flat region
       runs at one block in five cycles.
     - moderate
     - A full crossbar with round robin per bank, four cycles from grant and
       at most ``LANES`` - 1 lost arbitrations. A last-index register per
       lane and codebook skips repeated indices. The BIST collar registers sit
       off the functional path.
     - bench run ``workload``, bank conflicts reported
   * - R12
     - A 60 um spine gives 2,187 horizontal tracks on M4 and M6 for about
       1,400 signals, about 74% once power straps and via stacks take their
       share.
     - moderate
     - Spine about 80 um, which follows from R7 and puts the cut at about
       56%.
     - congestion map of the top's global route (planned)
   * - R13
     - A file loaded into one tile with five slices partly sent. The fifth
       slice open waits for a lane, and the other four slices' words are
       stuck behind it in the stream, so the stream deadlocks within the
       24-slice limit.
     - serious, a legal-looking stream hangs the block
     - Each file may have at most ``LANES`` x (tiles holding it) partly sent
       slices. A further slice open is a TOO_MANY_SLICES error, and only that
       slice's words are dropped.
     - bench runs ``errors`` and ``rates``
   * - R14
     - A lane reuses the codebook entry of the previous file when the first
       index of a new slice equals the last index it fetched, and after a
       reset when that index is 0.
     - serious, wrong blocks with no error
     - Each last-index register has a valid bit, cleared at reset and at
       every slice start.
     - bench run ``table_masks``, reloads whose slices end and start on the
       same indices
   * - R15
     - A file header selects a tile in which a slice is partly sent. The
       header waits for lanes that wait for words behind the header, so the
       stream hangs.
     - serious, the stream hangs
     - Such a header is a BUSY_HEADER stream error, and it and its global
       words are dropped instead of waiting.
     - bench run ``errors``
   * - R16
     - A slice ends at its last block or its last word, whichever comes
       first. A lane that ends at its last block takes no more words, so one
       surplus word never returns its credit and the stream stops for all
       lanes. A flat slice whose data fits in one word ends at that word with
       its blocks still undecoded.
     - serious, one word hangs all lanes and a slice loses blocks
     - A slice ends only when both its last block and its marked last word
       have been taken. Surplus words are discarded in the lane, and a word
       of an unknown tag drops only that word.
     - bench runs ``errors`` (surplus word) and ``limits`` (flat slice in one
       word)
   * - R17
     - Port readies follow the first reset synchronizer stage, which can be
       metastable, so the fabric and our logic can disagree on whether a word
       was taken as a reset arrives.
     - serious, a port could accept a transfer in reset
     - Readies and credits drop from stage 2 and the logic resets from a
       third stage. Readies rise only after the third stage has released.
     - bench run ``reset_core``, the four-state reset run (``make
       check-reset-x``), and the sign-off crossing check of the final netlist
       (planned)
   * - R18
     - A long run keeps one lane from reading its words. Its FIFO fills, the
       slice's next word stalls the shared stream and the other lanes starve
       until the run ends.
     - moderate, throughput only, all slices still decode correctly
     - The dispatcher reports per-tag FIFO space on ``stream_in_space``. A
       source that sends a tag's words only while its space bit is high never
       blocks the stream on a FIFO.
     - bench run ``rates``, a long flat run beside unequal rates
   * - R19
     - The feed bus of tiles 0 and 3 (about 290 wires) and their returns run
       along the spine from the dispatcher, east of x = 170 um, to copies at
       the west end, but the cuts at x = 100 and 150 left them out. With
       them x = 100 holds 1,463 wires (69% of the 2,133 free tracks) and
       x = 150 holds 1,642 (77%), over the router's 75%.
     - medium, the west end would overflow again
     - Every cut recounted with the bus and the returns. The wider spine is
       taken (north and south channels at 5.5 um, about 2,370 free tracks),
       which puts x = 150 at 69%. Moving the send register and the west
       relay west would make the bus cross the west end twice.
     - congestion map of the routed top at x = 100 and 150 um, at most 75%
       of the free M4 and M6 tracks, and of the 5.5 um south channel
       (planned)
   * - R20
     - The stream front's registers may stand anywhere in x = 170 to 260 um
       at 15% density, up to 336 um (470 ps) from the band's read muxes, not
       240 um. Band valid to the load enables then leaves 29 ps, and the 5%
       data derate and the clock OCV between the two branches make it
       about -30 ps.
     - medium, setup fails at SS
     - The stream input's registers are held in a region of their own at
       x = 170 to 195 um in the stream rows (at most 220 um). Every west-end
       path is re-derived with 5% derate and 21 ps of clock OCV, worst
       slack 103 ps.
     - flat timing of the band's paths at SS with derates and propagated
       clocks, no negative slack, and the stream input's registers found
       inside their region in the placed top (planned)
   * - R21
     - Sizes gave a 766 x 383 um die with an 80 um spine (y = 151.5 to
       231.5 um), while the pins and regions used y = 188.4 to 265.2 um. The
       top 33.7 um of the pin window would lie on tile 3, and the clock,
       line relay and test request lengths could not be checked.
     - medium, the plan's geometry disagreed with itself
     - Sizes gives the built die of 0f76dc1 (tile 289.0 x 177.4 um, die
       906.9 x 453.9 um, spine 78.8 um, 10 um channels) and the next
       build's estimates (287.2 x 175.8 um, 901.5 x 450.8 um). West-end
       heights count from the spine's south edge, and the clock pin, line
       relay and test request lengths are given on that die.
     - the next build's floorplan: die, spine and pin window edges against
       section Sizes, every fabric pin within the spine's edge (planned)
   * - R22
     - Clocking put all seven clock gates at the trunk's end, the West end
       the gates of tiles 0 and 3 beside their clock pins. Fed at the
       trunk's turn, those tiles share only 85 to 95 ps with the east tiles,
       against 140 ps, and their OCV term grows to about 50 ps against 45.
     - low, the skew reserve falls from 10 to 5 ps under one reading
     - All seven gates stand at the trunk's end. The west tiles' branches run
       back west to their clock pins, so every tile shares the trunk up to
       the centre.
     - insertion and skew script (``make check-insertion``) on the next
       build, at least 140 ps common to any two tile pins and derated skew
       within 120 ps (planned)
   * - R23
     - The band adds 1,149 scan flops, so the top holds about 23,800, which
       on 42 chains is 567 a chain, over the 560 planned for ECO room.
     - low, the ECO margin is gone, the 600 limit still holds
     - The top takes 43 chains of about 554 flops, ``scan_in`` and
       ``scan_out`` become 343 bits wide and the south edge gains two pins.
     - chain report of the stitched top, at most 560 flops a chain, and the
       scan shift check through all 343 chains (planned)
   * - R24
     - The band's input paths at FF (about 15 to 20 ps into the
       ``l2_wr_ready`` and stream flag registers) are shorter than the 10 ps
       of hold uncertainty, the hold time and the 5% derate on the FF
       insertion together, even with the band clocked at the mean arrival.
       The port budgets also left out about 30 ps of clock derate.
     - low, hold fails at FF on every input
     - Hold buffers are planned on all 250 input bits, inside the band's 15%
       allowance. The port paths are re-derived with one hold buffer, 5%
       derate and 30 ps of clock derate, worst slack 133 ps.
     - timing of the routed top at FF on the 250 band inputs, no hold
       violation, and hold buffer area under 7% of cell area (planned)
   * - R25
     - ``stream_in_ready`` is the band's ready register ANDed with stage 2.
       If that register resets to the empty FIFO's 1, the port shows ready
       in the cycle after stage 2 releases, while stage 3 still holds the
       valid flags, and a word taken then is lost.
     - low, one word lost as a core reset releases
     - The ready register and the L2 space flag reset to 0, and stage 3
       holds them there.
     - planned case of bench run ``reset_core``: a word sent in the first
       cycle after the core reset's stage 2 releases is not accepted, and
       the first word accepted later is decoded
   * - R26
     - Smaller figures: about 440 south-edge pins against 684 scan pins
       alone, the assembler row at 54% against the rule that spine cells
       fill at most half their area, 246 M3 tracks quoted for a 7.9 um
       channel (at most 219), and each stream data pin said to drive one
       load mux instead of two.
     - low, figures only
     - 710 south-edge pins (712 with 43 chains). The row stands at 48% on
       the wider spine's rows. The 246 tracks span the channel's full
       8.86 um, of which the rows take 7.9 um. Each data pin drives one load
       mux in each entry.
     - pin count of the next build's floorplan and the assembler row's
       placed density (planned)

Status
======

Every bench run named above passes on the complete RTL, except the planned
case of R25. Both levels are placed, and the tile meets placed timing in
every mode. These checks are still planned or open:

- the insertion and skew script on the levels with their clock trees, which
  now stand but miss the budgets of R8,
- the congestion map of the top's global route,
- the sign-off timing, port budget and crossing checks on the routed levels,
- every check named for R19 to R26, which waits for the west end.

Open misses stand in ``signoff/pending`` with their figures.
