======================================================
Run v1: hand-off views of run r3 without a port driver
======================================================

The Liberty views of run r3 were written from the full SDC, which drives every input
with BUFx2_ASAP7_75t_R, followed by ``set_drive 0`` on all inputs. write_timing_model
keeps the port drivers, so the clock port's driver went into each clock tree path and
clock-to-output arc. To find whether ``set_drive 0`` takes the driving cell away, three
views were written at each corner in one session on the final database and SPEF of
run r3 (commit 02e8215): from the SDC with its ``set_driving_cell`` line removed (B),
after adding the driving cell again (C), and after a further ``set_drive 0`` (A).

A and C are identical at both corners, and A is identical to the views that run r3
handed off. ``set_drive 0`` therefore does not remove a driving cell. B is earlier by
the driver's delay into each clock pin:

.. list-table::
   :header-rows: 1

   * - Arcs (A against B)
     - SS (ps)
     - FF (ps)
   * - max_clock_tree_path, rise, per clock
     - 17.1 to 22.4
     - 7.9 to 9.6
   * - min_clock_tree_path, rise, per clock
     - 14.3 to 19.8
     - 6.8 to 8.6
   * - clock-to-output, every output and load
     - 17.1 to 22.4
     - 7.9 to 9.6
   * - hold
     - -3.2 to +17.6
     - -0.1 to +7.2
   * - setup
     - -14.4 to +7.3
     - -6.1 to +1.6

For m_axis_tvalid the clock-to-output over the view's load range moves from 473 to
705 ps to 454 to 686 ps at SS, and from 279 to 385 ps to 271 to 376 ps at FF.

``make views`` now writes the views from a copy of the SDC without its driving cell
(``build/ipfb/views_constraints.sdc``), and ``flow/views.tcl`` no longer sets a drive.
``make -o build/ipfb/final.odb views THREADS=3`` on the same layout wrote Liberty
views whose figures equal B's. The view check passes on them (Own checks, section Hand-off
views).

The check also shows that write_timing_model leaves the output driver's delay into the
block's own port net out of the clock-to-output. The layout's figure at the SDC's
4 fF is later than the view's by up to 86.7 ps (scan_out[10] at SS, whose port net
carries 32.6 fF), by up to 12.3 ps on the stream outputs and by up to 8.3 ps on the APB
outputs. This has not been corrected in the views.
