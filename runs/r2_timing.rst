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
scan enables and the chains' ends at ``scan_out``, which sign-off holds at 0
or times against the tester's 20 ns in the scan modes, and the pixel and link
ready inputs, whose hold cells the scan shift round adds for the test clock.
Sign-off times each of these in its own mode, and passes them.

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

What failed or was not run
--------------------------

- The pixel inputs stay the closest setup paths: their capture registers
  stand by the pixel FIFO, 400 um and more from their pads, behind the
  delay cells that the scan shift round adds for the test clock's hold.
- The figures are from the development build; the recorded run is still to
  come.
