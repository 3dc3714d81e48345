Run 37: ``make signoff`` through both revisions with the own checks' misses listed
==================================================================================

Up to commit 4467356, ``make signoff`` stopped at the first own check that
failed. On main's design that is the base's clock report, right after the
base's ``signoff run``, so one ``make signoff`` never built revision B's ECO
or ran its sign-off and own checks, and the two misses stood in the README
and in run 36's record but not in ``signoff/pending``. The requirements
(Verification and sign-off) keep each miss there, with its figure, under a
key without a colon for one of the project's own scripts, until the design
is signed off.

What changed (commit 2d11ce0)
-----------------------------

- Each own check of both revisions (``clock-report-final``,
  ``check-layout-final``, ``scan-flush-final``, ``four-state-final`` and
  their ``-b`` twins) runs through ``scripts/own_check.py``. Its output goes
  to the terminal and to the check's log as before.

  - Exit 0: PASS.
  - Exit 1 with the line that only the check's judgement prints
    (``MISS_*`` in the Makefile, for instance ``check_layout: FAIL, N
    violations``, or the clock report's ``took N s`` followed by ``FAIL``),
    and a row under the check's make target in ``signoff/pending``: OPEN;
    the row is printed and make goes on.
  - Anything else, a miss without its row, or a crash, a missing input or a
    time-out, which print no judged miss: FAIL, and make stops as before.

- The last step, ``make own-verdict`` (``scripts/own_verdict.py``), reads
  the verdicts of all eight checks and ends ``make signoff`` with exit 1
  while any check failed, is listed, wrote no verdict in this run, or passed
  under a row that still stands, or a row names no check.
- ``make signoff`` empties ``build/checks/status`` first, then runs
  ``signoff-run final-checks signoff-b own-verdict`` in that order.
- ``signoff/pending`` holds four own rows, each with its figure and cause:
  ``clock-report-final`` and ``clock-report-b`` (skew 0.616 ns against
  0.6 ns; leaf net ``clknet_2_2_0_u_writer/g_buffer[0].search_clk`` with 10
  pins against 8), ``check-layout-final`` and ``check-layout-b``
  (utilization 50.8% against 52% within one point).
- No limit, check, flow stage or layout changed.

The leaf net's 10 pins were read from run 36's base final database
(OpenROAD, the net's instance terminals): the ``sg13g2_buf_16`` leaf driver
drives 5 ``sg13g2_buf_4`` clock buffers and 5 ``sg13g2_antennanp`` diodes
(``ANTENNA_529``, ``ANTENNA_629``, ``ANTENNA_642``, ``ANTENNA_645``,
``ANTENNA_646``). The clock report counts diodes as loads of a net.

The runner and the verdict on bad inputs
----------------------------------------

Run by hand on run 36's base final database before the whole run, with a
status folder of their own:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - layout check, its row listed
     - OPEN, exit 0, the row printed
   * - the same check against an empty pending list
     - FAIL, exit 1: a miss that the list does not list
   * - layout check on a missing database, its row listed
     - FAIL, exit 1: exit 2 without a judged miss
   * - clock report with missing parasitics, its row listed (it prints
       ``clock_report: FAIL`` after the input error)
     - FAIL, exit 1: exit 1 without a judged miss
   * - a command that does not exist
     - FAIL, exit 1
   * - verdict: a check that passed under a standing row, a row naming no
       check, a check without a verdict
     - FAIL, exit 1, each named
   * - verdict: an unreadable verdict file
     - FAIL, exit 1
   * - verdict: two checks passed, no rows
     - PASS, exit 0

The whole run
-------------

``make signoff SIGNOFF_ARGS="-j 12" SIGNOFF_B_ARGS="-j 12"`` at commit
2d11ce0, in a new checkout of main on this machine, with ``build/`` linked
to run 36's build folder. It started at 22:25:05 and ended at 00:26:33
(2 h 1 min), with CI in a clone of its own beside it from 22:59 to
23:17. The lines that decide are in ``runs/r37_signoff_excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - base stages
     - none redone: the content stamps of every stage equal run 36's, checked
       beforehand with copies of the stamps
   * - base ``signoff run`` (26 min)
     - **SIGNOFF PASS**, 30 passed, record 19 of 19; setup +0.116 ns, hold
       +0.097 ns, 48.51 mW, cell area 1.5314e+06, 350 excepted endpoints
   * - base own checks (4 min)
     - clock report OPEN (skew 0.616 ns, leaf of 10 pins; row printed);
       layout check OPEN (50.8%; row printed); scan flush PASS; four-state
       reset PASS
   * - revision B's ECO (44 min on 6 threads) and final stage (8 min)
     - redone, because its rule goes by dates and the new checkout's files
       are newer than run 36b's result: 0 added, 258 moved (0.32%), antenna
       rounds 14 nets (18 diodes) then 1 (2 diodes) then none, as run 36b;
       its final database is byte for byte run 36b's (equal MD5 sums)
   * - frozen exception list
     - PASS (``output2395`` to ``output2523``)
   * - revision B's ``signoff run`` (34 min)
     - **SIGNOFF PASS**, 31 passed, frozen 8 of 8, record 20 of 20: the
       first comparison of run 36b's recorded figures; setup +0.116 ns, hold
       +0.097 ns, 48.62 mW, 0.319% of cells changed
   * - revision B's own checks (5 min)
     - clock report OPEN and layout check OPEN, with the base's figures;
       scan flush PASS; four-state reset PASS
   * - ``own-verdict``
     - 8 checks with a verdict: 4 PASS, 4 OPEN; "own checks: OPEN, 4 listed
       misses; the design is not signed off", exit 1; ``make signoff`` exit 2

Every failure that the run printed has its row: the clock report's three
lines (the leaf at the slow and at the fast corner, the skew at the slow
corner) and its ``FAIL`` under ``clock-report-final`` and
``clock-report-b``, and the layout check's utilization line and its ``FAIL``
under ``check-layout-final`` and ``check-layout-b``. No other check failed,
and nothing in either ``signoff run`` failed.

Weaknesses
----------

- A row covers its whole check. A new miss of a listed check (another leaf
  over 8 pins, say) is printed and lets the run go on to revision B, as the
  listed one does; it still ends ``make signoff`` with a failure, since the
  verdict fails on every listed check, but the row does not name it.
- Revision B's ECO and final stage go by the dates of their inputs, unlike
  the base's stages, which go by content: a new checkout on a kept
  ``build/`` redoes them (about 52 minutes here).
- The runner and the verdict have no test of their own in ``make ci``; the
  cases above were run by hand once.
