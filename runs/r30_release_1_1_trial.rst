Run 30: release 1.1 trial through global routing on release 1.0's die
======================================================================

Run 30 takes the RTL of run 27 (new clock gates, tap select ahead of the
clamp), the clock tree stage of run 28 and the power estimate of run 29
together (commit bdb2d2b) through synthesis, placement, the clock tree and
global routing, on release 1.0's die. It is a trial to size the die of
release 1.1 and to judge the tree on the new netlist; it was not routed in
detail. Placement ran beside other runs on 8 threads (70 minutes), the tree
and global route in 21 minutes.

Results
-------

===============================================  ====================  ==================
figure                                           release 1.0 (run 24)  run 30
===============================================  ====================  ==================
cells after placement, utilization               1.390 mm2, 48.3%      1.404 mm2, 48.6%
cells after global routing, utilization          1.578 mm2, 51.7%      1.492 mm2, 50.2%
global route overflow                            0                     0
setup, hold after global routing (ns)            -0.86, +0.09          -0.87, +0.03
hold buffers inserted at the tree stage          346                   689
clock sinks, placement estimate (ns, slow)       2.141 to 2.615        2.004 to 2.377
clock sinks, global route (ns, slow)             2.285 to 2.757        2.047 to 2.534
skew on the global route (ns, slow)              0.473                 0.487
leaves, sinks per leaf                           2,880, 4.36           2,218, 5.67
clock cells, typical, default activity (mW)      85.5                  44.3
===============================================  ====================  ==================

The clock figures come from run 28's probe (fitted wire values, slow
corner; power by OpenSTA at the typical corner with every clock net toggling
at the clock rate, so about twice sign-off's figure). On the global route the
latest sink is 2.534 ns (aim 2.55 ns on sign-off's extraction) and the skew
0.487 ns (aim 0.5 ns). Routed arrivals came 0.1 to 0.5 ns later than the
global route's on release 1.0's long trunk nets, so neither aim is met with
margin yet.

Die for release 1.1
-------------------

Release 1.0 grew by 0.008 mm2 of cells from global routing to the final
database. At that growth release 1.1 ends at about 1.50 mm2 of cells, 50.3%
of release 1.0's core, outside the 52% within one point that the layout
check holds. The die is therefore to be derived again at 52%: about
5.30 mm2 of core for 1.50 mm2 of cells and 1.255 mm2 of macros, 3% less than
release 1.0's 5.477 mm2, with the same 1.5:1 aspect ratio and pin order. The
derivation has not been run.

What failed or is open
----------------------

* The power estimate of run 29 stopped at both stages with its own check:
  ``activity annotates 75.3% of the pins, fewer than 95%``, with 17,154 of
  the 77,824 traced nets not found in the database. It had been calibrated
  on a final database only; why the names of the tree stage's netlist do
  not match was not traced. No workload power figure of release 1.1 exists.
* Revision B's trial joins on this netlist took 21 ungated leaves with
  drivers 285 um from the moved registers on average and 444 um at most,
  against 104 and 173 um in run 28 on release 1.0's placement. The band
  holds 41 ungated leaves with 183 free loads; why the joins reach farther
  was not traced.
* The tree stage inserted 689 hold buffers (release 1.0: 346), as run 28
  saw on release 1.0's placement; not traced.
* Worst clock slew at a sink 0.230 ns at the slow corner (an SRAM clock
  pin), with 420 sinks over 0.150 ns; within the kit's limits, not a
  target, but higher than release 1.0's.
* Not run: detailed routing, extraction, sign-off, the fast corner and the
  own clock report on extracted parasitics.
