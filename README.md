# Opunake-IPFB

Opunake-IPFB is one slice of the inverse polyphase filterbank in a pulsar timing back end. It takes
oversampled coarse channels of both polarizations from four channelizer lanes, each on its own
recovered 156.25 MHz clock, keeps the central 54 bins of a 64-point transform of every channel,
flattens the passband with a per-bin gain, stitches the channels into one spectrum and rebuilds a
complex time series at 237.04 MS/s per polarization with a 1,024-point inverse transform. The series
leaves east on a 32-bit AXI4-Stream, and an APB slave holds the registers. The block is built in ASAP7
at a 1.0 GHz core clock with 22 SRAM macros, from SystemVerilog through OpenROAD-flow-scripts
synthesis and the project's own Tcl stages.


![routed layout, run r5](runs/r5/layout.png)

The picture is the final layout of run r5 (cells blue, flops darker, macros grey, soft blockages pink).

## Status

Release 1.0 (tag release-1.0) is run r5, built from commit fcc27ad in a clean checkout by one `make
signoff THREADS=14 SIGNOFF_FLAGS=--record`, followed by `make views` and `make check-views`.
`signoff run signoff/ipfb.toml` gave SIGNOFF PASS (29 groups passed, the die-area goal among them),
every own check passes, the views read back clean (VIEWS PASS), signoff/pending is empty, and
`signoff run signoff/ipfb.toml --release` on the same layout gave SIGNOFF PASS as well (30 groups
passed, the recorded figures among them; runs/r5/release.txt). Run r5 gives the same figures as run
r4, the closing run of the 545-row outline, in every report that was compared. The RTL is frozen at
commit d842d74 (design specification, section RTL freeze). The run records are runs/r5.rst and
runs/r4.rst, and each figure below names the run it comes from.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| core_clk 1.0 GHz, setup at SS with OCV and 30 ps uncertainty | +15.2 ps WNS at sign-off; setup passes in both modes at every corner | r5 | met |
| Hold at SS and FF, 10 ps uncertainty, and 5 ps kept for flat timing at the chip | +8.0 ps WNS at FF at sign-off, in both modes | r5 | met |
| rx_clk0..3 156.25 MHz +-100 ppm, pclk 100 MHz, modes func and shift | both modes timed at SS, TT and FF; sign-off clocks passes (clock pin slew, port register windows) | r5 | met |
| Lane inputs 2.9 / 0.3 ns at the rx_clk pin; stream 400 / 500 ps; APB 5.5 / 5.0 ns | every budget in the SDC; sign-off sdc, constrained and exceptions pass; the scan ports carry a functional budget of 0.5 ns outside | r5 | met |
| Skew 80 ps per domain | core_clk 60.6 ps SS, 58.5 ps FF; rx 2.4 to 4.4 ps SS, 2.3 to 4.1 ps FF; pclk 4.3 ps SS | r5 | met (runs/r5/clock_tree.txt) |
| Insertion delay 350 ps per domain, gates included | core_clk 263.7 ps SS, 186.6 ps FF; rx at most 82.6 ps; pclk 66.7 ps | r5 | met (runs/r5/clock_tree.txt) |
| Gray buses: 600 ps launch to first synchronizer, 150 ps spread | 110.2 to 141.4 ps, spread at most 16.3 ps at SS | r5 | met (runs/r5/gray_bus.txt) |
| Every crossing has a listed scheme | signoff crossings and structure pass | r5 | met |
| Deskew absorbs 20 lane words | 20 absorbed, 21 reported | ipfb_tb +test=skew, r5 | met |
| Lane word readable at most five core cycles after the latest write | assertions in deskew in every bench run | r5 | met |
| Throughput: a frame pair in at most 3,240 cycles | 2,458 cycles between pairs at peak input | ipfb_tb +test=peak, r5 | met |
| Idle standard-cell power at most 15% of full load | 1.5% (0.58 mW idle against 40.1 mW at full load, standard cells, TT) | r5 | met |
| SLVT at most 35% of cells | 10.66% of 76,524 cells | r5 | met |
| Outline 1.6:1, 54% utilization, die at most 36,800 um² | 242.4 x 151.5 um die (1.600, 36,709 um²); 52.9% of the final layout (18,543.8 um² of cells, taps and macros over the 35,026 um² core), 51.3% placed | r5 | met (runs/r5/floorplan_final.txt) |
| Lanes west, stream east, APB and core_clk north | checks/floorplan.tcl finds every port on its side on the placed and the final layout | r5 | met |
| Signal routing on M2 to M7 | sign-off routing passes (5 of 5 items) | r5 | met |
| Slew, capacitance, port buffers (sign-off electrical) | sign-off electrical passes | r5 | met |
| Static IR drop 3% per rail with 1.5 mW per SRAM | 2.15% on VDD and 2.02% on VSS at the workload's 147.7 mW at TT, SRAMs included | r5 | met |
| DRC and LVS | sign-off DRC passes (only markers of rules that stock blocks break too) and LVS passes | r5 | met |
| Scan shift through every chain | 13 chains flushed at 100 MHz on the final netlist | r5 | met (runs/r5/scan_flush.txt) |
| No control output unknown after reset | four-state runs on the RTL and on a gate netlist pass; the three listed reset faults fail it | r5 | met |
| Planned size about 73,000 standard cells at synthesis (the first estimate was 50,000 instances) | 72,940 cells at synthesis; 76,524 standard cells and 6,851 taps in the final layout, 4.9% more | r5 | at the plan; cells per unit in runs/r3/unit_cells.txt |

Closed: the specification and reference model, the whole RTL at full size and its freeze, the
self-checking testbench (12 runs, every stream word checked against the model, coverage in CI),
the constraints of both modes, the flow from synthesis through scan stitching, buffer trees for
high-fanout nets, the trunk clock tree, routing and two ECO stages (threshold swaps, then new cells
with the touched nets routed again) to the final layout and GDS, the whole sign-off, the own checks,
the hand-off views and the integration notes.

Open: nothing of the specification. The final layout sits 1.1 points under the 54% of the outline,
because the buffer trees and the earlier SRAM clocks took 2,061 hold buffers out against run r3,
from whose areas the 545-row core was derived. A core of about 538 rows would land nearer 54% and
was not built.

## Hand-off views

| View | Make target | Path |
|---|---|---|
| GDS | `make gds`, copied by `make views` | build/ipfb/final.gds, build/ipfb/views/final.gds |
| Abstract LEF | `make views` | build/ipfb/views/ipfb.lef |
| Liberty, SS and FF (one session a corner, no port driver) | `make views` | build/ipfb/views/ipfb_slow.lib, build/ipfb/views/ipfb_fast.lib |
| Netlist and SPEF | `make finish`, copied by `make views` | build/ipfb/views/final.v, build/ipfb/views/final.spef |
| SDC | `make views` | build/ipfb/views/ipfb.sdc |
| Gray-bus report | `make check-gray-bus` | build/checks/gray_bus.txt (runs/r5/gray_bus.txt) |
| Idle and full-load power | `make power-ratio` | runs/r5/power_ratio.txt |

The LEF and Liberty views are not committed, because `make views` rebuilds them from the final
layout. The integration notes give the figures a chip integrator works from.

## Size and CHANNELS

`CHANNELS` sets the coarse channels per stitched spectrum (8 to 18). It moves the cell count by only
about 2% over its range (runs/channels.rst), and the design is built at 8, the value with the fewest
cells. The planned size was corrected from the first estimate of 50,000 instances to the synthesized
count, about 73,000 cells, with a table of cells per unit (design specification, section Size). At 8
channels the stitched band is 100 MHz and a lane carries two slots.

## Using it

| Command | What it does |
|---|---|
| `make model-test` | checks of the reference model (transforms against numpy, tone continuity, restarts, quantization) |
| `make cases` | regenerates the twiddle packages and the testbench vectors from the model |
| `make function` | `signoff run signoff/ipfb.toml --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis, floorplan, pins, macros, taps, power grid, scan flops, global placement and buffer trees for nets of more than 32 loads into build/ipfb |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make four-state` | four-state Icarus simulations of the RTL and of a generic gate netlist, in which no control output may be unknown during or after reset |
| `make ci` | the test command: everything above, as `.ci/run` calls it |
| `make unit` | the unit testbenches (tests/unit/run.sh) |
| `make unit-cells` | synthesis again with each top-level instance kept apart, and the cells per unit into build/unit_cells.txt; flops are counted in `FLAT_NETLIST` (default build/ipfb/1_synth.v) |
| `make route eco finish gds` | scan chains, the clock trees (the core tree below a trunk of placed buffers; `CTS_SCRIPT=cts` selects the stock builder), global routing with two hold rounds, detailed routing, the threshold-swap ECO, the cell ECO (`ECO_EDITS`, hold repair to 8 ps by default) with the touched nets routed again, fill, the final database, netlist, SPEF and GDS |
| `make views` | the hand-off views in build/ipfb/views: GDS, abstract LEF, Liberty at SS and FF (one session a corner), netlist, SPEF and SDC |
| `make check-views` | reads the views back against the final layout and the SDC (Own checks, section Hand-off views) |
| `make signoff` | the whole sign-off run on the final layout, then the own checks (`make own-checks`) |
| `make handoff-figures` | outline, pin spans, supply straps, obstructions and the Liberty port and clock figures of the views in build/ipfb/views, into build/handoff_figures.txt |

The test command is `make ci`, called by `.ci/run`, which installs what it needs and runs with an
empty HOME.

Tools needed on the machine: the `signoff` command (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with numpy. `build/` may be a link to a
cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| macros/ | the project's own simulation models of the five SRAM macros |
| tb/ | the top-level testbench `ipfb_tb` |
| model/ | the bit-accurate reference model and the generators of vectors and twiddle tables |
| tests/cases/ | testbench vectors written by the model; tests/unit/ unit testbenches; tests/models/ simulation models of the two kit cells the RTL instantiates |
| constraints/ | the SDC for both modes |
| flow/ | ORFS synthesis settings and the project's own stages |
| checks/ | own checks: floorplan and scan targets, four-state reset simulation, scan flush, Gray buses, clock trees, SLVT share, power ratio, hand-off views |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | the specification, the interface, the design review table and integration notes |
| runs/ | the run table and a record of each run that decided something |

## Known weaknesses

- The design is 1.5 times the first estimate of 50,000 instances, and the plan now takes the
  synthesized count. ifft1024 holds 57% of the cells at synthesis, fft64 15% and the gain table,
  kept in flops with two read ports, 9.5% (runs/r3/unit_cells.txt).
- Four mutants survive that change nothing at the ports; tb/README.rst explains each.
- The SRAM macros have a typical timing view only, so their timing carries a 10% derate and every
  figure that rests on them is an estimate.
- The four-state reset simulation judges a generic gate netlist that Yosys synthesizes from the RTL,
  not the kit netlist that is placed. The synthesis netlist of run r3 passes the bench as well, but
  the listed faults were not tried on a kit netlist. Only the control outputs are judged, so a
  missing reset is seen only where it reaches one of them.
- The cell ECO stage (5_3_eco) routes only the nets it frees, but the detailed router still passes
  over the whole block: two hold buffers took 27.5 minutes and 29.4 GB on run r4. It has been
  proven on hold buffers only, not on a functional change.
- 3,216 of the 4,851 hold buffers of run r4 sit ahead of scan inputs, because the chains are
  stitched by location before the clock tree is built. Stitching them again by leaf buffer after
  the tree would save most of them.
- The tree stage levels the ungated core_clk branch with placement parasitics. The ECO stage levels
  it again by threshold flavour on the extracted layout (core_clk skew 69.4 ps before, 60.6 ps
  after, run r4).
- The register clock slew at TT reaches 52.8 ps on runs r4 and r5 (34.8 ps on run r3) against
  sign-off's 60 ps. Sign-off names the clock gate's enable register,
  u_core_clock_control.gate_enable, on the ungated leaf net clknet_2_1_0_core_clk_ungated. At SS
  that pin reads 56.2 ps, 13 ps above any other register (run r5's 5_2_eco database). That leaf net also feeds far_clock_buffer_1, which
  the tree stage puts beside the far core-reset synchronizer at the north edge, 103 um from the
  leaf driver by Manhattan distance, so the nearer pins see the load of that long branch. Placing
  the far-sink buffer beside its leaf driver, or feeding it from the net above, would take the
  branch off the leaf net. Not tried.
- The Liberty views leave each output driver's delay into the block's own port net out of the
  clock-to-output, so they are early by up to 86.7 ps at SS (scan_out[10], 32.6 fF of port net),
  12.3 ps on the stream and 8.3 ps on APB (run v1, on run r3's layout).
- The hand-off SDC is written in the flow's mode, with the test pins free. There the lane inputs'
  extra minimum from the mean register arrival merges with their budget at the rx_clk pin, so the
  SDC states the lane maximum of 2,900 ps from a register pin and a minimum of 0 in place of
  300 ps. The sign-off modes are not affected. The SDC also names the reference registers chosen
  at SS for every corner, where sign-off chooses them again at each corner (integration notes,
  section Known limits).
- Two make targets of the flow started at once in one checkout can race on a stage's input-hash
  file and restart synthesis, although no input changed. Run the own checks one make at a time, or
  with `-o` on the final files.
