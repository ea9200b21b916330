===========================================================
Run r6: release 1.1, port buffers at the pins and new views
===========================================================

Run r6 is the release run of release 1.1. It rebuilt the design from a clean clone of
commit 660926c, with the build folder empty, by one command::

   make signoff THREADS=14 SIGNOFF_FLAGS=--record

While the cell ECO stage ran, the clone was moved to commit cbb4afe. That commit
changes only the view scripts (flow/views.tcl, flow/views_derate.py and the view
rules of flow/backend.mk), the view check, the hand-off figures script and
documents, and no stage of the layout reads any of them. The views and own checks
at the end of the command are therefore those of the release. The layout stages
took from 22:06 to 00:51 (synthesis 22:11, placement 22:33, tree 22:41, global route
and hold 23:10, detailed route 23:58, ECO stages 00:06 and 00:39, finish 00:46,
GDS 00:51), and the sign-off run 35 minutes. With the views and own checks the
command took 3 hours 54 minutes of wall time, with a peak of 31.6 GB in one process.
``signoff run signoff/ipfb.toml --release -j 8 --out build/signoff/release`` ran on
the same layout beside the own checks.

Cause
-----

The chip times sixteen copies of the block from its Liberty views, which release 1.0
(run r5) did not allow. write_timing_model times each port from its pin and leaves
an output driver's delay into the block's own port net out of the clock-to-output,
and the placer had put most port buffers beside their logic. ``make port-nets`` on
run r5's final layout (runs/r5/port_nets.txt) found long port nets on the outputs
and on the lane clocks::

   port               dir     reach um   wire fF   pins fF   view fF  cells
   m_axis_tdata[14]   output      23.1      4.47      0.00     4.474  output736
   m_axis_tready      input       29.0      2.03      0.52     2.548  input688
   rx_clk2            input       40.1      3.88      3.50     7.376  macro_clock_buffer_4 clkbuf_0_rx_clk2
   scan_out[11]       output     231.1     28.38      0.00    28.383  scan_out_buffer_11
   scan_out[9]        output     159.1     30.73      0.00    30.732  scan_out_buffer_9

A small top that reads the views (``make check-top``) showed more than the port
nets. Against the same top timed flat, with the block's netlist and SPEF, views of
run r5's layout written per mode and corner were up to 40.2 ps optimistic at input
setup (m_axis_tready) and 30.9 ps at output hold (m_axis_tvalid), 1,172 misses in
all. write_timing_model sets the SDC's derates aside, characterizes the inputs with
an ideal edge, counts the SDC's 4 fF output load into an arc to which the top adds
its own load, gives one clock-to-output table for setup and hold, and takes the
larger end of each pin's capacitance range. In shift mode the kit's clock gate arc
lost the whole core_clk domain once test_mode held SE at 1.

Fix
---

- Every port buffer is fixed in the free sites nearest its pin before global
  placement, the scan port buffers are made there too, and the lane clocks and pclk
  enter through a BUFx16f_ASAP7_75t_SL at the pin (design specification, section
  Floorplan). The port nets are kept from repair. Each buffer is placed with the
  width of the widest buffer, because in the first attempt repair made scan_en's
  buffer a BUFx12 over its neighbour and the scan stage's legalization failed
  (DPL-0033). Before that, the buffers had been kept from resizing instead, and hold
  repair stopped on the port net of scan_in[6] (RSZ-3009).
- The views are written for each mode and corner with the SDC in sign-off's form,
  from copies of the kit's libraries scaled by the derates and with derated wire
  delays, outputs unloaded, check tables over the input transition and an early
  library for hold (checks README, section Hand-off views).

Results
-------

The sign-off command passed on the final layout (runs/r6/signoff.txt)::

   PASS  slack        36 of 36 items passed, 917 s
   PASS  drc          3 of 3 items passed, 1336 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 316 s
   SIGNOFF PASS ipfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Run r5 (release 1.0) and run r6 (release 1.1)
   :header-rows: 1

   * - Figure
     - Run r5
     - Run r6
   * - Standard cells in the final layout (sign-off)
     - 76,524
     - 76,405
   * - Port buffers fixed at the pins, farthest from its pin
     - none fixed
     - 217, 4.0 um
   * - Fanout tree buffers, hold buffers
     - 1,287 on 584 nets, 4,851
     - 1,272 on 578 nets, 4,728
   * - Die, utilization of the final layout
     - 36,709 um\ :sup:`2`, 52.9%
     - 36,709 um\ :sup:`2`, 52.9%
   * - Placed setup WNS at SS
     - +15.3 ps
     - +48.4 ps
   * - Setup WNS, func SS / TT / FF
     - +15.2 / +159.7 / +230.5 ps
     - +19.5 / +162.2 / +231.4 ps
   * - Setup WNS, shift SS / TT / FF
     - +458.6 / +504.7 / +528.7 ps
     - +446.7 / +506.4 / +530.0 ps
   * - Hold WNS, func and shift SS / TT / FF
     - +23.9 / +16.3 / +8.0 ps
     - +11.4 / +8.8 / +4.6 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Register clock slew at TT, port skew
     - 52.8 ps, 16.8 ps
     - 42.6 ps, 13.8 ps
   * - Static IR drop, power at TT
     - 2.15%, 147.7 mW
     - 2.15%, 147.5 mW
   * - DRC
     - 0, 23,854 stock markers
     - 0, 24,145 stock markers

.. list-table:: Worst slack per interface at sign-off, functional mode (ps)
   :header-rows: 1

   * - Interface
     - Setup at SS, r5
     - Setup at SS, r6
     - Hold at FF, r5
     - Hold at FF, r6
   * - lanes
     - 3,204.7
     - 3,205.9
     - 272.8
     - 268.6
   * - stream outputs
     - 312.2
     - 327.2
     - 47.7
     - 49.2
   * - m_axis_tready
     - 30.4
     - 21.7
     - 33.3
     - 20.4
   * - APB inputs
     - 3,712.6
     - 3,729.6
     - 12.8
     - 12.9
   * - APB outputs
     - 4,551.7
     - 4,538.9
     - 37.9
     - 37.5
   * - scan_in, scan_out
     - 218.5
     - 220.2
     - 9.0
     - 11.0
   * - raw resets, against 1,000 ps
     - 946.2
     - 949.4
     - not checked
     - not checked

m_axis_tready lost 8.7 ps at SS and keeps 21.7 ps. Its buffer now stands at the pin
instead of 29 um inside, so the wire to the stream logic hangs on the buffer rather
than on the driver of the SDC. The path was not analysed further.

With the buffers at the pins every port net but core_clk's reaches at most 4.4 um
and 0.49 fF (runs/r6/port_nets.txt)::

   m_axis_tdata[14]   output       3.6      0.42      0.00     0.416  output736
   m_axis_tready      input        3.9      0.45      0.52     0.968  input688
   rx_clk2            input        2.3      0.16      2.34     2.495  rx_clk2_port_buffer
   scan_out[11]       output       4.0      0.29      0.00     0.288  scan_out_buffer_11
   scan_out[9]        output       3.6      0.28      0.00     0.280  scan_out_buffer_9

Views
-----

``make check-views`` passed in all four sessions (runs/r6/views.txt), with the
insertion delay of both libraries within 2 ps of the layout and no output of the
late view earlier than the layout by more than 2 ps (largest 1.1 ps, m_axis_tdata[5]).
``make check-top`` routed the top with no violation and passed (runs/r6/top.txt):
abstract less flat slack lies within -0.9 and +0.6 ps at every signal port, at SS
and FF in both modes, against +2.0 and -10.0 ps. The integration notes give the
table per interface. A set of views written from the same final layout by the same
scripts in a separate folder, before the command reached its own checks, gave the
same top table line for line.

The release run passed and compared the figures of runs/signoff.csv with this
layout's (runs/r6/release.txt)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ipfb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed: the four-state runs, the floorplan of the placed and the final
layout (runs/r6/floorplan_placed.txt, runs/r6/floorplan_final.txt), the Gray buses
(runs/r6/gray_bus.txt), the clock trees (runs/r6/clock_tree.txt), the SLVT share
(runs/r6/vt_share.txt), the scan flush of 13 chains (runs/r6/scan_flush.txt), the
power ratio (runs/r6/power_ratio.txt), the views, the top and the port nets.
``make handoff-figures`` wrote runs/r6/handoff_figures.txt.

Not met and not checked
-----------------------

The cell ECO reported its hold repair at 8.0 ps by its own estimate, but the routed
layout reads +4.6 ps at FF, 0.4 ps under the 5 ps that flow/eco_hold.tcl keeps for
flat timing at the chip. The worst path runs from the core reset synchronizer's first
stage to the scan input of u_core_regs.read_data[18], and no buffer went onto that
net (runs/r6/eco_hold.txt). Sign-off's hold check passes. The cause was not found,
and no second ECO round was run. The top of ``make check-top`` has no clock tree,
and its absolute slacks were not judged.
