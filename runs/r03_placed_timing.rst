Run 03: placement after retiming
================================

The RTL of commit 17dec14 (the bank and sample-path retiming after run 02)
went through synthesis with Booth recoding, the floorplan on the resized die
of 2,835 x 1,890 um, scan insertion and stitching, placement, and the new
placement-stage setup repair (``repair_timing`` with ``scan_en`` held at 0,
then legalization). Timing below is ``make placed-timing``: slow corner,
functional constraints, ideal clocks, 5% derates, 0.25 ns setup uncertainty,
placement parasitics.

==============================  ===============  ===============
item                            run 02           run 03
==============================  ===============  ===============
synthesized cells               66,801           62,111 (3,757 buffers and ties)
die                             2,508 x 1,672    2,835 x 1,890
utilization                     62.9%            49.0% (cells 1.320 mm2)
worst setup slack               -13.73 ns        -0.09 ns
total negative slack            -13,242 ns       -0.58 ns
worst hold slack (ideal clocks) -0.47 ns         -0.49 ns
scan chains on clk              1,474 to 1,475   1,568 to 1,569
scan flush                      pass             pass
layout check                    fails on util.   pass
early sign-off                  PARTIAL, 4 pass  PARTIAL, 4 pass
==============================  ===============  ===============

The worst setup endpoints, all in the interpolation bank::

  u_loop/s0_samples_i[21]/D   -0.09   interpolant select
  u_loop/s0_samples_q[15]/D   -0.09
  u_loop/s5_iq[27]/D          -0.04   derotation products
  u_loop/s5_ii[20]/D          -0.02

Placed slow-corner timing is within the 0.43 ns (5% of the period) allowed
before routing. The flow's own report after the repair reads -3.59 ns because
it times ``scan_en`` free at the core clock. Those paths are shift paths with
40 ns at 25 MHz, and the functional constraints hold ``scan_en`` at 0.

The closest recovery paths run from the core reset synchronizer to the
pass-through registers (+0.25 ns through a chain of weak buffers). Hold is
repaired after the clock tree and is not judged here.

Run 04 repeated the flow from a clean build folder on commit e15068e, whose
RTL differs from run 03 only by two named selections that Icarus needs. It
gave 62,036 synthesized cells (58,286 logic cells), 49.0% utilization, a worst
setup slack of -0.07 ns and a total of -0.30 ns, the worst endpoints again in
the bank (read address, derotation products, interpolant select), and the
same chains of 1,568 to 1,569 flops.
