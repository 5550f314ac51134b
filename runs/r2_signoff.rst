Release 2.0, run 5: sign-off
============================

This is the sign-off command's run on release 2.0's final layout in the
development build: ``make signoff-lane`` and then ``make signoff-r2`` at 8
threads, on the layout that ``make r2-gds`` built from commit 00ed7e7. A
clean checkout of commit 0180ed5, which only fixes the core's side at the
value that the sizing gave, rebuilt the same DEF and netlist byte for byte.
Two recorded runs came later: one from a clean checkout of commit c176256,
with this layout, and the one that states release 2.0, from a clean
checkout of commit f57fd0c, with the layout of run 6 (run record Release
2.0, run 6). Their sections below give what each showed.

Verdict
-------

SIGNOFF FAIL on one check, and one open item:

- ``record`` errs, since ``runs/signoff.csv`` has no row of ``eudialyte_r2``
  until a run with ``--record`` writes it. The recorded run is the one to
  write it.
- ``mutants`` is open: 25 of 30 caught against a bar of 26, and 18 of 20 in
  control, with the main bench alone. The survivors are the five of release
  1.x, listed with the tests tried under ``eudialyte_r2:mutants`` in the
  pending rows.

The other 29 checks pass: DRC of the GDS with seal ring and fill (2,866 s of
the run), LVS, antenna, IR drop, power, every timing check, the crossings,
equivalence, gatesim with the top bench on the netlist, coverage (98.7% of
lines, 98.2% of branches), the levels check against the lane's own run and
the goals, the die's area among them. The lane's run gives SIGNOFF PASS.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0, this run
     - release 1.2, recorded run of ECO 2
   * - die
     - 2,553 um square, 6,517,809 um2 (goal at most 6,528,025)
     - 2,567 um square, 6,589,489 um2
   * - core
     - 1,826.40 x 1,825.74 um
     - 1,837.44 x 1,840.86 um
   * - setup, functional mode, slow / typical / fast
     - +0.352 / +0.536 / +0.433 ns
     - +0.240 / +0.572 / +0.480 ns
   * - hold, functional mode, slow / typical / fast
     - +0.359 / +0.216 / +0.118 ns
     - +0.364 / +0.206 / +0.116 ns
   * - setup and hold, shift and capture modes, worst
     - +6.505 ns, +0.118 ns
     - +6.021 ns, +0.116 ns
   * - static IR drop, worst
     - 1.64% (19.7 mV), in the crossbar gap
     - 0.88% (10.6 mV)
   * - power at the typical corner, the workload
     - 117.3 mW, 44.0 uJ
     - 121.6 mW, 45.6 uJ
   * - cells: synthesized top, placed top, all levels
     - 30,559, 41,104, 40,781
     - 30,511, 41,001, 40,643
   * - standard-cell area, top
     - 757,839 um2
     - 759,635 um2
   * - wire length
     - 3.16 m
     - 2.94 m
   * - clock skew at the registers, latency
     - 0.729 ns, 1.921 ns
     - 0.752 ns, 1.898 ns
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The IR drop is nearly twice release 1.2's, within the 2.5% limit. Its peak
lies in the crossbar gap near (1,512, 881) um, whose short rows the grid
feeds from the two stack columns a net at the gap's edges. The DC
electromigration check, the project's own, finds the worst segment there too,
at 0.678 of its limit (0.434 on release 1.2).

Own checks
----------

``make own-checks`` on release 2.0, after this run: reset X check, scan
shift (four chains of 2,297 to 2,298 and the lane's chain, 20 ns), bank
latency on the routed netlist (five cycles to every bank), DC
electromigration, flat timing with the lanes' routed netlists in all three
modes at the slow and fast corners (the same worst slacks as sign-off), the
floorplan check (20 of 20, the utilization band at 52.01% and the release
field's eight ties at 0x20 among them), the global route's overflow (none at
the first route or after repair) and the floorplan record. The record holds
the eight return stages open in the pending rows, at 1,228 to 2,097 um; the
request stages are 471 to 793 um.

The floorplan check fails on a copy of the database with bit 5's tie removed,
on release 2.0 given a release 1.x utilization row, and on release 1.2 given a
2.0 row, each as it should. ``make floorplan-check-cases`` runs these three
cases and passes only when each one fails with its expected line; it was
added after the recorded runs and ran in the development build on the run 6
layout, whose final DEF equals the recorded run's, with every case refused.
Its first run failed on the tie case itself, since the copy could not take
out a tie held with ``dont_touch``, and said so.

Recorded run of commit c176256
------------------------------

A clean checkout of commit c176256 ran ``make signoff`` with
``SIGNOFF_ARGS=--record`` and ``NUM_CORES=8`` on 26 December 2026: release
2.0 from RTL to GDS with the lane, the field change check, the floorplan
check on release 2.0, the sign-off command on the lane and on release 2.0,
the own checks on release 2.0, and then releases 1.0, 1.1, the spare base
and 1.2 as before, with the own checks on release 1.2 and the scan checks on
the spare base.

- The lane gives SIGNOFF PASS, release 2.0 SIGNOFF OPEN with 29 checks
  passed and the mutant score open, as in the development run. Every figure
  of release 2.0 in its report equals the development run's above but the
  simulator's time.
- Releases 1.0, 1.1, the spare base and 1.2 each give SIGNOFF OPEN on the
  mutant score alone, as in their own recorded runs, and their rows of
  ``runs/signoff.csv``, with the lane's, came out unchanged. Release 2.0's
  rows are new.
- The own checks pass on release 2.0 but the floorplan record, which holds
  the eight return stages open at the figures above, as listed. On release
  1.2 they pass or stand open as listed: its bank stages, its global route
  overflow and its starting utilization. The scan checks pass on the spare
  base. ``make signoff`` ended with exit status 0.

The run took 310 minutes. Its verdicts, then those of the release runs:

::

  SIGNOFF PASS coder_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN eudialyte_r2 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  SIGNOFF OPEN eudialyte (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  SIGNOFF OPEN eudialyte_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
  SIGNOFF OPEN eudialyte_spares (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
  SIGNOFF OPEN eudialyte_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

  SIGNOFF PASS coder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF FAIL eudialyte_r2 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS drc 3 of 3, lvs 27 of 27, equiv 6 of 6, gatesim 24 of 24, goals 2 of 2, record 18 of 18

``signoff run --release`` in the same build: the lane gives SIGNOFF PASS,
28 checks; release 2.0 gives SIGNOFF FAIL on the mutant score alone, with
30 checks passed, DRC and the record among them. ``make handoff-views``
there built the hand-off views, whose read-back passes.

Recorded run of commit f57fd0c, release 2.0
-------------------------------------------

A clean checkout of commit f57fd0c, whose release 2.0 layout is that of run
6, ran ``make signoff`` with ``SIGNOFF_ARGS=--record`` and ``NUM_CORES=8``
on 26 December 2026, in the same order as above. Its final DEF of release
2.0 is byte for byte that of the development build of run 6.

- The lane gives SIGNOFF PASS, release 2.0 SIGNOFF OPEN with 29 checks
  passed and the mutant score open, the die goal and DRC with seal ring and
  fill among the passes.
- Releases 1.0, 1.1, the spare base and 1.2 each give SIGNOFF OPEN on the
  mutant score alone, as in their own recorded runs, and their rows of
  ``runs/signoff.csv``, with the lane's, came out unchanged. Release 2.0's
  rows changed from those of commit c176256 in cell area, hold and setup
  slack, power and wire length, as the run 6 layout gives.
- The own checks pass on release 2.0, the floorplan record among them, with
  every bank's request stage at 451 to 632 um, every return stage at 651 to
  746 um and the read latency at 5 cycles on RTL and routed netlist. The
  floorplan check passes 20 of 20, its starting utilization at 52.04% with
  the 678 spare cells of the layout's 38 clusters (run record Release 2.0,
  run 6), the chains at 2,297 to 2,298 flip-flops with the 38 spare
  flip-flops off them, and the release field at 0x20 from its eight
  ties. On
  release 1.2 they pass or stand open as listed. The scan checks pass on the
  spare base.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - commit f57fd0c (run 6 layout)
     - commit c176256 (runs 2 to 5)
   * - setup, functional mode, slow / typical / fast
     - +0.555 / +0.469 / +0.405 ns
     - +0.352 / +0.536 / +0.433 ns
   * - hold, functional mode, slow / typical / fast
     - +0.344 / +0.212 / +0.108 ns
     - +0.359 / +0.216 / +0.118 ns
   * - setup and hold, shift and capture modes, worst
     - +5.803 ns, +0.108 ns
     - +6.505 ns, +0.118 ns
   * - static IR drop, worst
     - 1.15% (13.7 mV), in the crossbar gap
     - 1.64% (19.7 mV), in the crossbar gap
   * - DC electromigration, worst of the limit
     - 0.521, a TopMetal1 strap at the ring's north-west
     - 0.678, a Metal1 rail in the crossbar gap
   * - power at the typical corner, the workload
     - 117.2 mW, 43.9 uJ
     - 117.3 mW, 44.0 uJ
   * - placed cells, standard-cell area
     - 41,856, 759,925 um2
     - 41,104, 757,839 um2
   * - wire length
     - 3.04 m
     - 3.16 m
   * - clock skew at the registers, latency
     - 0.708 ns, 1.843 ns
     - 0.729 ns, 1.921 ns
   * - request stages; return stages
     - 451 to 632 um; 651 to 746 um
     - 471 to 793 um; 1,228 to 2,097 um

The run took 267 minutes and ended with exit status 0. Its verdicts:

::

  SIGNOFF PASS coder_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN eudialyte_r2 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  SIGNOFF OPEN eudialyte (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  SIGNOFF OPEN eudialyte_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
  SIGNOFF OPEN eudialyte_spares (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
  SIGNOFF OPEN eudialyte_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The release runs in the same build, ``signoff run --release`` on the lane
and on release 2.0, gave:

::

  SIGNOFF PASS coder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF FAIL eudialyte_r2 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS drc 3 of 3, lvs 27 of 27, equiv 6 of 6, gatesim 24 of 24, goals 2 of 2, record 18 of 18

``make handoff-views RELEASE=2.0`` there built the hand-off views, whose
read-back ends ``PASS handoff-check: 10 steps``; the pad list it wrote is
the committed one, unchanged.

What failed or was not run
--------------------------

- The mutant score, as above.
- The return stages miss the 0.8 mm of one stage (run 2) in the layout of
  runs 2 to 5 and of commit c176256. Run 6 places them again, and the
  recorded run of commit f57fd0c measures every stage of that layout within
  0.8 mm.
