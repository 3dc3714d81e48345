Run 16: the detailed route's antenna rounds
-------------------------------------------

Run 16 repeats the detailed routing stage of run 15 (``make route``) from run
15's global-route database, with the files of commit 51ef70b (the flow's files
are unchanged up to commit 7e8091c), on 12 threads. Its purpose was to finish
the stage's antenna rounds, which run 15 had left running, and go on to the
post-route repair, the final stage and sign-off. It did not get there: the
antenna rounds took most of the working day and the third was still running
when this record was written.

The first detailed route repeats exactly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The violation counts after each iteration equal run 15's (51,682, 22,992,
21,639, 1,415, ... 0), so the router repeats its result on the same thread
count, as the pinned thread counts in the Makefile intend::

  Took 2397 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  [INFO DRT-0267] cpu time = 04:23:05, elapsed time = 00:37:18, ...   (first route)
  [INFO GRT-0012] Found 225 antenna violations.

Antenna rounds
~~~~~~~~~~~~~~

The stage then repairs antennas with diodes and routes again, up to three
times (``MAX_REPAIR_ANTENNAS_ITER_DRT``). Each round legalizes few cells, yet
its detailed route starts over from tens of thousands of violations and ends in
a long tail:

=====  ==========================  ===========  ======================  =================  =====================
round  nets over the ratio before  diodes       cells moved by the      first iteration    detailed route
                                   inserted     legalizer               (violations)       (elapsed, CPU)
=====  ==========================  ===========  ======================  =================  =====================
1      225                         385          141                     20,818             1 h 23 min, 5 h 29 min
2      56                          93           30                      9,219              1 h 40 min, 5 h 22 min
3      24                          41           21                      6,043              running at 121 after
                                                                                           13 iterations
=====  ==========================  ===========  ======================  =================  =====================

The CPU time is about four times the elapsed time on 12 threads: the tail of
each round works on a few tiles at a time.

Where the tail sits
~~~~~~~~~~~~~~~~~~~

The router's reports (``5_route_drc.rpt-N.rpt``, every fifth iteration) put
nearly all late violations in two windows, counted here in 50 um bins by a
short script over the reports:

===========================  =========  ======================================================
report                       markers    largest bins (x, y in um: markers)
===========================  =========  ======================================================
round 1, iteration 5         544        2,100-2,200 x 1,100-1,200: 276; x 700-800: 144; x 1,200-1,300: 111 (100 um bins)
round 1, last 8              8          2,153-2,184 x 1,192-1,204, shorts on Metal2 to Metal5
round 2, iteration 5         328        (2,150, 1,200): 117; (2,150, 700): 106; (2,150, 1,150): 83
round 3, iteration 5         421        (2,150, 1,200): 158; (2,150, 1,150): 147; (2,150, 700): 108
round 3, iteration 10        143        (2,150, 1,150): 120; (2,150, 1,200): 16; (2,150, 700): 7
===========================  =========  ======================================================

The east SRAM column ends at x 2,161.49 um. The first window is the north-east
corner of ``u_buffer_2_1`` (row 2, mirrored, its pins on its top edge at y
1,196.78 um) at the east mouth of channel B; the second is the south-east
corner of ``u_buffer_1_1`` (row 1, its pins on its bottom edge at y 733.32 um)
at the east mouth of channel A. There the pins nearest the corner, the nets of
the timing loop that enter the channels from the east column, and the halo
meet. The nets named most often are the timing loop's and the buffers'
(``u_loop/net44801`` in 51 markers, ``u_buffers/u_buffer_3_1/net50269`` in
46, of round 1's iteration 5). The first route cleared the same windows within
its 64 iterations; the antenna rounds, whose diodes go next to the gates they
protect and so next to the SRAM pins at these corners, keep returning to
them. That diodes are the trigger is an inference from where the markers sit
and when they appear: the diodes of each round were not located against the
markers, since the stage writes no database before it ends.

Findings of the closure review touched by this run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Finding 1, estimates against the routed design: still open. No routed database of the
  new flow was written, so its extracted slack is not measured.
* Finding 2, channels: still open. The detailed route of the new outline reaches 0
  violations, but the channel mouths on the east side are where every
  antenna round spends its time.
* Finding 4, post-route repair: still not run on a database of the new flow.

What this decides for the next run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The antenna rounds, not the first route, set the stage's time: 37 minutes
  for the route and over three hours for the rounds. A rebuild under two
  hours needs the rule met before the detailed route, or the leftover nets
  repaired once, together with the post-route repair, in its single reroute.
* Read the nets over the ratio after the first route (``check_antennas
  -report_violating_nets`` on a database written before any round) and the
  diodes' places against the two windows, before choosing between a larger
  margin at global routing, layer jumpers there, or more room at the two
  mouths.
* Not run: the end of the third round, the fill, the post-route repair, the
  final stage, sign-off, revision B's ECO and the hand-off views on the new
  outline.
