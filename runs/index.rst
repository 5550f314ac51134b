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
     - :doc:`place_1`
   * - place-1
     - eudialyte
     - detailed placement
     - -5.457
     - -85.2
     - -0.233
     - 992 (trial)
     - not routed
     - 701,231
     - :doc:`place_1`
   * - route-1
     - coder_lane
     - GDS, sign-off
     - +1.156
     - 0
     - +0.072
     - 0
     - 0
     - 70,252
     - :doc:`route_1`
   * - route-1
     - eudialyte
     - GDS
     - +1.346
     - 0
     - -0.187
     - 0
     - 0
     - see record
     - :doc:`route_1`
   * - eco-1
     - eudialyte
     - ECO on the routed chip, sign-off
     - +1.036
     - 0
     - +0.100
     - 0
     - 0
     - see record
     - :doc:`route_1`
