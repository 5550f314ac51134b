Runs
====

Each row is one run of the layout flow from committed scripts. Slack is in ns
at the slow corner with OCV and uncertainty, hold at the fast corner. Overflow
is the global router's total. Area is the standard-cell area of that level.
The records beside this page give the cause and fix of each run that decided
something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - place-1
     - coder_lane
     - detailed placement
     - +1.140
     - 0
     - +0.055
     - 0 (trial)
     - not routed
     - 68,365
     - Place 1
   * - place-1
     - eudialyte
     - detailed placement
     - -5.457
     - -85.2
     - -0.233
     - 992 (trial)
     - not routed
     - 701,231
     - Place 1
   * - route-1
     - coder_lane
     - GDS, sign-off
     - +1.156
     - 0
     - +0.072
     - 0
     - 0
     - 70,252
     - Route 1
   * - route-1
     - eudialyte
     - GDS
     - +1.346
     - 0
     - -0.187
     - 0
     - 0
     - see record
     - Route 1
   * - eco-1
     - eudialyte
     - ECO on the routed chip, sign-off
     - +1.036
     - 0
     - +0.100
     - 0
     - 0
     - see record
     - Route 1
   * - signoff-4
     - eudialyte
     - sign-off of the ECO layout
     - +0.552 (func)
     - 0 (func)
     - +0.058
     - 14 to 17 (global route, free tracks left)
     - 26 (density)
     - 736,369
     - Route 1
   * - route-2
     - coder_lane
     - GDS and recorded sign-off, clean checkout
     - +1.587
     - 0
     - +0.068
     - 0
     - 0
     - 70,348
     - Route 2
   * - route-2
     - eudialyte
     - ECO layout, decaps and fill, recorded sign-off
     - +0.486 (func)
     - 0
     - +0.051
     - 1 edge by 1 track (free tracks left)
     - 0
     - 737,869
     - Route 2
   * - passage-1
     - eudialyte
     - ECO layout, the passage derived from its wires
     - +0.549 (func)
     - 0
     - +0.075
     - 8 edges by 8 tracks (free tracks left)
     - 0
     - not read
     - Route 3
   * - mouth-1
     - eudialyte
     - ECO layout, lane 0's edge on the router's grid
     - +0.683 (func)
     - 0
     - +0.071
     - 2 edges by 1 track each (free tracks left)
     - 0 (sign-off's ``electrical`` failed on one pin)
     - not read
     - Route 3
   * - route-3
     - coder_lane
     - GDS and recorded sign-off, clean checkout, then release run
     - +1.332
     - 0
     - +0.071
     - 0
     - 0
     - 60,380
     - Route 3
   * - route-3
     - eudialyte
     - ECO on extracted wires, recorded sign-off, then release run
     - +0.240 (func)
     - 0
     - +0.126
     - 2 edges by 1 track each (free tracks left)
     - 0
     - 751,085
     - Route 3
   * - eco-1
     - eudialyte
     - link stall change on the route-3 chip, recorded sign-off, then release run
     - +0.240 (func)
     - 0
     - +0.116
     - as route-3 (the change routes only its own and touched nets)
     - 0
     - 753,107
     - ECO 1
   * - eco-2
     - eudialyte
     - spare base on the eco-1 chip, recorded sign-off
     - +0.240 (func)
     - 0
     - +0.116
     - as route-3 (the stage routes only its tie nets)
     - 0
     - 759,635
     - ECO 2
   * - eco-2
     - eudialyte
     - release field in metal alone on the spare base, recorded sign-off, then
       release run
     - +0.240 (func)
     - 0
     - +0.116
     - as route-3 (the stage routes only its touched nets)
     - 0
     - 759,635
     - ECO 2
   * - r2-1
     - eudialyte (release 2.0)
     - sizing alone, three arrangements of the north row
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 559,889 (netlist)
     - Release 2.0, run 1
   * - r2-2
     - eudialyte (release 2.0)
     - detailed placement with the read stages' region and the spares
     - +0.842
     - 0
     - -0.235
     - not routed
     - not routed
     - 713,498
     - Release 2.0, run 2
   * - r2-3
     - eudialyte (release 2.0)
     - global route, trials and the final layout
     - not timed
     - not timed
     - not timed
     - 0 at the first and last route (1 edge between, after repair_timing)
     - not routed
     - as r2-2
     - Release 2.0, run 3
   * - r2-4
     - eudialyte (release 2.0)
     - clock tree, routing and three timing rounds, sign-off timing
     - +0.352 (func)
     - 0
     - +0.118
     - as r2-3
     - 0
     - 757,839
     - Release 2.0, run 4
   * - r2-5
     - eudialyte (release 2.0)
     - sign-off in the development build, not recorded
     - +0.352 (func)
     - 0
     - +0.118
     - as r2-3
     - 0
     - 757,839
     - Release 2.0, run 5
   * - r2-5r
     - eudialyte (release 2.0)
     - recorded sign-off of commit c176256 with every configuration, then
       release runs
     - +0.352 (func)
     - 0
     - +0.118
     - as r2-3
     - 0
     - 757,839
     - Release 2.0, run 5
   * - r2-6
     - eudialyte (release 2.0)
     - return stages: station output regions, return stages' box, request
       bands and settled buffer trees; sign-off in four parts with ``--only``
     - +0.405 (func)
     - 0
     - +0.108
     - 0 at the first and last route
     - 0 (LVS clean)
     - 759,925
     - Release 2.0, run 6
   * - r2-6r
     - eudialyte (release 2.0)
     - recorded sign-off of commit f57fd0c, the run 6 layout, with every
       configuration, then release runs
     - +0.405 (func)
     - 0
     - +0.108
     - 0 at the first and last route
     - 0
     - 759,925
     - Release 2.0, run 5
   * - se-1
     - every level and release
     - sign-off timing with ``scan_en`` timed around the capture edge, on the
       same layouts, then the recorded sign-off of commit a5c53f1
     - +0.405 (func)
     - 0
     - +0.108
     - as r2-6 and route-3
     - 0
     - as r2-6
     - Scan enable around the capture edge
