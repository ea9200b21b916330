===================================================================
Run r7: scan chains by clock leaf and a 536-row outline, signed off
===================================================================

Run r7 was meant as the release run of release 1.2. It began from a clean clone of
commit 7f9929d, with the build folder empty, by one command::

   make signoff THREADS=14 SIGNOFF_FLAGS=--record

It stopped twice, and each time the clone was moved to the commit with the fix and
the same command was started again. The stage inputs are hashed by content, so each
start reran the layout from the stage whose inputs had changed and kept the stages
before it.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Start
     - Commit
     - Outcome
   * - 04:49
     - 7f9929d
     - synthesis to the scan stage (04:54 to 05:16); the tree stage stopped in setup
       repair on EST-0104 (inconsistent parasitics state), because the chains were
       rewired after the last parasitics estimate
   * - 05:34
     - 1648458
     - tree 05:41, global route 05:50, hold round 05:55, detailed route 06:48 (0
       violations after five passes), threshold-swap ECO 07:00; the cell ECO stopped in
       detailed routing on DRT-1231 at the SE pin of u_apb_regs.core_request
   * - 07:36
     - cb30663
     - the cell ECO again, with a retry that reads the blocked pin from the stage log;
       the log was not yet written when the router's error returned, so no pin was
       found and the stage stopped at the same point
   * - 08:15
     - fd0ff36
     - the cell ECO again, with the router's output teed into the retry. The router
       stopped on the same pin at 08:47, and the retry freed 63 more nets around
       u_apb_regs.core_request and routed again. That route passed the pin but stopped in
       its second optimization pass at 09:07 on another, the D pin of
       u_corner_turn.u_reader.buffer[1][24], and the retry freed 70 nets there and
       started a third route, which was still running when this record was written

Commits 1648458, cb30663 and fd0ff36 change only flow/scan_restitch.tcl (one parasitics
estimate) and flow/eco_route.tcl (the retry), besides documents, measurement scripts
and make targets that no layout stage reads. The run did not reach the final layout,
sign-off, the views or the own checks, so release 1.2 is not signed off and release
1.1 (run r6) stays the current release. The figures below are the flow's own, on the
routed database before the cell ECO (5_2_eco.odb with its extraction), and are not
sign-off figures.

Cause
-----

``make cell-classes`` on run r6's final layout (runs/r6/cell_classes.txt) put 2,947 of
its 4,728 hold buffers ahead of scan inputs, and 2,918 of them on 2,707 scan-only hops
(flop QN to the next SI with no other load behind the buffers). 1,125 of those hops
had the capture clock earlier than the launch clock, so skew alone did not explain
them. On run r6's tree with its hold buffers removed, 3,129 of the 9,150 scan inputs
were under the global-route stage's 15 ps hold margin and 633 under the tree stage's
10 ps (placement parasitics, FF). With the chains ordered by clock leaf the figures
were 1,725 and 38. The leaf order takes away the skew, and the 15 ps margin then
takes most of the rest.

The cell ECO of run r6 reported 8.0 ps of hold where sign-off found 4.6 ps. Repair had
tried a buffer on the first stage of the core reset synchronizer, backed it out on its
slew guard, and left the driver's net on the placement estimate (11.02 fF of wire in
place of the extracted 7.25 fF), which read the path at 14.7 ps.

Fix
---

- The tree stage orders each chain again by the clock arrival of its flops at FF,
  latest first, in 6 ps bins, keeping the flops, ports, domains and lengths that the
  scan stage gave it (design specification, section Scan).
- The global-route stage and its hold round repair scan inputs to 10 ps and every other
  endpoint to 15 ps.
- The cell ECO reads the extraction again after repair and puts a buffer at the pin of
  any endpoint still under 8 ps.
- The outline is 536 rows, 238.5 x 149.0 um (35,541 um\ :sup:`2`), for 54% of the final
  layout.

Figures
-------

.. list-table:: Run r6's final layout against run r7 before the cell ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r6, final
     - r7, 5_2_eco
   * - Hold buffers, all
     - 4,728 (344.7 um\ :sup:`2`)
     - 1,828 (133.3 um\ :sup:`2`)
   * - Hold buffers ahead of scan inputs, mixed included
     - 3,215
     - 114
   * - Hold buffers on scan-only hops
     - 2,918 on 2,707 hops
     - 71 on 61 hops
   * - Scan hop length, launch to SI, cell centres
     - 20.68 mm, 2.3 um mean
     - 33.44 mm, 3.7 um mean
   * - Standard cells (taps and ties included)
     - 83,256, 10,772.3 um\ :sup:`2`
     - 80,373, 10,566.6 um\ :sup:`2`
   * - Utilization (cells, taps and macros over the core)
     - 52.9% of 35,026 um\ :sup:`2`
     - 54.09% of 33,885 um\ :sup:`2`
   * - Die
     - 242.4 x 151.5 um, 36,709 um\ :sup:`2`
     - 238.5 x 149.0 um, 35,541 um\ :sup:`2`
   * - core_clk tree
     - 607 buffers, 15.56 mm, 2.199 pF
     - 618 buffers, 16.23 mm, 2.324 pF
   * - Far-sink clock buffers
     - 2
     - 17
   * - Setup at SS, flow's figure
     - +19.5 ps at sign-off
     - +14.8 ps
   * - Hold at FF, flow's figure
     - +4.6 ps at sign-off
     - +5.6 ps, 8.1 ps by the cell ECO's repair

The hop figures and areas are from ``make cell-classes`` (runs/r6/cell_classes.txt,
runs/r7/cell_classes_5_2_eco.txt, the latter with ``--no-power``), the clock figures
from ``make clock-figures`` (runs/r6/clock_figures.txt,
runs/r7/clock_figures_5_2_eco.txt), the utilization from the floorplan check
(runs/r7/floorplan_5_2_eco.txt), and the timing from the stage summaries
(runs/r7/stage_timing.txt). The placed database passes the floorplan check at 53.07%
(runs/r7/floorplan_placed.txt). The tree stage added 1,347 hold buffers, the global-route
stage 77 at the 10 ps scan margin and 404 at 15 ps, the hold round none, and the cell
ECO 9 (runs/r7/hold_repair.txt). Run r6's tree stage had added 2,044. The layout
picture (runs/r7/layout.png) is the routed database before the cell ECO.

Not met and not checked
-----------------------

- Run r7 has no final layout, no sign-off and none of the own checks, views or top
  check. Every target of release 1.2 is open.
- The clock tree grew. The core_clk tree has 618 buffers, 16.23 mm of wire and 2.324 pF
  against 607, 15.56 mm and 2.199 pF on run r6, and the far-sink step buffered 17
  registers against 2. All 17 are registers of u_core_clock_control on the ungated
  core_clk branch (synchronizers, lane_reset_pending and gate_enable), whose four leaf
  buffers the tree builder puts at the centroid of the branch's 43 sinks, so each
  register more than 50 um from its leaf gets a buffer of its own at the end of a long
  wire. Why the placer spread those registers further on this outline was not
  analysed. Clock power was not measured, and the target of less clock tree power
  than run r6's is likely missed on this layout.
- The scan hops are 12.8 mm longer in all.
- The cell ECO's retry on DRT-1231 cured the first pin, but the next route stopped on
  another pin in the same pass, so freeing the nets around one pin at a time may not
  converge within the four attempts the stage allows. Freeing every wire and keeping
  the guides is the fallback that was not tried.
- At 5_2_eco the final utilization is expected at about 54.1%, which lies inside the
  53.5 to 54.5% target, but the final layout was not reached.

Outcome at the end
------------------

The third route of the cell ECO finished, and the command at fd0ff36 ended with exit
status 0 at about 10:30 (2 h 21 min for this last start, peak 31.2 GB). Sign-off gave
SIGNOFF PASS, 29 groups passed (runs/r7/signoff.txt), and every own check passed:
final floorplan at 54.09% of 33,885 um\ :sup:`2` (runs/r7/floorplan_final.txt), Gray
buses, clock trees, scan flush of 13 chains, power ratio 1.6%, the four views and
the top check (227 ports, 4 cases). runs/signoff.csv is this run's record. Sign-off's
figures: setup SS +14.6 ps func, +371.6 ps shift; hold SS +15.0, TT +9.9, FF +7.9 ps in
both modes; standard-cell power 39.93 mW at full load (r6 39.93) and 0.62 mW idle (r6
0.59); clock power 10.62 mW (r6 10.54); cell area 10,369.1 um\ :sup:`2` by sign-off's
count (r6 10,572.6); die 35,540.7 um\ :sup:`2`; IR drop 2.05%; clock skew 47.4 ps, port
skew 28.5 ps, clock slew 45.2 ps. The layout picture is now the final layout.

Not run: ``signoff run --release`` on this layout, ``make cell-classes``,
``make clock-figures`` and ``make interface-slack`` on the final layout, and the
integration notes and views tables for run r7. Missed against release 1.2's targets
by these figures: clock tree power (10.62 against 10.54 mW) and idle standard-cell
power (0.62 against 0.59 mW); full-load standard-cell power is equal, not below. The
sections above were written while the run was still going; this section supersedes
their statements that it had not finished.
