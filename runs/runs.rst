====
Runs
====

Each row is one run of the flow that decided something. Setup and hold are the worst
slacks at the slow (SS, 0.63 V, 100 C) and fast (FF) corners with the flow's own
timing, ideal clocks before the tree. Utilization counts cells, taps and macros over
the core. A record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - CHANNELS
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core (um)
     - Utilization
     - Cells
   * - s1 (channels.rst)
     - 714f66f
     - 8, 16, 18
     - synthesis
     -
     -
     -
     -
     -
     -
     - 74,538 / 76,149 / 78,238
   * - p0 (p0.rst)
     - 055fe2f
     - 16
     - global placement
     - -58 / -1,319
     - +19 SS, -13 FF
     - not run
     - not run
     - 212.5 x 131.2
     - 66%
     - 78,789
   * - p1 (p1.rst)
     - see p1.rst
     - 8
     - global placement
     - +40.5 / 0
     - +19.8 SS, -14.0 FF
     - not run
     - not run
     - 244.5 x 151.2
     - 48.7%
     - 77,074
   * - c1 (c1.rst)
     - cba625d
     - 8
     - clock tree
     - +24.3 / 0
     - +13.1 SS, +8.2 FF
     - not run
     - not run
     - 244.5 x 151.2
     - 50%
     -
   * - r1 (r1.rst)
     - 7c9d68f
     - 8
     - routed, extracted, GDS
     - +1.3 / 0
     - +9.3 SS, -7.3 FF
     - 0
     - 0 router markers; deck not run
     - 244.5 x 151.2
     - 50.0%
     - 74,435 cells and 6,949 taps
   * - r2 (r2.rst)
     - 42265d4
     - 8
     - routed, ECO, GDS, whole sign-off
     - +5.3 / 0
     - +16.8 SS, -1.7 FF
     - 0
     - 0 router markers; sign-off DRC, routing and LVS failed on rewritten patches
     - 236.3 x 146.1
     - 53.8%
     - 77,410 cells and 6,824 taps
   * - r2b (r2.rst)
     - acee3a3
     - 8
     - r2's routed database through the ECO, finish and GDS again
     - +5.3 / 0
     - +16.8 SS, -1.7 FF
     - 0
     - sign-off DRC, routing and LVS pass
     - 236.3 x 146.1
     - 53.8%
     - 77,410 cells and 6,824 taps
   * - r3 (r3.rst)
     - 2fb9905, ECO 58a98df
     - 8
     - routed, ECO, GDS, whole sign-off
     - +1.1 / 0 (sign-off +4.2)
     - +18.2 SS, +0.5 FF
     - 0
     - 0 router markers; sign-off DRC, routing and LVS pass
     - 236.3 x 146.1
     - 54.3%
     - 78,542 cells and 6,824 taps
   * - r4 (r4.rst)
     - 56644e4, ECO d3cfd87
     - 8
     - routed, two ECO stages, GDS, whole sign-off
     - +15.2 / 0 (sign-off +15.2)
     - +23.9 SS, +8.0 FF
     - 0
     - 0 router markers; sign-off DRC, routing and LVS pass
     - 238.0 x 147.2
     - 52.9%
     - 76,524 cells and 6,851 taps
   * - r5 (r5.rst)
     - fcc27ad
     - 8
     - release: one make signoff from a clean checkout, views, release run
     - +15.2 / 0 (sign-off +15.2)
     - +23.9 SS, +8.0 FF
     - 0
     - 0 router markers; sign-off DRC, routing and LVS pass
     - 238.0 x 147.2
     - 52.9%
     - 76,524 cells and 6,851 taps
   * - r6 (r6.rst)
     - 660926c, views and checks at cbb4afe
     - 8
     - release 1.1: port buffers at the pins, one make signoff from a clean checkout, derated views per mode and corner, top check, release run
     - +19.5 / 0 (sign-off +19.5)
     - +11.4 SS, +4.6 FF
     - 0
     - 0 router markers; sign-off DRC, routing and LVS pass
     - 238.0 x 147.2
     - 52.9%
     - 76,405 cells
   * - r7 (r7.rst)
     - 7f9929d, tree stage on at 1648458, cell ECO at fd0ff36
     - 8
     - scan chains by clock leaf, 536-row outline; one make signoff, finished after three routes of the cell ECO; sign-off, views and own checks pass, no release run
     - +14.8 / 0 before the cell ECO (sign-off +14.6)
     - +13.9 SS, +5.6 FF before the cell ECO (sign-off +15.0 SS, +7.9 FF)
     - 0
     - 0 router markers; sign-off DRC, routing and LVS pass
     - 234.1 x 144.7
     - 54.09%
     - 80,373 cells with 6,793 taps and 580 tie cells before the cell ECO
   * - r8 (r8.rst)
     - 9e4cef3, cell ECO at 3f1d4df
     - 8
     - stitch sets judged at the first write; one make signoff, cell ECO run twice (clock slew buffer); sign-off passes, top check fails on a buffer without a load
     - +17.3 / 0 (sign-off +17.3)
     - +15.7 SS, +0.7 FF (sign-off)
     - 0
     - 0 router markers; sign-off DRC, routing and LVS pass
     - 234.1 x 144.7
     - 54.49%
     - 81,377 cells with taps
   * - r9 (r9.rst)
     - cd7bf43
     - 8
     - release 1.2 candidate: no cell without a load; one make signoff from one clean checkout; sign-off passes, top check passes, final utilization 0.004 points over its range
     - +19.7 / 0 (sign-off +19.7)
     - +10.7 SS, +8.0 FF (sign-off)
     - 0
     - 0 router markers after detailed route, 159 double-spacing markers after the cell ECO; sign-off DRC, routing and LVS pass
     - 234.1 x 144.7
     - 54.50%
     - 81,945 cells with taps
   * - r10 (r10.rst)
     - 1308974
     - 8
     - release 1.2: 538 rows; one make signoff from one clean checkout; sign-off and every own check pass; first --release run fails rtl, second passes
     - +25.2 / 0 (sign-off +25.2)
     - +19.3 SS, +7.9 FF (sign-off)
     - 0
     - 0 router markers after detailed route and after the cell ECO; sign-off DRC, routing and LVS pass
     - 235.0 x 145.3
     - 54.08%
     - 81,836 cells with taps
