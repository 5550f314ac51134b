Release 2.0, run 4: clock tree and timing
=========================================

The figures come from ``make r2-gds`` on commit 00ed7e7 in the development
build, 8 threads, and from ``signoff run --only slack,crossings`` on its
final layout. The clock tree, the repair behind it and the first two timing
rounds are release 1.0's settings and scripts, unchanged, in release 2.0's
flow variants.

Clock tree
----------

The core clock's tree has 1,251 buffers and 167,377 um of wire, its
latencies run from 1,312 to 2,545 ps, and the tree builder's own spread is
1,233 ps between the gated and free branches; by the timer the core clock's
registers lie 1,046 ps apart and the pixel clock's 830 ps, which the tree
builder reports as within its skew bound of 0.25 ns, set for each of its
clusters. The link balance puts 36 cells ahead of the link pads, as on
release 1.x. The repair behind the tree inserts 435 buffers and 639 hold
buffers.

Timing rounds
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - round
     - before
     - after
   * - layout constraints, setup and hold
     - setup -1.379 ns, hold +0.072 ns
     - setup -0.958 ns, hold +0.131 ns
   * - scan shift constraints, hold
     - hold -0.630 ns
     - hold +0.132 ns
   * - link outputs' drive (``flow/scripts/r2/eco_link.tcl``)
     - 7 single- and double-strength buffers on link output wires
     - all eight-strength, 14 nets routed again, no violation

The layout constraints' worst paths are ``scan_en`` into the pixel FIFO's
scan enables and the chains' ends at ``scan_out``, and the pixel and link
ready inputs, whose hold cells the scan shift round adds for the test clock.
Sign-off times them against the tester's 20 ns: ``scan_out`` and the ready
inputs in the shift and capture modes, and ``scan_en`` in the capture mode,
which leaves it free, so that its fall before the capture edge and its rise
after it are timed at every scan enable and clock gate test enable (run
record Scan enable around the capture edge). Each of them passes.

The first sign-off timing of a routed release 2.0 layout, before the third
round existed, failed one item: ``link_data[13]`` missed its output setup at
the slow corner by 0.164 ns. The link output registers stand by the framer
and the forwarded clock's delay chain, in the south-east, and the upper link pads lie up to 1.5 mm north of
them; repair had put single-strength buffers on some of those wires, and the
layout's constraints leave the link outputs to sign-off. Moving the
registers beside their pads lengthened their clock branches instead and
failed eight outputs by up to 1.227 ns, so the registers stay and the third
round gives those buffers and inverters eight-strength drive.

.. list-table:: Sign-off timing of the final layout
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - release 1.2, recorded
   * - setup, worst of every mode and corner
     - +0.352 ns, ``pix_data[0]`` at slow
     - +0.240 ns, ``pix_data[0]`` at slow
   * - hold, worst of every mode and corner
     - +0.118 ns, bank 1's SRAM inputs at fast
     - +0.116 ns

Release 2.0's layout, run 6
---------------------------

Run 6 (run record Release 2.0, run 6) placed the read stages again with the
same clock tree settings and timing rounds. Its figures come from the
recorded run of commit f57fd0c, whose logs and sign-off run give the
following; its final layout equals the development build's of run 6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 6, commit f57fd0c
     - run 4, commit 00ed7e7
   * - core clock tree: buffers, wire
     - 2,079, 170,711 um
     - 1,251, 167,377 um
   * - core clock latencies, tree builder's spread
     - 1,254 to 2,517 ps, 1,263 ps
     - 1,312 to 2,545 ps, 1,233 ps
   * - registers apart by the timer, core and pixel clock
     - 1,048 ps, 882 ps
     - 1,046 ps, 830 ps
   * - repair behind the tree
     - 411 buffers, 782 hold buffers
     - 435 buffers, 639 hold buffers
   * - first timing round (layout constraints), before and after
     - setup -1.424 to -1.181 ns, hold +0.055 to +0.125 ns
     - setup -1.379 to -0.958 ns, hold +0.072 to +0.131 ns
   * - scan shift round, hold before and after
     - -0.613 to +0.132 ns
     - -0.630 to +0.132 ns
   * - link outputs' drive round
     - 6 buffers to eight-strength, 12 nets routed again
     - 7 buffers to eight-strength, 14 nets routed again
   * - sign-off setup, worst of every mode and corner
     - +0.405 ns, ``link_data[15]`` at fast (+0.555 ns at slow)
     - +0.352 ns, ``pix_data[0]`` at slow
   * - sign-off hold, worst of every mode and corner
     - +0.108 ns, the level-1 store's inputs at fast
     - +0.118 ns, bank 1's SRAM inputs at fast
   * - clock skew at the registers, latency (sign-off)
     - 0.708 ns, 1.843 ns
     - 0.729 ns, 1.921 ns

The core clock's tree has two thirds more buffers than run 4's. A likely
cause, read from the layout and not tested: the tree builder clusters sinks
by place, and the station output regions, the return stages' box and the
request bands put the stations' and the crossbar's registers into small
groups of their own in the crossbar gap. Its wire grew by 2%, and its latencies and spread
stayed within 60 ps of run 4's. The pixel inputs are no longer the closest
setup paths: their capture registers moved with the placement, and the
pixel inputs' worst setup is +0.663 ns at slow by the hand-off read-back.
The link outputs are now the closest at both corners.

What failed or was not run
--------------------------

- In run 4's layout the pixel inputs stay the closest setup paths: their
  capture registers stand by the pixel FIFO, 400 um and more from their
  pads, behind the delay cells that the scan shift round adds for the test
  clock's hold. In run 6's layout, release 2.0's, the link outputs are.
- Run 4's figures are from the development build, and the recorded run of
  commit c176256 repeated them. Run 6's figures are from the recorded run
  of commit f57fd0c.
- Why the tree builder made two thirds more buffers in run 6 was read from
  the layout's regions, not tested by a run without them.
