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

Power with the workload's activity
----------------------------------

The power estimate of run 29 first stopped at both stages with its own
check (``activity annotates 75.3% of the pins, fewer than 95%``, 17,154 of
the 77,824 traced nets not found). The cause was its quick lookup of each
net in the database, added after the calibration: the database escapes the
brackets of bus bits and the slashes of the tree's net names
(``u_loop/arrive_kind\[0\]``, ``clknet_0_u_arbiter\/launch_clk``), the
netlist and the timer do not. The lookup now compares the names without the
escapes, and both stages annotate 99.7% of the pins from the same
simulations. On run 24's final database with sign-off's typical parasitics
the fixed lookup gives run 29's figures again (92.05 mW, 99.7% of the pins),
and the estimate's test still sees it fail on a missing file, a file without
its duration and a file with half the nets renamed (49.8% annotated):

==============  ==================  ==================
group (mW)      run 30, tree stage  run 30, global route
==============  ==================  ==================
total           50.23               52.44
clock network   14.73               15.30
sequential      21.61               21.88
combinational   13.58               14.96
macros          0.30                0.30
==============  ==================  ==================

Release 1.0's sign-off figure is 90.8 mW (clock network 40.5, sequential
35.4, combinational 14.6, macros 0.3). By unit at global route: ``u_loop``
10.75 mW (release 1.0 at sign-off: 17.6), ``u_matched_filter`` 12.89
(13.1), ``u_search`` 1.32 (4.2), ``u_passthrough`` 3.29, ``u_writer`` 1.73,
the top level with the clock tree 18.93. The estimate on a stage database
uses the flow's wire estimate, not extracted parasitics. On release 1.0's
tree stage (run 24's ``4_cts``, its own simulation, 99.7% of the pins) it
reads 93.86 mW against that design's 90.8 mW at sign-off:

==============  =========================  =================
group (mW)      release 1.0, tree stage    release 1.0,
                estimate                   sign-off (run 24)
==============  =========================  =================
total           93.86                      90.8
clock network   42.35                      40.5
sequential      35.66                      35.4
combinational   15.54                      14.6
macros          0.30                       0.3
==============  =========================  =================

The tree stage's estimate thus read 3.4% above sign-off on release 1.0,
before the post-route repair's changes.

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
* Global placement took 2,478 s against run 24's 892 s for release 1.0,
  with the same settings and thread count; the time goes to its two
  timing-driven iterations, whose virtual repair runs mostly on one thread.
  Not traced; the tap select's nets of 1,920 loads are a suspect. It also
  makes CI's placement slower.
* Not run: detailed routing, extraction, sign-off, the fast corner and the
  own clock report on extracted parasitics.
