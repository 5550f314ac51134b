Release 2.0, run 3: global route and the congestion map
=======================================================

Release 1.x's global route ends two gcell edges over by two tracks: at the
lane channel's mouth east of lane 0, where lane 0's and lane 2's input wires
from drivers west of the lanes turn the corner, and in the crossbar gap at the
lower bank channel on a VDD strap column. Release 2.0 sets out to design both
out. The trials below ran the flow to global route in the development build,
8 threads (the last rows at 3 threads as well, with the same counts), about
two minutes each, and each changed one thing that the previous map or
congestion report pointed to. The last row is commit 00ed7e7.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 22

   * - layout
     - first route (edges over)
     - after repair_design, repair_timing and power recovery (edges over)
     - where
   * - first floorplan: regions for the read stages (all crossbar and
       reader registers) and the lane drivers at the mouth, stacks cleared in
       the lane channel and the bank channels
     - 56
     - 56
     - horizontal at the mouth east of the lane channel, on a strap column;
       vertical across the gap at the read stages' top
   * - read stages cut to the request and capture registers; stacks cleared
       in the whole gap and the mouth under the channel; mouth at channel
       density
     - 25
     - 41
     - across the gap at the read stages' top; the channel's entry
   * - lane channel one gcell wider (the north row's remainder); gap beside
       the read stages at channel density
     - 3
     - 3
     - the channel's entry, east of lane 0
   * - entry band of four rows kept free of cells
     - 1
     - 2
     - the channel's entry; the gap beside bank 1
   * - two stack columns a net at the zones' edges, for the supply drop;
       lane channel at channel density; band of eight rows
     - 2
     - 5, 4, 1
     - the channel's entry (1,360.8, 1,598.4 um); the gap beside bank 1
       (1,418.4 to 1,447.2, 1,159.2 um)
   * - no region for the lane drivers' registers, and with it no cap on the
       lane channel; the entry band kept
     - 0
     - 0, 1, 0
     - after repair_timing only, one edge beside the level-1 store
       (828.0, 964.8 um), gone after the power recovery

Trials that made it worse and were not kept: the lanes' input driving gates
in a region, at the mouth or in the channel (911 to 1,388 edges, as their
inputs then crossed the mouth three to a gate); the crossbar's write queues
in a region under the channel (491); a lower placement density of 0.55 (4);
a 30% cap in the lane channel (10); 100 rounds of congestion removal in place
of 30 (the router stopped after 15 with the same 4 edges).

Congestion map
--------------

``make r2-congestion-map`` draws ``runs/r2_congestion.png`` from the route
guides of a global route over its placed design: the larger of each gcell's
vertical and horizontal demand over the open layers' capacity, blue at zero
through green and yellow to red at one and over, with the macros outlined in
white. The script counts a guide that spans two gcells or more as a wire; its
demand totals lie within 0.2% of the router's. It takes no blockage off, so
the SRAMs' Metal5 stripes show against a full gcell.

The committed map is drawn from the global route of run 6 (commit 8b034e3,
run record Release 2.0, run 6), the layout of release 2.0's final
arrangement, in the development build, whose final layout matches that
commit's byte for byte.

.. image:: r2_congestion.png
   :width: 600

The map shows no gcell over its capacity and 406 over 0.9; the peak, a ratio
of 1.000, is the gcell at 820.8, 806.4 um, by the east edge of a west-side
level-1 store. The other busy places are the lane channel's lower end where
it meets the crossbar gap, the gap beside the upper banks, and the bank
channels' ends. The map of commit 00ed7e7, before run 6, showed no gcell over
its capacity and 768 over 0.9, the busiest at the gap beside banks 1 and 2,
where the read stages' region of that run met the rest of the gap.

What failed or was not run
--------------------------

- The global route of commit 00ed7e7 ends its first route and its last
  route after repair with no edge over. The incremental route after
  repair_timing had one edge over by one track, which the power recovery's
  route cleared; the own check reads the first and the last route, and the
  log keeps the one between.
- Only the registers among the lanes' input drivers could be placed by a
  region; their gates stand west of the lanes by their queues, and the entry
  band gives their wires the room to turn at the mouth.
- The figures are from the development build; the recorded run is still to
  come.
