Run 31: the block's 1% share of the IR-drop budget on release 1.0.1
====================================================================

The locked limits now set the static IR drop inside the block to 1% of the
supply on each rail (``ir_drop_pct = 1.0``), the block's share of the
requirements' 3% that the physical plan gives it; the chip keeps 2% for its
straps and pads. Both sign-off configurations, base and revision B, include
the limits, so both are signed off to 1% from now on. This run checks the
final databases of the last signed-off release, 1.0.1, against the new bar.

What was run
------------

The machine was new and its ``build/`` empty, so run 31 rebuilt release
1.0.1 (commit 2cb213c, a checkout of its own) from synthesis with ``make
signoff-run SIGNOFF_ARGS="-j 12"``, with one file changed in that checkout:
``signoff/coconut_btr.limits.toml`` as locked now (commit d1b5012). The
sign-off configurations of 2cb213c and of main are otherwise the same, so the
base's sign-off run is the release's configuration with the 1% bar. Revision
B's ECO (``make revision-b``, 6 threads) and its sign-off run (``make
signoff-run-b``) were to follow on the base's sign-off extraction.

Stage times on this machine: placement 26 minutes, clock tree 5, global
routing 16, detailed routing 2 h 14 min, post-route repair passes of about 50
and 28 minutes for the first two. The stages repeated run 24: the post-route
passes' inputs read -0.271 and -0.415 ns, as run 24's did.

Results
-------

The post-route stage repeated run 24's four passes (inputs -0.271, -0.415,
+0.080, +0.101 ns; the fourth found nothing to repair) and the final stage
followed at 21:48, 5 h 8 min after synthesis started.

Base, sign-off's IR check at 1% (``signoff run signoff/coconut_btr.toml --only
ir --out build/signoff/ir_base -j 4`` in the release's checkout on its final
database, 21 min 38 s, beside the base's whole sign-off run): **PASS**, 2 of 2
items. Worst drop 2.57 mV (0.214%) on VDD and 1.16 mV (0.097%) on VSS, both at
``clock_trunk_2`` near the die's centre, static with the 551 feed points of
each rail, at most 1%. These are run 24's figures to the last digit. A
``--only`` run is no sign-off run (SIGNOFF PARTIAL).

Revision B: not run at landing. Its ECO had started on the base sign-off run's
extraction (21:52) and needs about 2 hours, so its IR check at 1% stays open.
Run 24 measured the same worst drops on revision B's final database as on the
base's, judged then at 3%.

No pending row is written: the base passes, and revision B's check has not run
and has not failed.
