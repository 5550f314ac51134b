Route 3: the review changes, closure items and the recorded runs
================================================================

These runs followed two changes to the frozen RTL that came from a reading of
the specification against the RTL, measured both levels' mutant scores with
their main benches alone, as a release counts them, reworked the floorplan
around the chip's global-route overflow, explained the chip's clock skew, and
ended in the recorded sign-off runs of both levels, made with ``make
signoff`` and ``SIGNOFF_ARGS=--record`` from a clean checkout of one commit.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason and test
   * - each lane holds as many subband contexts as the subband-to-lane table
       gives its busiest lane, two at four lanes, with ``grp_context`` one
       bit wide
     - the third context (about 110 flip-flops with their selects, four times
       over) served no function; the lane's unit bench covers both contexts
       and fails on a token for a context the lane lacks
   * - a segment end lost to a full dispatcher queue is closed
     - a lost last group had left the precinct open until reset; the overrun
       test forces such a loss at four subbands and fails on the dispatcher
       before the change, and its stress set finds no overrun at the pins

Global routing
--------------

Run record Route 2 had put the last overflow edge in the 64 um passage between
the level-2 row stores and the lanes. The plan had sized nothing there: the
passage was the room left between the lanes, held east by the keep-out, and
the stores, held west by the strip beside the pads. The plan now derives it.
The level-2 lifting works its stores from their channel, whose west mouth
faces the pad gap, so its 208 wires to the rest of the core (126 out, 82 in,
counted from the synthesized netlist) run north or south through the
passage. Each TopMetal1 strap joins the Metal1 rails through a via stack of
two cut columns, whose 0.61 um pad with its spacing and one wire closes 3
vertical tracks on Metal2 and on Metal4, as the global router's capacities
agree (16 to 17 tracks in a gcell with a strap, 19 without). 208 wires at a
0.48 um pitch over two layers at a 60% share, and three strap columns of 3
tracks, give 88.0 um. The lane channel takes the same strap allowance.

With the passage at 88 um it no longer fills, and the overflow moved to the
corners of the lane channel's mouth: 8 edges over by 8 tracks. There the
lanes' inner edges cut the router's 7.2 um gcell columns, which kept 8 and 13
of their 19 vertical tracks. Lane 0's inner edge now falls on a gcell boundary
and lane 1 stays as far east as the keep-out allows, which left 2 edges over
by 1 track each. Three other changes were tried at global route and taken out
again: strap via stacks removed within 30 um of the mouth (3 edges, and the
final report stopped on the Metal3 pads left behind), a 30 um channel between
the lane rows (6 edges, at that channel's west entrance) and the same channel
on whole gcells (18 edges along its length).

.. list-table:: Vertical demand at global route, Metal2 and Metal4 against 19 tracks a gcell
   :header-rows: 1

   * - region
     - Route 2 plan
     - passage derived
     - lane edge on the grid
   * - passage, mean and edges at 19 or more
     - 66.5%, 44
     - 52.6%, 7
     - 54.0%, 2
   * - lane channel mouth
     - 73.5%, 27
     - 73.9%, 38
     - 64.8%, 23
   * - crossbar gap
     - 56.9%, 161
     - 60.3%, 79
     - 58.6%, 61
   * - overflow at the end of global route
     - 1 edge by 1 track
     - 8 edges by 8 tracks
     - 2 edges by 1 track each

The two edges left lie at the mouth's first gcell column east of lane 0, and
in the crossbar gap at the lower bank channel on a VDD strap column, the
tightest area of the die. At the mouth, 54 of lane 0's and 35 of lane 2's pin
nets come from input drivers that the placer put in the passage west of the
lanes, while the lanes' pins face the channel, so those wires turn lane 0's
corner. Detailed routing ends clean. The item stays listed in
``signoff/pending``.

Clock skew
----------

Sign-off's clock skew figure reads 0.728 ns on the Route 2 layout and 0.753 ns
on this one, against the lane's 0.035 ns. It is not a fault of the tree. The
arrivals at the slow corner on the layout with the derived passage:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival
   * - the top's own registers
     - 1.99 to 2.29 ns, a spread of 0.29 ns (0.30 ns on Route 2)
   * - the lanes' clock pins
     - 1.45 ns
   * - the SRAMs' clock pins
     - 1.95 to 2.03 ns
   * - the level-2 lifting's clock gate
     - 0.94 ns, ahead of its 1.25 ns gated branch

The lanes' pins are clocked about 0.7 ns before the top's registers on
purpose: the lane's own tree adds 0.747 ns, so its flops land inside the
top's spread. The skew figure spans the lanes' pins and the top's latest
registers. The timer's own clock skew report reads 1.4 ns, which is the
clock gate's input pin against its own gated registers, not a spread between
registers. Hold is worst at an SRAM data input with a 0.40 ns library hold
time, which the hold buffers cover.

Mutants as a release counts them
--------------------------------

A release counts only each level's main bench. The lane's main bench was the
chip's top bench, which reaches about 77% of the lane's lines, with the lane's
unit bench as an extra bench. The unit bench, brought to two contexts with a
context check, a rate floor, a token at reset release and sparse traffic, is
now the lane level's main bench; the chip's run still tests the lane where it
stands.

.. list-table::
   :header-rows: 1

   * - level and bench
     - mutants caught, all and control
     - survivors
   * - lane, unit bench alone
     - 29 of 30, 19 of 20
     - the clock gate's test enable inverted, and the idle term of the
       lane's clock enable held at 1: both only add clock edges in which no
       register that a pin reads changes
   * - chip, top bench alone
     - 25 of 30, 18 of 20
     - the five of record Route 2, each tried with three tests at the pins,
       as ``signoff/pending`` lists

Every top bench run now ends with a status request in which ``lane_overrun``
must be clear, and the link receiver fails any status packet that shows it.
``clockstop`` also stops ``core_clk`` across a reset while a settings packet,
a status request and a frame arrive.

ECO on extracted wires
----------------------

The first layout with the passage derived passed sign-off's slack but failed
``electrical`` on one pin: ``rebuffer7597`` (``sg13g2_buf_1``) drove 336 fF at
the slow corner against 300 fF, on a 1.1 mm net from the level-1 lifting to
the dispatcher beside the lanes. The ECO's ``repair_design`` had not seen it,
because the timer takes an extraction only once it is written and read back
as SPEF, so the ECO rounds had repaired against no extracted wires. They now
read their extraction back, and ``repair_design`` keeps a fifth of each load
limit and a tenth of each slew limit in hand. On the same layout sign-off's
``electrical`` then passed, with setup at +0.240 ns (a pixel input, behind
the hold buffers the scan shift round now adds) and hold at +0.126 ns. The
ECO's own session reads the link outputs about 1.1 ns short, where a
generated clock mixes the slow data with the fast corner's strobe, as the
sign-off notes warn; sign-off, one corner at a time, reads them at +0.70 ns.

Floorplan check on the final layout
-----------------------------------

The cells that the review changes took out of the lanes lower the starting
utilization in the frozen outline from 51.9% to 50.97%, below the check's
floor of 51.0% and the 52% target. The outline stays, as the freeze and the
locked goal on die area fix it, and the miss stands in ``signoff/pending``.
The floorplan check now holds a listed miss open instead of failing, and still
fails on a listed check that passes or on a row that names no check.

Recorded runs
-------------

A clean checkout of commit 4891388 built both levels with ``make signoff``
and ``SIGNOFF_ARGS=--record``. The lane's run gave SIGNOFF PASS, the chip's
SIGNOFF OPEN on its mutant score alone, and the project's own checks passed
but one. The floorplan check, run on the ECO's database, found chains 2 and 3
not stitched through: the scan shift round, now timing extracted wires, had
put more than six delay cells on a scan net, deeper than the check searched.
With the search bound at 40 (commit adc06b7, which changes that script alone)
the check was run again on the same database and traced four chains of 2,293
flops, with only the listed starting utilization open. The scan shift
simulation of the routed netlists had passed on all four chains in the same
run.

.. list-table::
   :header-rows: 1

   * - figure
     - coder_lane
     - eudialyte
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (mutants)
   * - setup, func, slow / fast
     - +1.332 / +3.456 ns
     - +0.240 / +0.480 ns
   * - setup, shift and capture, slow
     - +8.115 ns
     - +6.021 ns
   * - hold, every mode, fast
     - +0.071 ns
     - +0.126 ns
   * - clock latency, skew, port skew
     - 0.705, 0.029, 0.017 ns
     - 1.900, 0.752, 0.078 ns
   * - static IR drop
     - 0.042%
     - 0.879% (10.5 mV)
   * - power
     - 3.49 mW on the lane's own bench
     - 121.5 mW on the workload, 58.4 mW of it in the pads, each lane at its
       own bench's activity
   * - DRC, LVS, antennas, routing
     - clean
     - clean (the decks took 44 minutes)
   * - cells synthesized
     - 3,278
     - 30,334
   * - cell area, utilization
     - 60,380 um2, 80.9%
     - 751,085 um2, 59.1%
   * - die
     - 278.49 um square
     - 2,567 um square
   * - coverage, lines and branches
     - 98.5%, 98.2%
     - 98.7%, 98.2%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 25 of 30, 18 of 20

The verdict lines of the two runs, from their log::

    SIGNOFF PASS coder_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

    PASS  equiv        6 of 6 items passed, 90 s
    PASS  crossings    10 of 10 items passed, 91 s
    PASS  slack        66 of 66 items passed, 128 s
    PASS  ir           2 of 2 items passed, 523 s
    OPEN  mutants      1 of 2 items passed, 685 s
    PASS  lvs          27 of 27 items passed, 996 s
    PASS  drc          3 of 3 items passed, 2659 s
    SIGNOFF OPEN eudialyte (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Global routing in this run ended with 2 gcell edges over by 1 track each, as
in the trial, and detailed routing with no violation. The ECO's layout round
read setup at -1.453 ns before and -1.136 ns after in its own session, the
link outputs' mixed-corner artifact described above, and hold from +0.010 to
+0.131 ns; the scan shift round took hold from -0.679 to +0.133 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - PASS
   * - scan shift through every chain at 50 MHz, routed netlists
     - PASS, four chains of 2,293 flops
   * - bank read latency, RTL and routed netlist
     - PASS, 5 cycles to every bank
   * - flat timing, every mode at slow and fast
     - PASS, the same worst slacks as sign-off's (setup +0.240 ns at slow and
       +0.480 ns at fast, hold +0.126 ns)
   * - floorplan record
     - written from the final layout, ``doc/floorplan_record.rst``
   * - DC electromigration
     - PASS at both levels, worst 0.061 of a limit in the lane (Metal1) and
       0.433 in the chip (a TopMetal1 strap by the north-east of the ring)
   * - floorplan and scan check
     - 17 of 18 pass and starting utilization open and listed, at commit
       adc06b7 on the same database (see above)

Release runs
------------

Each level then ran ``signoff run --release`` on the same rebuild, from a
checkout of commit 008df5b, which adds only the recorded figures and the
floorplan check's search bound to 4891388.

The lane's release run passed at the release bars, with the record check
holding its figures to the recorded ones. The chip's failed on the mutant
score alone, which a release may not hold open::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS coder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

    FAIL  mutants      1 of 2 items passed, 1019 s
    PASS  lvs          27 of 27 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 1291 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL eudialyte (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Hand-off
--------

``make handoff-views`` wrote the chip's GDS with seal ring and fill, its
abstract, Liberty at slow, typical and fast, its netlist with the antenna
diodes, SPEF of each corner and an SDC of each mode, the lane's views and the
pad list, from that layout, and read each back: ``PASS handoff-check: 10
steps``. The chip's netlist linked with 40,430 cells, 4 lanes, 72 pad cells
and 54 ports, every loaded net annotated, and its worst slacks equal sign-off's
(setup +0.240, +0.572 and +0.480 ns, hold +0.368, +0.219 and +0.126 ns at
slow, typical and fast). The GDS holds one top cell, ``eudialyte``, with the
lane placed four times.

Before and after closure
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - Route 2
     - Route 3
   * - cells, top and each lane
     - 30,329 and 3,684
     - 30,334 and 3,278
   * - chip setup at slow, hold at fast
     - +0.486, +0.051 ns
     - +0.240, +0.126 ns
   * - chip clock skew figure
     - 0.728 ns
     - 0.752 ns, explained above
   * - global route overflow
     - 1 edge by 1 track
     - 2 edges by 1 track each
   * - chip IR drop, power
     - 0.764% at 108.9 mW (lanes at the workload's activity)
     - 0.879% at 121.5 mW (lanes at their own bench's)
   * - chip mutants, main bench alone
     - 25 of 30, 17 of 20
     - 25 of 30, 18 of 20
   * - lane mutants, main bench alone
     - not measured (the top bench was its main bench)
     - 29 of 30, 19 of 20
   * - starting utilization
     - 51.9%
     - 50.97%
