Run 36: main's design from a clean checkout to sign-off
=======================================================

A whole ``make signoff`` of commit b8ea57e from a clean checkout, run on two
other machines, ended its base ``signoff run`` with SIGNOFF FAIL on five
items that ``signoff/pending`` does not hold:

- ``electrical:capacitance/func/slow_1p08V_125C`` and
  ``.../shift/slow_1p08V_125C``: one pin over, ``fanout15883/X`` at
  305.3 fF against 300 fF;
- ``record:cell_area_um2`` (1.5303e+06 against 1.5916e+06),
  ``record:excepted_endpoints`` (350 against 354) and ``record:power_mw``
  (48.48 against 90.85): ``runs/signoff.csv`` held release 1.0.2's figures,
  and main builds release 1.1's RTL and clock tree.

Run 36 rebuilt main from an empty ``build/`` on this machine at commit
1d504a1, which changes only the post-route repair (below) from b8ea57e, and
took it through the whole base sign-off run, the own checks and revision B's
ECO.

The capacitance miss
--------------------

The post-route repair (``flow/eco.tcl``) runs passes until one finds nothing
to repair. Up to b8ea57e its stop test and the list of pins that get a
mending buffer read only pins over their limit on the flow's own extraction
(OpenRCX with the kit's rules, capacitance scaled by 1.12 at the slow
corner). The margins ``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN`` (10% of the
limit) reached only ``repair_design``, which plans its repeaters on the
placement estimate of the wires. A pin just under its limit on the flow's
extraction therefore stood, and sign-off's own extraction can read more: it
read ``fanout15883/X`` at 305.3 fF in the runs above.

Since commit 1d504a1 the passes read every checked pin
(``eco_margin_pins``, one ``report_check_types -max_slew -max_capacitance``
over all pins, about 11 s on the placed design) and count a pin over its
limit less the margin as a miss, in the stop test and in the mend's list.
``tests/test_eco_margin.tcl`` (``make test-eco-margin``, in ``make ci``)
feeds the reader made-up reports: it stops on a report without check lines
and on a check line before its heading, and counts only the pins over the
limit less the margin. With the margin taken out of the reader (a copy
outside the project, ``limit * 1.0``), the test fails: it reads one pin of
the three expected.

The old rule was not run on this machine, so ``fanout15883`` was not seen
here. From the first pass on the two rules mend different pins, so the
databases after pass 1 differ and the cell names no longer match the runs
above.

Post-route passes (logs ``5_4_eco_N.log``, ``5_4_antenna_N_rR.log``)
--------------------------------------------------------------------

Setup and hold are the worst slacks on the pass input's extraction; "over"
counts pins over the limit, "in margin" pins over the limit less 10%.

====  ===============  ============  ==============  ==========  ======================
pass  setup / hold ns  slew over /   capacitance     cells       antenna rounds
                       in margin     over / in       added
                                     margin
====  ===============  ============  ==============  ==========  ======================
1     -0.579 / -0.075  44 / 116      69 / 106        1,355       208, 13, 1 nets, 0 left
2     -0.169 / +0.012  27 / 47       9 / 15          87          6 nets, 0 left
3     +0.004 / +0.099  4 / 20        5 / 8           22          2 nets, 0 left
4     +0.116 / +0.100  0 / 0         0 / 1           1           none over
5     +0.116 / +0.097  0 / 0         0 / 0           0           nothing to repair
====  ===============  ============  ==============  ==========  ======================

Pass 4's input held no pin over its limit, met setup and hold and had no net
over the antenna ratio, so the old stop test would have kept it as it was,
with ``u_buffers/u_buffer_3_1/hold14603/X`` at 273.4 fF (91% of 300 fF) on
the flow's extraction. The new test mended it, and pass 5 found nothing to
repair.

Times on this machine, 8 threads (12 for detailed routing and the
post-route repair), nothing else running but CI for its first 24 minutes of
detailed routing: clean ``build/`` to the routed database 2 h 5 min
(detailed routing 1 h 25 min, 0 violations left), post-route stage 1 h
29 min, final stage 6 min.

Sign-off
--------

``make signoff-run SIGNOFF_ARGS="--record -j 12"`` on the final database and
GDS ended with **SIGNOFF PASS**, 29 passed, in 26 min; not applicable:
frozen (the base freezes nothing), rebuilt, levels, faults, and record,
since ``--record`` writes the figures instead of comparing them. Figures:

- setup +0.116 ns, hold +0.097 ns over both modes and all three corners;
- electrical: 0 pins over in every mode and corner; the worst capacitance
  pin is ``u_buffers/u_buffer_1_0/u_macro/B_DOUT[24]`` at 57.33 fF (at most
  64 fF) at the slow corner, the worst slew pin
  ``u_buffers/u_buffer_3_0/u_macro/A_ADDR[6]`` at 0.5247 ns (at most
  0.5952 ns);
- power 48.51 mW; cell area 1.5314 mm2; 350 excepted endpoints of 64,838
  timed; 63,425 cells in synthesis; wire 7.063 m; die 5.587 mm2, aspect 1.5.

The recorded figures are main's in ``runs/signoff.csv`` now (the base's
rows, and revision B's from its run below). A second whole run
without ``--record`` on the same final database (``signoff run
signoff/coconut_btr.toml --out build/signoff/coconut_btr_check -j 8``,
beside revision B's ECO) compared them: **SIGNOFF PASS**, 30 passed, record
19 of 19 items passed, the same figures. The check lines are in
``runs/r36_signoff_excerpts.txt``.

Own checks on the final database
--------------------------------

- Scan flush: PASS. Four-state reset: PASS.
- Layout check (``make check-layout-final``): FAIL, utilization 50.8%
  (cells 1.526 mm2, macros 1.255 mm2, core 5.477 mm2) against 52% within
  one point. Release 1.1's cells are smaller than release 1.0's on the same
  die; the die derived again at 52% is release 1.1's open row.
- Clock report (``make clock-report-final``, sign-off's extraction): FAIL,
  skew 0.616 ns at the slow corner against 0.6 ns (earliest sink
  ``u_matched_filter/product_i[63]`` at 1.972 ns, latest
  ``u_writer/g_buffer[5].post_low[24]`` at 2.588 ns), and leaf net
  ``clknet_2_2_0_u_writer/g_buffer[0].search_clk`` with 10 pins against
  8. Release 1.1's tree and its routed clock figures are release 1.1's open
  rows. The report counts 25 antenna diodes on 15 clock nets in net fanout
  only; whether the 10 pins hold any was not looked into.

``make signoff`` therefore still stops, at the own checks after the base's
sign-off run, before revision B; ``make -k signoff`` goes on.

Revision B
----------

Revision B's frozen check excepts the base's ``mon_out`` pin buffers by name.
On run 36's base they are ``output2395`` to ``output2523``; the list in
``signoff/coconut_btr_b.toml`` named release 1.0.2's ``output2394`` to
``output2522``, so ``make frozen-except-check`` failed, and ``make
frozen-except`` wrote the list again from run 36's base (129 names).
Revision B's ECO on run 36's base (``make revision-b``, 6 threads, on the
base sign-off run's extraction) took 53 min: 0 added, 258 moved (0.32%), 103
``mon_out`` registers joined another clock leaf and 16 stayed as the last
register of theirs; antenna rounds 14 nets (18 diodes), then 1 (2 diodes),
then none. ``make -k signoff-b SIGNOFF_B_ARGS="--record -j 12"`` checked the
frozen exception list first (PASS), then ended revision B's sign-off run with
**SIGNOFF PASS**, 30 passed, frozen 8 of 8, in 29 min; not applicable:
rebuilt, levels, faults, and record (figures written). Setup +0.116 ns, hold
+0.097 ns, 48.62 mW, 0.319% of cells changed. Its own checks end as the
base's: the clock report and the layout check fail with the same figures
(skew 0.616 ns, the leaf of 10 pins, 50.8%; the pin rule of revision B
passes), scan flush and four-state reset pass. Revision B's recorded figures
were not compared in a second run.

Not done
--------

- The own layout and clock checks above fail on main's design, in both
  revisions.
- Revision B's recorded figures were written, not compared by a second run.
- The flow's extraction against sign-off's on the pins near their limit was
  not measured; the margin of 10% is the configuration's, unchanged.

Run 37 lists the two misses of both revisions in ``signoff/pending``, and
``make signoff`` then goes on through revision B
(``runs/r37_make_signoff_pending.rst``).
