==============================
Opunake-IPFB integration notes
==============================

Opunake-IPFB is one of sixteen inverse polyphase filterbank slices on the chip, one
per 200 MHz sub-band. Each slice takes four lanes from the channelizer boards on its
west side and sends its time series east to its coherent dedispersion engine. The
APB bus and core_clk arrive from the north. The block is one flat hard macro, built
with eight coarse channels (``CHANNELS`` = 8), which stitch a band of 100 MHz.
Behaviour at the ports is given in the *Opunake-IPFB interface specification*, and
sizes, clocking and floorplan in the *Opunake-IPFB design specification*.

These notes describe release 1.1, built by run r6. Run r6 built commit 660926c from
a clean checkout, with its views and own checks at commit cbb4afe, and the figures
come from its final layout, its hand-off views, its sign-off run and its own checks.
The sign-off run passed (runs/r6/signoff.txt). Each table names the run it comes
from. Release 1.1 places every port buffer at its pin and writes the Liberty views
with the block's derates for each mode and corner. Tables that still name run r5
(release 1.0) were not measured again on run r6. ``make handoff-figures`` reads the
outline, pins and Liberty figures from a set of views, and runs/r6/handoff_figures.txt
holds them for run r6.

Release 1.2, laid out by run r10, has the same ports, registers and port budgets. It
changes the behaviour at the ports in one place: the sink may stall the stream as
the interface specification allows (section Stream format) without a drop, where
release 1.1 drops pairs on shorter stalls (section Stream and APB). Its die is 239.3
x 149.6 um (538 rows), the pins keep their sides at new positions, and its scan chains
are ordered by clock leaf (design specification, sections Floorplan and Scan). The
tables of these notes were not measured again on run r10, so a chip built on release
1.2 takes its outline, pins and timing from that release's own views (``make views``)
and not from these tables.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 14 20

   * - Clock
     - Source
     - Frequency
     - Setup uncertainty
     - Pin
   * - core_clk
     - chip PLL
     - 1.0 GHz
     - 30 ps
     - north, centre
   * - rx_clk0 to rx_clk3
     - recovered by each lane PHY
     - 156.25 MHz ±100 ppm, timed at 6.3994 ns
     - 200 ps
     - west, in the band of its lane
   * - pclk
     - APB clock
     - 100 MHz
     - 300 ps
     - north, west half

The six clocks are asynchronous to each other, and every crossing is handled inside
the block. Hold uncertainty is 10 ps on every clock. The block gates core_clk at its
own root, beside the pin, and stops its whole core tree when the lanes are idle. In
shift mode every clock pin carries the 100 MHz shift clock.


Insertion delay
---------------

Each domain has its own tree inside the block, held to 80 ps of skew and 350 ps of
insertion delay. The table gives, for the rising edge at the register clock pins,
the earliest and latest arrival after the clock pin with the 5% late derate
(runs/r6/clock_tree.txt), and the mean arrival as sign-off takes it, midway between
the early and late latency of each register and averaged over the domain. The mean
can therefore lie below the earliest late arrival.

.. list-table:: Register clock arrival after the clock pin, run r6 (ps)
   :header-rows: 1

   * - Clock
     - SS earliest
     - SS latest
     - SS mean
     - FF earliest
     - FF latest
     - FF mean
   * - core_clk
     - 222.0
     - 267.1
     - 220.1
     - 142.3
     - 190.0
     - 154.7
   * - rx_clk0
     - 76.8
     - 80.2
     - 71.9
     - 50.1
     - 53.4
     - 47.9
   * - rx_clk1
     - 77.1
     - 79.5
     - 71.8
     - 50.8
     - 52.8
     - 48.0
   * - rx_clk2
     - 76.5
     - 79.4
     - 71.6
     - 49.9
     - 52.5
     - 47.5
   * - rx_clk3
     - 72.1
     - 74.0
     - 67.2
     - 45.9
     - 47.2
     - 43.3
   * - pclk
     - 76.8
     - 81.8
     - 72.0
     - 48.5
     - 53.6
     - 46.8

The SRAM clock pins are outside the skew target, but each SRAM clock buffer is fed
two tree levels above the leaf net of its nearest flop, so the SRAMs are clocked
close to the registers. On run r6 they arrive on core_clk 217.9 to 245.8 ps after
the pin at SS and 147.5 to 171.3 ps at FF, that is from 22.5 ps before to 5.5 ps
after the register mean of runs/r6/clock_tree.txt at SS and from 20.6 ps before to
3.2 ps after it at FF. On run r3 the buffers hung on the leaf nets, and the SRAMs
were clocked 33.4 to 54.2 ps after that mean at SS. The write clocks of the lane
buffers arrive 73.9 to 75.4 ps after rx_clk<n> at SS and 44.5 to 45.8 ps at FF, from
4.8 ps before to 1.7 ps after the mean of their domain at SS and 7.4 to 1.4 ps before
it at FF. The lane clocks and pclk now enter through a buffer at the pin. Against
run r5 the latest register arrival of pclk rose from 66.7 to 81.8 ps at SS, and those
of the lane clocks moved by -5.4 to +2.0 ps. The Liberty views give the clock tree
paths below.

.. list-table:: Clock tree paths of the functional Liberty views, run r6 (ps, rising edge)
   :header-rows: 1

   * - Clock
     - SS minimum
     - SS maximum
     - FF minimum
     - FF maximum
   * - core_clk
     - 168.6
     - 246.0
     - 116.8
     - 181.8
   * - rx_clk0
     - 53.8
     - 66.1
     - 38.0
     - 47.1
   * - rx_clk1
     - 54.0
     - 65.4
     - 38.4
     - 46.5
   * - rx_clk2
     - 53.7
     - 65.3
     - 37.9
     - 46.3
   * - rx_clk3
     - 50.2
     - 59.9
     - 34.5
     - 41.0
   * - pclk
     - 53.3
     - 67.3
     - 36.3
     - 47.2

The views carry the block's derates, so their clock tree paths run from the earliest
arrival with the 5% early derate to the latest with the 5% late derate, and the
early and late libraries give the same paths.

The stream and APB budgets below count from the mean register arrival. They hold as
stated when the chip's tree brings the edge to the registers outside the block at
the block's mean register arrival, that is, to the block's clock pin earlier by the
mean insertion delay (for core_clk 220 ps at SS and 155 ps at FF on run r6). A chip
timed with the Liberty views accounts for any other balance itself.


Port timing
===========

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 24 20 26 30

   * - Ports
     - Counted from
     - Outside the block
     - Left inside the block
   * - lane<n>_data, lane<n>_ctrl, lane<n>_marker
     - the rising edge at the rx_clk<n> pin
     - valid at most 2.9 ns and changing no earlier than 0.3 ns after the edge
     - 6,399.4 - 2,900 - 200 = 3,299 ps from the pin to the input register
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser
     - the mean core_clk register arrival
     - 400 ps output delay
     - 1,000 - 400 - 30 = 570 ps from the mean arrival to the pin
   * - m_axis_tready
     - the mean core_clk register arrival
     - 500 ps input delay
     - 1,000 - 500 - 30 = 470 ps from the pin to the capturing register, corrected
       by that register's clock offset from the mean
   * - APB inputs
     - the mean pclk register arrival
     - 5.5 ns input delay
     - 10,000 - 5,500 - 300 = 4,200 ps
   * - APB outputs
     - the mean pclk register arrival
     - 5.0 ns output delay
     - 10,000 - 5,000 - 300 = 4,700 ps
   * - scan_in, scan_out
     - the mean arrival of the chain's clock
     - 0.5 ns, although the ports carry no data in this mode
     - the rest of the core period for the core chains

The lane budgets count from the pin, because the lane PHY launches its word from
rx_clk<n> itself. Every other budget counts from the mean register arrival of its
clock, which sign-off places at a register clock pin near the mean of the domain, so
the block's insertion delay is not part of the block's share. Seen from the core_clk
pin with run r6's mean arrival, a stream output must be valid 220 + 570 = 790 ps
after the edge at SS. Where no minimum delay is given it is zero. In shift mode every
port is held to at most 4 ns of input and output delay, counted from the mean
arrival. Every input is driven by BUFx2_ASAP7_75t_R and every output is loaded with
4 fF. The raw resets are bounded to 1,000 ps from the pin to their synchronizer with
no hold check, and test_mode and scan_en are constant in each mode.

The Liberty views time each port from its clock pin. The table gives their arcs with
the outputs at 4 fF, and each check at the largest value of its table over 5 to 80 ps
of transition at the pin. The derates are included, and the chip's own driver adds
its delay.

.. list-table:: Liberty arcs from the clock pin, functional views of run r6 (ps)
   :header-rows: 1

   * - Ports
     - Arc
     - SS
     - FF
   * - lane<n> inputs
     - setup to rx_clk<n>
     - 62 to 119
     - 23 to 53
   * - lane<n> inputs
     - hold to rx_clk<n>
     - -30 to 0
     - -1 to 16
   * - stream outputs
     - core_clk to output, late
     - 350 to 463
     - 229 to 287
   * - stream outputs
     - core_clk to output, early
     - 294 to 391
     - 194 to 242
   * - m_axis_tready
     - setup to core_clk
     - 237
     - 84
   * - m_axis_tready
     - hold to core_clk
     - 112
     - 104
   * - APB inputs
     - setup to pclk
     - 66 to 414
     - 26 to 200
   * - APB inputs
     - hold to pclk
     - -29 to -4
     - 1 to 15
   * - APB outputs
     - pclk to output, late
     - 173 to 225
     - 100 to 124
   * - APB outputs
     - pclk to output, early
     - 148 to 188
     - 86 to 106

On run r6 the slowest stream output reaches its pin 463 ps after the clock pin at SS
with 4 fF. Against the 790 ps that the budget allows from the pin, that leaves about
327 ps, and sign-off, which times the path with the drivers of the SDC and its own
extraction, found 327.2 ps. The reset pins carry a setup arc to
their clock only because the constraints tie each raw reset to its clock. They need
no timing against it.

.. list-table:: Worst slack per interface at sign-off, functional mode, run r6 (ps)
   :header-rows: 1

   * - Interface
     - Setup at SS
     - Hold at FF
   * - lanes
     - 3,205.9
     - 268.6
   * - stream outputs
     - 327.2
     - 49.2
   * - m_axis_tready
     - 21.7
     - 20.4
   * - APB inputs
     - 3,729.6
     - 12.9
   * - APB outputs
     - 4,538.9
     - 37.5
   * - scan_in, scan_out
     - 220.2
     - 11.0
   * - raw resets, against the bound of 1,000 ps
     - 949.4
     - not checked

The table takes, for each interface, the worst of the endpoint slacks that sign-off
lists on paths from or to its ports. Run r6's worst slack over all paths is +19.5 ps
of setup at SS, inside the core, and +4.6 ps of hold at FF (runs/signoff.csv, as run
r6 recorded it). m_axis_tready leaves only 21.7 ps at SS (30.4 ps on run r5), so the
sink has no time to give beyond its 500 ps. Hold is worst at FF on every interface.

Resets
======

Each domain has its own active-low reset pin: core_rst_n, rx_rst_n0 to rx_rst_n3 and
presetn. Each may be asserted asynchronously and is synchronized by two flops in its
own domain. A reset must be held low for at least one period of its own clock, and
that clock must run while it is low. No order between the resets is required, and
each one may be asserted alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - core_rst_n
     - Every core register and gain takes its reset value, the reset is stretched to
       at least 64 core cycles and the root gate is held open. The lanes unlock,
       m_axis_tvalid falls, which may cut a frame short, and core register accesses
       end with apb_pslverr. The first pair after the reset is fresh.
   * - rx_rst_n<n>
     - Lane n drops its words. The core flushes all four lane buffers, holds the lane
       reset pending in STATUS and EVENTS, unlocks and realigns on the next marker,
       and the first pair after it is fresh. A lane reset wakes a stopped core clock.
   * - presetn
     - Only the register interface is reset. apb_pready is 0 while it is active, a
       waiting request is withdrawn, and the core keeps its gains and state.

The exact rules, and how an access is served in the first cycles after a reset, are
given in the interface specification, section Resets.


Stream and APB
==============

The stream is an AXI4-Stream master of 32 bits in the core_clk domain. It carries
two frames of 768 samples per frame pair, 474.07 MS/s on average for both
polarizations, in bursts of up to one sample per cycle. How long the sink may hold
m_axis_tready low without a drop is given in the interface specification, section
Stream format. Beyond that, whole frame pairs are dropped and counted. Release 1.1
judges the stitch sets 83 cycles early and so drops on stalls about 85 cycles
shorter. The format is given in the
interface specification, section Stream format.

The register interface is an APB slave with pready and pslverr, 12 address bits and
32 data bits. ID and CONFIG answer without wait states. Every other register lives
in the core domain and answers after a variable number of wait states. apb_irq is a
level. The slave decodes in the setup phase and answers in the access phase that
always follows it, so apb_penable is not read. apb_pwdata[31:16] is not read either,
because no writable register has bits above 15. These pins have no timing arc in the
Liberty views. The map and the access rules are given in the interface
specification, sections Register map and Register access.


Outline and pins
================

The abstract of run r5 is a block of 242.352 x 151.470 um (1.6:1,
36,709 um\ :sup:`2`) with its origin at the south-west corner of the die. The core
is 238.032 x 147.150 um (545 rows), 2.16 um inside the die on every side. The west
and east pins are on M4 and the north and south pins on M5. Each pin is a shape
0.024 um wide and 0.084 um deep on the die edge, and the positions below are measured
along the edge from the south-west corner.

.. list-table:: Pin spans, run r5
   :header-rows: 1
   :widths: 10 56 34

   * - Side
     - Ports
     - Span (um)
   * - West
     - lane0_data, lane0_ctrl, lane0_marker, rx_clk0, rx_rst_n0
     - y = 12.240 to 19.944
   * - West
     - lane 1 with rx_clk1 and rx_rst_n1
     - y = 49.104 to 56.808
   * - West
     - lane 2 with rx_clk2 and rx_rst_n2
     - y = 77.904 to 85.608
   * - West
     - lane 3 with rx_clk3 and rx_rst_n3
     - y = 114.384 to 122.088
   * - East
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser
     - y = 75.216 to 88.680
   * - East
     - m_axis_tready
     - y = 89.040
   * - North
     - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata
     - x = 87.888 to 105.576
   * - North
     - pclk, presetn
     - x = 105.936 to 106.344
   * - North
     - apb_prdata, apb_pready, apb_pslverr, apb_irq
     - x = 106.704 to 119.784
   * - North
     - core_clk, core_rst_n
     - x = 120.912 to 121.320
   * - South
     - test_mode, scan_en
     - x = 108.240 to 108.648
   * - South
     - scan_in, scan_out
     - x = 109.008 to 118.632

The abstract obstructs M1 to M7 over the whole outline. The chip can therefore route
over the block only on M8 and M9, and it reaches the pins at the die edge.


Supply and IR drop
==================

The block has one supply pair, VDD and VSS. Its supply pins are M7 straps that run
south to north over the core, from y = 2.151 to 149.319 um.

.. list-table:: Supply pins, run r5
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap, x (um)
   * - VDD
     - M7
     - 22
     - 0.544
     - 10.8
     - 5.676
   * - VSS
     - M7
     - 22
     - 0.544
     - 10.8
     - 4.588

The static drop inside the block is held to 3% of the supply on each rail. It is
measured with each rail fed over all of its M7 pin shapes, so the chip grid must
connect to every strap from M8. The power is that of the sustained workload with
1.5 mW added for each of the 22 SRAMs. Run r5 gives 2.15% on VDD and 2.02% on VSS
at 147.7 mW at TT. That is the block's own share. Drops in the chip grid above add to
it, so the chip grid must be budgeted separately.


Power
=====

Both figures come from the power check of sign-off at TT in functional mode, with
the activity of a testbench run simulated without cell delays, so glitch power is
left out. Idle is the state of the specification: the lanes are up and send idle
characters, and no frame arrives. The root gate is then closed.

.. list-table:: Power, run r6 (mW)
   :header-rows: 1
   :widths: 28 36 36

   * -
     - Full load
     - Idle
   * - Testbench run and window
     - workload, the whole run from reset (57,306 ns)
     - sleep, 4,186 to 4,886 ns (700 ns)
   * - Clocks
     - all six at their rates
     - all six at their rates, core_clk stopped at the root gate
   * - Lanes
     - noise at the specified rate, frames sent on the stream
     - idle characters on all four lanes, no data word
   * - Clock network
     - 10.54
     - 0.26
   * - Sequential cells
     - 14.78
     - 0.14
   * - Combinational cells
     - 14.60
     - 0.19
   * - Standard cells
     - 39.93
     - 0.59
   * - SRAMs
     - 107.57
     - 37.52
   * - Total
     - 147.50
     - 38.11

The specification holds standard-cell idle power to 15% of full load, and it is 1.5%
(runs/r6/power_ratio.txt). The SRAM figures include the 1.5 mW per SRAM (33 mW in
all) that the sign-off configuration adds to what their typical-only views state, so
they are estimates. The idle window lies in the sleep run after a reset and
before any traffic, so the lanes there have not yet locked. In idle after traffic
they stay locked, and the gate closes only after the silence threshold.


Crossings
=========

Every path between two clocks ends inside the block at a two-flop synchronizer or at
a word that is held until a synchronized level qualifies it, so the chip needs no
synchronizer of its own at these ports. The constraints bound the Gray pointers to
600 ps from the launch flop to the first synchronizer flop and every other crossing
to 1,000 ps, with clock latency ignored and no hold check.

.. list-table:: Crossings at sign-off, run r5
   :header-rows: 1
   :widths: 40 20 28 12

   * - Signals
     - Direction
     - Scheme
     - Paths
   * - write Gray pointers (write_gray, write_pointer[5])
     - rx_clk<n> to core
     - synchronizer in deskew
     - 24
   * - read Gray pointers (u_deskew.read_gray)
     - core to rx_clk<n>
     - synchronizer in lane_rx
     - 24
   * - lane activity and lane reset state
     - rx_clk<n> to the ungated core branch
     - synchronizer in core_clock_control
     - 8
   * - stretched core reset state
     - core to rx_clk<n> and pclk
     - synchronizer in lane_rx and apb_regs
     - 5
   * - request, acknowledge and interrupt levels
     - pclk to core and back
     - synchronizer
     - 4
   * - write flag, address and write data
     - pclk to core
     - held, qualified by the synchronized request
     - 29
   * - read data and error
     - core to pclk
     - held, qualified by the synchronized acknowledge
     - 65
   * - raw resets
     - pin to its own domain
     - reset synchronizer
     - 6

On run r5 sign-off found 165 crossings, none of them without a listed scheme.
Sign-off does not see the lane buffer read data, which crosses inside the register
file macro and is qualified by the synchronized write pointer.


Gray buses
----------

Each bit of the eight Gray pointer buses is timed from the clock pin of its launch
flop to the first synchronizer flop, with clock-to-output, wires, gates and the
setup time of the first stage, and clock latency ignored. The limits are 600 ps per
bit and 150 ps of spread between the bits of a bus. The top bit of each write
pointer is launched from write_pointer[5], because the top Gray bit equals the top
bit of the binary count.

.. list-table:: Gray buses, launch flop to first synchronizer flop, run r5 (ps)
   :header-rows: 1

   * - Bus
     - Corner
     - Bit 0
     - Bit 1
     - Bit 2
     - Bit 3
     - Bit 4
     - Bit 5
     - Spread
   * - read pointer to lane 0
     - SS
     - 112.4
     - 113.0
     - 116.4
     - 120.7
     - 114.3
     - 118.9
     - 8.3
   * - read pointer to lane 0
     - FF
     - 57.3
     - 57.8
     - 59.3
     - 60.9
     - 58.0
     - 59.9
     - 3.6
   * - read pointer to lane 1
     - SS
     - 113.9
     - 120.6
     - 110.2
     - 120.2
     - 112.0
     - 113.1
     - 10.4
   * - read pointer to lane 1
     - FF
     - 58.0
     - 61.0
     - 56.3
     - 60.9
     - 57.0
     - 57.6
     - 4.7
   * - read pointer to lane 2
     - SS
     - 113.9
     - 113.9
     - 119.5
     - 113.1
     - 114.9
     - 117.6
     - 6.3
   * - read pointer to lane 2
     - FF
     - 58.4
     - 58.3
     - 60.7
     - 58.0
     - 58.6
     - 59.8
     - 2.7
   * - read pointer to lane 3
     - SS
     - 113.6
     - 118.8
     - 119.7
     - 116.4
     - 114.2
     - 114.4
     - 6.1
   * - read pointer to lane 3
     - FF
     - 58.4
     - 60.8
     - 61.0
     - 60.0
     - 59.0
     - 59.0
     - 2.6
   * - write pointer from lane 0
     - SS
     - 136.0
     - 125.9
     - 128.1
     - 130.5
     - 129.6
     - 134.7
     - 10.1
   * - write pointer from lane 0
     - FF
     - 68.3
     - 63.5
     - 63.9
     - 65.6
     - 65.4
     - 68.0
     - 4.8
   * - write pointer from lane 1
     - SS
     - 126.1
     - 125.1
     - 129.8
     - 137.6
     - 139.1
     - 141.4
     - 16.3
   * - write pointer from lane 1
     - FF
     - 63.5
     - 63.0
     - 65.0
     - 67.9
     - 68.8
     - 71.3
     - 8.4
   * - write pointer from lane 2
     - SS
     - 132.2
     - 134.1
     - 130.7
     - 133.4
     - 131.4
     - 129.7
     - 4.4
   * - write pointer from lane 2
     - FF
     - 65.6
     - 66.7
     - 65.0
     - 66.0
     - 65.3
     - 66.0
     - 1.7
   * - write pointer from lane 3
     - SS
     - 132.2
     - 133.1
     - 126.6
     - 131.1
     - 132.4
     - 126.4
     - 6.7
   * - write pointer from lane 3
     - FF
     - 65.9
     - 66.2
     - 63.2
     - 65.4
     - 65.9
     - 64.1
     - 3.0

Every bit lies between 110.2 and 141.4 ps at SS and between 56.3 and 71.3 ps at FF,
and the largest spread is 16.3 ps, so every bus is well inside 600 ps and 150 ps. The
figures come from ``make check-gray-bus`` on the final layout of run r5 with the
extracted parasitics (runs/r5/gray_bus.txt).


Scan
====

Every register is a scan flop, 9,150 in all, in thirteen chains. Chain n runs from
scan_in[n] to scan_out[n], and each chain has one clock, so no lockup latch is
needed.

.. list-table:: Scan chains, run r5
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0, 1, 3, 4, 6
     - core_clk
     - 1,111
   * - 2, 5, 7
     - core_clk
     - 1,112
   * - 8 to 11
     - rx_clk0 to rx_clk3
     - 46
   * - 12
     - pclk
     - 75

.. list-table:: Test pins
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Setting
   * - functional
     - test_mode = 0 and scan_en = 0.
   * - shift
     - test_mode = 1 opens the core root gate through its test enable, and scan_en =
       1 selects the scan input of every flop. Every clock pin carries 100 MHz, and
       every port is held to at most 4 ns of input and output delay.

Every scan flop inverts, so a pattern leaves a chain delayed by its length and
inverted when the length is odd. Each chain was shifted with a pseudo-random pattern
at 100 MHz on the final netlist of run r5, with every reset released, one clock pin
at a time while the other chains stood still, and every bit arrived
(runs/r5/scan_flush.txt).


Known limits
============

- The SRAM macros have a typical timing view only, so their timing carries a 10%
  derate. Every figure that rests on them is an estimate: the SRAM paths of the
  Liberty views, the hold margin at SRAM inputs, the SRAM power and the static drop.
- On run r6 the worst hold slack is 4.6 ps at FF, on the scan input of
  u_core_regs.read_data[18] from the core reset synchronizer's first stage, which is a
  shift path. The flow keeps 5 ps for the 4 to 6 ps by which flat timing at the chip
  can read hold inside a block worse, and this path has 0.4 ps less (runs/r6.rst).
- m_axis_tready keeps only 21.7 ps of setup margin at SS on run r6.
- The final layout of run r6 fills 52.9% of its core against the 54% that the
  outline was sized for (runs/r6/floorplan_final.txt). The next release draws its
  outline with 536 rows for 54.1% (design specification, section Floorplan).
- At SS the maximum clock tree paths of the run r6 Liberty views end 21.1 ps
  (core_clk), 14.1 ps (rx_clk0) and 14.5 ps (pclk) before the latest register
  arrivals of runs/r6/clock_tree.txt. The clock tree check times every input through
  the BUFx2_ASAP7_75t_R driver of the SDC, as sign-off does, and the views are written
  without it. On run r5's layout, timed with the SDC of the views, the driver's delay
  into the clock port net made up most of that gap. The chip's own clock driver takes
  the place of the SDC's.
- Only scan shift has been simulated. No capture pattern has been run.
- Power activity comes from simulations without cell delays, so glitch power is left
  out.


Hand-off views
==============

``make views`` writes the hand-off views into build/ipfb/views, one OpenROAD session
for each mode and corner, each with only its own corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - File
   * - GDS
     - final.gds
   * - Abstract LEF
     - ipfb.lef
   * - Liberty, late and early, for each mode and corner
     - ipfb_<mode>_<corner>.lib and ipfb_<mode>_<corner>_early.lib, mode func or shift,
       corner slow (SS) or fast (FF)
   * - SDC for each mode and corner
     - ipfb_<mode>_<corner>.sdc
   * - Netlist
     - final.v
   * - SPEF
     - final.spef

The chip times the block in functional mode from the func views and in shift mode
from the shift views, at SS from the slow views and at FF from the fast ones. In
each session it reads ipfb_<mode>_<corner>.lib, then ipfb_<mode>_<corner>_early.lib
with ``read_liberty -min``, and sets no derate on the ipfb cell, because the views
carry the block's own derates (5% on cells and wires, 10% on the SRAM macros). The
late library holds the setup checks and the latest clock-to-output, the early one
the same checks and the earliest clock-to-output for hold. Both give the clock tree
paths of the block. The checks are tables over the transition at the pin, built from
5 to 80 ps, and the clock pins were characterized at 5 ps.

The shift views hold test_mode and scan_en at 1, as sign-off does, so every clock
gate is open and the scan ports carry their arcs: scan_in setup and hold to its
chain's clock, and clock-to-output from that clock to scan_out. The functional views
hold both pins at 0. The cell libraries of the kit give the clock gate's falling arc
a condition on ENA and SE that disables its rising arc once SE is held at 1, which
would leave the core_clk domain untimed in shift mode. The views, the view check and
the top check read copies of the kit's sequential libraries without that condition,
as sign-off does, and a chip that times the block flat in shift mode must do the same.

Each SDC is the block's constraints in sign-off's form for one mode, with the
reference register of each port budget chosen at its own corner. The lane inputs
carry 2.9 ns maximum and 0.3 ns minimum from their rx_clk pin in functional mode.
The SDCs describe the budgets that the block was built to. A chip timed with the
Liberty views needs none of them, because its own registers replace the budgets.

The views were checked in two ways on run r6. ``make check-views`` reads each view
and SDC back against the final layout, timed as the views are built, and passed in
all four sessions (runs/r6/views.txt). The insertion delay of every clock in the
late and the early view is within 2 ps of the layout. ``make check-top`` routes a
small top around the abstract, with a register of the top beside every signal pin,
and times it from the views and flat, with the final netlist and SPEF in place of the
views (runs/r6/top.txt). The top routed with no violation. The table gives abstract
less flat slack per interface, at the top's registers and at the block's own checks.
A positive figure means the view is optimistic. The shift mode gives the same
differences as the functional mode.

.. list-table:: Abstract less flat slack per interface, run r6 (ps)
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - lane inputs
     - +0.4 to +0.6
     - -0.7 to -0.5
     - +0.4 to +0.5
     - -0.6 to -0.4
   * - m_axis_tready
     - -0.5 to -0.5
     - -0.8 to -0.8
     - -0.2 to -0.2
     - -0.5 to -0.5
   * - stream outputs
     - -0.7 to -0.4
     - +0.1 to +0.3
     - -0.3 to -0.2
     - -0.1 to +0.1
   * - APB inputs
     - -0.5 to +0.5
     - -0.8 to -0.5
     - +0.2 to +0.4
     - -0.5 to -0.3
   * - APB outputs
     - -0.6 to -0.4
     - +0.4 to +0.6
     - -0.3 to -0.3
     - +0.3 to +0.4
   * - scan_in
     - -0.5 to +0.4
     - -0.9 to -0.5
     - -0.5 to +0.3
     - -0.8 to -0.3
   * - scan_out
     - -0.7 to -0.4
     - -0.1 to +0.5
     - -0.4 to -0.1
     - -0.1 to +0.3
   * - raw resets
     - +0.1 to +0.5
     - -
     - +0.2 to +0.5
     - -

The target is at most 2 ps optimistic and at most 10 ps pessimistic. The absolute
slacks of that top mean nothing for the chip, because each of its clocks is one
buffer with no tree, so its registers see clock edges of several hundred
picoseconds.
