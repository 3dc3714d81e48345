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
base's sign-off run is the release's configuration with the 1% bar. On the
final database followed, in the same checkout: the base's IR check alone
(``--only ir``), the base's whole sign-off run (``signoff run
signoff/coconut_btr.toml --out build/signoff/base_full -j 8``), revision B's
ECO (``make revision-b``, 6 threads, on the extraction of an earlier base
sign-off run on the same database that was stopped before its end), and
revision B's whole sign-off run (``make signoff-run-b SIGNOFF_B_ARGS="-j
12"``, which checks the frozen exception list first). Neither whole run was
given ``--record``: ``runs/signoff.csv`` keeps run 24's recorded figures,
which these runs repeat.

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
database, 21 min 38 s, beside an earlier whole sign-off run of the base that was
stopped before its end): **PASS**, 2 of 2
items. Worst drop 2.57 mV (0.214%) on VDD and 1.16 mV (0.097%) on VSS, both at
``clock_trunk_2`` near the die's centre, static with the 551 feed points of
each rail, at most 1%. These are run 24's figures to the last digit. A
``--only`` run is no sign-off run (SIGNOFF PARTIAL).

Base, whole sign-off run at 1% (44 min 30 s on 8 threads, beside revision
B's ECO): **SIGNOFF PASS**, 30 passed; not applicable: frozen, rebuilt,
levels, faults. The one more than run 24's 29 is the ``record`` check (19
of 19), which run 24's console listed as not applicable. Setup +0.101 ns, hold +0.083 ns, power 90.8 mW, IR drop as
above (average 0.19 mV on each rail), DRC, LVS and routing clean: run 24's
figures.

Revision B's ECO on that base (1 h 57 min on 6 threads): 2 added and 258
moved of 76,904 instances (0.34% by the ECO's count, 0.333% by sign-off's),
antenna nets 1 after the first round and 0 after the second, as run 24.

Revision B, whole sign-off run at 1% (45 min 18 s on 12 threads): the frozen
exception list names the base's 129 pin buffers (checked first), then
**SIGNOFF PASS**, 31 passed (frozen 8 of 8, goals 7 of 7 with
``changed_cells_pct`` 0.333, ``record`` 20 of 20); not applicable: rebuilt,
levels, faults. IR
drop 2.57 mV (0.214%) on VDD and 1.16 mV (0.097%) on VSS at
``clock_trunk_2``, at most 1%, at 91.3 mW; setup +0.101 ns, hold +0.083 ns.

Both revisions of release 1.0.1 hold the block's 1% share on both rails, with
about 0.79 points to spare on VDD. The check lines of both whole runs are in
``runs/r31_signoff_excerpts.txt``. No pending row is written: nothing failed.
