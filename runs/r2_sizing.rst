Release 2.0, run 1: sizing and the north row
============================================

Release 2.0 is a new die in the outline that the 52% starting utilization
gives. The sizing script ``flow/scripts/r2/size.tcl`` runs alone on the
release 2.0 netlist with ``make r2-size``, which takes seconds and changes
nothing, once for each arrangement of the north row. The figures below come
from that target on the synthesis of commit 00ed7e7, in the development
build. The recorded run will repeat them.

Starting utilization
--------------------

The count takes every standard cell of both levels from the netlists before
scan, the release field's eight ties among them, the twelve SRAMs and the
spare clusters that the layout adds, over the core less the 250 um keep-out.
The sizing plans the spares from 2% of the top's logic cells: one cluster of
49 cells at the framer's word stage and as many common clusters of 17 cells as
bring the total to that share.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - standard cells, top (30,549 logic cells and their ties)
     - 559,889 um2
   * - standard cells, four lanes
     - 195,890 um2
   * - SRAMs
     - 938,899 um2
   * - spares, planned (34 clusters, 610 cells)
     - 7,161 um2
   * - core at 52%
     - 1,826.40 um, the nearest whole sites, and 1,825.74 um, the nearest
       whole rows
   * - die with the 362.88 um ring
     - 2,553 um square, 6,517,809 um2, under the goal of 6,528,025 um2

Each side takes the nearest whole count of sites and rows. Rounding the height
up a row, as release 1.x's script does, gave a core of 1,829.52 um and a
2,556 um die, over the goal, so the release 2.0 script rounds to the nearest.

North row
---------

The north row binds the core. West to east it holds the west strip, a
level-2 store, the passage, both lane columns and their channel, the lanes'
halo and the keep-out. The sizing grows the core a row at a time until the
stack fits, so an arrangement that does not fit shows as grown rows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 12 12 10 10

   * - arrangement
     - channels
     - passage (um)
     - lane channel (um)
     - north row (um)
     - grown rows
     - die (um)
   * - ``release_1``
     - release 1.x: strap stacks in every column over the lane channel and
       the passage, rows in the passage
     - 88.00
     - 290.31
     - 1,830.64 of 1,833.60
     - 2
     - 2,560, over the goal
   * - ``lane_edges``
     - two stack columns a net in the lane channel, one at each edge; rows
       and stacks in the passage
     - 88.00
     - 286.96
     - 1,827.29 of 1,830.24
     - 1
     - 2,556, over the goal
   * - ``edge_fed``, chosen
     - two stack columns a net in the lane channel; the passage without rows
       or stacks
     - 83.68
     - 290.31
     - 1,826.32 of 1,826.40
     - 0
     - 2,553

The chosen arrangement takes the passage's rows away, since its 208 wires need
83.52 um of tracks and nothing in it needs a row, and it feeds the lane
channel's short rows from one via stack column a net at each edge, so the
other strap columns close no tracks there. The passage and the lane channel
keep the widths their wires need. The lane channel takes the one whole gcell
that the north row leaves over, 7.2 um, and the crossbar gap under it grows
with it to 310.56 um. The first layouts fed the channel from one column a net;
the flow's own drop analysis then read 183 mV on VDD in the crossbar gap's
rows, which were fed from one end, and the second column at the other edge
took it to 53 mV.

What failed or was not run
--------------------------

- ``release_1`` and ``lane_edges`` do not fit the 52% outline; the table
  shows by how much.
- The figures are from the development build. The recorded runs of
  commits c176256 and f57fd0c, from clean checkouts, printed the same
  sizing: core 1,826.40 x 1,825.74 um, die 2,553 um, 52.01%.
