===============================================
Run r4: the 545-row outline, closed at sign-off
===============================================

Run r4 rebuilt the design from a clean checkout of commit 56644e4. ``make cts
THREADS=12`` ran synthesis through the tree, ``make global-route THREADS=7`` and ``make
route THREADS=14`` the routing, ``make finish gds THREADS=14`` the two ECO stages, fill
and GDS, and ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` the sign-off and the own
checks. The checkout was brought forward between steps, and no change touched a stage
that had already run: the ECO stage 5_3_eco and the SDC read again after extraction
came with commit d3cfd87, the view stage's SDC order with commit 4e154c3, and the sign-off
ran from commit a6beacc. The changes against run r3 were:

- a core of 545 rows in place of 541 (die 242.4 x 151.5 um, 36,709 um\ :sup:`2`)
- a buffer tree for each net of more than 32 loads after global placement, in place of
  the chains that the fanout bound built
- each SRAM clock buffer fed two tree levels above the leaf net of its nearest flop
- the new ECO stage 5_3_eco, which adds hold buffers on the routed database and routes
  the touched nets again
- the SDC read again once the extracted parasitics are in, in the ECO, finish and view
  stages

Placement
---------

Timing-driven global placement removes the synthesis buffers (7,022 on this run) and
leaves 584 nets of 33 to 111 loads. On run r3 the fanout bound of 32 then split such nets
into chains (969 buffers on 571 nets, up to 14 deep). Each now gets a tree of
BUFx4_ASAP7_75t_L cells at the centres of clusters of at most 28 loads, cut across the
longer side of their box (1,287 buffers, listed in ``3_place_fanout_trees.txt``). The
following repair_design found 4 slew misses and no fanout miss::

   run r3  slow setup wns -484.0 ps, tns -60183.9 ps, hold wns 10.8 ps
   run r4  slow setup wns 15.3 ps, tns 0.0 ps, hold wns 11.3 ps

Clock tree and global route
---------------------------

On run r3 the SRAM clock buffers hung on the leaf net of the nearest flop, so an SRAM
was clocked up to 48 ps after the flops that write it, and 1,939 of the 6,912 hold
buffers of the final layout led to SRAM inputs. Every SRAM path kept at least 150 ps of
setup slack at SS there, read paths at least 308 ps. Fed two tree levels higher, the
SRAMs need far less hold delay. The hold buffers were:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r3
     - Run r4
   * - Tree stage (10 ps margin)
     - 4,080
     - 2,110
   * - Global route (15 ps margin)
     - 2,816
     - 2,733
   * - Second hold round (15 ps)
     - 16
     - 6
   * - ECO stage (8 ps)
     -
     - 2
   * - Final layout, of them ahead of SRAM inputs
     - 6,912, 1,939
     - 4,851, 893

Most of the remaining hold buffers (3,216) sit ahead of scan inputs, because the chains
are stitched by location before the tree is built. Global routing had no overflow
(14.3% of all resources used) and its repair ended at +0.1 ps of setup at SS and +15.0
ps of hold at FF.

Routing and the ECO stages
--------------------------

The detailed router converged in 43 minutes on 14 threads at a peak of 28.0 GB::

   [INFO DRT-0199]   Number of violations = 19281.
   [INFO DRT-0199]   Number of violations = 2253.
   [INFO DRT-0199]   Number of violations = 1276.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.

The swap stage timed the extracted layout and levelled the ungated core_clk branch with
three threshold swaps. No data path needed a swap::

   slow setup wns 15.2 ps, tns 0.0 ps, hold wns 23.8 ps, tns 0.0 ps
   fast setup wns 230.6 ps, tns 0.0 ps, hold wns 7.3 ps, tns 0.0 ps
   start: skew 69.4 ps SS, 62.8 ps FF; setup 15.2 ps SS; hold 7.3 ps FF
   end: skew 60.6 ps SS, 58.6 ps FF; setup 15.2 ps SS; hold 7.3 ps FF

The new stage 5_3_eco read that extraction, repaired hold to 8 ps with two buffers,
legalized only them, freed the wires of the 54 nets on them and on every cell within
1 um, and routed again. Incremental global routing took those nets, and the detailed
router went over the whole block once more (27.5 minutes, peak 29.4 GB) and ended
clean::

   [INFO DRT-0199]   Number of violations = 208.
   [INFO DRT-0199]   Number of violations = 135.
   [INFO DRT-0199]   Number of violations = 133.
   [INFO DRT-0199]   Number of violations = 0.
   slow setup wns 15.2 ps, tns 0.0 ps, hold wns 23.9 ps, tns 0.0 ps
   fast setup wns 230.6 ps, tns 0.0 ps, hold wns 8.0 ps, tns 0.0 ps

The same stage was first tried on the routed database of run r3 with four threads
(16 hold buffers, 347 nets freed). It passed incremental global routing and was still
in the detailed router's first pass, about 55 minutes into the stage, when it was
stopped to free the memory for this run's routing, so that trial has no result.

The finish stage reads the SDC again after the SPEF. On run r3 it had read the SDC
first, and the SDC then took its reference registers for the port budgets from
arrivals without parasitics: setup at SS was +1.07 ps that way and +4.23 ps with the
SDC read after the SPEF, on the same extraction of run r3's final layout, which is
sign-off's +4.2 ps. On run r4 the finish stage gives::

   slow setup wns 15.2 ps, tns 0.0 ps, hold wns 23.9 ps, tns 0.0 ps
   fast setup wns 230.6 ps, tns 0.0 ps, hold wns 8.0 ps, tns 0.0 ps

Final layout and sign-off
-------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` passed on the final layout::

   PASS  slack        36 of 36 items passed, 781 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 241 s
   SIGNOFF PASS ipfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The die-area goal is among the goals (36,709 um\ :sup:`2` against at most 36,800), and
the faults group now plants three faults, the two new resets of m_axis_tvalid and
apb_pready among them. The own checks on the same layout all pass (runs/r4/): the
four-state runs on the RTL and on the gate netlist, the Gray buses, the clock trees,
the SLVT share, the scan flush through every chain, the power ratio and the floorplan
on the placed and the final layout; the floorplan checks ran as ``make check-floorplan``
and ``make check-floorplan-final`` after the sign-off, since the final-layout check joined
``make own-checks`` only with commit fcc27ad. ``signoff run signoff/ipfb.toml --release``
was started on the same layout with its own output folder, and ``make views`` and ``make
check-views`` after it, but the machine stopped before the release run and the view
check ended, and this run's build folder was lost with it. Neither has a result. The
release run was made again from a clean checkout (run r5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r3
     - Run r4
   * - Standard cells (no taps or fill)
     - 78,542 (10,777.2 um\ :sup:`2`)
     - 76,524 (10,581.7 um\ :sup:`2`)
   * - Fanout buffers at placement, hold buffers in the final layout
     - 969 in chains, 6,912
     - 1,287 in trees, 4,851
   * - Taps, macros
     - 6,824 (199.0 um\ :sup:`2`), 7,762.3 um\ :sup:`2`
     - 6,851 (199.8 um\ :sup:`2`), 7,762.3 um\ :sup:`2`
   * - Die, core
     - 36,187 um\ :sup:`2`, 34,517 um\ :sup:`2` (541 rows)
     - 36,709 um\ :sup:`2`, 35,026 um\ :sup:`2` (545 rows)
   * - Utilization, placed and final
     - 52.0%, 54.3%
     - 51.3%, 52.9%
   * - Placed setup WNS / TNS at SS, ideal clocks
     - -484.0 / -60,183.9 ps
     - +15.3 / 0 ps
   * - Sign-off setup WNS, func SS / TT / FF
     - +4.2 / +141.3 / +214.8 ps
     - +15.2 / +159.7 / +230.5 ps
   * - Sign-off setup WNS, shift SS / TT / FF
     - +440.6 / +506.9 / +530.1 ps
     - +458.6 / +504.7 / +528.7 ps
   * - Sign-off hold WNS, func and shift SS / TT / FF
     - +18.2 / +11.6 / +0.5 ps
     - +23.9 / +16.3 / +8.0 ps
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - core_clk skew / insertion, SS
     - 49.9 / 256.0 ps
     - 60.6 / 263.7 ps
   * - core_clk skew / insertion, FF
     - 50.4 / 182.7 ps
     - 58.5 / 186.6 ps
   * - rx_clk0..3 skew / insertion, SS
     - 2.4 to 4.9 / at most 69.2 ps
     - 2.4 to 4.4 / at most 82.6 ps
   * - pclk skew / insertion, SS
     - 3.3 / 66.0 ps
     - 4.3 / 66.7 ps
   * - SRAM clock pins against the core_clk register mean, SS
     - 33.4 to 54.2 ps after
     - 19.9 ps before to 2.9 ps after (runs/r4/clock_tree.txt)
   * - Static IR drop, VDD / VSS
     - 2.71% / 2.49%
     - 2.15% / 2.02%
   * - Power at full load, TT (standard cells)
     - 147.8 mW (40.2 mW)
     - 147.7 mW (40.1 mW)
   * - Idle standard-cell power against full load
     - 1.4%
     - 1.5% (0.58 mW against 40.1 mW)
   * - Router violations, ECO router violations
     - 0, none
     - 0, 0

Nothing failed in this run. Not checked: the cell ECO stage on a functional change,
and the 538-row core that would bring the final layout nearer 54%.
