Eudialyte-LWE interface
=======================

Eudialyte-LWE takes 14-bit samples from a flat-panel detector readout on its
west edge and sends coded precincts over a 16-bit archive link on its east
edge. This page gives everything that you can see at the pins: the ports, the
pixel bus and its configuration packets, the packets on the link, the status
pins and the reset rules. A receiver written from this page decodes every
packet that the chip sends.

Ports
-----

Every signal port sits on its own pad. Inputs use ``sg13g2_IOPadIn``, the link
outputs ``sg13g2_IOPadOut30mA`` and the status outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``pix_clk``
     - in
     - 1
     - own
     - pixel clock forwarded by the readout, 80 MHz
   * - ``pix_data``
     - in
     - 14
     - pix_clk
     - unsigned sample, or a packet word while ``pix_pkt`` is high
   * - ``pix_line``
     - in
     - 1
     - pix_clk
     - high for each sample of a row
   * - ``pix_frame``
     - in
     - 1
     - pix_clk
     - high for the whole frame
   * - ``pix_pkt``
     - in
     - 1
     - pix_clk
     - high for each word of a configuration packet
   * - ``link_clk``
     - in
     - 1
     - own
     - link clock, 100 MHz, duty cycle 45 to 55%
   * - ``link_data``
     - out
     - 16
     - link_fclk
     - link word
   * - ``link_valid``
     - out
     - 1
     - link_fclk
     - ``link_data`` holds a word
   * - ``link_frame``
     - out
     - 1
     - link_fclk
     - high from the first to the last word of a packet
   * - ``link_fclk``
     - out
     - 1
     - own
     - forwarded clock, ``link_clk`` inverted and delayed
   * - ``link_ready``
     - in
     - 1
     - async
     - receiver can take words
   * - ``core_clk``
     - in
     - 1
     - own
     - core clock, 115 MHz; scan clock at 50 MHz in test mode
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of every domain, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - puts every domain on ``core_clk`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - core_clk
     - scan chain outputs
   * - ``stat_alarm``
     - out
     - 1
     - core_clk
     - spill buffer near full, or every precinct slot in use
   * - ``stat_error``
     - out
     - 1
     - core_clk
     - an error flag is set (sticky until cleared)
   * - ``stat_busy``
     - out
     - 1
     - core_clk
     - a frame is being received, or coded data is still on chip

Hold ``test_mode`` and ``scan_en`` low in normal operation.

Pixel bus
---------

The readout drives ``pix_data``, ``pix_line``, ``pix_frame`` and ``pix_pkt``
from the rising edge of ``pix_clk``, and the chip samples them on the next
rising edge. The window at the pins is 1.0 ns minimum and 5.5 ns maximum after
the rising edge of ``pix_clk``. ``pix_clk`` runs at up to 80 MHz, high and
low for at least 1.02 ns each. Keep ``pix_clk`` running until ``pix_line``,
``pix_frame`` and ``pix_pkt`` have been low for two cycles. Input sampled
before a stop acts once ``pix_clk`` runs again.

Frames and rows
~~~~~~~~~~~~~~~

A sample is taken in every ``pix_clk`` cycle in which ``pix_frame``,
``pix_line`` are high and ``pix_pkt`` is low. The chip subtracts 8,192 from the
unsigned sample to get a signed value.

A frame starts on a rising edge of ``pix_frame``. The edge counts only if the
chip saw ``pix_frame`` low in an earlier cycle with both the pixel and the core
domains out of reset, as "Resets" states to the edge. Until such an edge is
seen, every row is discarded and not counted. So a frame that is already running when reset ends, or when the
core clock starts, is ignored to its end.

A row is a run of consecutive samples with ``pix_line`` high. It must hold
exactly W samples, and rows must be separated by at least 8 cycles with
``pix_line`` low. The frame ends on the falling edge of ``pix_frame``.

.. list-table:: Frame faults
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - row shorter than W
     - The frame is truncated at that row: every open precinct is closed as
       truncated, the rest of the frame is discarded, the error flag
       ``truncated`` is set.
   * - row longer than W
     - Samples beyond W are discarded and counted as lost, flag ``discarded``.
   * - more than H rows
     - Rows beyond H, whatever their length, are discarded and counted as
       lost, flag ``discarded``.
   * - frame ends before row H
     - Every open precinct is closed as truncated, flag ``truncated``.
   * - ``pix_frame`` rises again before row H
     - The same as an early end, then a new frame starts.

A precinct p is open from the first sample of row 4p+2 on, because its first
level-1 coefficients leave the lifting during that row. Its last coefficients
leave during row 4p+6, or during row H-1 for the last precinct of the frame,
and it is finished once that row has been received in full. When a frame is
truncated, every open precinct that is not finished leaves as a truncated
precinct packet, finished precincts leave whole, and precincts that never
opened produce nothing. A row 4p+2
that is cut after fewer than eight samples may or may not open precinct p.

When a frame is truncated, the lost sample count grows by (H - R) x W, where R
is the number of complete rows received. Samples that arrive later in the same
frame are discarded, not counted again and set no flag. Samples beyond W and rows beyond H add
the samples actually sent to the lost count. A segment cut for want of a page
adds nothing to it.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - setting
     - reset value
     - range
     - meaning
   * - width W
     - 1024
     - 64 to 1024, step 16
     - samples per row
   * - height H
     - 24
     - 4 to 4096, step 4
     - rows per frame
   * - alarm threshold
     - 8
     - 8 to 127
     - ``stat_alarm`` rises when free pages are at or below it
   * - clear threshold
     - 16
     - alarm threshold + 1 to 128
     - ``stat_alarm`` may fall when free pages are at or above it

New settings take effect at the next frame start. They travel with the frame
start, so each unit switches when the frame reaches it, and every precinct
packet carries the width and height of its own frame. Until the next frame
starts, a status packet shows the old settings, which are still in force.
The alarm and clear thresholds act from the frame start.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a run of exactly eight ``pix_clk`` cycles with
``pix_pkt`` high and ``pix_line`` low. It starts on a rising edge of
``pix_pkt``, which counts only if ``pix_pkt`` was seen low with the pixel and
core domains out of reset, as "Resets" states to the edge. It may come between frames or between the rows of a
frame.

.. list-table:: Packet words
   :header-rows: 1
   :widths: 10 20 70

   * - word
     - bits
     - content
   * - 0
     - [13:4]
     - key, 0x1E5
   * -
     - [0]
     - apply words 1 to 4 as new settings
   * -
     - [1]
     - clear the error flags, the lost sample count, the dropped precinct
       count and the high-water mark
   * -
     - [2]
     - request a status packet
   * -
     - [3]
     - zero
   * - 1
     - [10:0]
     - width, upper bits zero
   * - 2
     - [12:0]
     - height, upper bit zero
   * - 3
     - [7:0]
     - alarm threshold, upper bits zero
   * - 4
     - [7:0]
     - clear threshold, upper bits zero
   * - 5, 6
     - [13:0]
     - zero
   * - 7
     - [13:0]
     - check word: word 0 XOR word 1 ... XOR word 6 XOR 0x3FFF

The packet is judged when ``pix_pkt`` falls. It is dropped whole, the old
settings stay and the error flag ``bad_packet`` is set when any of these hold:

- ``pix_pkt`` was high for other than eight cycles;
- ``pix_line`` was high in a cycle with ``pix_pkt`` high;
- ``pix_frame`` changed in a cycle with ``pix_pkt`` high, the first one
  included;
- the key, a zero field or the check word is wrong;
- bit 0 is set and a field is out of range (width, height, alarm threshold
  below 8 or above 127, clear threshold not above the alarm threshold or
  above 128).

A reset during a packet cuts it. Nothing of a cut packet is applied.

A ``pix_frame`` edge in the cycle in which ``pix_pkt`` falls does not spoil the
packet, and a frame that starts in that cycle takes its settings. An edge inside the packet spoils it, and the edge still counts, so a
rising edge drops the packet and starts the frame. No sample is taken in a
cycle with ``pix_pkt`` high. A row that is running when ``pix_pkt`` rises
therefore ends there and, if it holds fewer than W samples, truncates the
frame.

The readout must wait at least 8 ``pix_clk`` cycles after ``pix_clk`` starts,
and after ``rst_n`` rises, before it starts a frame or a packet.

Link
----

The chip launches ``link_data``, ``link_valid`` and ``link_frame`` on the rising
edge of ``link_clk``. ``link_fclk`` is ``link_clk`` inverted and delayed by
about 2.1 ns at the slow corner and 0.9 ns at the fast corner, so that it rises
near the middle of each word at the receiver. The receiver samples on the
rising edge of ``link_fclk``. At the pins, with a 10 pF
board load, the data is valid at least 4.0 ns before and 1.0 ns after that edge
at either corner and at any ``link_clk`` duty cycle from 45 to 55%.

Flow control
~~~~~~~~~~~~

``link_ready`` is asynchronous and passes through a two-stage synchronizer. A
word leaves in each ``link_clk`` cycle in which the synchronized ready is high
and a word is waiting. After ``link_ready`` falls, up to four more words can
follow. A packet can pause in the middle: ``link_frame`` then stays high with
``link_valid`` low.

``link_frame`` is high with every word of a packet and low for at least one
``link_clk`` cycle between packets.

Packets
~~~~~~~

Every packet is a sequence of 16-bit words that starts with a sync word and
ends with a CRC-32. The CRC is the one of IEEE 802.3 (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over every word
before it, each word taken as two bytes, low byte first. It is sent as two
words, low half first. A 32-bit data word is sent as two link words, low half
first. Bits that no table names are zero.

.. list-table:: Precinct packet
   :header-rows: 1
   :widths: 12 18 70

   * - word
     - bits
     - content
   * - 0
     - [15:0]
     - sync, 0xE7D1
   * - 1
     - [15:0]
     - frame number
   * - 2
     - [15]
     - precinct truncated
   * -
     - [9:0]
     - precinct index (image rows 4p to 4p+3)
   * - 3
     - [10:0]
     - width
   * - 4
     - [12:0]
     - height
   * - 5 to 11
     - [15]
     - segment cut (no free page)
   * -
     - [11:0]
     - segment length in 32-bit words, for LL2, HL2, LH2, HH2, HL1, LH1, HH1
   * - 12 on
     -
     - the seven segments in that order, two link words for each data word
   * - last two
     -
     - CRC-32

A truncated precinct carries no segments. Words 5 to 11 are zero, cut flags
included.

.. list-table:: Status packet
   :header-rows: 1
   :widths: 12 88

   * - word
     - content
   * - 0
     - sync, 0xE7D2
   * - 1
     - frame number of the last frame started; the first frame after reset
       is frame 0
   * - 2, 3
     - width, height in force
   * - 4, 5
     - alarm threshold, clear threshold in force
   * - 6
     - fill level, pages in use
   * - 7
     - high-water mark, the most pages in use since reset or the last clear
   * - 8
     - error flags
   * - 9, 10
     - lost sample count, low then high half, saturating
   * - 11
     - dropped precinct count, saturating
   * - 12
     - cause in bits [1:0], bit 0 frame end and bit 1 request
   * -
     - release in bits [15:8], major in [15:12] and minor in [11:8] (release 1.2,
       0x20 in release 2.0)
   * - 13, 14
     - CRC-32

The chip reads each value of a status packet as it builds that word, so a value
can change between one word and the next. The two halves of the lost sample
count are read in one cycle and always agree. The cause bits are fixed when the
packet starts. Bits [7:2] of word 12 are zero.

Release 1.2 adds the release field, so that you can tell which release of the
chip sends the packets. A chip of release 1.2 sends major release 1 and minor
release 2, so word 12 reads 0x12 in its high byte in every status packet.
Release 2.0 sends major release 2 and minor release 0, so its word 12 reads
0x20 in its high byte. Releases 1.0 and 1.1 send zero there, and a zero field
therefore means release 1.0 or 1.1. Take the cause from bits [1:0] alone.

.. list-table:: Release field in word 12
   :header-rows: 1
   :widths: 30 70

   * - release
     - bits [15:8]
   * - 1.0, 1.1
     - 0x00
   * - 1.2
     - 0x12
   * - 2.0
     - 0x20

In release 2.0 each bit of the field comes from a tie cell of its own, so
that a metal revision of the chip changes a bit by moving one connection.

.. list-table:: Marker packet (precincts dropped for want of a slot)
   :header-rows: 1
   :widths: 12 88

   * - word
     - content
   * - 0
     - sync, 0xE7D3
   * - 1
     - frame number of the first dropped precinct
   * - 2
     - index of the first dropped precinct
   * - 3
     - number of precincts dropped, saturating at 0xFFFF
   * - 4, 5
     - CRC-32

A status packet is sent at the end of every accepted frame (cause bit 0) and
on request (cause bit 1). Frame ends and requests that come while a status
packet is pending merge into it. Those that come after it has started wait for
the next one.

The chip keeps one pending marker, which leaves at the next packet boundary. A
drop while a marker is pending adds to its count, whatever the frame. This
holds while the marker packet is leaving too, until the chip builds its count
word (word 3). A drop after that starts a new marker.

.. list-table:: Error flags (status word 8)
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - set when
   * - 0
     - ``segment_cut``
     - a lane found no free page and cut a segment
   * - 1
     - ``precinct_dropped``
     - a new precinct found no free slot
   * - 2
     - ``truncated``
     - a frame ended early or had a short row
   * - 3
     - ``discarded``
     - samples beyond W or rows beyond H arrived
   * - 4
     - ``bad_packet``
     - a configuration packet was dropped
   * - 5
     - ``lane_overrun``
     - a coefficient group was lost because a lane queue was full
   * - 6
     - ``link_stall``
     - a word waited 65,536 core cycles in a row for the link (release 1.1)

A lane overrun is not expected with four lanes at up to one sample per core
cycle, as the Eudialyte-LWE specification explains under Spill buffer. If one
occurs, the segment that lost a group is one group short. If the lost group
was the last of its segment, that precinct leaves as a truncated precinct
packet instead, and the precincts after it leave as usual. ``lane_overrun``
stays set until a clear, and the lost sample count does not grow.

Release 1.1 adds ``link_stall``, which tells you that the link has stopped
taking words. An image that fills the spill buffer sets ``segment_cut`` or
``precinct_dropped`` instead, so the two causes of lost data can be told
apart. The chip counts the core cycles in which a word waits at the input of
its 32-word link FIFO and the FIFO refuses it. The flag is set at the end of
the 65,536th such cycle in a row, about 570 us at 115 MHz. This covers
``link_ready`` held low, a stopped ``link_clk`` and a link domain held in
reset. The count starts again whenever the FIFO takes a word, and a reset of
the core domain clears it. A link that stops while no word waits sets nothing.
The flag reaches the host in every status packet whose word 8 the chip builds
after the flag is set, once the link takes words again. In release 1.0 bit 6
is always zero.

Order of packets
~~~~~~~~~~~~~~~~

Precinct packets leave in the order in which their precincts finish, which is
their order in the frame. A status or marker packet leaves at the next packet
boundary after it is requested, so where it falls among the precinct packets is
free and depends on the link. A status request while one is pending is merged
into it.

Coded segments
--------------

A segment holds the coefficients of one subband of one precinct, in raster
order, in groups of four along the row. Bits are packed into 32-bit words from
bit 0 upward, each field least significant bit first. For each group:

1. The count c is the bit length of the largest magnitude in the group (0 to
   18). The delta c - c_prev is mapped to z (0 for 0, 2 x delta for positive
   delta, -2 x delta - 1 for negative delta) and sent as shown below.
   c_prev is 0 for the first group of the segment.
2. Each of the four coefficients follows: its magnitude in c bits, then, if
   the magnitude is not zero, a sign bit (1 for negative).

.. list-table:: Delta code
   :header-rows: 1

   * - z
     - bits, in order sent
     - length
   * - 0
     - 0
     - 1
   * - 1 to 2
     - 1, 0, then z - 1 in one bit
     - 3
   * - 3 to 6
     - 1, 1, 0, then z - 3 in two bits
     - 5
   * - 7 to 36
     - 1, 1, 1, then z - 7 in five bits
     - 8

The last word of a segment is padded with zero bits.

Status pins
-----------

The status pins change on the rising edge of ``core_clk`` and reach the pads
within 12 ns of that edge. Each level is held for at least two core cycles.

``stat_alarm`` rises when the free pages fall to the alarm threshold or when
all four precinct slots are in use. It falls when the free pages are at or
above the clear threshold and a slot is free. ``stat_error`` is high while any
error flag is set. ``stat_busy`` is high while a frame is being received, a
precinct slot is in use, or a packet is waiting or leaving.

Release 1.1 raises ``stat_error`` for a link stall too. It is the only sign of
the stall until the link takes words again, because no status packet can leave
before that. "Where requests meet" gives the cycle in which it rises.

Resets
------

``rst_n`` asserts every domain at once. Each domain leaves reset on its own
clock, two cycles after ``rst_n`` rises, through its own reset synchronizer. A
domain whose clock is stopped stays in reset until its clock runs. Hold
``rst_n`` low for at least 40 ns.

While a domain is in reset, nothing behind it takes a transfer:

- with the core domain in reset, the pixel side writes nothing into its FIFO,
  and no frame or packet starts;
- with the pixel domain in reset, the core sees no samples;
- with the link domain in reset, the core side of the link FIFO is full, so
  packets wait in the spill buffer and the alarm and drop rules apply;
- with the core domain in reset, the words in the link FIFO are dropped at
  once and ``link_valid`` stays low.

The pixel bus takes input from a boundary that both clocks set. Number the
rising edges that follow the rise of ``rst_n`` as C1, C2 and so on for
``core_clk`` and P1, P2 and so on for ``pix_clk``, and let P be the first
``pix_clk`` rising edge that comes after both C3 and P2. A rising edge of
``pix_frame`` or ``pix_pkt`` counts only if the chip sampled the line low at
P + 1 or at a later edge. The earliest frame or configuration packet that the
chip takes is therefore sampled low at P + 1 and high at P + 2. If the chip
samples the line high at P + 1 already, the frame or packet is ignored to its
end and sets no flag. An edge that comes within the setup and hold window of
the edge that it is counted against can fall on either side of it, which moves
P by one
``pix_clk`` cycle. At the nominal clock periods P is P3 or P4, so a readout
that keeps the wait of 8 ``pix_clk`` cycles given under "Configuration
packets" is always taken. The boundary matters only to a readout that starts
sooner.

Because ``rst_n`` resets the core and link domains together, a packet that is
leaving when ``rst_n`` falls is cut. The core domain is in reset alone only
while ``core_clk`` is stopped, or briefly while the domains leave reset one by
one.

After reset every setting has its reset value, the buffer is empty, the frame
number is 0 and all counts and flags are clear.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - reorder reader and a lane on one bank in one cycle
     - The reader wins. The lane's word waits in its queue and is written in a
       later cycle.
   * - two lanes on one bank in one cycle
     - Round robin among the lanes at that bank.
   * - two lanes need a page in one cycle
     - Pages are granted one per cycle, round robin. A lane that finds none
       cuts its segment.
   * - configuration packet during a frame
     - Applied at the next frame start; the current frame keeps its settings.
   * - status request and frame-end status at once
     - One status packet with both cause bits.
   * - ``link_ready`` falls in a packet
     - The packet pauses after at most four more words and resumes.
   * - page freed while a read of it is in flight
     - Cannot happen: a page is freed only after the read of its last word has
       returned.
   * - new precinct while all four slots are in use
     - Dropped whole, counted in the marker and the dropped count; its 4W
       samples are added to the lost count.
   * - clear command and an error in one cycle
     - The new error is kept.
   * - clear command during a link stall (release 1.1)
     - Once the stall has lasted 65,536 cycles, it sets ``link_stall`` again
       in every cycle until the link takes the waiting word, so a clear in
       that time keeps the flag, as it keeps any error of its own cycle. The
       clear acts on every other flag and count as usual.
   * - ``link_ready`` falls with words waiting (release 1.1)
     - ``link_stall`` is set between 65,536 + F + 2 and 65,536 + F + 5 core
       cycles after the fall, so between 65,539 and 65,573 whatever F is, and
       ``stat_error``, if it was low, rises one cycle later.

The stall count runs at the core side of the link FIFO, behind the
synchronizers of ``link_ready`` and of the FIFO's read pointer, so the pins
give a window for it and not a cycle. The window above holds at the nominal
clock periods while the chip has words to send in every core cycle. Cycles
are counted as rising edges of ``core_clk`` after the fall, the edge that sets
the flag included. F is the number of words that the chip still writes into
the link FIFO after the read of the last word that leaves reaches the core
side, 1 to 32. In sustained traffic the FIFO is already full, so F is 1. The
low end, F + 2, is reached only when the fall meets the idle ``link_clk``
cycle between two packets, and otherwise the window starts at F + 3.
