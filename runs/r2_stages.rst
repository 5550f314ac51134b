Release 2.0, run 6: return stages
=================================

The figures come from ``make r2-gds`` in the development build, 4 threads,
with the placement hooks of this run, and from the floorplan record and the
own checks on its final layout. A second build of the same hooks, after
their comments were edited, gave the same placed and final DEF byte for
byte. The layout of runs 2 to 5, which the recorded run of commit c176256
measured, is the starting point. This layout is release 2.0's, at commit
f57fd0c.

Cause
-----

Runs 2 to 5 left every bank's return stage at 1,228 to 2,097 um routed. The
floorplan record's measure takes the longest path from any station read
data register, valid flag included, through any gate to a reader register,
summed along the routed wires from pin to pin. Reading those paths on the
run 5 layout gave four causes:

- The worst paths were the valid flags'. They met in gates at the gap's
  bottom, about y = 805 um, and went on to the reader's link flag, whose
  register and next-state gate stood 880 um east, by the framer, outside
  the read stages' region.
- Each station's read data register stood at its SRAM's pin, up to 416 um
  along the channel from the gap, and the data of the upper banks went down
  past bank 2's west side to the merge gates at the gap's bottom.
- Timing-driven global placement buffers nets as it goes. On the return
  stages its buffers formed chains of up to twenty, which joined no region
  and wound across it.
- The legalizer keeps a cell that is not a region's member out of that
  region. The repair's buffer trees on the return buffer's write selects
  were therefore pushed to the edges of the box that holds their loads, and
  a path from a tree's root to a register went from one edge to the other
  and back.

Changes
-------

``flow/scripts/r2/placement.tcl``, ``flow/scripts/r2/stitch_spares.tcl`` and the
new pre-legalization hook ``flow/scripts/r2/legalize.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - change
     - place (um)
     - contents and reason
   * - station output regions, one a channel
     - the channel's 96 um at its gap end, between the two SRAMs' halos,
       for example 1,254.61 to 1,350.66 by 1,199.26 to 1,278.98 for banks
       0 and 1
     - the two stations' read data registers and valid flags, and the 42
       gates that only this channel's stations reach (the first merge of
       the two banks), at 60% of the rows; the channel's density cap is
       cut around it. The SRAM's output wires to these registers stay
       inside the bank's read cycle.
   * - return stages' box
     - 1,442.88 to 1,569.47 by 928.24 to 1,054.83, the gap's centre at
       the columns' middle
     - the reader's return buffer, link page, link flag, write pointer and
       count, and the 365 gates that two or more channels reach on the way
       to them, at 75% of the rows; five columns: entries 0 and 1, the merge
       and the link registers, entries 2 and 3, each entry with its write
       select gates, so that a bit's merge runs along a row and an entry's
       select down a column
   * - request bands
     - the gap's width, 1,054.83 to 1,204.94 above the box and 778.12 to
       928.24 below it
     - the request registers of banks 0, 1, 4 and 5 above, of banks 2, 3,
       6 and 7 below, at 25% of the rows
   * - after global placement
     -
     - the placer's 35 buffers and 1 inverter pair that lie wholly between
       members of these regions are taken out, and each valid flag stands
       at its region's corner nearest the box
   * - before legalization
     -
     - each return register's write select gates (278) stand at the
       register; the 25 buffers of the read stages' trees move to the
       centre of their loads, deepest first, join the region of most of
       their loads, and are held, so that the timing repairs after the
       tree do not rebuild them elsewhere

The gap outside the box and the bands keeps the channel density, as
before. No other hook, constraint or setting changed.

.. image:: ../doc/r2_read_stages.png
   :width: 480
   :alt: The crossbar gap between the bank columns, 1,200 to 1,820 by 680 to
         1,300 um, with the stations' read data registers at the four
         channel ends, the request bands above and below, and the return
         stages' box of five columns at the centre highlighted

``make r2-stages-picture`` draws it from this run's final layout, cells
alone, with the stations' read data registers, the reader's registers and
the crossbar's request registers highlighted.

Trials
------

Each trial ran the flow from the floorplan to the routed layout, and the
return stages were read with the floorplan record's measure. The overflow
is the first global route's.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 13 13

   * - trial
     - placement
     - overflow (tracks)
     - worst return, valid (um)
     - worst return, data (um)
   * - 1
     - run 5 with the station output regions, registers only, and the link
       flag, write pointer and count in the read stages' region
     - 715
     - 2,363
     - 1,128
   * - 2
     - every reader register in the read stages' region, 35% density
     - 116
     - 1,790
     - 1,109
   * - 3
     - and the cross-channel merge gates in that region
     - 16
     - 1,091
     - 1,021
   * - 4
     - return stages apart from the request registers, both at 50%
     - 1,642
     - 1,914
     - 1,430
   * - 5
     - the same at 35%
     - 131
     - 1,278
     - 868
   * - 6
     - only the capture registers and merge gates in the return region
     - 892
     - 1,153
     - 861
   * - 7
     - a square return box at 55%, request bands at 25%
     - 8
     - 942
     - 757
   * - 9
     - and the one-channel gates in the station output regions
     - 18
     - 1,305
     - 669
   * - 11
     - and the placer's buffers and inverter pairs taken out
     - 4
     - 837
     - 700
   * - 13
     - the box in four quarters, one an entry
     - 1
     - 918
     - 844
   * - 15
     - the box in five columns at 75%
     - 0
     - 1,000
     - 797
   * - 17
     - and the write select gates at their registers, the trees at their
       loads' centres
     - 1
     - 763
     - 729
   * - 18
     - and the lanes' output receivers in a region under the lane channel
     - 1,682
     - 1,343
     - 675
   * - 19
     - request registers beside the box, by column, at 50%
     - 4
     - 1,102
     - 702
   * - 21
     - and the tree buffers held and joined to their loads' regions
     - 3
     - 815
     - 702
   * - 22, kept
     - request bands above and below the box, as in trial 17, with
       trial 21's trees
     - 0
     - 746
     - 712

Trials 8, 10, 12, 14, 16 and 20 are left out of the table: each changed
one figure of its predecessor (box density, buffer removal without the
inverter pairs, valid flags at the corners, a square box at 75%, trees
moved but not held, trees held but left outside the regions) and decided
nothing that the rows above do not show. Trial 17's single edge over stood
at the lane channel's entry, by lane 0's corner: the lanes' output receivers
had moved under lane 0. Its region (trial 18) made routing far worse, as the
dispatcher's did in run 3.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - this run
     - runs 2 to 5
   * - request stages
     - 451 to 632 um
     - 471 to 793 um
   * - return stages
     - 651 to 746 um
     - 1,228 to 2,097 um
   * - read latency, RTL and routed netlist
     - 5 cycles on every bank
     - 5 cycles on every bank
   * - global route overflow, first and last route
     - 0 and 0 edges
     - 0 and 0 edges
   * - floorplan and scan check
     - 20 of 20
     - 20 of 20
   * - spares: grid pitch, clusters, cells; starting utilization in the
       floorplan check
     - 210 um, 38, 678; 52.04%
     - 205 um, 34, 610; 52.01%
   * - setup, worst of every mode and corner
     - +0.405 ns (func, fast)
     - +0.352 ns (func, slow)
   * - hold, worst of every mode and corner
     - +0.108 ns
     - +0.118 ns
   * - static IR drop, worst
     - 1.15% (13.7 mV)
     - 1.64% (19.7 mV)
   * - power at the typical corner, the workload
     - 117.2 mW
     - 117.3 mW
   * - placed cells, cell area
     - 41,856, 759,925 um2
     - 41,104, 757,839 um2
   * - DRC, LVS
     - 0, clean
     - 0, clean

The sign-off figures come from four runs of the sign-off command with
``--only`` on this layout, none of them with the record:

- every check but the bench, coverage, mutants, DRC and the record: 23
  passed, every timing check among them. LVS and levels failed there
  because the build's lane sign-off had not judged the lane's GDS as
  ``make r2-gds`` streamed it again.
- after ``make signoff-lane`` (SIGNOFF PASS), the bench, LVS and levels:
  all passed.
- the bench, gate simulation, power, IR drop, size, grid and routing, so
  that power and IR drop have the bench's activity: all passed.
- DRC of the GDS with seal ring and fill (2,400 s at 4 threads), antenna,
  placement and macros: all passed.

The goals check failed in each part, since each lacked a figure that
another part measured: the die's area, 6,517,809 um2 as before, or the
bench's samples per kilocycle, 1000.

The spare grid changed with the framer's placement. The word stage's point
moved from (1,444.2, 693.6) um to (1,533.6, 633.1) um, and the coarsest
pitch that holds the 34 clusters that the sizing plans came out at 210 um
with 38 points, against 205 um and 34 points before. A cluster goes to every
point, so the layout holds 38 clusters, 678 spare cells and 38 spare
flip-flops, and the floorplan check's starting utilization, which counts the
spares from the layout, reads 52.04%, inside its band of 51.5 to 52.5%. The
word stage's cluster, ``spare_10``, holds 49 cells within 31.1 um of its
point, and each release field tie stands 1.9 um from its spare tie of the
other value.

The closest internal setup paths are now the SRAMs' outputs into the
stations' read data registers, at +0.866 ns after placement: the registers
stand up to 400 um from the farthest output pin.

What failed or was not run
--------------------------

- The sign-off figures above come from runs in four parts, none of which
  could judge the goals. The recorded run of commit f57fd0c later judged
  this layout whole, with its final DEF byte for byte that of this build,
  and gave the same figures, the goals passing (run record Release 2.0,
  run 5, recorded run of commit f57fd0c).
- Coverage and the mutants read the RTL, which this run leaves as it was;
  they were not run again.
