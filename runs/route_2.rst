Route 2: the open sign-off items, RTL freeze and the recorded runs
==================================================================

These runs closed the items that the chip's run 4 (record Route 1) left open,
froze the RTL and the outline, and ended in the recorded sign-off runs of both
levels, made with ``make signoff`` and ``SIGNOFF_ARGS=--record`` from a clean
checkout.

RTL changes
-----------

Two changes came from the sign-off reports, and the RTL was frozen after them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - the reset synchronizers' test bypass goes through a mux cell
     - synthesis had built the bypass in a hazard-free form whose consensus
       term still carried ``rst_n`` into every domain's resets and clock gate
       enables in functional mode, so ``crossings`` found 2,398 raw reset
       crossings there
   * - lane i takes ``scan_in[i]`` from its pad in the RTL and heads chain i
     - the RTL tied the lanes' ``scan_in`` low while the stitched chains drove
       them, so ``equiv`` and ``rtl`` found three lane inputs that differ

After them, ``crossings``, ``structure``, ``equiv``, ``rtl``, ``slack``,
``sdc``, ``constrained``, ``exceptions`` and ``clocks`` passed on the rebuilt
layout (``signoff run --only`` with their own output folders), and the scan
shift simulation of the routed netlist passed on all four chains (2,392,
2,392, 2,392 and 2,391 flops).

Constraints
-----------

In shift and capture, ``link_fclk`` was timed as a data output that the tester
strobes, a half-cycle path through the inverted clock that missed by 4.25 ns at
the slow corner. The test modes now declare it as the test clock forwarded
through its delay chain, as functional mode does, and every mode meets at every
corner. Case analysis also holds ``test_mode`` and ``scan_en`` on the pads'
core-side pins.

Electrical
----------

One driver of the level-2 store's write data reached 321 fF against its limit
of 300 fF on extracted wires. The ECO's layout round now runs
``repair_design`` ahead of timing repair, and ``electrical`` passed.

Fill and decap cells
--------------------

The chip's GDS missed the kit's density rules. Measured on run 4's GDS with
800 um windows stepped as the deck steps them, before and after the new fill:

.. list-table::
   :header-rows: 1

   * - layer
     - global before
     - worst window before
     - global after
     - worst window after
   * - GatPoly
     - 9.66%
     - 4.0%
     - 17.45%
     - not windowed
   * - Metal2
     - 34.89%
     - 18.19%
     - 40.15%
     - 28.16%
   * - Metal3
     - 42.34%
     - 19.28%
     - 48.56%
     - 29.81%
   * - Metal4
     - 44.04%
     - 22.27%
     - 49.11%
     - 29.67%
   * - Metal5
     - 42.42%
     - 17.41%
     - 47.95%
     - 28.88%

The windows over the bank columns were low because the kit's fill squares
rarely fit between routed wires over the standard cells, not because of the
SRAMs, whose own metal is 37 to 48%. The kit's deck, run on that GDS for
density and for its Activ, GatPoly and metal fill rules, found no marker. It
was also seen to fail on a GDS with a fill tile set too close to a cell.

About 64,800 decap cells (0.80 mm2) now fill the free rows before detailed
routing. Detailed routing and both ECO rounds ended with no violation, and the
kit's Metal1 rules found no marker next to them.

Global routing
--------------

Global routing still ends just over its adjusted capacity, with free tracks
left on every edge, and detailed routing ends clean. The overflow sits where
vertical wires crowd past the TopMetal1 strap columns: the 64 um passage
between the level-2 row stores and the lanes, the corners of the lane
channel's mouth and the crossbar gap. A via stack at every row under each
strap had closed about nine of the fifteen vertical Metal2 and Metal4 tracks
there. With two via columns a strap, the clean checkout's run ends with 1
gcell edge over by 1 track (before: 16 edges by 17 tracks in run 4). The
result moves by tens of edges with small changes of the placement, so the
remaining edge is listed as open rather than tuned away. A Metal2 adjustment
of 0.3 over the passage alone made it worse (96 edges) and was taken out. The
lasting fix is room in the floorplan: the passage is what the keep-out and the
lane columns leave, and the plan sizes it to the 60 um minimum.

Mutants
-------

The lane's unit bench now follows the sign-off bench rules and runs as an
extra bench of the lane's sign-off, with committed vectors for all three
contexts, segment ends at every page offset, early page requests and counts of
16 to 18 bits at a group's first coefficient, which lane 0 of a four-lane chip
never reaches. The lane catches 29 of 30 mutants and 19 of 20 in control.

At the chip, the ``edges`` run now holds each frame's high-water mark to its
page counts, and the ``resets`` run offers a frame and a packet on the first
pixel clock edge that the reset rule allows and on the edge before it. The
chip catches 25 of 30 and 17 of 20 in control. The five survivors change
nothing that a pin shows, as ``signoff/pending`` says.

Recorded runs
-------------

The clean checkout (commit c198204) built both levels with ``make signoff``.
Its lane run gave SIGNOFF PASS and was recorded. The chip's run found one
crossing unlisted, since its fourth chain ended on the link ready
synchronizer's output, and was stopped; the entry for the idle ``scan_out``
pins was widened to any chain end (commit e89a0a5), and the chip's run was
made again on the same layout with ``make signoff-top`` and
``make own-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - coder_lane
     - eudialyte
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (mutants)
   * - setup, func, slow / fast
     - +1.587 / +3.545 ns
     - +0.486 / +0.412 ns
   * - setup, shift and capture, slow
     - +8.370 ns
     - +5.671 ns
   * - hold, every mode, fast
     - +0.068 ns
     - +0.051 ns
   * - clock latency, skew, port skew
     - 0.747, 0.035, 0.018 ns
     - 2.129, 0.728, 0.104 ns
   * - static IR drop
     - 0.014%
     - 0.764% (9.2 mV)
   * - power on the workload
     - 1.21 mW
     - 108.9 mW, 54.4 mW of it in the pads
   * - DRC, LVS, antennas, routing
     - clean
     - clean (the decks took 56 minutes)
   * - cells synthesized
     - 3,684
     - 30,329
   * - cell area, utilization
     - 70,348 um2, 82.0%
     - 737,869 um2, 60.2%, decaps aside
   * - die
     - 299.17 um square
     - 2,567 um square
   * - coverage, lines and branches
     - 98.7%, 99.3%
     - 98.3%, 97.3%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 25 of 30, 17 of 20

The verdict lines of the two runs, from their logs::

    SIGNOFF PASS coder_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

    PASS  equiv        6 of 6 items passed, 110 s
    PASS  crossings    10 of 10 items passed, 115 s
    PASS  slack        66 of 66 items passed, 147 s
    PASS  ir           2 of 2 items passed, 744 s
    OPEN  mutants      1 of 2 items passed, 865 s
    PASS  lvs          27 of 27 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 3350 s
    SIGNOFF OPEN eudialyte (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The ECO's layout round took setup from +1.440 to +0.988 ns and hold from
-0.158 to +0.100 ns in the flow's own timing, and its scan shift round left
hold at +0.100 ns; both rerouted with no violation. The two levels' figures
are in ``runs/signoff.csv``.

Own checks
----------

``make own-checks`` ran on the recorded runs' files:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - PASS, no control output unknown after reset
   * - scan shift through every chain at 50 MHz, routed netlists
     - PASS, chains of 2,392, 2,392, 2,392 and 2,391 flops
   * - bank read latency, RTL and routed netlist
     - PASS, 5 cycles to every bank
   * - flat timing, every mode at slow and fast
     - PASS, the same worst slacks as sign-off's (setup +0.486 ns at slow and
       +0.412 ns at fast, hold +0.051 ns)
   * - floorplan record
     - written from the final layout
   * - DC electromigration
     - PASS at both levels, worst 0.020 of a limit in the lane and 0.357 in
       the chip, on a TopMetal1 strap by the north-east of the ring

The chip's first electromigration run failed: 29 VSS segments between
TopMetal1 and TopMetal2 at the strap column x = 760.88 um matched no via
within 2 um of either node. The vias were there (the TopVia2 array at
758.88 to 762.88 and 607.68 to 611.68 um for the segment from 760.88, 604.80
to 755.88, 609.68), but the solver puts a via segment's nodes on the grids of
their own layers, up to about 7 um apart. The check now measures a via's
distance to the box that the two nodes span, with the limits unchanged; its
cases still pass and fail as before, and the second run placed every
segment.

