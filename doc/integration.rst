Integration notes
=================

Eudialyte-LWE is delivered as a full chip: a 72-pad ring around a square core
on IHP SG13G2, with the coder lane hardened on its own and placed four times.
This page tells you what you need to place it on a board or in a package, to
drive and test it, and to rebuild and check its views. The pins and their
protocols are in the Eudialyte-LWE interface document, and the pads one by one
in the Pad list.

The chip delivered is release 2.0, a derivative die 2,553 um square with every
layer new. It has release 1.2's function and the same pins, pad cells, pad
order and sides, constraints and protocols. Status word 12 reads 0x20 in its
release field, and each bit of the field comes from a tie cell of its own.
Spare cells are part of the base layers, placed with the design before the
clock tree, with their inputs on tie cells and their outputs open, so that a
later change can be made in metal alone.

Figures on this page come from the recorded run of ``make signoff`` from a
clean checkout of commit f57fd0c, release 2.0, and from the read-back of the
views that ``make handoff-views`` built in the same build. Its final layout
is byte for byte that of the development runs of run record Release 2.0,
run 6, which placed the bank read stages within one wire stage.

Changes from release 1.2
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.2
     - release 2.0
   * - die
     - 2,567 x 2,567 um
     - 2,553 x 2,553 um
   * - core
     - 1,837.44 x 1,840.86 um
     - 1,826.40 x 1,825.74 um
   * - pad pitch, west, east, south and north edge
     - 105, 95, 91 and 143 um
     - 104, 94, 90 and 142 um
   * - bond pad centres
     - 105 um inside the die's edge
     - 105 um inside the die's edge, each at a new place
   * - release field of status word 12
     - 0x12, from spare tie cells wired in metal
     - 0x20, from eight tie cells of its own
   * - spare cells
     - 555, added to the routed chip by a change in every layer
     - 678 in 38 clusters, part of the base layers
   * - scan chains
     - 2,293 to 2,309 flip-flops
     - 2,297 or 2,298 flip-flops

Every bond pad moves, so take a bond diagram for release 2.0 from its own Pad
list. The pads of the east and north edges move 14 um inwards with the edge,
and along its edge a pad moves by up to 21 um. The pins, their pad cells and
the timing required at the pins are those of release 1.2, so the board and its
timing stay as they were. The chains are stitched again in release 2.0's
layout, so generate test patterns from release 2.0's netlist.

Releases 1.0, 1.1 and 1.2 stay as they were, on the 2,567 um die that the RTL
freeze fixed. Their figures stand in their own run records from their
recorded runs (Route 2 for release 1.0, ECO 1 for release 1.1 and ECO 2 for
release 1.2, commit a2b0719), and ``make handoff`` builds their views with
``RELEASE=1.0``, ``RELEASE=1.1`` or ``RELEASE=1.2``.

Hand-off views
--------------

None of the views is kept in the repository. ``make handoff`` builds the lane
and release 2.0 from a clean checkout to GDS, through the three timing rounds,
the seal ring and the fill, runs release 2.0's sign-off again when its
parasitics are older than the final layout, writes the views below into
``build/handoff/`` and reads every one of them back. With ``RELEASE=1.2``,
``RELEASE=spares``, ``RELEASE=1.1`` or ``RELEASE=1.0`` the chip's views come
from that layout and its sign-off run instead.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - file
   * - GDS of the chip with seal ring and fill
     - ``eudialyte.gds``
   * - abstract of the chip
     - ``eudialyte.lef``
   * - timing views of the chip in functional mode, slow, typical and fast
     - ``eudialyte_slow.lib``, ``eudialyte_typ.lib``, ``eudialyte_fast.lib``
   * - routed netlist of the chip
     - ``eudialyte.v``
   * - parasitics of the chip's sign-off run, slow, typical and fast
     - ``eudialyte_slow.spef``, ``eudialyte_typ.spef``, ``eudialyte_fast.spef``
   * - constraints that signed the chip off, by mode
     - ``eudialyte_func.sdc``, ``eudialyte_shift.sdc``,
       ``eudialyte_capture.sdc``
   * - pad list with sides and bond pad centres
     - ``pads.csv``
   * - abstract, timing views, GDS and netlist of the coder lane
     - ``coder_lane.lef``, ``coder_lane_slow.lib``, ``coder_lane_typ.lib``,
       ``coder_lane_fast.lib``, ``coder_lane.gds``, ``coder_lane.v``

The corners are slow (1.08 V core, 3.0 V pads, 125 C), typical (1.2 V, 3.3 V,
25 C) and fast (1.32 V, 3.6 V, -40 C). Each timing view is written in a layout
session of its own with one corner loaded, from the functional constraints
without the board's driving cell and with that corner's parasitics of the
sign-off run, so that no corner's delays leak into another's view. The chip's
views model functional mode only. For scan, time the netlist with the shift
and capture constraints. The layout tool leaves the constraints' exceptions
between clocks out of the timing views and warns that a view may then be
tighter than the constraints.

The netlist holds every cell that has a signal pin, the antenna diodes and the
supply pads included, and leaves out fill, decap and tap cells, the corner
cells and the bond pads. It holds the 678 spare cells in clusters
``spare_00`` to ``spare_37``, of which ``spare_10`` is the cluster of 49 cells
at the framer's word stage. Bit N of the release field is the tie cell
``u_output_framer.u_release_field.gen_bit[N].gen_tie.u_tie``. Each constraint
file stands alone. The files that a mode's constraints take in are copied
into it. The abstract gives each signal pin as its bond pad's square on
Metal5 and each supply pin as its bond pads' squares on TopMetal2. Every bond
pad is the same 70 x 70 um square on each metal from Metal2 to TopMetal2.

Rebuilding and checking the views
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make handoff``
     - the lane and release 2.0 to GDS, release 2.0's sign-off if its
       parasitics are older than the final layout, the views and their
       read-back
   * - ``make handoff-views``
     - the views and their read-back from a finished layout and its sign-off
       run, without touching either
   * - ``make handoff-check``
     - the read-back alone, on the views in ``HANDOFF``
   * - ``make pad-page``
     - the Pad list from the final layout, or from the DEF given as
       ``PAD_DEF``

After ``make signoff``, run ``make handoff-views``, because ``make handoff``
runs the timing rounds again and with them the chip's sign-off. To build the
views from a layout in another folder, give make its folders, as in
``make handoff-views BUILD_DIR=... SIGNOFF_OUT=... HANDOFF=...``.

The read-back loads each view as you would. It compares the port names and
directions of every LEF macro and Liberty cell with the module ports of the
netlist. In OpenROAD it reads the chip's netlist on the kit's views and the
lane's abstract and timing view, with the functional constraints and each
corner's parasitics, and counts the cells, ports and loaded nets without
parasitics. It also reads the two abstracts on their own in a wrapper that
joins every pin to a port, and times both. KLayout reads both GDS files and
finds the top cell and the four lanes in the chip. Any fault stops make.

On the views of the recorded run of commit f57fd0c, the read-back printed
the following and ended with ``PASS handoff-check: 10 steps``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - port names
     - 54 signal pins of the chip and 176 of the lane in the LEF and all three
       Liberty views, as in the netlists, supplies IOVDD, IOVSS, VDD and VSS
       at the chip and VDD and VSS at the lane
   * - chip netlist
     - 41,944 cells, 4 of them lanes and 72 pad cells, 54 ports
   * - parasitics
     - no loaded net unannotated at any corner, 561 port or unloaded nets
       left out (the spare cells' open outputs among them), no name unknown
       to the netlist
   * - worst setup slack, functional mode
     - +0.555 ns at slow, +0.469 ns at typical and +0.405 ns at fast, each
       at ``link_data[15]``
   * - worst hold slack, functional mode
     - +0.344 ns at slow, +0.212 ns at typical, +0.108 ns at fast
   * - abstracts
     - the chip 2,553 x 2,553 um with 58 pins, the lane 278.49 x 278.49 um
       with 178 pins, every pin joined in the wrapper
   * - GDS
     - one top cell ``eudialyte`` of 292 cells spanning the die, with
       ``coder_lane`` placed four times, and one top cell ``coder_lane``

The figures of all three corners equal those of the chip's sign-off run.

Supplies and bonding
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 46

   * - supply
     - nominal
     - pads
     - feeds
   * - ``VDD``, ``VSS``
     - 1.2 V, 1.08 to 1.32 V over the corners
     - five of each
     - the core grid, the SRAMs, the lanes and the core side of every pad
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V, 3.0 to 3.6 V over the corners
     - four of each
     - the pad ring's drivers and receivers

The north edge holds three core pairs and two I/O pairs, and the south edge two
of each. The west and east edges carry signals only. Bond every supply pad,
because the static IR-drop figure below takes each one as a source of the
grid. The supply ring runs on TopMetal1 and TopMetal2 round the core, and all
four supplies are one net each across the ring, so every pad of a supply
serves the whole die.

Bond pads are 70 x 70 um with their centres 105 um inside the die's edge. The
pad pitch is 104 um on the west edge, 94 um on the east edge, 90 um on the
south edge and 142 um on the north edge. The Pad list gives each pad's
number, side, order, cell, signal, direction, supply domain and bond pad
centre, taken from release 2.0's final layout.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - pin
     - direction
     - frequency
     - notes
   * - ``core_clk``
     - in
     - 115 MHz (8.695 ns)
     - the core clock, and the scan clock at up to 50 MHz (20 ns) in test
       mode
   * - ``pix_clk``
     - in
     - 80 MHz (12.5 ns)
     - forwarded by the readout with its data, rising edge only, high and
       low for at least 1.02 ns each
   * - ``link_clk``
     - in
     - 100 MHz (10.0 ns)
     - duty cycle 45 to 55%
   * - ``link_fclk``
     - out
     - 100 MHz
     - ``link_clk`` inverted and delayed by about 2.1 ns at the slow corner
       and 0.9 ns at the fast corner

The three input clocks are asynchronous to each other. The constraints allow
0.3 ns of setup and 50 ps of hold uncertainty on every clock, so keep the
jitter of the board's clocks within that.

Board timing
------------

Every figure holds at the pins. The constraints model each input's driver as
the kit's ``sg13g2_buf_4`` and load every output with 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 20 24 14 42

   * - interface
     - pins
     - clock
     - timing at the pins
   * - pixel input
     - ``pix_data[13:0]``, ``pix_line``, ``pix_frame``, ``pix_pkt``
     - ``pix_clk``, rising
     - Drive them from the rising edge of ``pix_clk``. They must be valid
       from 1.0 ns at the earliest to 5.5 ns at the latest after that edge,
       and the chip samples them on the next rising edge.
   * - configuration packets
     - the pixel input pins with ``pix_pkt`` high
     - ``pix_clk``, rising
     - The pixel input window applies. A packet is eight cycles with
       ``pix_pkt`` high and ``pix_line`` low.
   * - link output
     - ``link_data[15:0]``, ``link_valid``, ``link_frame``
     - ``link_fclk``, rising
     - The chip launches them on the rising edge of ``link_clk``. With a
       10 pF load they are valid at least 4.0 ns before and 1.0 ns after the
       rising edge of ``link_fclk``, at either corner and at any
       ``link_clk`` duty cycle from 45 to 55%.
   * - link flow control
     - ``link_ready``
     - asynchronous
     - It enters the link domain through a two-stage synchronizer. After it
       falls, up to four more words can follow.
   * - status
     - ``stat_alarm``, ``stat_error``, ``stat_busy``
     - ``core_clk``, rising
     - They change on the rising edge of ``core_clk`` and reach the pads
       within 12 ns of that edge at the ``core_clk`` pin. Each level is held
       for at least two core cycles.
   * - reset
     - ``rst_n``
     - asynchronous
     - Hold it low for at least 40 ns.
   * - test controls
     - ``test_mode``, ``scan_en``
     - static in functional mode
     - Hold both low in normal operation.

Use the link receiver's rising edge of ``link_fclk`` as its only clock, and
match the traces of ``link_fclk`` and the link data, because the window is met
at the pins and not at the receiver. The status pins are levels for a
controller to poll and carry no clock of their own.

The link pads are ``sg13g2_IOPadOut30mA`` and the status and scan output pads
``sg13g2_IOPadOut16mA``. The kit's Liberty limits their load to 2.6 pF and
2.1 pF at the slow corner, below the 10 pF board load, so the timing at 10 pF
comes from the pads' delay tables, which reach that load.

The read-back of release 2.0's views found these worst slacks in functional
mode against the figures above, with the sign-off run's parasitics.

.. list-table::
   :header-rows: 1

   * - interface
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - pixel input
     - +0.663 ns
     - +2.686 ns
     - +4.255 ns
     - +1.647 ns
   * - link output
     - +0.555 ns
     - +0.929 ns
     - +0.405 ns
     - +2.093 ns
   * - status
     - +2.798 ns
     - +6.739 ns
     - +8.065 ns
     - +2.544 ns
   * - ``link_ready`` to its synchronizer, within one core period
     - +3.348 ns
     - not timed
     - +6.512 ns
     - not timed
   * - ``rst_n`` into the chip, within one core period
     - +7.195 ns
     - not timed
     - +8.082 ns
     - not timed

The link output ``link_data[15]`` is the chip's worst setup path at both
corners.

Resets and the first access
---------------------------

``rst_n`` asserts every domain at once. Each domain leaves reset two rising
edges of its own clock after ``rst_n`` rises, through its own reset
synchronizer, and a domain whose clock is stopped stays in reset until its
clock runs. So keep all three clocks running through the release of reset, or
start them before the first access.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - domain
     - during reset and the first access after it
   * - pixel
     - The readout must wait at least 8 ``pix_clk`` cycles after ``rst_n``
       rises, and after ``pix_clk`` starts, before the first frame or
       configuration packet. A frame or packet counts only if the chip saw
       ``pix_frame`` or ``pix_pkt`` low after reset, so one that is already
       running at the release is ignored to its end and sets no flag.
   * - core
     - The settings take their reset values (width 1,024, height 24, alarm
       threshold 8, clear threshold 16). The buffer is empty, the frame
       number is 0, and every count and flag is clear. The three status pins
       are low in reset.
   * - link
     - ``link_valid`` and ``link_frame`` are low in reset, and a packet that
       is leaving when ``rst_n`` falls is cut. After reset the link stays idle
       until the first precinct of a frame leaves or a configuration packet
       requests a status packet.

The exact boundary for a readout that starts sooner than 8 cycles is given in
the Eudialyte-LWE interface document under Resets. To change settings, send a
configuration packet with bit 0 of word 0 set. The new settings take effect at
the next frame start.

Test mode and scan
------------------

Scan uses muxed-D flip-flops in four chains. With ``test_mode`` high, two clock
muxes put the pixel and link domains on ``core_clk``, and the reset
synchronizers are bypassed, so ``rst_n`` drives every register's reset directly.
Hold ``test_mode`` high and ``rst_n`` high throughout shift and capture.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - pin
     - use in test
   * - ``test_mode``
     - high for the whole test, static
   * - ``core_clk``
     - the scan clock for every domain, up to 50 MHz (20 ns)
   * - ``scan_en``
     - high to shift, low to capture
   * - ``scan_in[3:0]``
     - chain inputs, taken on the rising edge of ``core_clk``
   * - ``scan_out[3:0]``
     - chain outputs, changing after the rising edge of ``core_clk``
   * - ``rst_n``
     - high through shift and capture

.. list-table:: Chains of release 2.0
   :header-rows: 1

   * - chain
     - flip-flops
     - lockup latches
     - from
   * - 0
     - 2,297
     - 7
     - ``scan_in[0]`` through lane 0, then the top
   * - 1
     - 2,297
     - 1
     - ``scan_in[1]`` through lane 1, then the top
   * - 2
     - 2,297
     - 1
     - ``scan_in[2]`` through lane 2, then the top
   * - 3
     - 2,298
     - 7
     - ``scan_in[3]`` through lane 3, then the top

Chain i starts with lane i's own chain of 511 flip-flops, whose ``scan_in``
is ``scan_in[i]`` itself, and goes on through the top's flip-flops to
``scan_out[i]``. A lockup latch (``sg13g2_dllrq_1``, transparent while its
clock is low) sits wherever a chain passes from one clock tree to another, and
adds no shift cycle. The chains hold all 7,145 flip-flops of the top and the
511 of each lane. The 38 spare scan flip-flops stand outside the chains, with
clock, scan enable, reset and data on tie cells, so they neither shift nor
capture. The shift simulation of release 2.0's routed netlists passed on all
four chains at 50 MHz, and sign-off timed the shift and capture modes with at
worst +5.803 ns of setup slack at the slow corner and +0.108 ns of hold slack
at the fast corner.

The tester drives ``scan_in``, ``scan_en`` and the other inputs within 5 ns
after the rising edge of ``core_clk`` and strobes the outputs from 15 ns after
that edge up to the next rising edge. To load and unload the chains, shift
2,298 cycles, the longest chain, with ``scan_en`` high. Clock gates take
``scan_en`` as their test enable, so every register shifts. To capture, drive
``scan_en`` low after the last shift edge, pulse ``core_clk`` once with every
clock gate following its functional enable, then raise ``scan_en`` and shift
the response out while the next pattern goes in. The capture mode times both
changes of ``scan_en`` within the 5 ns window: its fall reaches every scan
enable and clock gate test enable with at least +9.322 ns of setup slack at
the capture edge (slow corner), and its rise comes at least +0.291 ns after
each one's hold time (fast corner), in flat timing with the lanes' routed
netlists on the recorded sign-off run of commit a5c53f1.

Power
-----

In the recorded sign-off run of commit f57fd0c, the workload
(a 1,024 x 24 frame of full-range noise at 80 Msps) took 117.2 mW at the
typical corner, 54.2 mW of it in the pads, and 43.93 uJ over its 374.8 us. The
spare cells add no power beyond their leakage, since none of them switches.
That figure counts each lane at the activity of the lane's own bench, 3.49 mW
a lane, which is an upper bound for a lane on the workload.

The static IR drop on the core grid was 1.15% (13.7 mV) on VDD and 0.96%
(11.5 mV) on VSS, with the real supply pads as the only sources, against a
limit of 2.5%. Both peaks lie in the crossbar gap, near (1,534, 934) um and
(1,648, 930) um, whose short rows the grid feeds from one column of via
stacks at each edge of the gap. Every supply segment stayed under its DC
electromigration limit, at worst 0.521 of it on a TopMetal1 strap at the
north-west of the ring and 0.421 of it on a Metal1 rail in the crossbar gap
at (1,618, 1,206) um. The coder lane's own sign-off run gave
3.49 mW on its bench, 0.042% of drop and at worst 0.061 of the
electromigration limit, on Metal1.

Process monitor keep-out
------------------------

The north-east corner of the core keeps a 250 x 250 um area clear of cells,
pins and shapes below TopMetal1 for the process monitor. Only the grid's
TopMetal1 and TopMetal2 straps cross it.

Open items
----------

Release 2.0 is not signed off. The recorded sign-off run of commit f57fd0c
gave SIGNOFF OPEN, with 29 checks passed, DRC clean with the seal ring and
fill, and LVS matched; its mutant score stands open, as at releases 1.0 to
1.2. The release run of the same build gave SIGNOFF FAIL on the mutant
score alone, with 30 checks passed. The coder lane's recorded and release
runs gave SIGNOFF PASS. These items are open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - mutants caught at the chip
     - 25 of 30 (83.3%) against a bar of 26 (85%), and 18 of 20 in control.
       The five survivors change nothing that a pin shows.
   * - cells
     - 44,349 in all (30,559 at the top, 678 spares and 3,278 in each lane)
       against about 30,000 planned

Release 1.2's open items of starting utilization and global routing do not
apply to release 2.0. Its outline comes from the 52% starting utilization,
and its global route ends without overflow, as the release 2.0 run records
give. Every bank's read now keeps to one wire stage each way: the request
stages are 451 to 632 um and the return stages 651 to 746 um, routed, with
a read latency of 5 cycles on the RTL and on the routed netlist, as the
Floorplan record gives.
