Place 1: both levels at full size
=================================

The first runs took the coder lane and the chip from RTL to detailed placement
with ``make lane-place`` and ``make top-place``, with the 115 MHz core clock.

The lane placed at 298.8 um square, 66% utilization as synthesized and 80%
after scan and repair. Its worst path runs from ``grp_coef[0]`` into the count
registers, with +1.14 ns of slack.

At the chip, every negative setup path was one of the 19 link outputs against
``link_fclk``. Before the clock tree the forwarded clock is ideal, so the delay
of the ``clock_delay`` chain and its pad (about 8 ns) is not counted. With
``link_clk`` and ``link_fclk`` propagated by hand the worst became -0.73 ns,
still pessimistic because the link clock net has no tree yet. The core clock
met with +0.72 ns (level-1 row-store read data into its register), the link
clock with +4.05 ns and the pixel clock with +4.77 ns.

Hold misses at the fast corner, -0.19 to -0.23 ns, were all flip-flops that
drive SRAM ``A_DIN`` pins, whose hold time is about 1 ns. Hold repair after the
clock tree needs a margin for them.

A first floorplan with a 40 um channel between the lane columns overflowed a
trial global route by 14,114. Sizing that channel from the 695 lane pins
(238.6 um), adding a channel of 117.2 um between the lanes and the bank tops and
centring the crossbar gap under the lanes brought it to 992. The remaining hot
spot is the strip between the level-2 stores and the left lanes.

.. list-table::
   :header-rows: 1

   * - figure
     - coder_lane
     - eudialyte
   * - cells after synthesis
     - 3,679
     - 30,449
   * - flip-flops
     - 615
     - 7,107
   * - setup WNS, slow
     - +1.140
     - -5.457 (link outputs, ideal forwarded clock)
   * - hold, fast
     - +0.055
     - -0.233
   * - trial global route overflow
     - 0
     - 992

Not checked in this run: clock trees, routing, antennas, IR drop, the shift
simulation of the chains.
