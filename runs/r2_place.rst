Release 2.0, run 2: placement, read stages and spares
=====================================================

The figures come from ``make r2-gds`` on commit 00ed7e7 in the development
build, 8 threads, and its placement stage's log and summary
(``3_place_summary.txt``). A clean checkout of commit 0180ed5, which only
fixes the core's side at the value that the sizing gave, rebuilt the lane
and the chip at 6 threads from an empty build folder to the same final DEF
and netlist, byte for byte. The recorded run will repeat them.

Floorplan
---------

The macro placement script ``flow/scripts/r2/macros.tcl`` places the stack of
the chosen north row (run 1): the north row fills 1,826.32 of 1,826.40 um. The
rows script ends 118 rows at the passage's edges and keeps global placement
out of it with a blockage. After the grid, ``flow/scripts/r2/pdn_vias.tcl``
takes the strap via stacks below TopMetal2 out of the lane channel, its mouth
under the lanes and the crossbar gap, except two full columns a net, one at
each edge: 4,055 vias and 811 pads in all. The floorplan's tie
repair leaves the release field's eight ties by name, since they and their
nets are held before it runs.

Regions and caps
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - region or cap
     - place (um)
     - contents and reason
   * - read stages
     - 1,360.66 to 1,651.70 by 887.01 to 1,096.05, the gap at the bank
       columns' middle
     - the crossbar's request registers and the reader's capture registers
       (its buffer and link page), 479 cells, so that each bank's request
       and return stages are as short as the columns allow
   * - gap beside the read stages
     - the rest of the gap, 502.74 to 887.01 and 1,096.05 to 1,480.32
     - channel density, 50%
   * - the lane channel's mouth
     - 1,081.92 to 1,929.20 by 1,480.32 to 1,606.50, under the lanes
     - channel density, 50%
   * - entry band
     - 1,330.40 to 1,680.72 by 1,576.26 to 1,606.50, eight rows
     - no cell during global placement, so that the lanes' input wires,
       which come in under lane 0 from the dispatcher, enter the channel at
       its mouth with room to turn; lifted after legalization with the
       passage's blockage

Every member of the read stages' region ends inside its box after
legalization. The placement summary reads a worst setup slack of +0.842 ns at
the slow corner on the layout's constraints, no negative slack, and
713,498 um2 of standard cells.

A region for the registers that drive the lanes' inputs, in the lane
channel's lower half, with the channel at channel density, was part of the
layouts before this one. It held 105 cells, since most of the lanes' inputs
come from the dispatcher's gates, not its registers, and it cost one edge of
overflow at the channel's entry (run 3), so it was taken out.

Spares
------

After global placement and scan stitching, ``flow/scripts/r2/stitch_spares.tcl``
checks that no synchronizer's first stage feeds a lockup latch (none did)
and puts 34 clusters, 610 cells, on a square grid from the framer's word
stage: the coarsest pitch, 205 um, that gives the 34 clusters the sizing
planned. The stage's point moves to the nearest place on a row, at
(1,444.2, 693.6) um. Grid points keep clear of macro halos, the keep-out, the
passage and the regions. Each spare input goes to a tie-low net of at most
eight pins, outputs stay open, and the 34 spare flip-flops stand outside the
four chains of 2,297 to 2,298 flip-flops. Each of the release field's ties
and a spare tie of the other value from the stage's cluster abut in one of
the eight rows nearest the stage and keep their sites: every pair is 1.9 um
from centre to centre. The legalizer then places the design with the
spares, before the clock tree, and decaps go in later, so none gives way.
Every common cluster stands within 60 um of its point, the stage's cluster of
49 cells within 25.7 um.

Read stages
-----------

The floorplan record measures both wire stages of every bank on the routed
layout. The request stages come out at 471 to 793 um. The return stages, from
each station's read data register to the reader's capture register, come out
at 1,228 to 2,097 um: each station's register stands at its SRAM's pin, spread
over the bank's 416.64 um width, and the eight stations' data meet in gates
that global placement puts where it likes. They stand open in the pending
rows of release 2.0, with the trials.

What failed or was not run
--------------------------

- The return stages miss the 0.8 mm of one stage, as above. Trial on an
  earlier layout: the merge gates in the read stages' region cut the worst
  from 2,359 to 1,805 um and bank 0's to 1,450 um, but left 40 gcell edges
  over at global route. Run 6 (run record Release 2.0, run 6) closes them
  at 651 to 746 um in the layout of release 2.0.
- Placing the lane drivers' gates, which are most of the lanes' input drivers,
  or the crossbar's write queues, in regions of their own made global routing
  far worse (run 3).
- The figures are from the development build. The recorded run of commit
  c176256 repeated this layout; release 2.0's recorded run, of commit
  f57fd0c, has run 6's.
