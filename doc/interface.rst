====================================
Opunake-IPFB interface specification
====================================

The block takes lane words from four channelizer lanes, each on its own recovered
clock, and sends a complex time series per polarization on an AXI4-Stream in the
core clock domain. An APB slave on its own clock holds the register map. This
document gives what is seen at the ports and registers. The sizes and rates behind
it are derived in the *Opunake-IPFB design specification*, section Rates and sizes.
The block is built with ``CHANNELS`` = 8, and a figure that depends on ``CHANNELS``
is given as a formula or for that size.


Ports
=====

Every clock is asynchronous to every other. Every reset input is active low and
asynchronous to assert.

.. list-table:: Lane n (n = 0 to 3)
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - rx_clk<n>
     - in
     - 1
     -
     - lane clock from the lane PHY, 156.25 MHz ±100 ppm
   * - rx_rst_n<n>
     - in
     - 1
     - rx_clk<n>
     - reset of lane n
   * - lane<n>_data
     - in
     - 16
     - rx_clk<n>
     - I in bits 15:8, Q in bits 7:0 of a data word
   * - lane<n>_ctrl
     - in
     - 2
     - rx_clk<n>
     - 00 for a data word, any other value for a control character
   * - lane<n>_marker
     - in
     - 1
     - rx_clk<n>
     - set on the first data word of every 192nd time step

.. list-table:: Core and stream
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - core_rst_n
     - in
     - 1
     - core_clk
     - core reset
   * - m_axis_tdata
     - out
     - 32
     - core_clk
     - Q in bits 31:16, I in bits 15:0
   * - m_axis_tvalid
     - out
     - 1
     - core_clk
     - sample valid
   * - m_axis_tlast
     - out
     - 1
     - core_clk
     - last sample of a frame
   * - m_axis_tuser
     - out
     - 2
     - core_clk
     - bit 0 polarization (0 is X), bit 1 fresh
   * - m_axis_tready
     - in
     - 1
     - core_clk
     - sink ready

.. list-table:: APB
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - presetn
     - in
     - 1
     - pclk
     - APB reset
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address
   * - apb_psel
     - in
     - 1
     - pclk
     - select
   * - apb_penable
     - in
     - 1
     - pclk
     - access phase
   * - apb_pwrite
     - in
     - 1
     - pclk
     - write
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data
   * - apb_pready
     - out
     - 1
     - pclk
     - transfer complete
   * - apb_pslverr
     - out
     - 1
     - pclk
     - transfer error, valid with apb_pready
   * - apb_irq
     - out
     - 1
     - pclk
     - interrupt, active high level

.. list-table:: Test
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - test_mode
     - in
     - 1
     -
     - 0 in functional operation, 1 opens every clock gate
   * - scan_en
     - in
     - 1
     -
     - 0 in functional operation, 1 to shift
   * - scan_in
     - in
     - 13
     - chain's own clock
     - chain inputs, eight core chains, one per lane, one for pclk
   * - scan_out
     - out
     - 13
     - chain's own clock
     - chain outputs, driven by the chains stitched in the layout flow


Lane format
===========

A lane delivers one word on every rising edge of its rx_clk<n>.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - lane<n>_ctrl
     - Word
     - Handling
   * - 00
     - data word, I = lane<n>_data[15:8], Q = lane<n>_data[7:0], both signed 8-bit
     - written to the lane buffer
   * - 01
     - idle character
     - dropped
   * - 10, 11
     - other control characters
     - dropped

Channel c travels on lane c mod 4 in slot c div 4, and every lane carries S =
ceil(``CHANNELS``/4) slots. A time step on a lane is 2S data words in the order slot
0 X, slot 0 Y, slot 1 X, slot 1 Y and so on to slot S - 1 Y. A slot with no channel
(c of ``CHANNELS`` or more) carries data words of value zero, which the core
discards. At 14 channels, for example, lanes 2 and 3 send zero words in slot 3.
Idle characters may fall anywhere between data words, also within a time step.

lane<n>_marker is set on the first data word (slot 0 X) of every 192nd time step,
that is every fourth frame of 48 time steps. The marked time steps are those whose
index from the channelizer's phase origin is a multiple of 192, and all four lanes
mark the same time step. The marker is read only on data words.

Within traffic, every lane must send its next data word within the silence
threshold of the previous one (section Idle, silence and the clock gate). A lane
that sends each 48-step frame as one burst stays within it at every size. A longer
gap is silence.


Deskew
======

Each lane writes its own 32-entry buffer. Until the lanes are aligned, each lane is
read on its own and its words are discarded until a marker word is at its head. A
lane with a marker at its head waits. When all four heads are markers the lanes are
locked, and from then one read takes one word of every lane in the same core cycle.
The marker group is the first group passed on. A lost flag on one of the four
aligning markers is ignored, because the dropped words lie before it. STATUS bit 0
shows the lock.

Deskew absorbs 20 words of skew between lanes. The skew of a lane is counted as the
number of words that it holds behind its marker word, as seen through its
synchronized write pointer, while it waits. A lane that holds 21 or more before all
four markers are at the heads fails the alignment:

* EVENTS bit 0 is set and SKEW_FAILURES is incremented, once for each failing lane
  (lanes that fail in the same core cycle count once),
* that lane's words up to and including its marker are discarded,
* alignment continues with the next markers, 192 time steps later.

For a test, a skew of s words means that the leading lane writes its marker word s
data words before the last lane writes its own, with every lane writing a data word
on every edge and the lane clocks in phase. A skew of 20 words (128 ns) is absorbed
with about 4 ns of margin in lane clock phase, and one of 21 words is reported. With
the lane clocks out of phase, the skew is the time from the leading lane's marker
word to the last lane's. Up to 132 ns (20 words and 4 ns) is absorbed, from 134.4 ns
(21 words) it is reported, and in between either outcome is allowed.

While locked, a read in which the four marker bits differ, or any word that follows
a dropped word, is a loss of deskew. The lock is lost, EVENTS bit 1 is set,
DESKEW_LOSSES is incremented, the words are discarded and alignment starts again.

Every lane word is read at most five core cycles after the last of the four words
read with it was written. The count runs from the rx_clk edge of that write to the
core_clk edge at which the lane buffers are read, while the core clock runs
and the lanes are locked. It is measured at the lane buffer read port. The
derivation is in the design specification, section Timing margins.


Windows and discontinuities
===========================

Window k holds samples 48k to 48k + 63 of every channel and polarization, counted
from the marker at which the windows started. That marker is frame k = 0, so k mod 4
= 0 at every marker. k is advanced for every window, including windows that are
dropped. After alignment every marker must fall on the first word group of a time
step that is a multiple of 192 from the marker at which the windows started. A
marker anywhere else is out of place, and the windows restart at that marker with
k = 0. A missing marker is not detected.

Each of the following events is a discontinuity:

* the start after a core reset,
* silence,
* a lane reset,
* a loss of deskew,
* a skew failure,
* a marker out of place.

After a discontinuity, open windows are discarded, the first window begins at the
next marker with k = 0, and the first pair of a window that begins after it carries
the fresh mark. A discontinuity in the same core cycle as a word group drops that
group. A dropped frame pair only marks the next pair fresh, and the windows and k go
on.


Spectrum, gain and rotation
===========================

fft64 gives 64 bins of natural index f (0 to 63) for every block of one channel and
polarization. Bins 0 to 26 are kept with offset m = f, bins 37 to 63 with offset m =
f - 64, and bins 27 to 36 are dropped, which leaves 54 bins with m from -27 to 26.
Bin m is multiplied by GAIN[m + 27] and written to stitched bin b = (B0(c) + m) mod
1,024, where B0(c) = 54c - 27(``CHANNELS`` - 1). The stitched band holds bins
-27 ``CHANNELS`` to 27 ``CHANNELS`` - 1, and every other bin is zero.

Every inverse frame starts at its own window, so stitched bin B0 + m of frame k comes
out 0.75 B0 k turns behind a continuous signal. bin_select therefore multiplies
every bin of channel c in frame k by exp(j 2 pi 0.75 B0(c) k), which is j\ :sup:`q`
with q = (3 B0(c) (k mod 4)) mod 4, the mod taken as nonnegative. A negation is
saturated to 16 bits.

.. list-table::
   :header-rows: 1

   * - q
     - (re, im) becomes
   * - 0
     - (re, im)
   * - 1
     - (-im, re)
   * - 2
     - (-re, -im)
   * - 3
     - (im, -re)

At 8 and at 16 channels, 3 B0(c) mod 4 is 1 for even c and 3 for odd c, so adjacent
channels turn in opposite directions from frame to frame. The marker ties k mod 4 to
the channelizer's phase origin, which keeps the rotation right after every restart.


Stream format
=============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Content
   * - m_axis_tdata[15:0]
     - I, signed 16-bit
   * - m_axis_tdata[31:16]
     - Q, signed 16-bit
   * - m_axis_tuser[0]
     - polarization, 0 for X and 1 for Y
   * - m_axis_tuser[1]
     - fresh, set on every sample of both frames of the first pair of a window that
       begins after a discontinuity, and of the next pair sent after a dropped pair
   * - m_axis_tlast
     - set on the last sample of each frame

A frame is 768 samples, inverse transform outputs 128 to 895 in order. Frames leave
in pairs, the X frame of a window and then its Y frame. A transfer takes place on
every core_clk edge where m_axis_tvalid and m_axis_tready are both high. Once
m_axis_tvalid is high, m_axis_tdata, m_axis_tuser and m_axis_tlast hold until the
transfer. m_axis_tvalid may be low between any two samples. m_axis_tready low stalls
the inverse transform. Stalls that add up to no more than the backpressure slack less
7 cycles in any 3,240 consecutive core cycles (design specification, section Rates
and sizes) drop nothing. A longer stall makes the next forward pass find its stitch set in use, and that frame
pair is dropped whole. A partial frame is never sent, except when a core reset cuts
one off.


Register map
============

Registers are 32 bits wide at byte addresses in apb_paddr[11:0]. Read data bits not
listed read 0. Writes to read-only registers are ignored and end with OKAY. An
access to any other address, an unaligned one included, ends with apb_pslverr and
has no effect.

.. list-table::
   :header-rows: 1
   :widths: 15 16 8 8 53

   * - Address
     - Name
     - Domain
     - Access
     - Content
   * - 0x000
     - ID
     - pclk
     - RO
     - 0x49504642
   * - 0x004
     - CONFIG
     - pclk
     - RO
     - [4:0] ``CHANNELS``, [15:8] kept bins per channel (54), [23:16] lane buffer
       depth (32). 0x00203608 as built (8 channels).
   * - 0x008
     - STATUS
     - core
     - RO
     - [0] locked, [1] busy (pipeline not drained), [2] lane reset pending
   * - 0x00C
     - EVENTS
     - core
     - RW1C
     - [0] skew failure, [1] loss of deskew, [2] pair dropped, [3] silence, [4] lane
       reset. Writing 1 clears a bit.
   * - 0x010
     - IRQ_ENABLE
     - core
     - RW
     - same bits as EVENTS, reset 0
   * - 0x014
     - DROPPED
     - core
     - RO
     - [15:0] dropped frame pairs, saturating at 0xFFFF
   * - 0x018
     - SKEW_FAILURES
     - core
     - RO
     - [15:0] skew failures, saturating at 0xFFFF
   * - 0x01C
     - DESKEW_LOSSES
     - core
     - RO
     - [15:0] losses of deskew, saturating at 0xFFFF
   * - 0x020
     - PAIRS_SENT
     - core
     - RO
     - [31:0] frame pairs sent, wrapping
   * - 0x100 + 4i (i = 0 to 53)
     - GAIN[i]
     - core
     - RW
     - [15:0] gain of bin offset m = i - 27, unsigned Q4.12, reset 0x1000

The core registers are reset by the core reset only. PAIRS_SENT is incremented when
the last sample of a Y frame is transferred. A window dropped because its X set was
busy and a pass abandoned at its Y half each count once in DROPPED. Between resets
and with the pipeline drained, PAIRS_SENT plus DROPPED equals the number of windows
completed. apb_irq is high while any EVENTS bit is set together with its IRQ_ENABLE
bit. The level is formed in the core and synchronized into pclk, so it follows a
change of either register after at most three pclk cycles.


Register access
===============

ID and CONFIG answer with no wait state (apb_pready high in the first cycle of the
access phase). A core register is reached through a four-phase level handshake:

#. apb_regs raises the request and holds the address, write flag and write data
   stable.
#. The core performs the access and raises the acknowledge, holding the read data
   and the error flag.
#. apb_regs completes the APB transfer (apb_pready high for one cycle) and drops the
   request.
#. The core drops the acknowledge. Only then can the next core access start.

Both levels cross through two-flop synchronizers, and a request also wakes a
stopped core clock. At APB a core access therefore shows a few wait states, set
mostly by the two pclk cycles that the acknowledge needs to cross, and a following
core access also waits for the acknowledge to fall. The count depends on the phase
of the clocks and is not fixed. Every access must complete within 16 pclk cycles of
the start of its access phase while presetn is released, with the core clock running
or stopped and with the core in reset or not.

A core access ends with apb_pslverr and has no effect while apb_regs sees the core
in reset.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB gain write while bin_select reads the gain table
     - Bins multiplied from the core cycle after the write use the new gain. A pass
       in progress may use the old gain on some bins and the new one on others, and
       the order is free within a pass. Every pass that starts after the write's
       apb_pready uses the new gain.
   * - APB read of GAIN[i] while bin_select reads the table
     - independent read ports, no effect on each other
   * - Event in the core cycle of a write that clears its EVENTS bit
     - the bit stays set
   * - Counter incremented in the cycle it is read
     - the value before or after, the order is free
   * - Lane buffer full (write pointer less synchronized read pointer is 32)
     - The word is dropped and the next word written carries a lost flag, which is
       a loss of deskew once locked. A waiting lane reports a skew failure at 21
       words, long before its buffer is full.
   * - Lane buffer empty edge
     - A word is read only after its write pointer has crossed, and an entry is
       written again only after its read pointer has crossed back, so an entry is
       never written and read in one cycle.
   * - First bin of a pass reaches the X stitch set while the set is still being read
     - The pair is dropped. No bin of the pass is written, DROPPED is incremented,
       EVENTS bit 2 is set, the next pair is fresh and k is advanced.
   * - First Y bin of a pass reaches the Y stitch set while the set is still being
       read
     - The pass is abandoned. Its Y bins are not written, its X set is released
       without being read, DROPPED is incremented, EVENTS bit 2 is set and the next
       pair is fresh.
   * - First bin of a pass in the cycle that the last sample of its set is read
     - the set is free and the pass keeps it
   * - Inverse transform reading set X while the pass writes set Y
     - different sets, no effect on each other
   * - Core reset while a core access waits
     - The access ends with apb_pslverr and is not performed. If the acknowledge
       crossed before apb_regs saw the reset, the access ends with OKAY instead.
       Either way the core registers hold their reset values after the reset.
   * - presetn while a core access waits
     - No apb_pready. The core may or may not perform the access, the order is free.
       The request returns to 0 and the core's gains and state are kept.


Resets
======

A reset input must be held low for at least one period of its own clock, with setup
and hold met at one rising edge, and that clock must run. A shorter pulse may be
ignored. Each reset is synchronized by two flops in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset alone
     - Effect
   * - core_rst_n
     - The core reset is stretched to at least 64 core cycles. Every core register
       takes its reset value (gains 0x1000, IRQ_ENABLE 0, EVENTS and counters 0), the
       lanes are unlocked and m_axis_tvalid falls, which may cut a frame short. Every
       lane drops its words and clears its write pointer while it sees the core
       reset state. Core register accesses end with apb_pslverr. The first pair
       after the reset is fresh.
   * - rx_rst_n<n>
     - Lane n drops its words and clears its write pointer. The core holds the lane
       reset pending (STATUS bit 2 while pending, and EVENTS bit 4 once when it
       becomes pending) until it has flushed all four lane buffers (design
       specification, section Deskew), and also until the lane's own reset has been
       released and the release has crossed into the core. The lanes are unlocked
       and the open windows discarded. Windows that were complete may still be sent.
       The lanes realign on the next marker, and the first pair after it is fresh. A
       lane reset while the core clock is stopped wakes it.
   * - presetn
     - apb_pready is 0 while the synchronized reset is active, and the request level
       returns to 0. The core's gains and state are kept. apb_irq is not specified
       during the reset and follows the core again at most three pclk cycles after.

No port accepts a transfer while the logic behind it is in reset. A lane writes no
word while its own domain is in reset or while it sees the core reset state.
m_axis_tvalid is 0 while the core is in reset, and m_axis_tready is then ignored.
apb_pready is 0 while presetn's synchronized reset is active, and core registers
answer with apb_pslverr while the core is in reset.

An access in the first cycle after a reset ends is served as follows:

* After core_rst_n rises, a core register access may end with apb_pslverr and no
  effect until the stretched reset has ended and has crossed into pclk. From 100 ns
  after core_rst_n rises every access is performed.
* After presetn rises, an access is served once the synchronized reset has ended. A
  core access then starts as soon as the acknowledge of any withdrawn request has
  fallen.
* After rx_rst_n<n> rises, words are written once the synchronized reset has ended
  and the lane no longer sees the core reset state. A marker that arrives before the
  core has flushed the buffers is lost with them, and the lanes then align on the
  marker after it. If the flush ends while the markers of one time step are
  arriving, the lanes that kept theirs may report a skew failure, and all four lanes
  align on the marker after it.


Idle, silence and the clock gate
================================

Idle means that the lanes are up and send idle characters without data words.
Silence is detected in the corner turn, apart from the clock gate. After a number of
core cycles without a word group passed on by deskew (a group that a loss of deskew
discards does not count), the silence threshold, it discards its open windows, sets
EVENTS bit 3 and marks the next pair fresh, also while the pipeline is busy or
stalled. The count also runs while the lanes realign, so a realignment longer than
the threshold also sets EVENTS bit 3. The threshold depends on the number of slots S
per lane, because a lane that sends each 48-step frame as one burst leaves a longer
gap at fewer slots (design specification, section Rates and sizes).

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - S
     - Silence threshold (core cycles)
   * - 8
     - 2
     - 2,560
   * - 9 to 12
     - 3
     - 2,048
   * - 13 to 16
     - 4
     - 1,024
   * - 17 and 18
     - 5
     - 1,024

Silence is declared once per gap, and only after at least one word group has been
received since the core reset or the last silence. The first window after silence
begins at the next marker with k = 0. The count is taken at the deskew output, so
at the lane ports the threshold moves by less than the readability latency of five
cycles.

The root clock gate of the core closes when no lane input register has held a data
word for 1,024 core cycles, the pipeline is drained (STATUS bit 1 is 0), no APB
access to the core is pending and no lane reset is pending. STATUS bit 1 stays set
from the first word group after a reset or silence until silence is declared, so in
a gap the gate closes only after the silence threshold. A data word on any lane, a
lane reset, an APB request or a core reset opens it again within a few core cycles
and restarts the count. Words that arrive meanwhile wait in the lane buffers. The
lanes stay locked through idle.
