=====================================================
Run r10: 538 rows, release 1.2
=====================================================

Run r10 lays out the block on the outline of commit 1308974, 538 rows in place of
536, with the RTL and every flow script of run r9 unchanged. It began at 09:24 from
a clean clone of 1308974, with an empty build folder, by one command::

   make signoff THREADS=14 SIGNOFF_FLAGS=--record

The clone was not moved during the run, so every stage, both ECOs, the sign-off, the
views and every own check come from 1308974, and make ended without an error.
``signoff run signoff/ipfb.toml --release -j 3`` was started by hand in the same clone
once the sign-off had written its record, while the views and own checks ran; it failed
(below), and a second one with ``-j 14`` on the idle machine passed.
``make cell-classes RUN=r10`` and ``make interface-slack RUN=r10`` ran on the same
build after make had ended.

Cause
-----

Run r9's final layout filled 54.504% of its 33,885 um\ :sup:`2` core (18,468.9
um\ :sup:`2` of cells, taps and macros), 1.4 um\ :sup:`2` over the top of the design
specification's 53.5 to 54.5% (runs/r9.rst). The outline of 536 rows had been drawn
for 54.1% of an estimate from run r6 (about 18,330 um\ :sup:`2`), and run r7 held
54.09% on it, but the RTL of release 1.2 came to about 140 um\ :sup:`2` more in runs r8
and r9. The outline, not the layout, was short.

Fix
---

At 54%, run r9's area needs 34,202 um\ :sup:`2` of core. 538 rows at 1.6:1 give a
235.0 x 145.3 um core of 34,137 um\ :sup:`2` (54.1% of run r9's area, with about 0.4
points of room either way) and a 239.3 x 149.6 um die of 35,799 um\ :sup:`2`, under the
36,800 um\ :sup:`2` goal. flow/flow.mk sets ``CORE_ROWS`` to 538; the macro, pin and
blockage scripts scale with the core, so nothing else changed. The design
specification (section Floorplan) gives the new derivation, and its macro, channel and
pin figures were read from this run's macro stage (commit ac7b053). Synthesis gave the
same netlist as run r9's, net for net (74,599 cells).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage (finished)
     - Outcome
   * - synthesis and floorplan (09:29)
     - 74,599 cells by sign-off's count, the netlist of run r9
   * - placement, scan, tree (09:50)
     - design area 18,420 um\ :sup:`2` after the tree (run r9: 18,428)
   * - global route and hold round (10:01)
     - one hold buffer
   * - detailed route (10:54)
     - 0 violations
   * - threshold-swap ECO (11:03)
     - setup at SS +24.4 ps, hold at FF +2.0 ps on the extraction
   * - cell ECO (11:37)
     - no clock pin over 55 ps, so no clock buffer; four hold buffers by hand, 9
       new or resized cells and 230 freed nets; one route, 582, 188, 170 and then 0
       violations (runs/r10/cell_eco.txt); hold at FF +7.9 ps on the extraction
   * - final and GDS (11:46), sign-off verdict (about 12:23)
     - SIGNOFF PASS, 29 groups (runs/r10/signoff.txt)
   * - views and own checks (13:09)
     - all pass

The cell ECO met neither DRT-1231 nor the double-spacing markers of run r9 (159 on
clock nets at large clock buffers' pins): its one route ended clean.

Outcome
-------

.. list-table:: Sign-off figures, run r9 against run r10
   :header-rows: 1

   * - Figure
     - r9 (cd7bf43, 536 rows)
     - r10 (1308974, 538 rows)
   * - Setup at SS, func / shift
     - +19.7 / +446.5 ps
     - +25.2 / +405.2 ps
   * - m_axis_tready setup at SS
     - +19.8 ps
     - +25.2 ps
   * - Hold at SS / TT / FF, both modes
     - +10.7 / +12.1 / +8.0 ps
     - +19.3 / +13.0 / +7.9 ps
   * - Clock pin slew at TT
     - 47.5 ps
     - 45.6 ps
   * - core_clk port skew at SS
     - 33.6 ps
     - 40.2 ps
   * - Power at TT, workload
     - 147.79 mW
     - 147.77 mW
   * - Standard cells: clock, sequential, combinational
     - 10.53, 14.92, 14.76 mW (40.21)
     - 10.52, 14.93, 14.74 mW (40.19)
   * - Idle standard cells
     - 0.620 mW (1.5% of full load)
     - 0.627 mW (1.6% of full load)
   * - Cell area (sign-off's count)
     - 10,508.4 um\ :sup:`2`
     - 10,499.2 um\ :sup:`2`
   * - Final utilization
     - 54.504% of 33,885 um\ :sup:`2`
     - 54.08% of 34,137 um\ :sup:`2`
   * - IR drop VDD / VSS
     - 2.05% / 1.79%
     - 2.47% / 2.53%
   * - Routed wire
     - 397,740 um
     - 396,943 um
   * - Hold buffers, all / on scan-only hops
     - 1,835 / 65
     - 1,794 / 52
   * - SLVT share
     - 11.39% of 75,152 cells
     - 11.44% of 75,030 cells
   * - Top check
     - passes, 227 ports, 4 cases
     - passes, 227 ports, 4 cases

The worst hold path at FF runs from u_corner_turn.u_writer.g_bank[2].x_data[18] to
the wd_in[18] pin of corner-turn bank 2, +7.9 ps in both modes. The worst setup path
at SS is m_axis_tready to u_stream_out.entries[75] (+25.2 ps). The final floorplan
check passes (runs/r10/floorplan_final.txt)::

   utilization 54.08% of 34137 um2 (81836 cells, 22 macros), range 53.5% to 54.5%

The four views pass ``make check-views`` (runs/r10/views.txt) and ``make check-top``
passes (runs/r10/top.txt, abstract less flat slack -0.9 to +0.6 ps). Four-state, Gray
buses (runs/r10/gray_bus.txt), clock trees (core_clk skew 56.8 ps at SS, 37.5 ps at
FF; runs/r10/clock_tree.txt), SLVT share, the scan flush of 13 chains
(runs/r10/scan_flush.txt) and the power ratio (runs/r10/power_ratio.txt) pass. The
port nets are in runs/r10/port_nets.txt, the interface slacks in
runs/r10/interface_slack.txt, and cells, power and hold buffers by class in
runs/r10/cell_classes.txt.

The IR drop rose on both rails, and both worst points now lie on ifft1024's delay 128
register file (fakeregfile_64x64) at the north-east corner. Its M4 supply bars are
reached only by the core grid's M5 straps that happen to pass over it (design
specification, section Floorplan). Read from the two final databases: on run r9 two
VDD and two VSS straps crossed it; with the macro 0.81 um further east on run r10, one
VSS strap and one VDD strap cross it, and a second VDD strap overlaps its west edge by
0.07 um.
The drop stays under the 3% limit, and the macro grid was not changed in this run; a
macro grid for the 64x64 register files, as the 32x46 ones have, would remove the
dependence on where the straps fall.

Release run
-----------

The first ``signoff run signoff/ipfb.toml --release`` (12:24 to 13:44, ``-j 3``, beside
the views, the own checks and ``make cell-classes``) ended with SIGNOFF FAIL: 29
groups passed and rtl failed (runs/r10/release_1.txt)::

   registers fail 4547 of 9176 registers' next states differ from the RTL
   macros fail 78 of 1717 macro inputs differ from the RTL
   note: 90 registers of the RTL have no partner
   note: 66 registers of the final netlist have no partner: fanout_tree_net_481, ...

The plain run's rtl group, on the same synth.v, final.odb and RTL, had proved 9,221 of
9,225 registers (four on random cycles), 9,186 registers' clocks and all 1,717 macro
inputs in 1,582 s; the release run counted 9,103 registers' clocks and took 4,210 s. No
input file changed between the two runs (their dates stand at 11:42 to 11:46), and run
r9's release run passed this group on the same RTL. The cause was not found: the
register pairing differs between two runs on the same files, and the release run
shared the machine with up to twelve other threads. The first run's result stays in
runs/r10/release_1.txt and in signoff/pending under release-run.

The second release run (14:37 to 15:12, ``-j 14``, nothing else running) gave SIGNOFF
PASS, 30 groups (runs/r10/release.txt); its rtl group passed 7 of 7 items in 1,636 s,
with the same counts as the plain run.
