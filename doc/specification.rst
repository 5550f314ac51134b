Eudialyte-LWE specification
===========================

Eudialyte-LWE is a reversible lossless wavelet encoder for medical X-ray
archive links, built as a full chip on IHP SG13G2. It takes 14-bit samples from
a flat-panel detector readout, applies a two-level reversible integer 5/3
wavelet transform, codes every coefficient without loss and sends the coded
precincts over a 16-bit link. The core runs at 115 MHz and takes one sample in
every core cycle. The chip has 12 SRAMs, a 72-pad ring and about 43,400 cells
against the 30,000 planned.

What you see at the pins is given in the Eudialyte-LWE interface document. This
page gives the data flow, the units and their internal interfaces, the clocks
and resets, the floorplan and the timing budgets.

Data flow
---------

Samples move from the west edge to the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 12 12

   * - unit
     - module
     - job
     - planned cells
     - synthesized cells
   * - pixel receiver
     - ``pixel_receiver``
     - captures the pixel bus at the pads, 16-entry asynchronous FIFO into the
       core domain, frame and row checks, configuration packets
     - 2,000
     - 2,891 (FIFO 1,235)
   * - level-1 lifting
     - ``lifting_l1``
     - horizontal then vertical lifting over the full width, row stores
       ``u_l1_store0`` and ``u_l1_store1``
     - 3,000
     - 2,868
   * - level-2 lifting
     - ``lifting_l2``
     - the same on LL1, row stores ``u_l2_store0`` and ``u_l2_store1``
     - 2,000
     - 2,227
   * - dispatcher
     - ``lane_dispatch``
     - groups coefficients in fours, opens and closes precincts, maps the seven
       subbands onto the lanes
     - 500
     - 5,138
   * - coder lanes
     - ``coder_lane`` (hardened, N_LANES copies)
     - bit-plane-count coding, up to one coefficient per cycle, 32-bit words
     - 3,250 each
     - 3,278 each
   * - crossbar
     - ``bank_crossbar``
     - lane write queues, N_LANES writers and the reorder reader onto eight
       bank stations
     - 1,500
     - 3,773
   * - bank stations
     - ``bank_station`` (8)
     - request register, SRAM, read data register
     - 1,500
     - 672 for eight
   * - bucket manager
     - ``bucket_manager``
     - slots, page allocation, pointer tables, fill level, high-water mark,
       alarm
     - 2,500
     - 6,905
   * - reorder reader
     - ``reorder_reader``
     - reads each finished precinct in subband order and frees its pages
     - 1,000
     - 1,156
   * - output framer
     - ``output_framer``
     - precinct, status and marker packets, CRC-32, error flags and counts,
       32-entry asynchronous FIFO into the link domain
     - 3,000
     - 4,522 (FIFO 2,552)

The synthesized figures come from synthesis of each unit alone at the slow
corner, before scan. They are not taken from the chip's netlist. The chip's own
synthesis gives 30,334 cells at the top level and 3,278 in each lane, so
43,446 in all with four lanes, against the 30,000 planned. The difference lies
in the queues and tables that are built from flip-flops. The dispatcher's
group queues alone hold about 1,080 flip-flops, and each takes three cells
because the library has no flip-flop with an enable. With three lanes the
total would be about 41,400, nearer the plan, but three lanes do not hold the
rate. Release 1.1 adds 104 cells to the routed chip for the link stall count
and flag (17 flip-flops, 81 gates, 6 buffers), as run record ECO 1 gives.

N_LANES is 4, and the RTL also takes 3, 5 or 6 lanes with the table below.
Each lane holds one subband context for each subband of the busiest lane in
the table, so two at four, five or six lanes and three only at three lanes. A lane sustains about 0.97 coefficients
per cycle, not one, because every page change and every segment end costs
cycles. With three lanes, lane 0 carries HL1, LL2 and HH2, which is exactly
one coefficient per cycle during the rows that carry level-2 coefficients. It
falls behind when you send one sample per core cycle, so three lanes hold only
at the 80 Msps pixel rate. With four or more lanes no lane carries more than
three quarters of a coefficient per cycle.

.. list-table:: Subband-to-lane table
   :header-rows: 1

   * - N_LANES
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
   * - 3
     - HL1, LL2, HH2
     - LH1, HL2
     - HH1, LH2
     -
     -
     -
   * - 4
     - HL1, LL2
     - LH1, HL2
     - HH1, LH2
     - HH2
     -
     -
   * - 5
     - HL1, LL2
     - LH1, HL2
     - HH1
     - LH2
     - HH2
     -
   * - 6
     - HL1
     - LH1
     - HH1
     - LL2, HL2
     - LH2
     - HH2

Subband numbers, used inside the chip and in this order on the link: LL2 = 0,
HL2 = 1, LH2 = 2, HH2 = 3, HL1 = 4, LH1 = 5, HH1 = 6. HL is the band that is
high-pass along the row and low-pass down the column.

Transform
---------

The input is level-shifted by 8,192 to a signed value. Each level runs a
horizontal pass along the row, then a vertical pass down the columns, with
symmetric extension at every image edge. Each lifting step rounds each
neighbour term on its own:

.. code-block:: text

   d[n] = x[2n+1] - floor(x[2n]/2) - floor(x[2n+2]/2)
   s[n] = x[2n]   + floor((d[n-1]+1)/4) + floor((d[n]+1)/4)

with x[N] = x[N-2] at the end of a run of N samples and d[-1] = d[0] at its
start. The pair is exactly reversible, and the same function serves both levels
and both directions. The joint rounding of JPEG 2000 Part 1 needs 35 bits of
state for each column, which does not fit the two 512x32 row stores; this one
needs two 16-bit words.

.. list-table:: Coefficient widths
   :header-rows: 1

   * - stage
     - bits, signed
   * - input after level shift
     - 14
   * - level-1 horizontal output
     - 15
   * - level-1 vertical output (LL1, HL1, LH1, HH1)
     - 16
   * - level-2 horizontal output
     - 17
   * - level-2 vertical output (LL2, HL2, LH2, HH2)
     - 18

The horizontal pass emits L[n] = s[n] and H[n] = d[n] for each pair of samples.
The vertical pass treats the row of L values and the row of H values as W
columns. For every column it keeps two 16-bit words. After an even row 2k it
holds ``a = x[2k] + floor((d[k-1]+1)/4)`` in store 0 and the raw ``x[2k]`` in
store 1. After the odd row 2k+1, store 1 holds ``r = x[2k+1] - floor(x[2k]/2)``.
When row 2k+2 arrives, ``d[k] = r - floor(x[2k+2]/2)`` and
``s[k] = a + floor((d[k]+1)/4)`` are emitted, and both words are rewritten for
row 2k+2. Two adjacent columns share one SRAM word, so each store does one read
and one write for every two samples.

Frame edges: row 0 stores ``a = x[0]`` and row 2 adds its rounding term twice,
because d[-1] mirrors d[0]. The last row H-1 is odd and its mirror term needs
x[H-2], which the plain schedule has replaced by r. So the last row computes d
and s in that row, from the raw x[H-2] read out of store 1 before it is
replaced and from a read out of store 0. Rows H-2 and H-1 both emit
coefficients. Level 2 does the same on its first and last LL1 rows, with
24-bit slots in the 256x48 stores. With H = 4, level 2 sees two LL1 rows, so
its first pair is also its last, and that step adds the rounding term twice.
The read data of every row store is registered at the macro before any
arithmetic, because the SRAM access time is 6.4 ns at the slow corner.

Each store reads and writes on alternate cycles. Level 1 has a three-entry
queue in front of its stores and lets pairs leave on even cycles only, so its
coefficients leave an even number of cycles apart. Level 2 has no such queue
and relies on this spacing of the LL1 coefficients.

Vertical pair k (LL1, HL1, LH1 and HH1 row k) leaves during input row 2k+2, and
the last pair during row H-1. Level 2 does the same on LL1 rows, so level-2 pair
m leaves during LL1 row 2m+2, or the last LL1 row.

Coding
------

A precinct is four image rows, p = row / 4. It holds level-1 pairs 2p and 2p+1
(two rows each of HL1, LH1 and HH1, W/2 wide) and level-2 pair p (one row each
of LL2, HL2, LH2 and HH2, W/4 wide): 4W coefficients. The bit format of a
segment is in the interface document. Each lane codes up to one coefficient per
cycle into a 64-bit accumulator and writes a 32-bit word whenever 32 bits are filled.
At most 27 bits enter in one cycle (an 8-bit delta code, 18 magnitude bits and
a sign), so 31 + 27 = 58 bits never overflow the accumulator. The bit pointer
update and the shift close in one cycle.

Spill buffer
------------

The spill buffer is eight 512x32 banks, 4,096 words, interleaved on the low
three address bits: word address A goes to bank A[2:0] at row A[11:3]. It is
managed in 128 pages of 32 words, page P = A[11:5]. A segment is a chain of
pages. Words 0 to 30 of a page hold data, and word 31 holds the number of the
next page in bits [6:0] when the segment goes on. The reader follows the chain
by the segment length, so the last page carries no link.

A precinct needs one of four slots. A slot holds the frame number, precinct
index, width, height and truncated flag of its precinct, and for each subband
its first page, length in words, cut flag and done flag. Free pages are kept in
a 128-bit map, and every page in use is tagged with its slot. The fill level is
the number of pages in use.

Normal operation:

1. The dispatcher opens precinct p before its first coefficient. The bucket
   manager gives it a free slot, oldest first in the reader's queue.
2. Each lane asks for the first page of a segment as soon as it starts to
   code it. While word 30 of a page is being written, its write queue is
   otherwise empty and the step is not a group's last coefficient, so that
   more data is certain, it asks for the next page one cycle early. Otherwise
   it asks when the next word finds the page full. A request is held until it
   is answered, and pages are granted one per cycle.
3. A lane reports a segment done once every word of it has been written into
   its bank. The precinct is finished when all seven segments are done.
4. The reader takes the oldest finished precinct, reads its segments in the
   order LL2, HL2, LH2, HH2, HL1, LH1, HH1 and hands the words to the framer.
   On every page that has a successor, it reads the link word (word 31)
   before the page's data, so that the next page number is back before the
   last data word is issued and the five-cycle read latency is hidden. A page
   is freed when the read of its last word returns, which is word 30, or the
   segment's last data word on its last page. The slot is freed after the last
   page, together with every page still tagged with it.

Special cases:

- No free page: the lane cuts the segment. It drops the rest of the segment,
  the length counts only the words written, and the header's cut flag and the
  error flag ``segment_cut`` are set.
- No free slot: the precinct is dropped whole. The dispatcher discards its
  coefficients at both levels, the marker and the dropped count grow, and 4W
  samples are added to the lost count.
- Truncation: every open precinct is closed. The dispatcher sends a close to
  every subband context that has not ended, each lane abandons its segment and
  reports it done, and the precinct leaves as a truncated header. Its pages are
  freed by their slot tag. A lane that asked for a page early can leave one
  granted page with no words in a closed segment, and the same sweep frees it.
- Lane overrun: a group that finds its queue in the dispatcher full is lost
  and the error flag ``lane_overrun`` is set. If the lost group is the last of
  its segment, the dispatcher notes the segment's precinct for that subband
  and puts a close for it into the queue as soon as there is room, ahead of
  any close of a truncation. The lane abandons the segment and reports it
  done, so the precinct leaves as a truncated header and its pages are freed
  by their slot tag. The truncated flag is used, not the cut flag, because the
  cut flag reports a lack of pages and a close is the only way in which a lane
  ends a segment without its last group. The dispatcher counts the segment as
  ended once its last group has arrived, lost or not, so a later truncation
  does not close it again. A group lost inside a segment leaves that segment
  one group short, which only ``lane_overrun`` reports. The lost sample count
  does not grow in either case.

  An overrun is not expected at the pins. At one sample per core cycle a
  level-1 subband completes a group every 8 cycles and a level-2 subband one
  every 16 cycles on average. With four lanes a lane carries at most one
  subband of each level, so it codes at most 3 groups of 4 coefficients in 16
  cycles. A group waits only while its lane ends a segment, waits for a page or
  waits for its write queue, or while a truncation's closes stand ahead of it.
  A group is lost when the entry one queue depth ahead of it has not left by
  the time it arrives. The overrun test's stress set (full-range noise and
  random extreme-value images at the core rate, widths of 64, 80 and 1,024,
  link stalls that fill the buffer, cut segments and drop precincts, and
  frames cut short) leaves a least margin of 6 cycles at level 1 and 11 at
  level 2 between that departure and the next arrival. A queue head waited at
  most 13 cycles at level 1 and 8 at level 2, the longest behind the closes of
  a truncation. Each subband holds one owed close. A second lost segment end
  of the same subband before the first close enters its queue would replace
  it, but that needs a lane held off for a whole precinct, and no lane waits
  that long for a page, a bank or a report.

``stat_alarm`` rises when the free pages fall to the alarm threshold or all four
slots are in use, and falls when the free pages reach the clear threshold and a
slot is free. The raw alarm is registered from the registered free count, so
it follows the grants by at most one page. The threshold of at least 8 pages
covers that lag, so the alarm always rises before a page request fails.

The high-water mark of the workload (1,024 x 24 full-range noise at 80 Msps)
is computed by the reference model. The default alarm threshold of 8 free pages
leaves room above it.

Unit interfaces
---------------

The units talk over valid and ready handshakes in the core domain. A transfer
takes place in a cycle with both high. The tables name the signals of each
boundary; widths are in bits.

Pixel receiver to level-1 lifting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``px_valid``
     - 1
     - a token this cycle (no ready, the lifting takes one per cycle)
   * - ``px_kind``
     - 2
     - 0 sample, 1 frame start, 2 frame truncated, 3 frame end
   * - ``px_sample``
     - 14
     - signed sample after the level shift
   * - ``px_col``, ``px_row``
     - 10, 12
     - position of the sample
   * - ``px_width``, ``px_height``, ``px_frame_no``
     - 11, 13, 16
     - settings of the frame, valid with the frame start token

Lifting outputs
~~~~~~~~~~~~~~~

``lifting_l1`` sends HL1, LH1 and HH1 to the dispatcher and LL1 with the frame
tokens to ``lifting_l2``. ``lifting_l2`` sends LL2, HL2, LH2, HH2 and the frame
tokens to the dispatcher. The lifting paths have no ready, because every unit
takes one token per cycle. Coefficients are signed. Rows and columns are
numbered within the subband.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - signal
     - width
     - meaning
   * - ``l1_valid``
     - 1
     - a level-1 coefficient set this cycle
   * - ``l1_hl``, ``l1_lh``, ``l1_hh``
     - 16 each
     - HL1, LH1 and HH1 at one position
   * - ``l1_row``, ``l1_col``
     - 11, 9
     - position in the subband
   * - ``l1_last``
     - 1
     - the frame's last level-1 pair
   * - ``ll1_valid``, ``ll1_coef``
     - 1, 16
     - LL1 at the same position, to ``lifting_l2``
   * - ``ll1_row``, ``ll1_col``, ``ll1_last``
     - 11, 9, 1
     - as for ``l1_*``
   * - ``ctl1_valid``, ``ctl1_kind``
     - 1, 2
     - frame token to ``lifting_l2``, kinds as for ``px_kind``
   * - ``ctl1_width``, ``ctl1_height``, ``ctl1_frame_no``
     - 11, 13, 16
     - settings of the frame, valid with the frame start token only
   * - ``l2_valid``
     - 1
     - a level-2 coefficient set this cycle
   * - ``l2_ll``, ``l2_hl``, ``l2_lh``, ``l2_hh``
     - 18 each
     - LL2, HL2, LH2 and HH2 at one position
   * - ``l2_row``, ``l2_col``
     - 10, 8
     - position in the subband
   * - ``l2_last``
     - 1
     - the frame's last level-2 pair
   * - ``ctl2_valid``, ``ctl2_kind``, ``ctl2_width``, ``ctl2_height``,
       ``ctl2_frame_no``
     - 1, 2, 11, 13, 16
     - frame token to the dispatcher, as for ``ctl1_*``

Frame tokens travel in order with the coefficients and never in the same
cycle. The frame start token leaves before the frame's first coefficient. A
truncate or end token leaves behind the frame's last coefficient. When a row
is cut by truncation, the lifting can emit part of a coefficient row ahead of
the truncate token. The dispatcher takes the frame tokens from level 2 only.

Dispatcher to lane
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``grp_valid``, ``grp_ready``
     - 1, 1
     - handshake
   * - ``grp_context``
     - 1 (2 at three lanes)
     - context in the lane, in table order
   * - ``grp_band``
     - 3
     - subband number
   * - ``grp_slot``
     - 2
     - precinct slot
   * - ``grp_first``, ``grp_last``
     - 1, 1
     - first and last group of the segment
   * - ``grp_close``
     - 1
     - truncation: abandon the segment and report it done, no coefficients
   * - ``grp_coef``
     - 4 x 18
     - coefficients in raster order, signed

Lane to bucket manager and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``page_req``, ``page_slot``
     - 1, 2
     - a page is needed for this slot; held until answered
   * - ``page_grant``, ``page_none``, ``page_number``
     - 1, 1, 7
     - the answer, registered, which is a page or none free
   * - ``wr_valid``, ``wr_ready``
     - 1, 1
     - word write handshake into the lane's queue in the crossbar
   * - ``wr_addr``, ``wr_data``
     - 12, 32
     - word address and data
   * - ``wr_idle``
     - 1
     - from the crossbar: no word of this lane is queued or in flight; it
       may show a word that was just handed over one cycle late, so the lane
       also waits for a cycle without a transfer before it reports
   * - ``done_valid``, ``done_ready``
     - 1, 1
     - segment done report, with a registered ready given to one lane at a
       time
   * - ``done_slot``, ``done_band``
     - 2, 3
     - which segment
   * - ``done_first_page``, ``done_length``
     - 7, 12
     - chain start and length in words
   * - ``done_cut``, ``done_closed``
     - 1, 1
     - cut for want of a page, or abandoned by truncation (which also marks
       the slot truncated)

Dispatcher and bucket manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``open_valid``, ``open_ready``
     - 1, 1
     - open precinct ``open_index`` of frame ``open_frame_no``
   * - ``open_frame_no``, ``open_index``
     - 16, 10
     - identity of the precinct
   * - ``open_width``, ``open_height``
     - 11, 13
     - settings of its frame, kept in the slot
   * - ``open_slot``, ``open_dropped``
     - 2, 1
     - the answer, valid with ``open_ready``, which is the slot or a drop
   * - ``trunc_valid``, ``trunc_slot``
     - 1, 2
     - mark a slot truncated, and the closes follow through the lanes

``open_ready`` rises on the first clock edge after reset and stays high, and
the bucket manager answers an open in the same cycle. The dispatcher holds the precinct's groups
in their queues until the answer comes. It needs the answer within a few
cycles, and always before the next frame start token, which replaces the frame
fields that the open shows.

Bucket manager, reader and framer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bucket manager shows the oldest slot to the reader (``head_valid`` once the
slot is finished, ``head_slot`` and every field of the slot). The reader frees
pages one at a time (``free_valid``, ``free_page``) and gives the slot back with
``release_valid``, which also frees any page still tagged with the slot. The
reader hands the framer a header (``hdr_valid``, ``hdr_ready`` with frame
number, index, width, height, truncated flag, seven lengths and seven cut
flags), then the data words (``data_valid``, ``data_ready``, ``data_word``, 32
bits) in link order. The header fields come straight from the head slot and
hold until the release. ``hdr_length`` is zero for a truncated precinct. The
framer adds the sync word before and the CRC after.

Status logic in the framer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer keeps the error flags, the lost sample count, the dropped precinct
count, the pending marker and the pending status request, and drives the three
status pins through registers that hold each level for at least two cycles.
The other units give it single-cycle events: frame start (with the settings in
force), frame end, bad packet, truncated, discarded with a lost count to add,
clear and status request from the receiver; segment cut and precinct dropped
(with frame number, index and width) from the bucket manager and lanes; lane
overrun from the dispatcher. Release 1.1 adds the link stall event from the
framer's own stall count, which sets error flag bit 6 (``link_stall``). The
bucket manager also gives the fill level, the high-water mark, the raw alarm
and ``slots_in_use``, one bit that is high while any slot is in use. A clear
also resets the high-water mark to the fill level.
For ``stat_busy`` the framer counts the packets that it writes into the link
FIFO. The link side counts the packets sent in Gray code, and that count is
synchronized back to the core domain. ``stat_busy`` stays high while the two
counts differ.

Link stall count
~~~~~~~~~~~~~~~~

Release 1.1 adds the stall count, so that an archive host can tell a stopped
link from an image that fills the buffer. What it gives at the pins is in the
interface document under "Packets" and "Where requests meet".

``stall_cycles`` is a 16-bit count in ``output_framer``. It grows in every
cycle in which the word stage holds a word and the link FIFO refuses it, and a
write into the FIFO clears it. The stage empties only through a write, so the
count is zero whenever no word waits. It stops at 0xFFFF. The event
``ev_link_stall`` is high in every refused cycle that finds the count at
0xFFFF, which is the 65,536th refused cycle in a row and each one after it.
The event therefore repeats for as long as the stall lasts, and a clear in
that time keeps the flag, because a clear keeps the events of its own cycle. A
core reset clears the count and the flags.

The count runs on the free core clock. The status logic's clock gate opens
only for an event, a request or a handshake of the packet generator, and
``status_taken`` and ``marker_taken`` need the stage to advance, so the gate
stays closed through a stall unless another unit sends an event. Release 1.1
adds ``ev_link_stall`` to the gate's enable. Once a stall has lasted 65,536
cycles, the status logic is therefore clocked in every cycle until it ends.

The interface document states the flag's rise as a window after the fall of
``link_ready``, because the count sees the refusals only behind two
synchronizers. The window is derived here at the nominal periods, with core
edges counted from the fall and words waiting in every core cycle.

1. The first stage of ``link_ready``'s synchronizer takes the low level at the
   first ``link_clk`` edge after the fall, or at the next one when the fall
   lies in the setup and hold window of the first. The second stage passes it
   one edge later, and the read at that edge is the last. Reads therefore stop
   between one and two link cycles (10 to 20 ns) after the fall.
2. The pointer of the last read crosses the FIFO's two-stage synchronizer into
   the core domain in one to two core cycles. The core side holds its final
   read pointer by 37.4 ns after the fall, which is the fifth core edge at the
   latest, because a sixth edge comes at least 43.5 ns after the fall. It
   holds it by the third edge at the earliest, because the last read comes
   more than one core cycle after the fall. When the fall meets the idle link
   cycle after a packet's last word, the read one edge earlier is the last,
   and the second edge is possible.
3. The framer fills the F entries that are still free, one in each cycle.
   F is at least 1, because the last read frees an entry, and at most 32.
4. The 65,536th refused cycle follows, and the flag register loads at its end.

So ``link_stall`` is set at core edge 65,536 + F + 2 to 65,536 + F + 5 after
the fall, and ``stat_error`` follows at the next edge. The latest case keeps
about 6 ns to the sixth edge, which covers the input delay of ``link_ready`` at
its pad and the difference in clock insertion delay between the two domains.

Release field
~~~~~~~~~~~~~

Release 1.2 adds a release field to word 12 of the status packet, so that an
archive host can tell the chip's release. What it gives at the pins is in the
interface document under "Packets". ``output_framer`` holds the major and minor
release as the constants ``RELEASE_MAJOR`` (1) and ``RELEASE_MINOR`` (2). The
header word select gives status word 12 an arm of its own,
``{RELEASE_MAJOR, RELEASE_MINOR, 6'd0, sent_cause}``, and word 0 and words 13
to 15 keep the default arm ``{14'd0, sent_cause}``.

The word stage loads the header word only when it advances, and only in the
states whose code has bit 0 or bit 2 set (HEADER, CRC_LOW, CRC_HIGH and the
unused codes 5 to 7). In the CRC cycles of a status packet the word index is
already 13, so the stage loads the default arm there, and the link sends the
CRC in place of the staged word. The field thus reaches bits [15:8] of the
stage exactly when the stage advances in one of those states with the kind
STATUS and word index 12. The layout decodes this condition from spare cells,
with each bit of the field driven by its own tie cell, so that a later release
changes a bit by moving one connection in metal. A field in the default arm
would also load in the CRC cycles and differ from the layout there, which is
why word 12 has an arm of its own.

Release 2.0 sets the constants to major release 2 and minor release 0, so the
field reads 0x20. Its field comes from tie cells of its own in the RTL rather
than from spares. The wrapper ``release_field`` (instance ``u_release_field``
in ``output_framer``) takes the field as its parameter ``VALUE`` and drives
each bit of its output ``value`` from one kit cell, sg13g2_tiehi for a one and
sg13g2_tielo for a zero. The arm of word 12 becomes
``{release_value, 6'd0, sent_cause}``, and nothing else in the framer changes.
Every cell has the same name whatever its value, so that you find bit N at
``u_output_framer.u_release_field.gen_bit[N].gen_tie.u_tie``. Synthesis keeps
the eight cells as written, each with one load. The layout holds them and
their nets with ``dont_touch`` ahead of the tie fanout repair, which would
otherwise replace them under new names, and places each beside a spare tie of
the other value by the word stage. A metal revision then changes a bit by
moving one connection.

.. list-table:: Release field by release
   :header-rows: 1
   :widths: 30 35 35

   * - release
     - field
     - source of the bits
   * - 1.0, 1.1
     - 0x00
     - zeros of the default arm
   * - 1.2
     - 0x12
     - spare tie cells wired in metal
   * - 2.0
     - 0x20
     - eight tie cells in ``release_field``

Reader, crossbar and stations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader issues at most one read per cycle (``rd_valid``, ``rd_addr``, 12
bits) and gets ``rd_data`` (32 bits) with ``rd_data_valid`` exactly five cycles
later, for every bank: crossbar register, station request register, SRAM,
station read data register, reader register. Reads are never refused, because
the reader wins every bank.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - SDC name
     - source
     - period
   * - core
     - ``core_clk``
     - pad ``core_clk``
     - 8.695 ns (115 MHz)
   * - pixel
     - ``pix_clk``
     - pad ``pix_clk``
     - 12.5 ns
   * - link
     - ``link_clk``
     - pad ``link_clk``
     - 10.0 ns
   * - forwarded link
     - ``link_fclk``
     - generated on port ``link_fclk``
     - 10.0 ns
   * - scan shift and capture
     - ``core_clk``
     - pad ``core_clk``
     - 20.0 ns

The three functional clocks are asynchronous to each other. Every crossing goes
through a Gray-coded FIFO pointer or a two-stage synchronizer in a
``sync_cell`` wrapper. In test mode two clock muxes (``clock_mux``) put the
pixel and link domains on the core clock pad. Clock gates are ``clock_gate``
wrappers around sg13g2_slgcp_1, with ``scan_en`` on the test enable. They stop
each idle lane, the level-2 lifting, each idle bank station and the framer's
status logic.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - ``func``
     - 0
     - 0
     - core_clk, pix_clk, link_clk, link_fclk
   * - ``shift``
     - 1
     - 1
     - core_clk at 20 ns
   * - ``capture``
     - 1
     - timed input: falls before the capture edge, rises after it
     - core_clk at 20 ns

Full scan uses muxed-D flip-flops in four chains of equal length (within 5%),
with lockup latches where a chain changes clock tree.

Each domain has a reset synchronizer of two flip-flops with asynchronous
assertion. The minimum ``rst_n`` pulse of 40 ns is three pixel clock cycles:
every flip-flop with a reset is cleared asynchronously, so the pulse only has
to be seen reliably by every reset pin, and the three-cycle figure also covers
a handshake that completes during the pulse. The FIFO status that crosses
between domains comes from registers that are reset with their own side, so a
side held in reset by a stopped clock shows as full (write side) or empty (read
side) to the other.

Edges of both clocks set the first input that the pixel receiver takes after
``rst_n`` rises. Count the rising edges of each clock from the rise of
``rst_n`` as C1, C2 and so on for ``core_clk`` and P1, P2 and so on for
``pix_clk``. The core domain leaves reset at C2, and the core side of the pixel
FIFO marks itself ready at C3. The mark reaches the pixel side through the
FIFO's two-stage synchronizer, which is held in reset with the pixel domain
until P2. Its first stage therefore takes the mark at the first ``pix_clk``
edge that comes after both C3 and P2, called P here. The FIFO takes entries
from P + 2 on. The receiver arms its frame and packet edge detection only with
a low level of ``pix_frame`` or ``pix_pkt`` that it sampled at P + 1 or later.
The earliest frame or packet that counts is therefore sampled low at P + 1 and
high at P + 2, and one that is already sampled high at P + 1 is ignored to its
end. The core side sets P at most phases. The pixel side sets it when P2 comes
after C3, which at the nominal periods happens when P1 comes more than 4.9 ns
after C1. An edge that falls within the setup and hold window of the edge that
it is counted against can count on either side, so P is uncertain by one pixel
cycle at such a phase. At the nominal periods P is P3 or P4, so the readout's
wait of eight pixel cycles after reset, given in the interface document under
"Configuration packets", keeps clear of the boundary.

Link timing
-----------

``link_fclk`` is ``link_clk`` inverted and delayed ahead of its pad by a
``clock_delay`` wrapper, which holds an inverter, three delay cells and a
buffer. The chain delays the clock by about 2.1 ns at the slow corner and
0.9 ns at the fast corner. The data path carries a clock tree leaf and a
clock-to-output that the forwarded clock lacks, about 1.1 ns at the slow
corner. With a 45% duty cycle and a delay D ahead of the pad, setup at the
receiver is 4.5 + D - 1.1 ns against the 4.0 ns required, less 0.3 ns of
uncertainty and about 0.4 ns of 5% OCV on two 4.1 ns pad paths. D = 1 ns misses
by about 0.3 ns, so D is about 2 ns at the slow corner. Hold at a 55% duty
cycle is 10 - 5.5 - D + 1.1 ns against 1.0 ns, which leaves over 2 ns. Both
duty cycles are timed at both corners.

Floorplan
---------

The die is 2,567 um square (6,589,489 um2) and the core 1,837.44 x 1,840.86 um.
The core comes from a starting utilization of 52% over every standard cell of
both levels and the SRAMs, with the 250 um keep-out added, grown until the
stack below fits. From RTL freeze on, the core keeps this side, and the layout
flow stops if the stack no longer fits it.

.. list-table:: Pad ring, 72 pads
   :header-rows: 1
   :widths: 12 88

   * - edge
     - pads, in order
   * - west
     - the pixel bus with ``pix_clk`` in its middle, then ``pix_line``,
       ``pix_frame`` and ``pix_pkt``
   * - east
     - the link from the south, ``link_fclk`` among its data, and
       ``link_ready`` northmost
   * - south
     - scan, ``test_mode``, ``core_clk``, ``rst_n`` and ``link_clk``, with
       supply pads between them
   * - north
     - the three status pins between supply pads

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 78

   * - region
     - place and size
   * - west strip
     - at least 60 um between the west pads and the row stores, for the pixel
       capture flip-flops
   * - row stores
     - the level-1 pair in the south-west and the level-2 pair in the
       north-west, pin edges facing each other across a channel that holds
       their lifting (245.70 and 185.22 um)
   * - lanes
     - two rows of two under the north edge, as far east as the keep-out
       allows, every pin facing the lane channel between the two columns
       (279.84 um for 699 wires)
   * - mouth channel
     - 124.74 um under the lanes for the 391 lane input wires from the
       dispatcher
   * - bank columns
     - two columns of four banks under the lanes, banks back to back with
       98.28 um channels (308 wires) between the pairs, either side of the
       300 um crossbar gap under the lane channel
   * - east strip
     - 132 um between the east bank column and the link pads, for the framer
   * - keep-out
     - 250 um square in the north-east corner of the core, with no cell and
       no fill below TopMetal1

A channel is sized from its wires, their pitch, two routing layers and the
share of tracks that routing may use (0.6 vertical, 0.675 horizontal), and is
at least 60 um wide. Macros keep 10 um halos. The floorplan record gives each
bank's place, orientation and distance to the crossbar, with the read latency
to each bank.

The supply ring runs on TopMetal1 and TopMetal2, 10 um wide and 5 um apart,
fed by the five VDD and VSS pad pairs. Straps 4 um wide run on TopMetal1 north
to south and on TopMetal2 east to west at a 75.6 um pitch, and join the Metal1
rails through two via columns at each crossing. TopMetal2 lines wider than
5 um keep 5 um apart wherever they run side by side. Metal5 straps cross the
SRAMs' Metal4 supply pins, and the lanes' TopMetal1 straps join the TopMetal2
straps above them.

Decap cells fill the free row space before detailed routing, leaving five
sites beside every run of cells for the ECO's repairs. Plain filler cells take
the rest after routing. In the GDS, Activ tiles crossed by GatPoly bars fill
the room outside every instance that holds devices, the kit's metal fill
follows, and Metal2 to Metal5 pieces go between the wires wherever a tile
stays short of its density. No fill goes inside an SRAM, a pad or a lane
beyond the kit's own metal fill over them.

Release 2.0 floorplan
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a derivative die with the same topology, pad order and sides,
in the outline that the 52% starting utilization gives. The count takes
every standard cell of both levels from the netlists before scan, the eight
release field ties among them, the SRAMs and the spare clusters that the
layout adds, over the core less the keep-out. The sizing script plans the
spares from 2% of the top's logic cells.

.. list-table:: Release 2.0 outline
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - standard cells, top (30,549 logic cells and their ties)
     - 559,889 um2
   * - standard cells, four lanes
     - 195,890 um2
   * - SRAMs
     - 938,899 um2
   * - spares as planned (34 clusters, 610 cells)
     - 7,161 um2
   * - core
     - 1,826.40 x 1,825.74 um, the nearest whole sites and rows
   * - die
     - 2,553 um square (6,517,809 um2)
   * - starting utilization
     - 52.01%, with the 610 spare cells in 34 clusters that the sizing
       plans; 52.04% in release 2.0's final layout, whose grid holds 678
       spare cells in 38 clusters

The north row binds the core. West to east it holds the west strip, a
level-2 store, the passage, both lane columns and their channel, the lanes'
halo and the keep-out, and it must fit the core's width. At release 1.x's
rules it needs 1,831 um, which grows the core by two rows to a 2,560 um die,
over the die's goal. Release 2.0 therefore gives the channels of the north
row their tracks back from the supply grid.

- The passage has no rows. Its wires need 83.52 um, and no strap joins a rail
  there.
- In the lane channel, in its mouth under the lanes' halos and in the
  crossbar gap, each supply net keeps one column of via stacks at each edge,
  which feeds the rails of those short rows from both ends. The other strap
  columns pass over without a stack. The lane channel is sized with those
  four columns, and takes the whole gcells that the north row leaves over.
- The bank channels' rails run on through the gap into both bank columns and
  are fed there.

.. list-table:: Release 2.0 north row
   :header-rows: 1
   :widths: 40 60

   * - part
     - width (um)
   * - west strip
     - 38.88
   * - level-2 store
     - 596.48
   * - passage (208 wires, no rows)
     - 83.68
   * - lane
     - 278.49
   * - lane channel (696 wires, four stack columns, one gcell over)
     - 290.31
   * - lane
     - 278.49
   * - halo
     - 10.00
   * - keep-out
     - 250.00
   * - sum, of a core width of 1,826.40
     - 1,826.32

The crossbar gap under the lane channel is 310.56 um wide and the east strip
111.36 um. Both wire stages of a bank read stay within 0.8 mm by placement:

- Each bank channel's two stations keep their read data registers, their
  valid flags and the first merge of the two banks' data at the channel's
  end by the gap, in a region about 96 um long; the SRAMs' output wires to
  them lie inside the bank's read cycle.
- The reader's return end (its four-word return buffer, the link page, the
  link flag, the write pointer and the count) and the crossbar's merge of
  the four channels stand in a box of about 127 um square at the gap's
  centre, at the height of the bank columns' middle. The box is five
  columns: two of the buffer's entries, the merge and link registers, and
  the other two entries, each entry with its write select gates.
- The crossbar's request registers of the upper four banks stand in a band
  across the gap above the box, those of the lower four in a band below it.
- The repair's buffer trees inside these regions stand at their loads'
  centres and join their loads' regions; the placer's own buffers there are
  taken out after global placement.

The floorplan record gives both stages of every bank. A band of eight rows at the lane channel's
entry, under the channel and the lanes' inner corners, holds no cell during
placement, so that the lanes' input wires, which come in under the lanes
from the dispatcher, enter the channel at its mouth with room to turn. The
gap beside the banks and the mouth take the channel density.

Spare clusters are part of the base layers. They are placed after global
placement on a square grid from the framer's word stage, with the richer
cluster at the word stage, and are legalized with the design before the
clock tree. The grid takes the coarsest pitch, in steps of 5 um, that holds
at least the clusters that the sizing plans, and a cluster goes to every
point of it: in release 2.0's final layout a 210 um pitch holds 38 clusters
against the 34 planned, 678 cells in all. Decaps go in after them. Each of the release field's eight ties
stands beside a spare tie of the other value from the word stage's cluster,
so that a metal revision turns a bit by moving one connection.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - path
     - budget
   * - core clock
     - 8.695 ns, setup uncertainty 0.3 ns, hold uncertainty 50 ps, 5% OCV,
       slow corner 1.08 V 125 C; hold also at the fast corner
   * - SRAM read
     - 6.4 ns access at the slow corner, so the read data register sits at
       the macro with no logic before it
   * - bank read
     - five cycles for every bank, one wire stage of at most 0.8 mm in each
       direction
   * - pixel inputs
     - 5.5 ns max and 1.0 ns min after pix_clk at its pin; capture flops next
       to the pads
   * - link outputs
     - 4.0 ns setup and 1.0 ns hold at the receiver against link_fclk, 10 pF
   * - status pins
     - 12 ns max from core_clk at its pin to the pad, levels held two cycles
