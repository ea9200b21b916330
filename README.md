# Opunake-IPFB

Opunake-IPFB is one slice of the inverse polyphase filterbank in a pulsar timing back end. It takes
oversampled coarse channels of both polarizations from four channelizer lanes, each on its own
recovered 156.25 MHz clock, keeps the central 54 bins of a 64-point transform of every channel,
flattens the passband with a per-bin gain, stitches the channels into one spectrum and rebuilds a
complex time series at 237.04 MS/s per polarization with a 1,024-point inverse transform. The series
leaves east on a 32-bit AXI4-Stream, and an APB slave holds the registers. The block is built in ASAP7
at a 1.0 GHz core clock with 22 SRAM macros, from SystemVerilog through OpenROAD-flow-scripts
synthesis and the project's own Tcl stages.

![routed layout, run r3](runs/r3/layout.png)

The picture is the final layout of run r3 (cells blue, flops darker, macros grey, soft blockages pink).

## Status

The sign-off command passes on the final layout of run r3 (SIGNOFF PASS), but the design is **not
signed off**: the own floorplan check fails on that layout, at 54.3% utilization against 54%. Every
other own check passes there. Run r3 rebuilt the design from a clean checkout to GDS with the trunk clock tree (`make cts
THREADS=12`, `make global-route THREADS=7`, `make route THREADS=14`, then `make signoff
THREADS=12 SIGNOFF_FLAGS=--record`; routing scripts of commit 2fb9905, ECO stage of commit
58a98df) and ran the whole sign-off on it in both modes at both corners. That first sign-off run
failed only on four rows of signoff/pending that run r2 had left and under which nothing failed
any more. With the rows removed (commit e524b55), `signoff run signoff/ipfb.toml --record` on the
same layout gave SIGNOFF PASS (29 groups passed). A stronger bench run (commit ff6d949) then came
in, and a third whole run with it on the same layout, from commit 11c552d, gave SIGNOFF PASS again (29 groups passed, runs/r3/signoff.txt). The own checks passed on the same
layout (the four-state reset simulation, the Gray-bus report, skew and insertion delay per domain,
the SLVT share, the scan flush through every chain and the power ratio), except the floorplan
check. The RTL is
frozen at commit d842d74 (design specification, section RTL freeze). Figures name the run
(runs/) and the commit their scripts come from.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core_clk 1.0 GHz, setup at SS with OCV and 30 ps uncertainty | +4.2 ps WNS at sign-off; setup passes in both modes at every corner | r3, 58a98df | met |
| Hold at SS and FF, 10 ps uncertainty | +0.5 ps WNS at FF at sign-off, in both modes | r3, 58a98df | met, by 0.5 ps |
| rx_clk0..3 156.25 MHz +-100 ppm, pclk 100 MHz, modes func and shift | both modes timed at SS, TT and FF; sign-off clocks passes (clock pin slew, port register windows) | r3, 58a98df | met |
| Lane inputs 2.9 / 0.3 ns at the rx_clk pin; stream 400 / 500 ps; APB 5.5 / 5.0 ns | every budget in the SDC; sign-off sdc, constrained and exceptions pass; the scan ports carry a functional budget of 0.5 ns outside | r3, 58a98df | met |
| Skew 80 ps per domain | core_clk 49.9 ps SS, 50.4 ps FF; rx 2.2 to 4.9 ps; pclk 3.3 ps | r3, 58a98df | met (runs/r3/clock_tree.txt) |
| Insertion delay 350 ps per domain, gates included | core_clk 256.0 ps SS, 182.7 ps FF; rx at most 69.2 ps; pclk 66.0 ps | r3, 58a98df | met (runs/r3/clock_tree.txt) |
| Gray buses: 600 ps launch to first synchronizer, 150 ps spread | 111.8 to 138.1 ps, spread at most 9.8 ps at SS | r3, 58a98df | met (runs/r3/gray_bus.txt) |
| Every crossing has a listed scheme | signoff crossings and structure pass | r3, 58a98df | met |
| Deskew absorbs 20 lane words | 20 absorbed, 21 reported | ipfb_tb +test=skew, r3 | met |
| Lane word readable at most five core cycles after the latest write | assertions in deskew in every bench run | r3 | met |
| Throughput: a frame pair in at most 3,240 cycles | 2,458 cycles between pairs at peak input | ipfb_tb +test=peak, r3 | met |
| Idle standard-cell power at most 15% of full load | 0.58 mW idle against 40.2 mW at full load, 1.4% (runs/r3/power_ratio.txt) | r3, 58a98df | met |
| SLVT at most 35% of cells | 10.51% of 78,542 cells | r3, 58a98df | met |
| Outline 1.6:1, 54% utilization | 240.6 x 150.4 um die (1.600); **54.3%** of the final layout (18,739 um² of cells, taps and macros over the 34,517 um² core), 52.0% placed | r3, 58a98df | missed by 0.3 points on the final layout (runs/r3/floorplan_final.txt) |
| Lanes west, stream east, APB and core_clk north | checks/floorplan.tcl finds every port on its side on the placed and the final layout | r3, 58a98df | met |
| Signal routing on M2 to M7 | sign-off routing passes (5 of 5 items) | r3, 58a98df | met |
| Slew, capacitance, port buffers (sign-off electrical) | sign-off electrical passes | r3, 58a98df | met |
| Static IR drop 3% per rail with 1.5 mW per SRAM | 2.71% on VDD and 2.49% on VSS at the workload's 147.8 mW at TT, SRAMs included | r3, 58a98df | met |
| DRC and LVS | DRC passes (80 of 400 windows, only markers of rules that stock blocks break too) and LVS passes | r3, 58a98df | met |
| Scan shift through every chain | 13 chains flushed at 100 MHz on the final netlist | r3, 58a98df | met (runs/r3/scan_flush.txt) |
| Planned size about 73,000 standard cells at synthesis (the first estimate was 50,000 instances) | 72,940 cells at synthesis; 78,542 standard cells and 6,824 taps in the final layout, 7.7% more | r3 | at the plan; cells per unit in runs/r3/unit_cells.txt |

Closed: the specification and reference model, the whole RTL at full size and its freeze, the
self-checking testbench (12 runs, every stream word checked against the model, coverage in CI),
the constraints of both modes, and the flow from synthesis through scan stitching, the trunk clock
tree, routing and the threshold-swap ECO to the final layout, GDS and a whole sign-off run that
passes. signoff/pending lists the one own check that fails.

The hand-off views were built from the layout of run r3 with `make views`, one session a corner and
without the SDC's port driver (run v1). m_axis_tvalid's clock-to-output over the view's load range
is 454 to 686 ps in the slow view and 271 to 376 ps in the fast one. `make check-views` passes on
them, but no top has read them yet.

Open: utilization of the final layout is 54.3% against 54%. Run r3 has 1,132 more standard cells
than run r2 (fanout-bound buffers at placement, more hold buffers), and the outline, fixed for 54% from
run r1, keeps no margin for them. A core a few rows larger, or fewer repair buffers, is the fix for
the next run. Hold at FF is met by 0.5 ps, at an SRAM input
whose timing rests on a typical-only view.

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
| `make function` | `signoff run signoff/ipfb.toml --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, pins, macros, taps, power grid, scan flops and global placement into build/ipfb |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make four-state` | four-state Icarus simulations of the RTL and of a generic gate netlist, in which no control output may be unknown during or after reset |
| `make ci` | the test command: everything above, as `.ci/run` calls it |
| `make unit` | the unit testbenches (tests/unit/run.sh) |
| `make unit-cells` | synthesis again with each top-level instance kept apart, and the cells per unit into build/unit_cells.txt; flops are counted in `FLAT_NETLIST` (default build/ipfb/1_synth.v) |
| `make route eco finish gds` | scan chains, the clock trees (the core tree below a trunk of placed buffers; `CTS_SCRIPT=cts` selects the stock builder), global routing with two hold rounds, detailed routing, the threshold-swap ECO, fill, the final database, netlist, SPEF and GDS |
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
- Hold at FF is met by 0.5 ps and setup at SS by 4.2 ps. The ECO stage only swaps threshold
  flavours, so it cannot add delay where a path's cells are already the slowest flavour. Repair
  that moves or adds cells needs the routed nets to be routed again, which sent the detailed router
  over every net when it was tried (runs/r2.rst).
- The fanout bound of 32 splits high-fanout nets at placement into chains of buffers, which left
  the placed design 484 ps short at SS with ideal clocks on run r3. The tree stage's setup repair
  recovered it, but the bound does not build balanced buffer trees.
- The tree stage levels the ungated core_clk branch with placement parasitics, which put it 25 ps
  ahead of the gated registers once routed. The ECO stage levels it again by threshold flavour on
  the extracted layout (core_clk skew 62.2 ps before, 49.9 ps after, run r3).
- The finish stage's setup figure on run r3 (+1.1 ps at SS) is 3.1 ps below the ECO stage's and
  sign-off's on the same wires; the cause was not looked into.
- The Liberty views leave each output driver's delay into the block's own port net out of the
  clock-to-output, so they are early by up to 86.7 ps at SS (scan_out[10], 32.6 fF of port net),
  12.3 ps on the stream and 8.3 ps on APB (run v1).
- Two make targets of the flow started at once in one checkout can race on a stage's input-hash
  file and restart synthesis, although no input changed. Run the own checks one make at a time, or
  with `-o` on the final files.
