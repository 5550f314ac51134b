ECO 2: spare cells, then the release field in metal alone
=========================================================

Release 1.2 puts the chip's release into status word 12, major release 1 in
bits 15:12 and minor release 2 in bits 11:8, so that a host can tell a 1.2
chip from an earlier one. It comes in two scripted stages on the routed
release 1.1 chip. Stage A adds spare clusters in every layer, and stage B
wires the field from spares in metal alone, which is how any later change to
the field can be made. The RTL and bench change is a second patch in
``eco/``, which ``make field-sources`` applies after the link stall patch to
a copy of the sources. The recorded run is ``make signoff`` with
``SIGNOFF_ARGS=--record`` from a clean checkout of commit a2b0719.

Stage A: the spare base
-----------------------

``make spares`` runs ``flow/scripts/eco_spares.tcl`` on the release 1.1
chip's final database. The clusters stand on a regular grid over the core.
The grid's pitch comes from a total of about 2% of the top's 28,451 logic
cells, and its origin lies on the framer's word stage, the centre of
``stage_word[15:8]`` at (876.2, 1384.4) um, so that the cluster with the
field's cells stands there. Of the 36 grid points of a 280 um pitch, five lie
on a macro or its halo with no room within a third of the pitch. Each of the
other 31 takes the nearest window, within 93 um of its point, that holds
twice its cluster's area in fill and decap cells, a free run as wide as a
flip-flop, and no macro, halo or keep-out. Measured as the Manhattan distance
from the grid point to the window's centre, 18 clusters stand within 26 um of
their points, 8 within 50 um, and five 69.9 to 85.1 um away: ``spare_22`` and
``spare_24`` south of theirs, ``spare_15``, ``spare_19`` and ``spare_29``
west of theirs, beside a macro's halo.

.. list-table:: Cluster contents
   :header-rows: 1
   :widths: 30 35 35

   * - cell
     - common cluster (30)
     - word stage cluster (``spare_17``)
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 2 each
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - 3 each
   * - ``sg13g2_inv_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xor2_1``
     - 1 each
     - 1 each
   * - ``sg13g2_mux2_1``
     - 1
     - 8
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop)
     - 1
     - 1
   * - ``sg13g2_tiehi``, ``sg13g2_tielo`` (spare ties)
     - 1 each
     - 4 and 8
   * - ``sg13g2_antennanp`` (antenna diode)
     - 1
     - 2
   * - ``sg13g2_tielo`` driving the tie nets
     - 4
     - 8
   * - cells, area
     - 17, 201.4 um2
     - 45, 486.3 um2

Every spare input is on a tie-low net of its cluster, at most eight pins to
a net, so that no tie breaks the library's fanout limit. The flip-flop's
clock, scan enable, reset and data are tied like any other input, so it
stands outside the chains. Gate outputs stay open. Each spare tie drives a
net of its own with no load, which a later change joins to read the tie.

.. list-table:: Spare base by cell
   :header-rows: 1
   :widths: 50 50

   * - cell
     - count
   * - nand2, nor2
     - 32, 32
   * - and2, or2
     - 33, 33
   * - inv, a21oi, o21ai, xor2
     - 31 each
   * - mux2
     - 38
   * - scan flip-flop
     - 31
   * - spare tiehi, spare tielo
     - 34, 38
   * - antenna diode
     - 32
   * - tie-net drivers (tielo)
     - 128
   * - in all
     - 555 cells, 6,528 um2, 1.95% of the top's logic cells

.. image:: ../doc/spare_base.png
   :width: 400
   :alt: Core of the spare base, the macros drawn as boxes and the 31 spare
         clusters highlighted between them

The stage cleared every fill and decap cell in each cluster's window (922
``sg13g2_decap_8``, 69 ``sg13g2_decap_4``, 1,120 ``sg13g2_fill_2`` and 338
``sg13g2_fill_1``) and took the other 77,867 fill cells out while the spares
were legalized, every release 1.1 cell locked. The spares landed within
39.5 um of their cluster's centre. The 128 tie nets were routed
incrementally, the router's violations falling from 178 to 0, and the free
sites were filled again with 80,824 fill cells. Decaps were not put back.
The script then found each of the 40,795 release 1.1 cells with its master,
place and orientation as it started, and traced the four chains pad to pad
as they started (2,294, 2,293, 2,309 and 2,293 flip-flops).

Stage B: the release field in metal alone
-----------------------------------------

``make field-change`` runs ``flow/scripts/eco_release_field.tcl`` on stage
A's final database. The stage loads ``stage_word[15:8]`` with the field when
the stage advances with kind STATUS and word index 12 in a state whose code
has bit 0 or bit 2 set, which is exactly the condition of the release 1.2
RTL's own arm for word 12 (design review case E7). It takes every spare from
the word stage's cluster, the nearest free one of each master.

.. list-table:: Field cells
   :header-rows: 1
   :widths: 30 34 36

   * - function
     - spares
     - reads
   * - decode of word index 12, kind STATUS and advance
     - 3 or2, 2 and2, 1 nand2, 1 nor2
     - ``kind[1:0]``, ``word_index[2:0]``, the inverter of
       ``word_index[3]``, the stage's advance NAND ``_02438_`` and the link
       stall change's header-state term ``u_output_framer.stall_state_in_header``
   * - field bits 15:8
     - 8 mux2, each between the bit's former D net (input ``A0``) and its own
       tie (input ``A1``)
     - the decode's select ``u_output_framer.release_select``
   * - field value 0x12
     - tiehi on bits 12 and 9, tielo on bits 15, 14, 13, 11, 10 and 8
     - none

The script checks that the link stall change's ``eco_stall_state_in_header``
reads ``state[0]`` and ``state[2]`` and taps it, since it already gives
their OR. ``word_index[3]`` drives eight loads, the library's limit, so the
decode reads its inverter and ORs it with the bits that must be zero. Every
net that it reads has room for the new load. The 23 spares' inputs left
their tie nets for the new connections, and only the 46 nets that gained or
lost a pin lost their wires: 15 new nets (7 of the decode and the 8 mux
outputs), the 8 ties' own nets, the 8 stage bits' former D nets, the 8 nets
that the decode reads and 7 tie nets of the cluster. They were routed again
incrementally on Metal1 to Metal5, the router's violations falling from 14
to 0. No placement, fill, repair or diode step ran. The script then found
all 189,681 cells, fill and decaps included, where and as they started, and
the antenna check found no violation. In the stage's own timing session the
slack at ``stage_word[15:8]`` went from 2.298 to 1.974 ns of setup at the slow
corner and from 0.280 to 0.349 ns of hold at the fast corner.

.. image:: ../doc/release_field.png
   :width: 400
   :alt: Cells round the framer's word stage after the metal-only change,
         the word stage's spare cluster highlighted

Each field bit's tie is a cell of its own, so a later release changes a bit
by moving that mux input from a tielo's net to a free tiehi's net, or back,
in metal. The word stage's cluster keeps two spare tiehi and two spare tielo
for that, and every other cluster one of each.

Verdicts
--------

The recorded run of commit a2b0719 took 217 minutes on 8 threads and
ended with exit 0. It built both levels from the RTL, the timing ECO, the
link stall change, the spare base and release 1.2, and ran the sign-off
command on the five configurations one after the other. These are its
verdicts and the two new configurations' frozen, equivalence and deck lines.

::

  SIGNOFF PASS coder_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN eudialyte (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  SIGNOFF OPEN eudialyte_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
  SIGNOFF OPEN eudialyte_spares (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
  SIGNOFF OPEN eudialyte_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
  eudialyte_spares: PASS frozen 5 of 5, equiv 6 of 6, rtl 6 of 6, drc 3 of 3, lvs 27 of 27, goals 6 of 6
    cells_added=523 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=252
  eudialyte_metal: PASS frozen 9 of 9, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, drc 3 of 3, lvs 27 of 27, goals 7 of 7
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=53

The ``[frozen]`` check of the spare base compared it with release 1.1's
final layout and found its ports, pins, pin order, outline and the placement
of every release 1.1 cell unchanged. The check of release 1.2 compared it
with the spare base and found its base layers (every cell, fill and decaps
included, in the same place), ports, pins, pin order, outline, TopMetal1,
TopMetal2 and their vias unchanged. It counts 53 nets rerouted, against
the 46 that the stage touched and a cap of 60, since the router also moves
a few neighbours' wires. Release 1.2's netlist equals the synthesis of the
release 1.2 RTL in ``equiv`` and the RTL itself in ``rtl``, and the top
bench passes on it in ``gatesim``, word 12 of every status packet included.
The spare base's netlist equals release 1.1's synthesis and RTL.

The lane's, release 1.0's and release 1.1's rows of ``runs/signoff.csv``,
written again from the clean rebuild, came out unchanged, so ``make`` still
rebuilds the earlier releases exactly. The project's own checks then passed
on release 1.2: reset X check, scan shift with the chain report of the
stage (31 spare flip-flops counted apart, each off the chains with its
inputs on tie cells), bank latency on the routed netlist, DC
electromigration, flat timing and the floorplan record. The floorplan and
scan check passed on release 1.2 and, with the scan shift test, on the spare
base, each with the starting utilization open and listed.

Before and after
----------------

Slack is in ns, setup at the slow corner and hold at the fast corner, in
functional mode unless named. Each column is that configuration's run inside
the recorded run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1
     - spare base
     - release 1.2
   * - setup, functional, slow / typical / fast
     - +0.240 / +0.572 / +0.480
     - +0.240 / +0.572 / +0.480
     - +0.240 / +0.572 / +0.480
   * - setup, shift, slow
     - +6.021
     - +6.021
     - +6.021
   * - hold, fast
     - +0.116
     - +0.116
     - +0.116
   * - placed cells, registers
     - 40,446, 7,145
     - 41,001, 7,145
     - 41,001, 7,145
   * - cell area, utilization
     - 753,107 um2, 59.19%
     - 759,635 um2, 59.39%
     - 759,635 um2, 59.39%
   * - wire length, vias
     - 2,935,661 um, 303,454
     - 2,940,461 um, 305,236
     - 2,941,455 um, 305,328
   * - power on the workload, clock power
     - 121.59 mW, 12.64 mW
     - 121.60 mW, 12.64 mW
     - 121.60 mW, 12.64 mW
   * - static IR drop, VDD
     - 0.881% (10.57 mV)
     - 0.881% (10.57 mV)
     - 0.881% (10.57 mV)
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean

The spares add 6,528 um2 of cells and no power beyond leakage, since no
spare switches. The worst hold path stays the release 1.0 scan path into
``u_output_framer.data_words[9]``, at +0.1157 ns before and +0.1156 ns
after the field. Flat timing with the lanes' routed netlists gave the same
worst slacks on release 1.2 in every mode. The worst DC electromigration
ratio on release 1.2 is 0.434 of the limit, on a TopMetal1 strap by the ring,
against 0.433 at release 1.1.

Release runs
------------

After the recorded run, ``signoff run --release`` ran on the lane and on
release 1.2 in the same build, one after the other.

::

  SIGNOFF PASS coder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF FAIL eudialyte_metal (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

Release 1.2's release run fails on the mutant score alone, which the release
bars allow no pending row for. Its ``record`` check passed on all 18 figures.
The hand-off views were then written from release 1.2's layout and its
sign-off run's parasitics (``make handoff-views``), and their read-back
passed in 10 steps. CI passed 26 of 26 steps in 756 s at commit 570a1f6.

What failed or was not run
--------------------------

The mutant score stays open at both new configurations, as at releases 1.0
and 1.1, with the same five survivors and the tests tried for each in
``signoff/pending``. The spare base carries the release 1.1 RTL and bench,
so its draw is release 1.1's. No drawn mutant of the release 1.2 RTL falls
in the field's lines. The two targets that the sign-off command does not
judge stay open from release 1.0 (global routing overflow and the starting
utilization).

Sign-off runs of the two stages ahead of the recorded run, each with some
checks alone, found four faults, each mended before the recorded run.

- The synthesis that the sign-off command runs on the final netlist stopped,
  because each first tie-net driver and its net had the same name
  (``spare_00_tie0``). The nets are now ``spare_NN_lowK``.
- The legalizer put four spare flip-flops up to 464 um from their clusters,
  since their windows had area enough but no run of free sites as wide as a
  flip-flop. A window now needs such a run, the fill cells leave while the
  spares are legalized, and the stage fails if a spare lands more than 60 um
  from its cluster's centre.
- The metal-only run counted 8 cells added and 2 removed, though no cell
  was. The spare ties had no net on their outputs, so the netlist that the
  frozen check compares left them out until the field joined them, and two
  tie nets that lost every load had been removed with them. Each spare tie
  now drives a net of its own in the spare base, and a tie net that loses
  its loads stays. ``cells_added`` then read 0 in that run.
- The same run failed ``electrical``: ``word_index[3]`` drove 9 loads against
  the limit of 8. The decode now reads its inverter, and the stage fails if
  a net that it reads has no room for a load.

In that first metal-only stage the field also took a tie-net driver, left
without loads, for one of its zeros. The stage now takes only spare ties.

The hand-off read-back of release 1.2's views first failed at every corner.
Its parasitics step counts the timer's "not found" warnings as names that
the netlist lacks, and it had looked up the net of each spare's open output,
which the timer names NULL, with such a warning. The read-back now takes an
open output as having no net. It then passed, and it failed, as it should,
on a copy of the views whose parasitics name a spare tie net wrongly (one
loaded net without parasitics at each corner). Both runs used the script of
commit 570a1f6 on the views of the recorded build.

Sign-off's ``cells_added`` for the spare base reads 523 against the
555 cells that the stage built: the figure leaves out the 32 antenna
diodes. The goal caps it at the planned 555.
