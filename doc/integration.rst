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

The figures in these notes come from the final layout of run r3, its hand-off views
and its sign-off run, and each table names that run. They will be replaced by those
of the release run. ``make handoff-figures`` reads the outline, pins and Liberty
figures from a set of views, and runs/r3/handoff_figures.txt holds them for run r3.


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
(runs/r3/clock_tree.txt), and the mean arrival as sign-off takes it, midway between
the early and late latency of each register and averaged over the domain (sign-off
report of run r3). The mean can therefore lie below the earliest late arrival.

.. list-table:: Register clock arrival after the clock pin, run r3 (ps)
   :header-rows: 1

   * - Clock
     - SS earliest
     - SS latest
     - SS mean
     - FF earliest
     - FF latest
     - FF mean
   * - core_clk
     - 206.1
     - 256.0
     - 217.2
     - 132.4
     - 182.7
     - 153.3
   * - rx_clk0
     - 64.3
     - 69.2
     - 61.6
     - 39.1
     - 43.2
     - 38.4
   * - rx_clk1
     - 66.2
     - 68.9
     - 61.7
     - 40.6
     - 42.8
     - 38.4
   * - rx_clk2
     - 65.3
     - 67.8
     - 60.9
     - 39.5
     - 41.8
     - 37.6
   * - rx_clk3
     - 60.2
     - 63.0
     - 56.0
     - 36.5
     - 39.0
     - 34.6
   * - pclk
     - 62.7
     - 66.0
     - 58.5
     - 39.0
     - 41.9
     - 37.1

The SRAM clock pins are not balanced with the registers. On core_clk they arrive
270.7 to 291.5 ps after the pin at SS and 185.7 to 202.2 ps at FF, and the write
clocks of the lane buffers 104.0 to 107.6 ps after rx_clk<n> at SS and 62.6 to 64.8
ps at FF. The Liberty views give the clock tree paths below.

.. list-table:: Clock tree paths of the Liberty views, run r3 (ps, rising edge)
   :header-rows: 1

   * - Clock
     - SS minimum
     - SS maximum
     - FF minimum
     - FF maximum
   * - core_clk
     - 185.5
     - 277.6
     - 120.2
     - 192.6
   * - rx_clk0
     - 56.3
     - 65.9
     - 34.8
     - 41.1
   * - rx_clk1
     - 57.9
     - 65.6
     - 36.2
     - 40.7
   * - rx_clk2
     - 57.3
     - 64.5
     - 35.3
     - 39.8
   * - rx_clk3
     - 52.5
     - 60.0
     - 32.5
     - 37.2
   * - pclk
     - 54.0
     - 62.9
     - 34.3
     - 39.9

The stream and APB budgets below count from the mean register arrival. They hold as
stated when the chip's tree brings the edge to the registers outside the block at
the block's mean register arrival, that is, to the block's clock pin earlier by the
mean insertion delay (for core_clk 217 ps at SS and 153 ps at FF). A chip timed with
the Liberty views accounts for any other balance itself.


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
pin, a stream output must be valid 217 + 570 = 787 ps after the edge at SS. Where no
minimum delay is given it is zero. In shift mode every port is held to at most 4 ns
of input and output delay, counted from the mean arrival. Every input is driven by
BUFx2_ASAP7_75t_R and every output is loaded with 4 fF. The raw resets are bounded
to 1,000 ps from the pin to their synchronizer with no hold check, and test_mode and
scan_en are constant in each mode.

The Liberty views time each port from its clock pin. The table gives their arcs with
the outputs at 4 fF. The views drive the inputs ideally, so the chip's own driver
adds its delay.

.. list-table:: Liberty arcs from the clock pin, run r3 (ps)
   :header-rows: 1

   * - Ports
     - Arc
     - SS
     - FF
   * - lane<n> inputs
     - setup to rx_clk<n>
     - 39 to 98
     - 12 to 40
   * - lane<n> inputs
     - hold to rx_clk<n>
     - -39 to -7
     - -9 to 8
   * - stream outputs
     - core_clk to output
     - 347 to 493
     - 222 to 284
   * - m_axis_tready
     - setup to core_clk
     - 192
     - 70
   * - m_axis_tready
     - hold to core_clk
     - 78
     - 86
   * - APB inputs
     - setup to pclk
     - 45 to 422
     - 13 to 204
   * - APB inputs
     - hold to pclk
     - -38 to -12
     - -8 to 6
   * - APB outputs
     - pclk to output
     - 157 to 192
     - 89 to 105

m_axis_tvalid is the slowest stream output, at 493 ps at SS with 4 fF, and its table
runs from 473 ps at 1.44 fF to 705 ps at 92 fF. Against the 787 ps that the budget
allows from the pin that leaves about 290 ps, and sign-off finds 288.7 ps on that
path with the port driver and its own extraction. The reset pins carry a setup arc
to their clock only because the constraints tie each raw reset to its clock. They
need no timing against it.

.. list-table:: Worst slack per interface at sign-off, functional mode, run r3 (ps)
   :header-rows: 1

   * - Interface
     - Setup at SS
     - Hold at FF
   * - lanes
     - 3,192.5
     - 277.8
   * - stream outputs
     - 288.7
     - 50.8
   * - m_axis_tready
     - 10.2
     - 31.8
   * - APB inputs
     - 3,688.5
     - 13.4
   * - APB outputs
     - 4,554.8
     - 38.4
   * - scan_in, scan_out
     - 200.6
     - 5.7
   * - raw resets, against the bound of 1,000 ps
     - 942.2
     - not checked

m_axis_tready leaves only 10.2 ps at SS, so the sink has no time to give beyond its
500 ps. Hold is worst at FF on every interface.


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
polarizations, in bursts of up to one sample per cycle. The sink may hold
m_axis_tready low for as long as the backpressure slack of the design specification
(section Rates and sizes) before whole frame pairs are dropped and counted. The
format is given in the interface specification, section Stream format.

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

The abstract is a block of 240.624 x 150.390 um (1.6:1, 36,187 um\ :sup:`2`) with its
origin at the south-west corner of the die. The core is 236.304 x 146.070 um, 2.16 um
inside the die on every side. The west and east pins are on M4 and the north and
south pins on M5. Each pin is a shape 0.024 um wide and 0.084 um deep on the die edge,
and the positions below are measured along the edge from the south-west corner.

.. list-table:: Pin spans, run r3
   :header-rows: 1
   :widths: 10 56 34

   * - Side
     - Ports
     - Span (um)
   * - West
     - lane0_data, lane0_ctrl, lane0_marker, rx_clk0, rx_rst_n0
     - y = 11.856 to 19.560
   * - West
     - lane 1 with rx_clk1 and rx_rst_n1
     - y = 48.336 to 56.040
   * - West
     - lane 2 with rx_clk2 and rx_rst_n2
     - y = 77.136 to 84.840
   * - West
     - lane 3 with rx_clk3 and rx_rst_n3
     - y = 113.616 to 121.320
   * - East
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser
     - y = 74.448 to 87.912
   * - East
     - m_axis_tready
     - y = 88.272
   * - North
     - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata
     - x = 87.120 to 104.808
   * - North
     - pclk, presetn
     - x = 105.168 to 105.576
   * - North
     - apb_prdata, apb_pready, apb_pslverr, apb_irq
     - x = 105.936 to 119.016
   * - North
     - core_clk, core_rst_n
     - x = 120.144 to 120.552
   * - South
     - test_mode, scan_en
     - x = 107.472 to 107.880
   * - South
     - scan_in, scan_out
     - x = 108.240 to 117.864

The abstract obstructs M1 to M7 over the whole outline. The chip can therefore route
over the block only on M8 and M9, and it reaches the pins at the die edge.


Supply and IR drop
==================

The block has one supply pair, VDD and VSS. Its supply pins are M7 straps that run
south to north over the core, from y = 2.151 to 148.239 um.

.. list-table:: Supply pins, run r3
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
1.5 mW added for each of the 22 SRAMs. Run r3 gives 2.71% on VDD and 2.49% on VSS at 147.8 mW at TT. That
is the block's own share. Drops in the chip grid above add to it, so the chip grid
must be budgeted separately.


Power
=====

Both figures come from the power check of sign-off at TT in functional mode, with
the activity of a testbench run simulated without cell delays, so glitch power is
left out. Idle is the state of the specification: the lanes are up and send idle
characters, and no frame arrives. The root gate is then closed.

.. list-table:: Power, run r3 (mW)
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
     - 10.40
     - 0.25
   * - Sequential cells
     - 14.76
     - 0.13
   * - Combinational cells
     - 15.06
     - 0.20
   * - Standard cells
     - 40.22
     - 0.58
   * - SRAMs
     - 107.58
     - 37.52
   * - Total
     - 147.80
     - 38.10

The specification holds standard-cell idle power to 15% of full load, and it is
1.4%. The SRAM figures include the 1.5 mW per SRAM (33 mW in all) that the sign-off
configuration adds to what their typical-only views state, so they are estimates.
The idle window lies in the sleep run after a reset and before any traffic, so the
lanes there have not yet locked. In idle after traffic they stay locked, and the
gate closes only after the silence threshold.


Crossings
=========

Every path between two clocks ends inside the block at a two-flop synchronizer or at
a word that is held until a synchronized level qualifies it, so the chip needs no
synchronizer of its own at these ports. The constraints bound the Gray pointers to
600 ps from the launch flop to the first synchronizer flop and every other crossing
to 1,000 ps, with clock latency ignored and no hold check.

.. list-table:: Crossings at sign-off, run r3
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

Sign-off finds 165 crossings, none of them without a listed scheme. It does not see
the lane buffer read data, which crosses inside the register file macro and is
qualified by the synchronized write pointer.


Gray buses
----------

Each bit of the eight Gray pointer buses is timed from the clock pin of its launch
flop to the first synchronizer flop, with clock-to-output, wires, gates and the
setup time of the first stage, and clock latency ignored. The limits are 600 ps per
bit and 150 ps of spread between the bits of a bus. The top bit of each write
pointer is launched from write_pointer[5], because the top Gray bit equals the top
bit of the binary count.

.. list-table:: Gray buses, launch flop to first synchronizer flop, run r3 (ps)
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
     - 117.7
     - 113.4
     - 114.0
     - 113.8
     - 111.9
     - 119.5
     - 7.6
   * - read pointer to lane 0
     - FF
     - 59.4
     - 57.5
     - 58.1
     - 57.8
     - 57.0
     - 60.1
     - 3.1
   * - read pointer to lane 1
     - SS
     - 115.7
     - 115.4
     - 121.5
     - 117.9
     - 114.7
     - 115.9
     - 6.8
   * - read pointer to lane 1
     - FF
     - 58.9
     - 58.5
     - 61.3
     - 59.7
     - 58.5
     - 58.6
     - 2.8
   * - read pointer to lane 2
     - SS
     - 112.2
     - 115.8
     - 115.8
     - 114.0
     - 111.8
     - 112.3
     - 4.0
   * - read pointer to lane 2
     - FF
     - 57.1
     - 58.8
     - 58.8
     - 58.0
     - 57.1
     - 57.3
     - 1.8
   * - read pointer to lane 3
     - SS
     - 119.7
     - 121.3
     - 117.1
     - 116.0
     - 113.0
     - 117.1
     - 8.4
   * - read pointer to lane 3
     - FF
     - 60.9
     - 61.8
     - 59.6
     - 59.4
     - 57.8
     - 59.8
     - 4.0
   * - write pointer from lane 0
     - SS
     - 131.6
     - 127.4
     - 125.4
     - 129.2
     - 126.8
     - 129.9
     - 6.2
   * - write pointer from lane 0
     - FF
     - 66.0
     - 64.4
     - 63.4
     - 65.0
     - 64.0
     - 66.1
     - 2.8
   * - write pointer from lane 1
     - SS
     - 129.6
     - 129.5
     - 130.0
     - 134.8
     - 135.6
     - 138.1
     - 8.6
   * - write pointer from lane 1
     - FF
     - 64.7
     - 64.9
     - 64.7
     - 66.8
     - 67.9
     - 69.9
     - 5.2
   * - write pointer from lane 2
     - SS
     - 132.9
     - 133.2
     - 133.2
     - 130.6
     - 127.4
     - 137.2
     - 9.8
   * - write pointer from lane 2
     - FF
     - 66.2
     - 66.7
     - 66.5
     - 65.4
     - 64.1
     - 69.2
     - 5.1
   * - write pointer from lane 3
     - SS
     - 128.0
     - 128.6
     - 126.5
     - 131.8
     - 132.5
     - 127.3
     - 6.0
   * - write pointer from lane 3
     - FF
     - 63.7
     - 64.4
     - 63.5
     - 65.1
     - 65.9
     - 64.4
     - 2.5

Every bit lies between 111.8 and 138.1 ps at SS and between 57.0 and 69.9 ps at FF,
and the largest spread is 9.8 ps, so every bus is well inside 600 ps and 150 ps. The
figures come from ``make check-gray-bus`` on the final layout with the extracted
parasitics (runs/r3/gray_bus.txt).


Scan
====

Every register is a scan flop, 9,150 in all, in thirteen chains. Chain n runs from
scan_in[n] to scan_out[n], and each chain has one clock, so no lockup latch is
needed.

.. list-table:: Scan chains, run r3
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
at 100 MHz on the final netlist of run r3, with every reset released, one clock pin
at a time while the other chains stood still, and every bit arrived
(runs/r3/scan_flush.txt).


Known limits
============

- The SRAM macros have a typical timing view only, so their timing carries a 10%
  derate. Every figure that rests on them is an estimate: the SRAM paths of the
  Liberty views, the hold margin of 0.5 ps at FF at a corner-turn SRAM input, the
  SRAM power and the static drop.
- m_axis_tready keeps 10.2 ps of setup margin at SS.
- The block is not signed off while its floorplan check fails, at 54.3% utilization
  of the final layout against 54%.
- Only scan shift has been simulated. No capture pattern has been run.
- Power activity comes from simulations without cell delays, so glitch power is left
  out.
- No top has read the views yet.


Hand-off views
==============

``make views`` writes the hand-off views into build/ipfb/views. Those of run r3 were
built from its final layout, one session a corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - final.gds
   * - Abstract LEF
     - ipfb.lef
   * - Liberty at SS
     - ipfb_slow.lib
   * - Liberty at FF
     - ipfb_fast.lib
   * - Netlist
     - final.v
   * - SPEF
     - final.spef
   * - SDC
     - ipfb.sdc
