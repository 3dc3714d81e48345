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

Where it stood at landing
-------------------------

The session's time ran out before the rebuild reached the final database:
at landing the post-route stage was in its third repair pass (run 24 needed
four), so neither revision's IR-drop check at 1% has run.
The item stays open. Nothing here says the release meets 1%; the only
figures are run 24's, on the same final databases, judged then at 3%: a worst
drop of 2.57 mV (0.21%) on VDD and 1.16 mV (0.10%) on VSS in both revisions,
a fifth of the new bar on VDD.

No pending row is written: a row on the pending list is for a check that
fails, and this check has not run. The next step is the rest of this run:
the post-route stage, the final stage, the base's sign-off run with the 1%
bar, revision B's ECO on its extraction and revision B's sign-off run, then
the figures of both into this record, the run table, the integration notes
and the README.
