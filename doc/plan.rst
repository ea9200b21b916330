=================================
Opunake-IPFB design specification
=================================

Opunake-IPFB is one slice of the inverse polyphase filterbank in a pulsar timing
back end. It receives coarse channels of both polarizations from four channelizer
lanes, removes the oversampled band edges of every channel, flattens the passband
with a per-bin gain, stitches the channels into one band and rebuilds a complex
time series per polarization. The series leaves on a 32-bit AXI4-Stream to the
coherent dedispersion engine east of the block. The block is built in ASAP7 with a
1.0 GHz core clock and 22 SRAM macros, with ``CHANNELS`` = 8.

The coarse channels are oversampled by 32/27, as in the channelizer described in
*1024-Channel Digital Subsystem for Aperture Array Radio Telescopes*, section II.A
(Table 1). Both polarizations share one pipeline that handles one sample per core
cycle. What is seen at the ports and registers is given in the *Opunake-IPFB
interface specification*.


Rates and sizes
===============

The block was first planned at ``CHANNELS`` = 16. The figures at 16 channels are
the derivation of that plan, and those at 8 describe the block as built (section
Size gives the cell count). A lane word takes 6.4 ns (156.25 MHz) and a coarse time
step takes 67.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Figure
     - 16 channels (planned)
     - 8 channels (built)
     - Derivation
   * - Channel spacing
     - 12.5 MHz
     - 12.5 MHz
     - fixed by the channelizer, 200 MHz over 16 channels
   * - Coarse sample rate
     - 14.8148 MS/s (67.5 ns)
     - 14.8148 MS/s
     - 12.5 MHz times 32/27
   * - Lane load
     - 8 words per time step, 75.9% of the lane
     - 4 words per time step, 37.9%
     - 2S words of 6.4 ns in 67.5 ns
   * - Forward window
     - 64 samples advancing 48
     - same
     - one window per 48 time steps, 3,240 ns
   * - Kept bins per channel
     - 54 (bin offsets -27 to 26)
     - same
     - 64 times 27/32
   * - Fine bin spacing
     - 231.48 kHz
     - same
     - 14.8148 MS/s over 64, so 54 bins span exactly 12.5 MHz
   * - Stitched band
     - 864 of 1,024 bins (-432 to 431), 200 MHz
     - 432 bins (-216 to 215), 100 MHz
     - 27 times ``CHANNELS`` bins on each side of bin 0
   * - Inverse transform
     - 1,024 points, samples 128 to 895 kept
     - same
     - 1,024 times 48/64 = 768, the rest is the overlap
   * - Output rate
     - 237.04 MS/s per polarization
     - same
     - 768 samples per 3,240 ns, equal to 1,024 times 231.48 kHz
   * - Forward pass
     - 2,048 cycles
     - 1,024 cycles
     - 2 x ``CHANNELS`` x 64
   * - Inverse transform per pair
     - 2,048 cycles
     - 2,048 cycles
     - 2 x 1,024, overlapped with the forward pass
   * - Window interval at peak input (no idle characters)
     - 2,458 cycles
     - 1,229 cycles
     - 48 time steps of 2S words at 6.4 ns
   * - Backpressure slack
     - 1,192 cycles in any window interval, 410 at peak input
     - 1,192 cycles in any window interval, none at peak input
     - 3,240 - 2,048 and the peak interval - 2,048
   * - Gap after a frame sent as one burst
     - 782 cycles
     - 2,011 cycles
     - 3,240 - the peak interval
   * - Stream occupancy
     - 47.4% of the core cycles
     - same
     - 2 x 768 samples per 3,240 cycles

``CHANNELS`` may be set from 8 to 18. Channel c travels on lane c mod 4 in slot
c div 4, so every lane carries S = ceil(``CHANNELS``/4) slots, and a time step on a
lane is 2S words. The stitched band is 54 x ``CHANNELS`` bins centred on bin 0, and
channel c is centred on stitched bin B0(c) = 54c - 27(``CHANNELS`` - 1). The frame
period of 3,240 ns and the output rate do not depend on ``CHANNELS``.

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - S
     - Lane load
     - Forward pass (cycles)
     - Stitched bins
     - Peak window interval (cycles)
     - Gap after a one-frame burst (cycles)
     - Ring (samples)
     - Backpressure slack (cycles)
   * - 8
     - 2
     - 37.9%
     - 1,024
     - 432
     - 1,229
     - 2,011
     - 128
     - 1,192
   * - 9 to 12
     - 3
     - 56.9%
     - 1,152 to 1,536
     - 486 to 648
     - 1,843
     - 1,397
     - 128
     - 1,192
   * - 13 to 16
     - 4
     - 75.9%
     - 1,664 to 2,048
     - 702 to 864
     - 2,458
     - 782
     - 128
     - 1,192
   * - 17 and 18
     - 5
     - 94.8%
     - 2,176 and 2,304
     - 918 and 972
     - 3,072
     - 168
     - 112
     - 1,128 and 1,064

The inverse transform always needs 2,048 cycles per pair. At 12 channels or fewer
the peak window interval is shorter than that, so input sent without idle
characters for long periods drops pairs. At 8 channels a window completes every
1,229 cycles at peak input, and its pass reaches the X set while the previous pair
is still being read from it, so every other pass is dropped and a pair leaves every
2,458 cycles. The specified rate gives 3,240 cycles per window at every size, with
no drop.

The backpressure slack is the most cycles that m_axis_tready may be low in any 3,240
consecutive core cycles at the specified rate without a drop. A set may be written from the cycle after its
last sample is read, and a pass first writes each set at the same point of every
window. Up to 16 channels the Y read, which ends 2,048 cycles after the X read
starts, binds, and the slack is 3,240 - 2,048. At 17 and 18 channels the Y set is
complete only at the end of the pass's Y half (64 x ``CHANNELS`` cycles), which
outlasts the 1,024-cycle X read, so the slack is 3,240 - 1,024 - 64 x ``CHANNELS``.
The lane clocks move the completion of a window by up to one lane word (6.4 ns), so
stalls that add up to no more than the slack less 7 cycles in any 3,240 consecutive
core cycles drop nothing. The bound is not per pair. While the Y frame of one pair
leaves, the inverse transform already reads the X set of the next, so a stall there
delays the next pair as well and adds to the stalls in its own frames.

A lane may send each 48-step frame as one burst. The gap that this leaves sets the
silence threshold, which therefore depends on S (``ipfb_pkg::silence_cycles``, see
the interface specification, section Idle, silence and the clock gate).


Size
----

The planned size is about 73,000 standard cells and 22 SRAM macros at synthesis,
with ``CHANNELS`` = 8. It is taken from the synthesis of run r3, which gives 72,940
standard cells (9,434 um\ :sup:`2`). Scan flops replace flops one for one, and the
clock trees, hold buffers, port buffers and repair add about 8% in the layout, so
the final layout of run r3 holds 78,542 standard cells and 6,824 taps. ``CHANNELS``
moves the synthesized count by about 2% over its range (74,538 cells at 8, 76,149 at
16 and 78,238 at 18 in run s1, from an earlier commit), because it sizes only the
corner-turn staging registers and a few counters. 8 is built because it gives the
fewest cells.

The first estimate was about 50,000 instances at 16 channels, resting on about 6,000
um\ :sup:`2` of standard cells (section Floorplan). Synthesis gives 1.5 times that
count at every value of ``CHANNELS``. The estimate was low in the arithmetic and in
the gain table. ifft1024 alone maps to 44,590 cells, nearly the whole first
estimate. Its four twiddle multipliers read tables of up to 256 entries that
synthesis maps to logic, and its delays of 16 samples and below are flops. fft64
takes another 11,856 cells. The gain table holds 54 gains of 16 bits in flops and
reads them through two 54-way multiplexers, one for bin_select and one for the
registers, which makes 7,345 cells. The lanes, deskew, stitch buffer, stream output,
registers and clock control together take 6%.

.. list-table:: Cells per unit at synthesis, run r3
   :header-rows: 1
   :widths: 46 10 14 10 12

   * - Unit
     - SRAMs
     - Cells
     - Share
     - Flops
   * - lane_rx, lane_buffer and reset_sync of the four lanes
     - 4
     - 580
     - 0.7%
     - 184
   * - deskew
     - 0
     - 971
     - 1.2%
     - 246
   * - corner_turn
     - 4
     - 5,618
     - 7.2%
     - 1,226
   * - fft64
     - 1
     - 11,856
     - 15.3%
     - 1,516
   * - bin_select
     - 0
     - 3,553
     - 4.6%
     - 296
   * - gain_table
     - 0
     - 7,345
     - 9.5%
     - 880
   * - stitch_buffer
     - 8
     - 942
     - 1.2%
     - 75
   * - ifft1024
     - 5
     - 44,590
     - 57.4%
     - 4,293
   * - stream_out
     - 0
     - 873
     - 1.1%
     - 156
   * - apb_regs and its reset_sync
     - 0
     - 359
     - 0.5%
     - 75
   * - core_regs
     - 0
     - 878
     - 1.1%
     - 158
   * - core_clock_control, root gate and core reset_sync
     - 0
     - 126
     - 0.2%
     - 43
   * - top level
     - 0
     - 15
     - 0.0%
     - 2
   * - Total
     - 22
     - 77,706
     - 100%
     - 9,150

``make unit-cells`` writes the table into build/unit_cells.txt, and the copy for
run r3 is runs/r3/unit_cells.txt. It runs the flow's own synthesis recipe (flow
settings, cell flavours, barred cells and abc script) a second time, with every
instance of ``ipfb`` kept as a module of its own, so each unit is mapped apart. Its
total is 4,766 cells (6.5%) above the 72,940 of the flat synthesis, because no logic
is shared or removed across a unit boundary, so each unit's count is slightly high.
The flops are counted by instance name in the flat synthesis netlist of run r3,
where two flops carry no unit name and are listed under the top level.


Level, clocks and modes
=======================

The block is one flat level, top module ``ipfb``, configured for sign-off in
``signoff/ipfb.toml``. A partition would split the gated core tree and put the Gray
buses across a boundary.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period in func
     - Period in shift
     - Setup / hold uncertainty
   * - core_clk
     - core_clk
     - 1.0 ns
     - 10 ns
     - 30 / 10 ps
   * - rx_clk0 to rx_clk3
     - rx_clk0 to rx_clk3
     - 6.3994 ns (156.25 MHz + 100 ppm)
     - 10 ns
     - 200 / 10 ps
   * - pclk
     - pclk
     - 10 ns
     - 10 ns
     - 300 / 10 ps

All six clocks are asynchronous to each other in both modes. Setup is checked at
SS (0.63 V, 100 C) and hold at SS and FF, with derates of 5% on cells and wires and
10% on the SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Definition
   * - func
     - test_mode = 0 and scan_en = 0. All clocks at their own rates.
   * - shift
     - test_mode = 1 and scan_en = 1 by case analysis. Every clock port carries the
       100 MHz shift clock and every clock gate is open through its test enable.

There are thirteen scan chains: eight in the core domain, one per lane and one for
pclk. Each chain has one clock, so no lockup latch is needed, and no chain ends on
the first stage of a synchronizer.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Clock
     - Function
   * - lane_rx (4)
     - rx_clk<n>
     - input registers at the west edge, control character removal, write Gray
       pointer, read pointer synchronizer
   * - lane_buffer (4)
     - rx_clk<n> write, core read
     - 32-entry two-clock buffer, one lane word per entry
   * - deskew
     - core
     - write pointer synchronizers, registered level flags, one common read enable,
       marker alignment
   * - corner_turn
     - core
     - rings per channel and polarization, 64-sample windows advancing 48, frame
       count, silence detection, stitch set scheduling
   * - fft64
     - core
     - radix-2\ :sup:`2` single-path delay feedback, decimation in frequency
   * - bin_select
     - core
     - keeps 54 bins, applies the gain, rotates by a power of j, computes the
       stitched bin
   * - gain_table
     - core
     - 54 gains, written from APB
   * - stitch_buffer
     - core
     - two spectra of 1,024 bins (sets X and Y), zeros outside the band on read
   * - ifft1024
     - core
     - radix-2\ :sup:`2` single-path delay feedback, decimation in time, four
       pipelined twiddle multipliers
   * - stream_out
     - core
     - drops 128 samples at each end, skid buffer, AXI4-Stream master
   * - apb_regs
     - pclk
     - pclk registers, four-phase handshake to the core, interrupt output
   * - core_regs
     - core
     - core registers and counters
   * - core_clock_control
     - core, ungated
     - root gate enable, wake logic, reset stretch, lane reset tracking
   * - reset_sync (6)
     - each domain
     - reset synchronizers

A forward pass reads one window of every channel, all channels of polarization X
and then all of Y, one 64-sample block per channel in time order and blocks back to
back. fft64 runs freely and restarts its phase on the first sample of a block.
bin_select places the kept bins in the stitch set of their polarization. The
inverse transform reads the X set in bit-reversed order as soon as it is complete
while the pass writes the Y set, so a read and a write never meet in one set.

A pass starts whenever a window completes and no pass is running. The stitch buffer
judges each set at the pass's first write into it. A set is free if the inverse
transform has consumed its last sample by that cycle. A pass whose X set is still
being read is dropped, and one whose Y set is still being read is abandoned and
releases its X set unread, so a frame pair is always sent whole or not at all. The
outcomes at the ports are given in the interface specification, section Requests
that meet.


Deskew
------

While the lanes are being aligned, deskew reads each lane every other cycle, so that
the head word read in one cycle can be checked for a marker before the next read.
The lanes lock when all four wait on a marker. When a lane reset is pending, all
four lanes are read until they are empty, and lane_flush_done is asserted 127 cycles
after the flush starts. Once locked, one read enable, decided combinationally from
four registered level flags, reads all four lane buffers in the same cycle.


Corner turn
-----------

The corner turn keeps a ring per channel and polarization in four banks of 256
words, four samples per word (1,024 words in all), and the bank of a ring is its
channel-polarization index mod 4. At 16 channels 32 rings of 128 samples fill the
banks exactly, and at 8 channels 16 rings fill half of them. At 18 channels 36
rings of 128 would need 1,152 words, so the ring is cut to 112 samples (28 words,
252 words per bank).

Writes always win their bank. A window read waits for a cycle in which its bank is
not written, and the reader runs up to four words ahead of the samples it sends.
The four-word read buffer survives 10 blocked cycles, while the longest run of
writes to one bank is 8 cycles at 16 channels and 9 at 17 and 18.

A pass reads window k while the lanes keep writing the rings. The table gives the
margins at peak input, where a time step takes 2S words of 6.4 ns. A window of 16
words leaves 16 words of a 128-sample ring free (12 of a 112-sample ring), and the
pass must also end before the next window completes.

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - Pass (cycles)
     - Time steps in a pass
     - Ring words written
     - Free words
     - Ring margin
     - Slack to the next window
   * - 8
     - 1,024
     - 40
     - 10
     - 16
     - 6 words (614 cycles)
     - 8 steps (205 cycles)
   * - 16
     - 2,048
     - 40
     - 10
     - 16
     - 6 words (1,229 cycles)
     - 8 steps (410 cycles)
   * - 18
     - 2,304
     - 36
     - 9
     - 12
     - 3 words (768 cycles)
     - 12 steps (768 cycles)

A pass always runs to its end, since the stitch buffer, not the reader, decides
whether its bins are kept. pass_abandoned comes from the stitch buffer in the cycle
after the first write into a set that is still being read. It marks the next pass
fresh and raises pair_dropped in the next cycle. A window that completes while a
pass runs is dropped too, which the lane rates never allow, since a pass takes 128 x
``CHANNELS`` cycles and a window at peak input 153.6 x ``CHANNELS`` cycles or more.
sample_meta is constant over a whole block. busy is high while any window is open,
and also from the first group after reset or after the last silence pulse until the
next silence pulse. The root gate therefore never closes before silence has
discarded the open windows.


Stitch buffer and inverse path
------------------------------

A pass claims a set with its first write into it. A set whose last sample is
consumed in that cycle counts as free, because the write reaches the banks one
cycle later. Without a claim the pass's writes to that set are masked, and a pass
that loses its X set keeps neither set. The X set is read once it has its write_last
(polarization 0) and the same pass has claimed the Y set. The Y set is read once its
write_last (polarization 1) arrives. The fresh flag of a set is taken from
write_fresh with write_last. A set is released only when the inverse transform has
consumed its last sample.

The inverse path advances on the registered enable of stream_out. Each unit takes
enable into its own flop, so an enabled cycle is the cycle after enable is high,
and each ifft1024 output sample is presented for exactly one enabled cycle. The
skid buffer of stream_out is four entries deep and raises enable only while its
next count plus enable stays below 4, which covers the latency of the enable.


Registers
---------

ID and CONFIG are answered from registered outputs of apb_regs with no wait state.
A new core request waits until the acknowledge of the previous one has dropped.
core_regs copies the address and write data into its own flops before decoding
them.


Clock structure and reset
=========================

core_clk enters at the north centre and passes one root clock gate beside the pin
(``clock_gate``, the kit's ICGx2_ASAP7_75t_L, enable from core_clock_control and
test enable from test_mode). Everything on the core clock is on the gated tree
except a short ungated branch, which holds the core reset synchronizer and
core_clock_control. Only instantiated gates are used, so the tree builder balances a
small, known set. The SRAM clock pins are taken off the tree before clock tree
synthesis and connected to the register tree afterwards.

The gate closes when all of the following hold:

* the core is not in reset,
* no lane input register has held a data word for 1,024 cycles,
* the pipeline is drained (pipeline_busy = 0),
* no APB request or acknowledge is pending,
* no lane reset is pending.

A data word in any lane input register, the reset state of any lane, an APB request
and the core reset are wake events. Each one opens the gate and restarts the idle
count, an 11-bit counter that stops at 1,024. Lane activity, the lane reset states
and the request reach the ungated branch through two-flop synchronizers, so the gate
opens a few cycles after the event. The acknowledge comes from the gated domain on
the same clock and is used directly. The idle count is 1,024 cycles at every size,
but the corner turn stays busy until it has declared silence, so the gate closes no
earlier than the silence threshold. A lane reset is held pending on the ungated
branch until deskew reports that it has flushed the buffers.

Each domain has its own active-low reset input, which may assert asynchronously and
is synchronized by ``reset_sync`` (one ``sync_cell``) in its own domain, six in all.
Every register that needs a reset has a synchronous one, because no ASAP7 scan flop
has an asynchronous reset. The synchronizer flops have none. On the ungated branch
core_clock_control counts 64 cycles from the release of the synchronized core reset
and then releases the registered, stretched reset. This stretched reset resets the
gated core domain, and its level is the core reset state that crosses into every rx
domain and into pclk. The root gate is held open while it is asserted. The 64 cycles
cover the slowest reaction to it:

* pclk sees the state after at most three pclk cycles (30 ns), withdraws a waiting
  request in the next cycle (10 ns), and the core sees the request fall within three
  core cycles, 43 ns in all,
* a lane sees the state after at most three rx cycles (19.2 ns) and clears its write
  pointer, and the cleared pointer reaches the core within three core cycles.

Each domain is held to 80 ps of skew and 350 ps of insertion delay including its
gates. The core tree is expected near 325 ps with an LVT BUFx12 tree and clock wires
timed on M5, plus the root gate. The rx trees are short and sit at the west edge.


Crossings
=========

Every path between two clocks ends at a two-flop synchronizer or at a word that is
held until a synchronized level qualifies it. The constraints bound every such path
with ``set_max_delay -ignore_clock_latency`` of 1,000 ps, one core period, in both
directions, and remove its hold check. The Gray pointers are held tighter, to 600
ps from the launch clock to the first synchronizer flop, because the readability
count of section Timing margins relies on it. Each raw reset port is bounded at
1,000 ps to its synchronizer, also with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 38 40 22

   * - Crossing
     - Scheme
     - Bound
   * - Four write Gray pointers, rx to core (6 bits)
     - sync_cell in deskew, first stage beside the lane buffer
     - 600 ps
   * - Four read Gray pointers, core to rx (6 bits)
     - sync_cell in lane_rx
     - 600 ps
   * - Lane buffer read data
     - qualified by the synchronized write pointer
     - 1,000 ps
   * - Raw resets
     - reset_sync in each domain
     - 1,000 ps from the port
   * - Core reset state into each rx domain and into pclk
     - sync_cell in lane_rx and in apb_regs
     - 1,000 ps
   * - Lane reset states into the ungated core branch
     - sync_cell in core_clock_control
     - 1,000 ps
   * - APB request to the core
     - sync_cell in core_regs, and one in core_clock_control for wake
     - 1,000 ps
   * - Acknowledge and interrupt level to pclk
     - sync_cell in apb_regs
     - 1,000 ps
   * - Address, write flag, write data to the core, read data and error to pclk
     - held stable while qualified by request or acknowledge
     - 1,000 ps
   * - Lane activity into the ungated core branch
     - sync_cell in core_clock_control, for wake
     - 1,000 ps

The request and acknowledge levels are registers reset to 0. The Gray pointers are 6
bits (5 address bits and a wrap bit) in binary-reflected Gray code. A ``sync_cell``
is two DFFHQNx1_ASAP7_75t_L kit flops per bit, the QN of the first driving the D of
the second with no logic between them, and the QN of the second restores the
polarity. The flops are instantiated because synthesis puts an inverter between two
inferred stages when every flop has only an inverted output. Like every other
register they become scan flops in the flow.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Use
     - Macro
     - Count
     - Organisation
   * - lane buffers
     - fakeregfile_32x46
     - 4
     - write on rx_clk<n>, read on the gated core tree, one 18-bit entry per word
   * - corner-turn banks
     - fakeram_256x64
     - 4
     - four 16-bit samples of one channel and polarization per word, bank chosen by
       channel-polarization index mod 4
   * - fft64 delay 32
     - fakeregfile_32x46
     - 1
     - one sample per word (9 + 9 bits)
   * - stitch banks
     - fakeram7_256x32
     - 8
     - set X in banks 0 to 3, set Y in banks 4 to 7, bin b in bank b[1:0] at
       address b[9:2], word {im, re}
   * - ifft1024 delay 32
     - fakeregfile_32x46
     - 1
     - one sample per word (22 + 22 bits)
   * - ifft1024 delay 64
     - fakeregfile_64x64
     - 1
     - one sample per word (22 + 22 bits)
   * - ifft1024 delay 128
     - fakeregfile_64x64
     - 1
     - two 16 + 16-bit samples per word
   * - ifft1024 delay 256
     - fakeram7_128x64
     - 1
     - single port, two 16 + 16-bit samples per word, read and write on alternate
       cycles
   * - ifft1024 delay 512
     - fakeram_256x64
     - 1
     - as delay 256

Delays of 16 and below are in flops. The single-port delays fix the last three
inverse stages at 16 bits per component, which is why the inverse transform scales
in its stages. Every macro has a typical view only, so its timing carries a 10%
derate and every figure that rests on it is an estimate. The shipped behavioural
models of fakeram7_128x64 and of the register files cannot be used, so the project
keeps its own models of all five macro types.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - fakeregfile_32x46
     - 6.08 x 16.80
     - 6
     - 612.9
   * - fakeregfile_64x64
     - 8.36 x 28.00
     - 2
     - 468.2
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 1
     - 361.2
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 8
     - 2,809.0
   * - fakeram_256x64
     - 16.72 x 42.00
     - 5
     - 3,511.2
   * - Total
     -
     - 22
     - 7,762.3


Floorplan
=========

The die is a 1.6:1 rectangle, sized for 54% utilization of the final layout (cells,
taps and macros over the core area). The plan's first estimate was a core of about
210 x 131 um, from about 7,200 um\ :sup:`2` of standard cells after scan, clock tree
and hold buffers and 7,762 um\ :sup:`2` of macros. At that outline the placed design
reached 66% after placement at 16 channels (run p0), because synthesis gives about
9,300 um\ :sup:`2` of standard cells even at 8 channels (run s1), against the 6,000
assumed. The first routed pass (run r1) was therefore built on a larger core of
36,970 um\ :sup:`2` and came to 50.0% with 18,485 um\ :sup:`2` of cells, taps and
macros. A core of 541 rows was fixed from that figure at RTL freeze, but the final
layout of run r3 grew to 18,739 um\ :sup:`2` (54.3% of that core), because the tree,
repair and hold stages add cells that run r1 did not have (1,132 more standard cells
in run r3 than in run r2).

Release 1.1 (run r6) used 545 rows, derived from the final layout of run r3, and its
final layout filled 52.9% of that core (18,529 um\ :sup:`2`). Its 4,728 hold
buffers took 344.7 um\ :sup:`2`, 2,918 of them on scan hops (section Scan). With the
chains ordered by clock leaf, about 2,700 of those buffers are expected to go, which
leaves about 18,330 um\ :sup:`2`. At 54% that needed 33,940 um\ :sup:`2` of core, and
536 rows at 1.6:1 gave 33,885 um\ :sup:`2`. That outline held 54.09% in run r7, but the
RTL of release 1.2 (section Rates and sizes) came to 18,469 um\ :sup:`2` in the final
layout of run r9, 54.50% of it, at the upper end of the range below. At 54% that needs
34,202 um\ :sup:`2` of core, and 538 rows at 1.6:1 give 34,137 um\ :sup:`2`, so the
outline is drawn for 54.1% of run r9's final layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 239.3 x 149.6 um (239.328 x 149.580), 35,799 um\ :sup:`2`
   * - Core
     - 235.0 x 145.3 um (235.008 x 145.260), 34,137 um\ :sup:`2`
   * - Rows
     - 538 (``CORE_ROWS``), 0.27 um high
   * - Margin, die to core
     - 2.16 um on every side, a whole number of rows and of M4 pitches
   * - Utilization of the final layout
     - 53.5 to 54.5%, measured in the run table

The core height is set by the number of rows, and the width follows from the 1.6:1
die. Data flows from west to east. The regions of the plan were drawn for a 210 um
core, and every x position is stretched by the ratio of the core widths (235.0/210 =
1.119). The macros keep their size, so the channels between them grow by more than
that ratio.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region (x from the west core edge)
     - Contents
   * - 0 to 25.5 um
     - Four lane bands stacked south to north, lane 0 southmost, each a quarter of
       the core height (36.3 um). The lane buffer is flush with the west edge at the
       top of its band, in MY with its pins facing east. The lane pins and rx flops
       use the rest of the band's west edge. The write data, the core-side
       synchronizers and deskew lie in the 18.5 um east of the lane buffers.
   * - 25.5 to 76.4 um
     - Corner-turn banks, two flush with the north edge and two with the south edge,
       each pair facing a common channel (MY on the west, R0 on the east). Write
       staging and window reads sit in the middle band.
   * - 76.4 to 125.0 um
     - fft64 with its delay macro on the south edge, bin_select, gain_table,
       apb_regs under the APB pins, the core root gate under core_clk.
   * - 125.0 to 183.0 um
     - Stitch banks X flush with the north edge and Y with the south edge, four per
       edge in two face-to-face pairs.
   * - 183.0 um to the east edge
     - ifft1024 delay macros in pipeline order (spans 32, 64 and 128 on the north
       edge, 256 and 512 on the south edge), stream_out at the east edge.

Macros use R0 or MY only and sit flush with the north, south or west core edge.
Every macro of this kit has its signal pins on its west side in R0, so MY is used
where the pins must face east. The positions below are those of the 538-row
outline (run r10), with x measured from the west core edge to the macro's west side.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 12 12

   * - Macro
     - Count
     - Edge
     - Orientation
     - x (um)
   * - lane buffers
     - 4
     - west, top of each band
     - MY
     - 0
   * - corner-turn banks 0 and 2
     - 2
     - north and south
     - MY
     - 24.62
   * - corner-turn banks 1 and 3
     - 2
     - north and south
     - R0
     - 54.54
   * - fft64 delay 32
     - 1
     - south
     - R0
     - 82.84
   * - stitch banks 0 and 4
     - 2
     - north and south
     - MY
     - 120.85
   * - stitch banks 1 and 5
     - 2
     - north and south
     - R0
     - 139.16
   * - stitch banks 2 and 6
     - 2
     - north and south
     - MY
     - 148.50
   * - stitch banks 3 and 7
     - 2
     - north and south
     - R0
     - 166.86
   * - ifft1024 delay 32
     - 1
     - north
     - R0
     - 184.63
   * - ifft1024 delay 64
     - 1
     - north
     - R0
     - 199.26
   * - ifft1024 delay 128
     - 1
     - north
     - R0
     - 216.49
   * - ifft1024 delay 256
     - 1
     - south
     - R0
     - 183.55
   * - ifft1024 delay 512
     - 1
     - south
     - R0
     - 209.25

Each macro needs a channel on its pin side wide enough for about five hold buffers
per input pin. The channels as placed in run r10 are listed below. A soft blockage 6 um deep
covers the mouth of every channel in front of the west pin edge of an R0 macro,
from the macro to its west neighbour, at the end that opens into the core. There
are 12 of them.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Channel
     - Width (um)
   * - lane buffers to corner-turn banks 0 and 2
     - 18.5
   * - corner-turn pairs
     - 13.2
   * - corner-turn banks 1 and 3 to the fft64 delay
     - 11.6
   * - stitch pairs
     - 9.9 to 10.0
   * - stitch bank 3 to ifft1024 delay 32
     - 9.4
   * - ifft1024 delay 32 to delay 64
     - 8.6
   * - ifft1024 delay 64 to delay 128
     - 8.9
   * - stitch bank 7 to ifft1024 delay 256
     - 8.3
   * - ifft1024 delay 256 to delay 512
     - 9.0

Signals route on M2 to M7, clocks on M4 to M7. Tap cells (TAPCELL_ASAP7_75t_L)
stand 50 um apart in a row with neighbouring rows offset by 25 um, so no cell is
more than 25 um from a tap, and rows stop 2 um short of every macro.

The power grid has M1 and M2 rails under the cell rows, M5 straps 0.12 um wide and
M6 straps 0.288 um wide at a 5.4 um pitch, and M7 straps 0.544 um wide at a 10.8 um
pitch that carry the block's supply pins. The macros' M4 supply bars are reached by
vias from the M5 straps that pass over them, with a 2 um halo. The 32x46 register
files are only 6.1 um wide, so a single strap pair of the core grid crosses each of
them. They get M5 straps of their own at a 1.08 um pitch, joined to the M4 bars and
to the M6 straps. The vias between M6 and M7 are cut at a pitch of 0.34 um to meet
the 45 nm via spacing of the rule deck. The static drop limit is 3% per rail with
1.5 mW added for each SRAM, and the figure is measured at sign-off (see the run
table). That analysis feeds each rail over all of its M7 pin shapes, as the chip
grid above the block would.

Pins sit on M4 on the west and east sides and on M5 on the north and south sides,
at least eight tracks apart. Positions are from the west or south core edge, as placed
in run r10.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Side
     - Pins
     - Count
   * - West
     - lane<n>_data, lane<n>_ctrl, lane<n>_marker, rx_clk<n>, rx_rst_n<n>, within
       the 16.5 um from 1 um above the south end of each lane band to 2 um below its
       lane buffer
     - 84 (21 per lane)
   * - North
     - core_clk and core_rst_n within 1 um of the centre, APB with pclk and presetn
       from 84.2 to 116.1 um
     - 2 + 84
   * - East
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tready,
       within 15 um of mid-height
     - 37
   * - South
     - test_mode, scan_en, scan_in, scan_out, from 104.9 to 115.3 um
     - 28


Every signal port has a buffer of its own, fixed in the free sites nearest its pin
before global placement. An input port then drives only its buffer's input, and an
output port is driven only by its buffer, so the port net inside the block is a few
microns long. The hand-off views time each port from its pin, and
write_timing_model leaves an output driver's delay into the block's own port net out
of the clock-to-output. In release 1.0 (run r5) the placer was free to move the port
buffers, and the scan_out buffers were placed beside the last flop of their chain.
Measured on that layout (runs/r5/port_nets.txt), the port nets reached up to the
distances below, and the views' clock-to-output was early by up to 86.7 ps at SS on
scan_out (run v1). The reach is the distance from the pin to the farthest cell pin
on the net.

.. list-table:: Port nets of run r5
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - Ports
     - Count
     - Reach (um)
     - Wire (fF)
     - Pin capacitance of the view (fF)
   * - scan_out
     - 13
     - up to 231.1
     - up to 30.73
     - 3.54 to 30.73
   * - stream outputs
     - 36
     - up to 31.0
     - up to 4.47
     - 0.24 to 4.47
   * - APB outputs
     - 35
     - up to 23.1
     - up to 3.72
     - 0.18 to 3.72
   * - m_axis_tready
     - 1
     - 29.0
     - 2.03
     - 2.55
   * - lane, APB, reset, test and scan inputs
     - 144
     - up to 13.1
     - up to 1.29
     - 0 (no load) to 1.81
   * - rx_clk0 to rx_clk3
     - 4
     - up to 40.3
     - up to 3.88
     - 6.33 to 7.38
   * - pclk
     - 1
     - 7.3
     - 0.67
     - 3.01
   * - core_clk
     - 1
     - 8.5
     - 0.95
     - 3.62

With the buffers at the pins (run r6, runs/r6/port_nets.txt) every port net but
core_clk's reaches at most 4.4 um and carries at most 0.49 fF of wire. core_clk's
reaches 9.4 um and 1.19 fF, to its root gate and the first buffer of the ungated
branch beside it. An output's pin capacitance in the view is the wire of its port
net, which the chip's load adds to, and an input's is that wire with its buffer's
input. The
outputs therefore carry the error, and the inputs are short already. Each lane
clock and pclk likewise enters through a BUFx16f_ASAP7_75t_SL fixed at its pin,
which drives the tree root and, for a lane, its SRAM clock buffer, so that the
chip's clock driver sees one buffer input. core_clk enters at its root clock gate,
which the tree stage fixes under the pin. The port nets are kept from repair, so
that no hold or repair buffer comes between a pin and its buffer. The 17 APB inputs that
synthesis leaves without a load (apb_penable and apb_pwdata[31:16]) have no buffer.

The signal ports had buffers in release 1.0 as well, so the cost in cells is the
five clock port buffers (1.6 um\ :sup:`2`). The wire to the buffer is driven from
inside the block instead, and the outputs' share of the period takes its delay.
Repair may still resize a port buffer in place (scan_en's became a BUFx12 in one
placement), so each is given the width of the widest buffer (1.62 um) when it is
placed, and a cell that grows never overlaps another fixed cell. The APB buffers then
take up to four rows under their pins. The floorplan check holds every port buffer
but core_clk's root gate within 5 um of its pin and fixed, on the placed and on the
final layout.

Arithmetic and quantization
===========================

The arithmetic is bit-exact, and the reference model implements exactly what
follows. sat(x, w) clamps x to [-2\ :sup:`w-1`, 2\ :sup:`w-1` - 1].
rshift_round(x, s) is floor((x + 2\ :sup:`s-1`) / 2\ :sup:`s`) for s of 1 or more.
For angle index e of an N-point transform the twiddle is C = floor(16384 cos(2 pi
e/N) + 0.5) and S = floor(16384 sin(2 pi e/N) + 0.5), 16-bit signed Q1.14. The
forward transform multiplies (a, b) by exp(-j 2 pi e/N), giving re =
rshift_round(aC + bS, 14) and im = rshift_round(bC - aS, 14). The inverse transform
multiplies by exp(+j 2 pi e/N), giving re = rshift_round(aC - bS, 14) and im =
rshift_round(bC + aS, 14). Each product is then saturated to the width of its stage.

Both transforms are radix-2\ :sup:`2`, processed as stage pairs over blocks of M
elements (M = N, N/4, ..., 4). Within a block, for n3 from 0 to M/4 - 1, a pair works
on the four elements at n3 + qM/4 (q = 0 to 3).

The forward pairs (fft64, decimation in frequency) run for M = 64, 16 and 4 on
blocks laid out in place, natural order in:

#. BF2I, span M/2: for q of 0 and 1, u = x[qM/4 + n3] and v = x[qM/4 + n3 + M/2]
   become sat(u + v, w1) and sat(u - v, w1).
#. The element at n3 + M/2 + M/4 is multiplied by -j, (a, b) to (b, -a), and
   saturated to w1.
#. BF2II, span M/4: for h of 0 and M/2, u = x[h + n3] and v = x[h + n3 + M/4] become
   sat(u + v, w2) and sat(u - v, w2).
#. If M > 4, the element at n3 + k1 M/2 + k2 M/4 is multiplied by
   W\ :sub:`M`\ :sup:`n3(k1 + 2 k2)` and saturated to wt.
#. The next pair works on each contiguous sub-block of M/4 elements.

Position p of the output holds bin bitrev6(p). The inverse pairs (ifft1024,
decimation in time) are the transpose. The input is in bit-reversed order (time n
carries bin bitrev10(n)), the pairs run for M = 4, 16, 64, 256 and 1024, and within
a pair the steps are the conjugate twiddle W\ :sub:`M`\ :sup:`-n3(k1 + 2 k2)` on
element n3 + k1 M/2 + k2 M/4 (if M > 4), BF2II (span M/4), +j on element n3 + M/2 +
M/4 ((a, b) to (-b, a)) and BF2I (span M/2). The output is in natural order.

The widths are per component. Each butterfly gains one bit, so a sum never
overflows, and saturation is reached only where a stage keeps its width.

.. list-table:: fft64 widths
   :header-rows: 1

   * - Pair
     - BF2I out (w1)
     - BF2II out (w2)
     - Twiddle out (wt)
   * - input
     - 8
     -
     -
   * - M = 64 (spans 32, 16)
     - 9
     - 10
     - 11
   * - M = 16 (spans 8, 4)
     - 12
     - 13
     - 14
   * - M = 4 (spans 2, 1)
     - 15
     - 16
     -

The forward widths hold the full growth of an 8-bit input (six butterflies and the
√2 of two twiddles), so the only saturation left is the -j of the value
-2\ :sup:`w1-1`, an error of one LSB. A full-scale component sums to at most 64 x
181 = 11,585, so the 16-bit output keeps one bit of headroom.

.. list-table:: ifft1024 widths
   :header-rows: 1

   * - Pair
     - Twiddle out
     - Span M/4 out
     - +j sat
     - Span M/2 out
   * - input
     -
     -
     -
     - 16
   * - M = 4 (spans 1, 2)
     -
     - 17
     - 18
     - 18
   * - M = 16 (spans 4, 8)
     - 18
     - 19
     - 20
     - 20
   * - M = 64 (spans 16, 32)
     - 20
     - 21
     - 22
     - 22
   * - M = 256 (spans 64, 128)
     - 22
     - sat(rshift_round(u ± v, 3), 16)
     - 16
     - sat(rshift_round(u ± v, 1), 16)
   * - M = 1024 (spans 256, 512)
     - 16
     - sat(rshift_round(u ± v, 1), 16)
     - 16
     - sat(rshift_round(u ± v, 1), 16)

The shifts add up to 6, so the output is the IDFT divided by 64 with saturation,
16 bits per component. In the inverse transform, saturation can occur at every
twiddle (the √2 growth gets no bit) and at every stage from span 64 on.

bin_select computes y = sat(rshift_round(x G, 12), 16) per component with the
16-bit unsigned Q4.12 gain G (0x1000 is 1.0). It saturates only when the magnitude
of the integer product x G exceeds 32,767 x 4,096. A full-scale forward output
(11,585) stays in range for gains up to about 2.83, and larger gains can clip a
full-scale input. The rotation by a power of j saturates the negation of -32,768 to
32,767.

The gain is the level control. With a 64-point forward transform and the IDFT
divided by 64, a tone at a bin centre leaves with the amplitude it entered with,
multiplied by G. White noise of rms σ per component in every channel leaves with rms
σ G √(54 ``CHANNELS``/64), or 2.60 σ G at 8 channels (3.67 σ G at 16). For noise the
tightest stage is the output of span 64 (a 128-point partial sum divided by 8),
whose rms is √8 = 2.83 times that of the output, so the output rms must stay well
below 32,767 / 2.83 to keep the peaks of that stage from clipping. The model
measures the signal-to-noise ratio of the noise case against a float model of the
chain, 43.2 dB with unity gains against a budget of 41.8 dB.


Scan
====

Every register is a scan flop (SDFHx1, which has only QN, so the data inverts at each
stage), and the thirteen chains of section Level, clocks and modes each stay within
one clock domain. The core domain is cut into eight strips of equal flop count from
west to east, one chain each. Each lane and pclk has one chain of its own. The scan
ports are on the south edge with their buffers fixed at the pins.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops per chain
     - Ports
   * - 0 to 7
     - core_clk
     - 1,111 or 1,112
     - scan_in[0..7], scan_out[0..7]
   * - 8 to 11
     - rx_clk0 to rx_clk3
     - 46
     - scan_in[8..11], scan_out[8..11]
   * - 12
     - pclk
     - 75
     - scan_in[12], scan_out[12]

The chains are built in two steps. After placement the scan stage gives each chain
its flops and stitches them by location, as a serpentine through the strip. After
the clock tree the tree stage keeps each chain's flops and orders them again by
their clock arrival at FF, latest first. Arrivals are grouped in bins of 6 ps, and
within a bin the leaf buffers follow each other along the strip, as do the flops
under each leaf. A chain never ends on the first stage of a synchronizer.

A shift hop holds when the launch clock arrival, the clock-to-QN and the wire
exceed the capture clock arrival, the hold time and the 10 ps of hold uncertainty.
Ordered by location, a hop often runs from an early leaf to a late one, and the hold
repair then fills it with delay buffers. In release 1.1 (run r6) 2,918 of the 4,728
hold buffers sat on 2,707 hops from a flop to the next scan input, with no other
load behind them (runs/r6/cell_classes.txt). Ordered by arrival, a hop stays under
one leaf or runs from a later leaf to an earlier one, and no later than 6 ps within a
bin. Because such a hop is launched and captured under the same part of the tree, its
skew moves little when the tree is routed, so the global-route stage repairs scan
inputs to the tree stage's 10 ps of hold margin and every other endpoint to 15 ps. On
run r6's tree, with its hold buffers removed, 1,725 of the 9,150 scan inputs fell
under 15 ps with the chains ordered by arrival and 38 under 10 ps, against 3,129 and
633 in location order (placement parasitics, FF).

Timing margins
==============

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Path
     - Budget
     - Basis
   * - Gray pointer, launch flop to first synchronizer flop
     - at most 600 ps
     - the pointer then misses at most one core edge
   * - Gray pointer spread between bits
     - at most 150 ps
     - one change is settled long before the next (1.0 ns for the read pointer,
       6.4 ns for the write pointer), so a synchronizer never samples two changes
   * - Lane word write to its read
     - at most 5 core cycles
     - count below
   * - Flag registers to the read enable of four lane buffers
     - about 300 ps of 915 ps
     - 1,000 ps less 30 ps uncertainty and 55 ps derated setup (estimate)
   * - SRAM clock to output
     - 218 ps, 240 ps derated
     - typical-only model (estimate)
   * - SRAM input setup
     - 50 ps, 55 ps derated
     - typical-only model (estimate)
   * - Core tree insertion
     - 350 ps
     - expected near 325 ps

The readability count starts at the rx_clk edge that writes the last word of a word
group. The write pointer may miss the first core edge after it. The pointer then
passes the first and second synchronizer stages and the level flag register, and
the macro reads on the next edge with an enable decided combinationally from the
four flags. That is four edges after the first capture and five at worst. A
registered read enable would add a sixth edge. The read enable wire runs the
height of the west bands to four macros, which is why its path is budgeted on its
own.

The twiddle multipliers of the inverse transform, the random bin writes of the
stitch buffer and the fan-out of the inverse path's enable are the core paths
closest to the 1.0 ns period. Their slack is measured at each stage of the flow and
recorded in the run table. The read enable path has not yet been timed after
routing.


Area, power and hold targets
============================

Release 1.2 recovers the area and power that release 1.1 (run r6) gave to hold
buffers and to a core larger than its 54%, and keeps every target of release 1.1.
Each figure is measured the same way on both runs, by ``make cell-classes`` and
``make clock-figures`` on the final layout, with power from sign-off's tables at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Run r6
   * - Hold buffers on scan-only hops
     - at most 729, a quarter of run r6's
     - 2,918
   * - Standard-cell area, taps and tie cells included
     - below run r6's
     - 10,772.3 um\ :sup:`2`
   * - Standard-cell power, full load and idle
     - below run r6's
     - 39.93 and 0.589 mW
   * - Clock tree power, full load
     - below run r6's
     - 10.54 mW
   * - SLVT share of the cells
     - at most 35%
     - 10.67%
   * - Utilization of the final layout
     - 53.5 to 54.5%
     - 52.9%
   * - Aspect ratio of the die
     - 1.600 within 1%
     - 1.600
   * - Hold at SS and FF at sign-off, both modes
     - at least +5 ps
     - +4.6 ps at FF
   * - Setup at SS, both modes
     - positive, no negative slack
     - +19.5 ps
   * - m_axis_tready setup at SS
     - positive
     - +21.7 ps

The hold limit is the margin that flat timing at the chip needs, because it reads hold
inside a block 4 to 6 ps worse than the block alone.


Hand-off views
==============

The block is handed to the chip as its GDS, an abstract LEF, a Liberty view and an
SDC for each mode and corner, and its final netlist with SPEF. Each Liberty view and
SDC is written in an OpenROAD session of its own, with one corner loaded and the
constraints of sign-off in that mode, so the test pins are held as sign-off holds
them and the lane inputs carry 2.9 ns maximum and 0.3 ns minimum from their rx_clk
pin in functional mode. Each SDC names the reference registers of its port budgets
as chosen at its own corner. The views are written from the SDC without its port
driver, since the chip's own drivers take its place.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Mode
     - Corner
     - Liberty
     - SDC
   * - func
     - SS
     - ipfb_func_slow.lib
     - ipfb_func_slow.sdc
   * - func
     - FF
     - ipfb_func_fast.lib
     - ipfb_func_fast.sdc
   * - shift
     - SS
     - ipfb_shift_slow.lib
     - ipfb_shift_slow.sdc
   * - shift
     - FF
     - ipfb_shift_fast.lib
     - ipfb_shift_fast.sdc

The views must time a top as the block's own netlist and parasitics do. A top that
reads the block is timed twice, once with the Liberty view and once flat, with the
final netlist and SPEF in its place. At every signal port, corner and mode, the
slack at the top's registers from the view may exceed the flat slack by at most
2 ps, setup or hold, and may fall short of it by at most 10 ps. The insertion delay
of each clock pin in the view stays within 2 ps of the final layout at the same
corner. The view check (``make check-views``) holds the second target and the top
harness (``make check-top``) the first.

Verification
============

The self-checking testbench ``ipfb_tb`` (Verilator) drives the design only through
its ports, at its default ``CHANNELS`` of 8. Its vectors are written by the
reference model into tests/cases/, all at 8 channels, and CONFIG must report the
channel count of the case. It has twelve runs, chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - workload
     - specified rate, output against the model, activity for full-load power
   * - peak
     - no idle characters, prints ``FIGURE pair_cycles``, drops counted where the
       peak window interval is shorter than 2,048 cycles
   * - backpressure
     - stalls of m_axis_tready, a long hold with a counted drop and the mark after it
   * - skew
     - 20 words of lane skew absorbed, 21 words reported, recovery
   * - resets
     - each reset alone in mid-traffic, short core resets with a gain write waiting,
       presetn with the core state kept
   * - sleep
     - register accesses, a lane reset, a core reset and presetn while the core clock
       is stopped
   * - idle_return
     - idle entry and return, frames sent as bursts, gaps shorter and longer than
       the silence threshold
   * - tones
     - a tone in each channel, phase continuous across frames
   * - restart_phases
     - restarts at every frame phase, phase continuity after each
   * - gains
     - gain table writes and read-back
   * - registers
     - register map, unmapped addresses, read-only writes, write one to clear, the
       interrupt, lane reset pending
   * - extremes
     - full-scale clipped tones against the largest gains, saturation in bin_select

At 8 channels the peak run receives every other pair, each fresh, and prints
``FIGURE pair_cycles 2458``. Only the peak run prints the figure. The readability
latency of every lane word is checked by assertions inside deskew, which every bench
run exercises. The model's own test (``python3 model/test_model.py``) checks both
transforms against numpy, tone continuity at 8, 16 and 18 channels, restarts at
four markers from every frame phase, the quantization noise against a float model
with unity gains and with a gain table, and that the committed cases and twiddle
packages match the model.

Sign-off is ``signoff run signoff/ipfb.toml``. The project's own scripts cover the
scan shift simulation, the four-state reset simulation, the Gray-bus report, skew
and insertion per domain, idle and full-load power, the SLVT share (at most 35% of
cells) and the floorplan targets (``checks/floorplan.tcl``).

RTL freeze
==========

The RTL (rtl/) and the SRAM models (macros/) were last changed at commit cd7bf43, and
runs r9 and r10 rest on it; run r10, on the 538-row outline, is the layout of
release 1.2. An RTL change needs a reason
from a report, a review or a failing test, and its commit names that reason.
