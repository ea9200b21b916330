==========================
Opunake-IPFB design review
==========================

The plan was reviewed before design work by readers who had only the requirements
and the plan. Each finding is a case worked step by step through the plan until it
failed, and the plan was fixed before the RTL was written. The fixes are part of the
*Opunake-IPFB design specification* and the *Opunake-IPFB interface specification*.
The covering runs are the testbench runs (``ipfb_tb +test=NAME``, at 8 channels),
the checks of the reference model (``model/test_model.py``) and the flow runs of
the run table. Passed means passed on the design as built. A covering run marked
pending has not been run yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At 16 channels a tone at the centre of channel 8 (stitched bin 27) gives the
       same inverse frame every time, while a continuous tone moves 0.75 x 27 turns
       per frame. The output steps a quarter turn every 768 samples, and adjacent
       channels change sign against each other on odd frames.
     - high
     - bin_select multiplies channel c of frame k by j to the power 3 B0(c) k.
     - ipfb_tb +test=tones, and the model's tone continuity check at 8, 16 and 18
       channels (largest phase step error 0.04 degrees against 0.5)
     - passed
   * - R2
     - A word written at 0 ns reaches the first synchronizer at 0.55 ns, with core
       edges at 0.5 and 1.5 ns. With a registered read enable it is read at 5.5 ns,
       the sixth edge, and 15 to 60% of the words take that long.
     - high
     - The read enable is decided combinationally from the registered level flags
       and drives the four macros directly. Wake is taken from the lane input
       register.
     - assertions inside deskew, exercised by every ipfb_tb run, and timing of the
       enable path (run r1)
     - assertions passed; the enable path from the flag registers to the four
       macros has 431.6 ps of slack at SS at global route, extracted timing pending
   * - R3
     - At 18 channels, 36 rings of 128 samples need 1,152 words of the 1,024 in the
       corner turn (288 per bank against 256).
     - medium
     - Ring of 112 samples above 16 channels, 252 words per bank.
     - synthesis at 8, 16 and 18 channels (run s1), and the model's tone continuity
       check at 18
     - passed
   * - R4
     - With the core clock stopped, a gain write wakes the core for one edge. The
       closing rule still holds, the gate closes and apb_pready never rises.
     - high
     - The gate stays open while an APB access to the core is pending, and every
       wake event restarts the idle count.
     - ipfb_tb +test=sleep
     - passed
   * - R5
     - With the core clock stopped and the lane 1 buffer empty at pointer 20,
       rx_rst_n1 pulses. The write pointer returns to 0 unseen, and the core later
       reads 44 stale entries together with fresh words from the other lanes,
       without counting a loss.
     - high
     - The reset state of each lane is a sticky wake source until the core has
       flushed the buffers and unlocked.
     - ipfb_tb +test=sleep (lane reset while stopped, then traffic)
     - passed
   * - R6
     - A toggle handshake rests at request = acknowledge = 1. A write flips the
       request to 0, a core reset clears the acknowledge to 0, pclk sees them equal
       and completes with OKAY, and the write is lost. presetn alone makes a request
       appear the same way.
     - high
     - Four-phase level handshake with both levels reset to 0. The core reset state
       crosses into pclk, and a waiting access ends with apb_pslverr without being
       performed.
     - ipfb_tb +test=resets and +test=sleep
     - passed
   * - R7
     - The last window before idle lacks 16 samples. Either the gate never closes,
       or the first samples of the next scan complete the window and a mixed frame
       pair leaves as valid data. A dropped pair leaves no mark on the stream.
     - high
     - Open windows are discarded on silence, and m_axis_tuser[1] marks the first
       pair after every discontinuity.
     - ipfb_tb +test=idle_return, +test=backpressure and +test=resets
     - passed
   * - R8
     - A lane buffer (6.08 x 16.8 um) flush with the west edge in R0 puts all 152 of
       its pins on the core boundary, with no room for the rx flops or hold buffers.
     - medium
     - Lane buffers in MY with their pins facing east, flush with the west edge, the
       lane pins and rx flops beside them and a channel to the east.
     - floorplan check (``checks/floorplan.tcl``) on run p1: lane buffers MY and
       flush west, every macro R0 or MY and flush with a core edge, 12 soft
       blockages
     - passed
   * - R9
     - A core sized from synthesis (about 6,000 um\ :sup:`2` of cells) reaches 56 to
       60% utilization on the final layout once about 5,900 hold buffers, taps and
       8 to 24% growth are added.
     - medium
     - The outline is derived from the final layout of run r3 (18,739 um\ :sup:`2` of
       cells, taps and macros, tree, repair and hold stages included) inside the
       die-area goal, a 238.0 x 147.2 um core of 545 rows.
     - run p0 (66% at the planned outline, check failed), run r1 (50.0% of a larger
       trial core), runs r2, r3 and r4 (final layout)
     - passed on run r2 (53.8% of the final layout); missed on run r3 (54.3% of the
       541-row core); passed on run r4 (52.9% of the final layout)

The review also recomputed two margins that are not faults. The backpressure slack
is about 1,190 cycles in any window interval at the specified rate and about 410 at peak
input at 16 channels, and the core tree insertion was expected near 325 ps of its
350 ps limit. The stock tree of run r2 had 398.6 ps at SS on the routed layout, which
missed the limit; the trunk tree of run r3 has 256.0 ps. At 8 channels, as built, peak input completes a window every 1,229
cycles, so every other pair is dropped and counted (ipfb_tb +test=peak).


Second review
=============

A second review of the fixed plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - After a restart the frame number k is not known, so the rotation of R1 can be
       applied with the wrong phase and adjacent channels are stitched with opposite
       signs.
     - high
     - The marker is set on every fourth 48-step frame and tied to the channelizer's
       phase origin. k is 0 at alignment and advances for every window, dropped ones
       included.
     - the model's restart check (restarts at markers 1, 2, 3 and 6 from every frame
       phase, 128 pairs compared word for word), and ipfb_tb +test=restart_phases
     - passed
   * - S2
     - Lanes that send each frame as one burst leave gaps long enough to start idle
       entry in every frame, so every window is discarded.
     - high
     - The silence threshold, which is also the longest gap allowed inside traffic,
       follows the slot count and exceeds the gap of a one-frame burst at every size
       (interface specification, section Idle, silence and the clock gate). The
       gate stays open until silence is declared.
     - ipfb_tb +test=idle_return (burst section)
     - passed
   * - S3
     - A short idle period that ends before the clock gate closes is spliced into one
       window, with no discontinuity mark.
     - high
     - Silence is detected in the corner turn, apart from the clock gate. It
       discards the open windows and marks the next pair fresh, also while the
       pipeline is busy or stalled.
     - ipfb_tb +test=idle_return (gaps of 0.6 times the threshold and of the
       threshold plus 500 cycles)
     - passed
   * - S4
     - A short core reset ends before the slower domains react. A waiting gain write
       is then performed and answered with apb_pslverr, and a lane keeps its write
       pointer.
     - high
     - The core reset is stretched to at least 64 core cycles on the ungated branch,
       and every lane clears its write pointer while it sees the core reset state.
     - ipfb_tb +test=resets (core resets of one and of 15 cycles with a gain write
       waiting)
     - passed
