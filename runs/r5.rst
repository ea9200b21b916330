=====================================================
Run r5: release 1.0, rebuilt from a clean checkout
=====================================================

Run r5 is the release run. It rebuilt the design from a clean checkout of commit
fcc27ad, with the build folder empty, by one command::

   make signoff THREADS=14 SIGNOFF_FLAGS=--record

That ran synthesis through GDS, the sign-off command and the own checks in 3 hours 16
minutes of wall time, with a peak of 30.2 GB in one process (the ECO stage's detailed
router). ``make views`` (two sessions of four threads, one a corner) and ``make
check-views`` followed, and then ``signoff run signoff/ipfb.toml --release -j 8 --out
build/signoff/release``.

Run r4 was built from the same flow in steps, with other thread counts, and its build
folder was lost before its release run ended. Run r5 gives the same figures in every
report that was compared: the placed timing and fanout trees, the tree stage, global
route (2,733 hold buffers), the detailed router's violation counts pass by pass, both
ECO stages, the finish stage, every sign-off figure in runs/signoff.csv, the own
checks, the hand-off figures and the layout picture, which is identical byte for
byte. The layout was not compared as GDS, because run r4's is gone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - Synthesis to power grid
     - 12:46
     - 72,940 cells at synthesis
   * - Placement
     - 13:03
     - 1,287 tree buffers on 584 nets; slow setup +15.3 ps, TNS 0
   * - Clock tree
     - 13:09
     - slow setup +1.6 ps, fast hold +8.9 ps
   * - Global route and hold rounds
     - 13:34
     - no overflow; 2,733 hold buffers; slow setup +0.1 ps, fast hold +15.0 ps
   * - Detailed route
     - 14:12
     - 0 violations after five passes
   * - Threshold-swap ECO (5_2_eco)
     - 14:20
     - core_clk skew 69.4 to 60.6 ps at SS
   * - Cell ECO (5_3_eco)
     - 14:49
     - 2 hold buffers, 0 violations; fast hold +8.0 ps
   * - Finish and GDS
     - 14:59
     - slow setup +15.2 ps, fast hold +8.0 ps
   * - Sign-off and own checks
     - 15:57
     - SIGNOFF PASS; every own check passes

Sign-off
--------

The sign-off command passed on the final layout (runs/r5/signoff.txt)::

   PASS  slack        36 of 36 items passed, 661 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 299 s
   SIGNOFF PASS ipfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r5
   * - Setup WNS, func SS / TT / FF
     - +15.2 / +159.7 / +230.5 ps
   * - Setup WNS, shift SS / TT / FF
     - +458.6 / +504.7 / +528.7 ps
   * - Hold WNS, func and shift SS / TT / FF
     - +23.9 / +16.3 / +8.0 ps
   * - TNS, every mode and corner
     - 0
   * - Die, core, utilization
     - 36,709 um\ :sup:`2`, 35,026 um\ :sup:`2`, 52.9%
   * - Cells, of them SLVT
     - 76,524, 10.66% (runs/r5/vt_share.txt)
   * - Static IR drop
     - 2.15% on VDD (15.1 mV), 2.02% on VSS (14.1 mV)
   * - Power at TT, standard cells
     - 147.7 mW, 40.1 mW
   * - Idle standard-cell power against full load
     - 1.5% (runs/r5/power_ratio.txt)
   * - Register clock slew at TT, port skew
     - 52.8 ps at u_core_clock_control.gate_enable, 16.8 ps
   * - DRC
     - 0 violations; 23,854 markers in 17 rules that stock blocks break too

The own checks passed: the four-state runs on the RTL and on the gate netlist, the
floorplan of the final layout (runs/r5/floorplan_final.txt), the Gray buses
(runs/r5/gray_bus.txt), the clock trees (runs/r5/clock_tree.txt), the SLVT share,
the scan flush of 13 chains (runs/r5/scan_flush.txt) and the power ratio.

Views and release
-----------------

``make check-views`` read the views back against the final layout and passed
(runs/r5/views.txt)::

   VIEWS PASS: the LEF matches the final database, every arc fits its budget and the insertion delay is within 2.0 ps

``make handoff-figures`` wrote runs/r5/handoff_figures.txt, which equals run r4's.

The release run took 50 minutes on eight jobs. It passed, and compared the figures
of runs/signoff.csv with this layout's (runs/r5/release.txt)::

   PASS  faults       3 of 3 items passed, 424 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ipfb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make check-floorplan`` on the placed database, which ``make signoff`` does not run,
was run afterwards and passed at 51.3% (runs/r5/floorplan_placed.txt). Not checked in
this run: a GDS comparison with run r4.
