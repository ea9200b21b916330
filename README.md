# Opunake-IPFB

Opunake-IPFB is one slice of the inverse polyphase filterbank in a pulsar timing back end. It takes
oversampled coarse channels of both polarizations from four channelizer lanes, each on its own
recovered 156.25 MHz clock, keeps the central 54 bins of a 64-point transform of every channel,
flattens the passband with a per-bin gain, stitches the channels into one spectrum and rebuilds a
complex time series at 237.04 MS/s per polarization with a 1,024-point inverse transform. The series
leaves east on a 32-bit AXI4-Stream, and an APB slave holds the registers. The block is built in ASAP7
at a 1.0 GHz core clock with 22 SRAM macros, from SystemVerilog through OpenROAD-flow-scripts
synthesis and the project's own Tcl stages.


![final layout, run r10](runs/r10/layout.png)

The picture is the final layout of run r10, release 1.2 (cells blue, flops darker, macros grey, soft
blockages pink, pins red). Release 1.1's is in runs/r6/layout.png.

## Status

Release 1.2 is signed off on run r10, with one open item. Run r10 was built by one
`make signoff THREADS=14 SIGNOFF_FLAGS=--record` in a clean checkout of commit 1308974, ECOs
included (runs/r10.rst). `signoff run signoff/ipfb.toml` gave SIGNOFF PASS (29 groups passed), and
every own check passes, the final floorplan check (54.08%) and the top check among them. The first
`--release` run on the same build gave SIGNOFF FAIL: its rtl group found 4,547 of 9,176 registers'
next states and 78 of 1,717 macro inputs different from the RTL (runs/r10/release_1.txt), where the
plain run had proved 9,221 of 9,225 registers on the same files. A second `--release` run on the
same build, on the idle machine, gave SIGNOFF PASS (30 groups, runs/r10/release.txt). Why the two
runs disagree was not found (the first shared the machine with the views and own checks), and that
stays open in signoff/pending. Each figure below names the run it comes from.

Release 1.2 changes the stream's behaviour in one place. The stitch buffer judges each stitch set at
the forward pass's first write into it, so the sink may stall the stream as the interface
specification allows (section Stream format) without a drop. It also carries the 538-row outline
(239.3 x 149.6 um), the scan chains ordered by clock leaf after the tree, the cell ECO's second read
of its extraction, a buffer for clock pins at the end of long leaf wires, and stages that remove
and refuse cells without a load.

| Target (design specification, section Area, power and hold targets) | Run r6, release 1.1 | Run r10, release 1.2 candidate | State |
|---|---|---|---|
| Hold at SS and FF at least +5 ps at sign-off, both modes | +4.6 ps at FF | +19.3 ps at SS, +13.0 at TT, +7.9 at FF, both modes | met |
| Setup at SS positive, TNS 0, m_axis_tready positive | +19.5 ps | +25.2 ps func, +405.2 ps shift, TNS 0; m_axis_tready +25.2 ps at SS (runs/r10/interface_slack.txt) | met |
| Standard-cell area below run r6's | 10,572.6 um² by sign-off's count | 10,499.2 um² | met |
| Standard-cell power at full load below run r6's | 39.93 mW | 40.19 mW (clock 10.52, sequential 14.93, combinational 14.74) | missed |
| Clock tree power below run r6's | 10.54 mW | 10.52 mW | met |
| Idle standard-cell power below run r6's | 0.589 mW | 0.627 mW (1.6% of full load, runs/r10/power_ratio.txt) | missed |
| Hold buffers on scan-only hops at most 729 | 2,918 | 52 of 1,794 (runs/r10/cell_classes.txt) | met |
| Final utilization 53.5 to 54.5%, aspect 1.600 within 1% | 52.9%, 1.600 | 54.08% of 34,137 um², 1.600 (runs/r10/floorplan_final.txt) | met |
| Clock slew at TT at most 60 ps (sign-off) | 42.6 ps | 45.6 ps | met |
| IR drop 3% per rail | 2.15% | 2.47% VDD, 2.53% VSS | met |

The table below is release 1.1's (run r6). Run r10's sign-off figures are in runs/r10/signoff.txt and runs/signoff.csv.


| Target (specification) | Measured | Run | State |
|---|---|---|---|
| core_clk 1.0 GHz, setup at SS with OCV and 30 ps uncertainty | +19.5 ps WNS at sign-off; setup passes in both modes at every corner | r6 | met |
| Hold at SS and FF, 10 ps uncertainty | +4.6 ps WNS at FF at sign-off, in both modes; the flow's own 5 ps margin for flat timing at the chip is 0.4 ps short (see Open) | r6 | met |
| rx_clk0..3 156.25 MHz +-100 ppm, pclk 100 MHz, modes func and shift | both modes timed at SS, TT and FF; sign-off clocks passes (clock pin slew 42.6 ps at TT, port skew 13.8 ps) | r6 | met |
| Lane inputs 2.9 / 0.3 ns at the rx_clk pin; stream 400 / 500 ps; APB 5.5 / 5.0 ns | every budget in the SDC; sign-off sdc, constrained and exceptions pass; m_axis_tready keeps 21.7 ps at SS | r6 | met |
| Skew 80 ps per domain | core_clk 45.1 ps SS, 47.7 ps FF; rx 1.8 to 3.5 ps SS, 1.4 to 3.2 ps FF; pclk 5.1 ps | r6 | met (runs/r6/clock_tree.txt) |
| Insertion delay 350 ps per domain, gates included | core_clk 267.1 ps SS, 190.0 ps FF; rx at most 80.2 ps; pclk 81.8 ps | r6 | met (runs/r6/clock_tree.txt) |
| Gray buses: 600 ps launch to first synchronizer, 150 ps spread | 114.1 to 138.4 ps, spread at most 15.2 ps at SS | r6 | met (runs/r6/gray_bus.txt) |
| Every crossing has a listed scheme | signoff crossings and structure pass (165 crossings) | r6 | met |
| Deskew absorbs 20 lane words | 20 absorbed, 21 reported | ipfb_tb +test=skew, r6 | met |
| Lane word readable at most five core cycles after the latest write | assertions in deskew in every bench run | r6 | met |
| Throughput: a frame pair in at most 3,240 cycles | 2,458 cycles between pairs at peak input | ipfb_tb +test=peak, r6 | met |
| Idle standard-cell power at most 15% of full load | 1.5% (0.59 mW idle against 39.9 mW at full load, standard cells, TT) | r6 | met (runs/r6/power_ratio.txt) |
| SLVT at most 35% of cells | 10.67% of 76,405 cells | r6 | met |
| Outline 1.6:1, 54% utilization, die at most 36,800 um² | 242.4 x 151.5 um die (1.600, 36,709 um²); 52.9% of the final layout (cells, taps and macros over the 35,026 um² core), 51.3% placed | r6 | met (runs/r6/floorplan_final.txt) |
| Lanes west, stream east, APB and core_clk north | checks/floorplan.tcl finds every port on its side on the placed and the final layout | r6 | met |
| Signal routing on M1 to M7 | signals routed on M2 to M7 (M2 118 mm, M3 152 mm, M4 75 mm, M5 15 mm, M6 11 mm, M7 0.5 mm); M1 carries only the cells' own shapes and the rails; sign-off routing passes (5 of 5 items) | r6 | met |
| Slew, capacitance, port buffers (sign-off electrical) | sign-off electrical passes; every port buffer within 5 um of its pin (at most 4.0 um) | r6 | met |
| Static IR drop 3% per rail with 1.5 mW per SRAM | 2.15% (15.1 mV) at the workload's 147.5 mW at TT, SRAMs included | r6 | met |
| DRC and LVS | sign-off DRC passes (only markers of rules that stock blocks break too, 24,145) and LVS passes | r6 | met |
| Scan shift through every chain | 13 chains flushed at 100 MHz on the final netlist | r6 | met (runs/r6/scan_flush.txt) |
| No control output unknown after reset | four-state runs on the RTL and on a gate netlist pass; the three listed reset faults fail it | r6 | met |
| Hand-off views no more than 2 ps optimistic and 10 ps pessimistic against flat timing at a top, clock insertion within 2 ps | abstract less flat slack -0.9 to +0.6 ps at every signal port, SS and FF, both modes; insertion within 2 ps in all four views | r6 | met (runs/r6/top.txt, runs/r6/views.txt) |
| Planned size about 73,000 standard cells at synthesis (the first estimate was 50,000 instances) | 72,940 cells at synthesis; 76,405 standard cells in the final layout by sign-off's count | r6 | at the plan; cells per unit in runs/r3/unit_cells.txt |

Closed: the specification and reference model, the whole RTL at full size, the self-checking
testbench (12 runs, sign-off's limit, every stream word checked against the model, coverage in CI),
the constraints of both modes, the flow from synthesis through scan stitching, port buffers fixed at
the pins, buffer trees for high-fanout nets, the trunk clock tree, routing and two ECO stages
(threshold swaps, then new cells with the touched nets routed again) to the final layout and GDS,
the whole sign-off, the own checks, the hand-off views for each mode and corner with the block's
derates, a top that proves them, and the integration notes of release 1.1. The stitch-set rule is
mended, and the interface and design specifications state the backpressure rule that it meets.

Open: the disagreement between run r10's two `--release` runs, the first of which failed the rtl
group on the files that the plain run and the second proved (signoff/pending), and the release 1.2 targets marked missed above (full-load and idle
standard-cell power). The integration notes' tables are release 1.1's (run r6) and were not
measured again on run r10.

## Releases

Tags do not travel with every checkout, so this table is the lasting pointer. Each release is
rebuilt by `make signoff THREADS=14` in a clean checkout of the commit its layout was built from.

| Release | Layout built from | Recorded in | Run |
|---|---|---|---|
| 1.0 | fcc27ad | fd920ad | r5 (runs/r5.rst) |
| 1.1 | 660926c, views and own checks at cbb4afe | 03d006a | r6 (runs/r6.rst) |
| 1.2 | 1308974: sign-off, every own check and the second `--release` run pass; the first `--release` run failed the rtl group (open) | 9bd6622 | r10 (runs/r10.rst); run r9 (runs/r9.rst) missed the final floorplan check by 0.004 points, run r8 (runs/r8.rst) failed the top check |

## Hand-off views

| View | Make target | Path |
|---|---|---|
| GDS | `make gds`, copied by `make views` | build/ipfb/final.gds, build/ipfb/views/final.gds |
| Abstract LEF | `make views` | build/ipfb/views/ipfb.lef |
| Liberty, late and early, for each mode (func, shift) and corner (slow, fast), with the block's derates | `make views` | build/ipfb/views/ipfb_MODE_CORNER.lib, build/ipfb/views/ipfb_MODE_CORNER_early.lib |
| Netlist and SPEF | `make finish`, copied by `make views` | build/ipfb/views/final.v, build/ipfb/views/final.spef |
| SDC for each mode and corner, in sign-off's form | `make views` | build/ipfb/views/ipfb_MODE_CORNER.sdc |
| Gray-bus report | `make check-gray-bus` | build/checks/gray_bus.txt (runs/r6/gray_bus.txt) |
| Idle and full-load power | `make power-ratio` | runs/r6/power_ratio.txt |
| Port nets against the view's pin capacitance | `make port-nets` | build/checks/port_nets.txt (runs/r6/port_nets.txt) |
| Top timed from the views and flat | `make check-top` | build/checks/top/top.txt (runs/r6/top.txt) |

The LEF and Liberty views are not committed, because `make views` rebuilds them from the final
layout. A chip reads the late view, then the early one with `read_liberty -min`, and sets no derate
on the block. The integration notes give the figures a chip integrator works from.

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
| `make views` | the hand-off views in build/ipfb/views: GDS, abstract LEF, late and early Liberty and SDC for each mode and corner (one session each), netlist and SPEF |
| `make check-views` | reads the views back against the final layout and the SDCs (Own checks, section Hand-off views) |
| `make check-top` | routes a small top around the abstract and times it from the views and flat, port by port (Own checks, section Top-level check) |
| `make port-nets` | length and capacitance of every port net of the final layout against the view's pin capacitance |
| `make signoff` | the whole sign-off run on the final layout, then the views and the own checks (`make views own-checks`) |
| `make cell-classes RUN=rN` | hold buffers by the pin they protect, scan-only hops, the scan hop length, and standard-cell count, area and power at TT by class, of a finished run (`--no-power` in flow/cell_classes.py for a layout without sign-off) |
| `make clock-figures` | clock tree cells, sinks, routed wire, capacitance and power per domain of the final layout |
| `make interface-slack RUN=rN` | worst slack per interface at sign-off and the top check's abstract less flat range per port group |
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
| checks/ | own checks: floorplan, port buffer and scan targets, four-state reset simulation, scan flush, Gray buses, clock trees, SLVT share, power ratio, hand-off views, the top that times them |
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
- On run r6, 2,918 of the 4,728 hold buffers sat on scan-only hops, because the chains were
  stitched by location before the clock tree was built. With the chains ordered by clock leaf after
  the tree and a 10 ps scan-input margin, run r7 had 71 of 1,828 there before its cell ECO. The
  scan hops grew from 20.7 to 33.4 mm in all (cell centres), and the core_clk tree from 15.56 mm
  and 2.199 pF to 16.23 mm and 2.324 pF, with 17 far-sink buffers against 2. The cause of the tree's
  growth was not analysed.
- The cell ECO's detailed route on run r7 stopped twice on DRT-1231 at pins that no edit had touched,
  and its retry, which frees the nets around each such pin, needed three routes. On run r9 it
  stopped once, and the second route finished with 159 router markers, each a clock net with a
  double-spacing rule too close to a rail at a large clock buffer's pin. Sign-off holds such nets to
  the LEF's spacing and passes, so only the tree's own double spacing is broken there. On run r10
  the one route ended clean; why run r9's could not clear the markers was not found. The stage's
  last resort, which frees every signal wire and routes from the guides, has not run on a layout.
- The tree stage's far-sink reach is 50 um, and on run r8 eight registers of the ungated core_clk
  branch 30 to 50 um from their leaf buffer saw 70 ps of clock slew at TT. The cell ECO now buffers
  such clock pins after the fact, and its hold repair then times the new buffer's net without wire,
  which left run r8 at +0.7 ps of hold at FF. Runs r9 and r10 needed no such buffer. Neither the tree stage
  nor that timing was changed.
- The 64x64 register files have no macro grid of their own; their M4 supply bars are reached only by
  the core grid's M5 straps that happen to cross them. On run r10 the delay-128 register file moved
  0.81 um east with the wider core and is crossed by one VSS strap instead of two, and the static
  drop rose from 2.05% / 1.79% (run r9) to 2.47% / 2.53% there, under the 3% limit.
- On run r10 the first `signoff run --release` failed the rtl group on the same netlist and RTL that
  the plain run and a second release run proved; the cause was not found (runs/r10.rst).
- The stitch_buffer unit testbench runs at 16 channels only, and the stall edges of runs/r8.rst were
  measured on one set of lane clocks.
- The tree stage levels the ungated core_clk branch with placement parasitics. The ECO stage levels
  it again by threshold flavour on the extracted layout (core_clk skew 69.4 ps before, 60.6 ps
  after, run r4).
- The register clock slew at TT reached 52.8 ps on runs r4 and r5 at
  u_core_clock_control.gate_enable, whose ungated leaf net also fed a far-sink buffer 103 um away.
  On run r6 sign-off reads 42.6 ps, at u_core_clock_control.u_lane_reset_sync.g_bit[3].first_stage.
  The far-sink branch itself was not changed.
- The views are built with write_timing_model, which sets the SDC's derates aside. The derates are
  therefore folded in by scaled copies of the kit's libraries and by derated wire delays from an
  SDF, and the derate figures stand in three places (constraints/ipfb.sdc, flow/views.tcl,
  checks/views.tcl). OpenSTA cannot read back about 1,000 of its own conditional SDF delays, which
  keep their late value in the early view, so hold could be slightly optimistic where such a gate
  feeds an output. The check tables cover 5 to 80 ps of transition at the pin and the clock pins
  were characterized at 5 ps.
- The top of `make check-top` has no clock tree and no power grid: each of its clocks is one buffer,
  so its registers see slow edges and its absolute slacks mean nothing for the chip. Only the
  difference between the view and flat timing is judged.
- Two make targets of the flow started at once in one checkout can race on a stage's input-hash
  file and restart synthesis, although no input changed. Run the own checks one make at a time, or
  with `-o` on the final files.
