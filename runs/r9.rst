=====================================================
Run r9: no cell without a load, one clean checkout
=====================================================

Run r9 lays out the block again after the mend of commit cd7bf43. It began at 04:22
from a clean clone of cd7bf43, with an empty build folder, by one command::

   make signoff THREADS=14 SIGNOFF_FLAGS=--record

The clone was not moved during the run, so every stage, both ECOs, the sign-off, the
views and the own checks come from cd7bf43. make stopped at the final floorplan
check (below), and ``make -k own-checks`` ran the remaining own checks on the same
build. ``signoff run signoff/ipfb.toml --release`` was started by hand once the
sign-off had written its record.

Cause
-----

On run r8 the flat top check stopped in all four sessions on unannotated parasitics
at u_ipfb/place2742/Y. Placement repair had put place2742 ahead of the SI pin of
u_ifft1024.u_twiddle256.wait_im[44], and the scan stitching stage moved that pin to
another flop's QN net, so the buffer drove nothing from 3_1_scan onward and the
extraction wrote no net for it. The same stage destroyed the synthesized buffer on
each scan_out port but kept the tie cell ahead of it (13 TIELO cells without a
load), and synthesis had merged the four kept copies of ifft1024's registered
enable, which left three buffers driving unused wires. The final netlist of run r8
therefore held 17 cells that served no function.

Fix
---

flow/unloaded.tcl removes a buffer, inverter or tie cell whose net has lost its last
load, together with each buffer above it that is then left without one, and stops a
stage on any cell whose outputs drive nothing. Both stitching stages sweep the nets
that their scan pins leave and then run the check, and the final stage runs the
check before it writes the database. ifft1024 has one registered enable in place of
the four merged copies. On run r8's placed database the new stitching stage removed
place2742, the 13 scan_out buffers and their ties, and then stopped on the three
enable buffers, which shows the check failing on a bad netlist.

On run r9 the stitching stage removed the 13 scan_out buffers and their ties
("unloaded: 26 cells removed"), the tree stage's restitching removed none, and the
check passed at both stages and at the final stage.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage (finished)
     - Outcome
   * - synthesis (04:27)
     - 74,599 cells by sign-off's count, 487 more than run r8's 74,112; the RTL
       change removes three buffers, so the rest comes from mapping a changed
       netlist, and it was not analysed
   * - placement, scan, tree (04:49)
     - setup at SS +5.0 ps, hold at FF +8.7 ps on placement parasitics
   * - global route and hold round (05:01)
     - setup at SS +1.4 ps after repair
   * - detailed route (05:53)
     - 0 violations
   * - threshold-swap ECO (06:04)
     - setup at SS +19.5 ps, hold at FF +5.8 ps on the extraction
   * - cell ECO (07:09)
     - no clock pin over 55 ps, so no clock buffer; 9 new or resized cells and
       242 freed nets; the first route stopped on DRT-1231 at
       u_ifft1024.u_span4.g_flops.taps[96]/SE, the pin-local retry freed 60 more
       nets and the second route finished with 159 router markers
       (runs/r9/cell_eco.txt)
   * - final and GDS (07:19), sign-off (07:47)
     - SIGNOFF PASS, 29 groups (runs/r9/signoff.txt)

The 159 markers are Metal Spacing on M1 (72) and M2 (87), each between a clock net
with a non-default rule (double spacing) and VDD or VSS, at the output pins of
BUFx16f, BUFx24 and BUFx12 clock buffers across the die. They stayed at 159 through
all 64 optimization iterations of the second route. Run r8's cell ECO met the same
kind (66 on M1, 87 on M2) and cleared them at its fourth iteration. Sign-off holds
nets with a non-default rule to the LEF's spacing, and its DRC and routing groups
pass, so the markers break only the double spacing that the tree stage asks for.
Why the second route could not clear them was not found.

Outcome
-------

.. list-table:: Sign-off figures, run r8 against run r9
   :header-rows: 1

   * - Figure
     - r8 (9e4cef3, cell ECO at 3f1d4df)
     - r9 (cd7bf43)
   * - Setup at SS, func / shift
     - +17.3 / +446.5 ps
     - +19.7 / +446.5 ps
   * - Hold at SS / TT / FF, both modes
     - +15.7 / +3.9 / +0.7 ps
     - +10.7 / +12.1 / +8.0 ps
   * - Clock pin slew at TT
     - 43.7 ps
     - 47.5 ps
   * - core_clk port skew at SS
     - 38.5 ps
     - 33.6 ps
   * - Power at TT, workload
     - 147.86 mW
     - 147.79 mW
   * - Standard cells: clock, sequential, combinational
     - 10.60, 14.91, 14.78 mW
     - 10.53, 14.92, 14.76 mW
   * - Idle standard cells
     - 0.640 mW
     - 0.620 mW (1.5% of full load)
   * - Cell area (sign-off's count)
     - 10,502.8 um\ :sup:`2`
     - 10,508.4 um\ :sup:`2`
   * - Cells at synthesis
     - 74,112
     - 74,599
   * - Final utilization
     - 54.49%
     - 54.50% (54.504%)
   * - IR drop VDD / VSS
     - 2.05% / 1.79%
     - 2.05% / 1.79%
   * - Routed wire
     - 388,419 um
     - 397,740 um
   * - Top check
     - fails, 0 misses, 4 errors
     - passes, 227 ports, 4 cases

The worst hold path at FF runs from u_corner_turn.u_reader.buffer[2][8] to the SI
pin of buffer[0][13], +8.0 ps in both modes. The four views pass ``make
check-views`` (runs/r9/views.txt), and ``make check-top`` passes (runs/r9/top.txt).
Four-state, Gray buses (runs/r9/gray_bus.txt), clock trees (core_clk skew 52.5 ps at
SS, 55.0 ps at FF; runs/r9/clock_tree.txt), SLVT share (11.39% of 75,152 cells), the
scan flush of 13 chains (runs/r9/scan_flush.txt) and the power ratio
(runs/r9/power_ratio.txt) pass. The port nets are in runs/r9/port_nets.txt.

The final floorplan check fails (runs/r9/floorplan_final.txt)::

   utilization 54.50% of 33885 um2 (81945 cells, 22 macros), range 53.5% to 54.5%
   FAIL utilization 54.50% over 54.5%

The layout holds 18,468.9 um\ :sup:`2` of cells, taps and macros, 1.4
um\ :sup:`2` over 54.5% of the core and 5.7 um\ :sup:`2` more than run r8's. A
larger core or an area recovery ECO would close it, and either needs another layout
run, which did not fit in the session. The miss stands in signoff/pending.

The release run on the same layout gave SIGNOFF PASS, 30 groups passed, the record
group's 18 figures among them (runs/r9/release.txt).

Not run or not measured here: the hold buffers on scan-only hops (``make
cell-classes``), the slack of m_axis_tready at SS (``make interface-slack``) and the
integration notes' figures.
