ECO 1: the link stall flag on the routed release 1.0 chip
=========================================================

Release 1.1 adds the ``link_stall`` error flag, bit 6 of status word 8, as a
scripted ECO on the release 1.0 chip's final routed database, the timing
rounds' result. The frozen RTL, bench and constraints were not edited. The
change is a patch in ``eco/`` that ``make eco-sources`` applies to a copy of
the sources, and ``make eco-change`` runs ``flow/scripts/eco_link_stall.tcl``
on the database that ``make eco`` leaves. The recorded run is ``make signoff``
with ``SIGNOFF_ARGS=--record`` from a clean checkout of commit 843e7fb.

Plan
----

The change needs a count of the cycles in a row in which the framer's stage
holds a word that the link FIFO refuses, the seventh flag, its place in the
status word and in ``stat_error``, and one more term of the status clock
gate's enable. The script writes the gates itself. It finds each existing
net that it joins from a named register and checks the master and pin of
every cell it passes, and it fails if one is not as expected.

.. list-table::
   :header-rows: 1
   :widths: 26 10 40 24

   * - function
     - cells
     - joins
     - placed beside
   * - stall count, 16 bits, saturating
     - 16 scan flops, 71 gates
     - ``stage_valid`` and the FIFO's buffered not-ready net ``net12081``,
       which the stage's advance NAND reads
     - the stage's flops, a window of 80 x 80 um round ``stage_valid``
   * - stall event
     - 1
     - the count's top and the refused cycle
     - the same window
   * - seventh flag and its hold gate
     - 1 scan flop, 1 gate
     - the inverted clear that the other flags' hold gates read
     - flag 5
   * - status clock gate enable
     - 1
     - the gate's old enable net, between it and the gate's ``GATE`` pin
     - the status clock gate
   * - ``stat_error``
     - 1
     - the NOR of the six flags, between it and its two loads
     - that NOR
   * - bit 6 of status word 8
     - 6
     - ``state``, ``kind`` and ``word_index``, between the next word's bit 6
       and the ``a22oi`` that loads ``stage_word[6]``
     - that ``a22oi``
   * - clock, reset and scan enable of the count
     - 2 leaf buffers, 4 buffers
     - a clock parent net of the stage with room for two leaves
       (``clknet_10_29__f__00900_``), a reset and a scan enable net of the
       stage with room for one more load
     - the count's window

The count's flops hang on two new leaf buffers of the same master as their
neighbour leaf, eight flops each, so that they are clocked as the stage is.
The flag joins a leaf of the gated status clock that had room for one more.
The count goes into chain 2 ahead of ``stage_word[0]`` and the flag into
chain 0 between flags 5 and 0, both within one clock tree, so no lockup
latch is needed.

.. image:: ../doc/link_stall_eco.png
   :width: 400
   :alt: Cells round the framer's stage, the 104 new cells highlighted

All 104 cells were placed at their anchors and legalized with every release
1.0 cell locked, after 225 decap and 473 fill cells inside the windows gave up
their sites. The new cells landed within 44.1 um of their anchors. Only the
107 new and 24 changed nets lost their wires and were routed again
incrementally, and the free sites were filled again. No repair ran: the
script sizes the new cells and splits every load above eight by hand.

Verdicts
--------

The recorded run of commit 843e7fb gave these lines. The changed chip's
sign-off first ran side by side with the release 1.0 chip's and a CI run,
and the kernel's out-of-memory killer stopped it (a 9 GB process) after its
``rtl`` check. It was run again alone on the same build with
``make signoff-eco SIGNOFF_ARGS=--record``, and the own checks followed.

::

  SIGNOFF PASS coder_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN eudialyte (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  SIGNOFF OPEN eudialyte_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          27 of 27 items passed
  figures: cells_added=104 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=159

The lane's and the release 1.0 chip's rows of ``runs/signoff.csv``, written
again by this run from a clean rebuild, came out unchanged, so ``make``
still rebuilds release 1.0 exactly. The changed chip's mutant score is
release 1.0's, with the same five survivors, and no drawn mutant falls in
the change's own lines. The changed netlist equals the patched RTL in the
``equiv`` check (against the synthesis of the patched RTL) and the ``rtl``
check, and the release 1.0 chip's run proves its netlist against the frozen
RTL as before.

Before and after
----------------

Slack is in ns, setup at the slow corner and hold at the fast corner, in
functional mode unless named. Release 1.0 is its chip's run inside this
recorded run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - setup, functional, slow / typical / fast
     - +0.240 / +0.572 / +0.480
     - +0.240 / +0.572 / +0.480
   * - setup, shift, slow
     - +6.021
     - +6.021
   * - hold, fast
     - +0.126
     - +0.116
   * - placed cells, registers
     - 40,342, 7,128
     - 40,446, 7,145
   * - cell area, utilization
     - 751,085 um2, 59.13%
     - 753,107 um2, 59.19%
   * - wire length, vias
     - 2,928,778 um, 302,477
     - 2,935,661 um, 303,454
   * - power on the workload, clock power
     - 121.47 mW, 12.61 mW
     - 121.59 mW, 12.64 mW
   * - static IR drop, VDD
     - 0.879% (10.55 mV)
     - 0.881% (10.57 mV)
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - coverage, lines and branches
     - 98.69%, 98.16%
     - 98.69%, 98.18%
   * - mutants caught, all and control
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
   * - scan chains
     - 2,293 each
     - 2,294, 2,293, 2,309, 2,293 (0.7% apart)

The worst hold path moved. It is now a release 1.0 scan path,
``u_bucket_manager.drop_frame_no[15]`` to the scan input of
``u_output_framer.data_words[9]``, at +0.116 ns. Its capture flop hangs on
leaf ``clkbuf_leaf_189__00900_``, whose parent net took the count's two new
leaf buffers (``sg13g2_buf_8``, the master of the neighbour leaf). The extra
load puts that leaf's edge about 11 ps later, which the scan path's hold
gives up. No repair was needed, so none ran.

In the change's own session, with both corners loaded, the new cells'
endpoints read these slacks. Sign-off, one corner at a time, passed them all.

::

  ECO: counter, setup 0.277 ns at slow, hold 0.203 ns at fast
  ECO: flag, setup 5.124 ns at slow, hold 0.312 ns at fast
  ECO: gate, setup 3.523 ns at slow, hold 0.524 ns at fast
  ECO: word, setup 2.658 ns at slow, hold 0.276 ns at fast
  ECO: error, setup 6.148 ns at slow, hold 0.234 ns at fast

The count's worst setup is the scan enable pin, whose port budget of 2.0 ns
in functional mode now passes one more buffer. The session's overall setup
of -1.136 ns before and after is the link outputs, read about 1.1 ns short
by a mixed-corner session, as in record Route 3.

Own checks
----------

The own checks of the recorded commit ran on the changed chip: the reset X
check on the patched RTL, the scan shift through the change's chains (the
chain report that the change's stage writes), the bank latency on the
changed routed netlist (5 cycles to every bank), DC electromigration on the
changed chip's sign-off run (at worst 0.433 of the limit, on the same
TopMetal1 strap as release 1.0), flat timing with the lanes' routed netlists
(every mode at the slow and fast corner), and the floorplan record, which
``doc/floorplan_record.rst`` now holds from the changed layout. All passed. The floorplan and scan check on the changed
database passed 17 of 18 checks, with the starting utilization open and
listed.

Continuous integration
----------------------

``.ci/run`` from a clean checkout of commit b4481e4, with an empty home
folder and 6 threads, passed 21 of 21 steps in 622 s. The changed chip's
function sign-off (lock, design, bench, coverage and mutants) took 266 s of
it, and the release 1.0 chip's lock, design and bench 24 s, against
about 690 s for the 17 steps of release 1.0.

Release runs and hand-off views
-------------------------------

``signoff run --release`` ran on the same build from a checkout of commit
a68012a, which holds the rows that the recorded run wrote, with its own
output folders.

::

  SIGNOFF PASS coder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF FAIL eudialyte_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

``make handoff-views`` then wrote the hand-off views from the changed chip's
database and sign-off parasitics in the checkout of commit 843e7fb, and read
every one back (PASS handoff-check, 10 steps). The netlist holds 40,534
cells, 104 more than release 1.0's, and the views' slacks equal the sign-off
run's at all three corners. The integration notes give the read-back.

What failed or was not run
--------------------------

- The changed chip's first sign-off run was stopped by the out-of-memory
  killer, as above. ``make signoff`` now runs the chips one after the other.
- The mutant score stays open at both chips, with release 1.0's survivors.
- The frozen check counts no fill or decap cell, so the 225 decaps and 473
  fill cells that gave up their sites appear in no figure, and the
  ``[frozen]`` table lists no exception for them: an exception that named
  them failed as matching no change.
- ``[frozen]`` was not asked to keep the clock tree, since the count's leaf
  buffers and flops add to it, nor the netlist or logic, which the change
  alters by design.
- The team's equivalence tool was not run on the changed netlist. The
  sign-off command's ``equiv`` and ``rtl`` checks prove it against the
  patched RTL.
