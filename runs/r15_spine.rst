Run 15: a spine through the SRAM block
--------------------------------------

Run 15 repeats run 14 with a spine of 160 um between the two macro columns
(``SPINE`` in ``flow/floorplan.py``), so that nets can run north and south
through the SRAM block. It started from the files of commit b56c7c7 in a build
folder of its own. Its clock tree and global routing stages ran again at the
later commits that this record names.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

A spine of 120 um (80 um of rows between the halos) stopped the power grid::

  [WARNING PDN-0178] Remaining channel (1335.8400, 710.4200) - (1416.0000, 1217.3800) on Metal1 for nets: VDD
  [ERROR PDN-0179] Unable to repair all channels.

Its rows held a VSS stripe of TopMetal1 but no VDD stripe. At 160 um the rows
are 120 um wide and hold one of each. The centre block is then 1,531 um wide
and the east column 723 um; the east units fill 45% of their guide's free area
at the start of global placement. Placement read -0.03 ns (TNS -0.07 ns) at the
slow corner, with no rebuffer series.

Clock tree
~~~~~~~~~~

::

  Clock tree: 12563 sinks from 1.780 to 2.265 ns, 0 entries off the target, SRAM clock pins 1.780 to 2.030 ns
  Clock tree: 4150 clock nets, none over the fanout limit of 8
  worst slack max 0.10
  worst slack min 0.10

Global route
~~~~~~~~~~~~

=================================================  ===============================================
settings                                           result
=================================================  ===============================================
double-width rule on the 40 trunk nets,            183 tracks over at round 10, about 130 from
adjustments 0.15 / 0.2 / 0.0 / 0.0                 round 15 on, all horizontal in the west part
                                                   of channel B; the router then dropped the rule
                                                   on one trunk net after each 30 rounds
no clock rule, 20 rounds, overflow allowed         105 over (Metal3 35, Metal5 68); the repair's
                                                   incremental route after 131 buffers ran on one
                                                   thread for over ten minutes, stopped
no repair at global routing                        the stock stage's incremental route for power
                                                   recovery stops on the overflow (GRT-0116)
Metal3 at 0.1                                      6 over, one global-route cell at the west
                                                   mouth of channel B, GRT-0116 again
Metal3 at 0.05, 30 rounds                          0 overflow after 7 min 40 s in all; antennas
                                                   at the margin of 25% taken from 17 nets to 0
=================================================  ===============================================

The spine took the overflow of run 14 (3,000 to 10,000 tracks, vertical over
the SRAMs) down to a horizontal shortage at the west mouth of channel B, where
the writer's buses to the timing loop enter the block::

  edge_post[N] 14, desc_rot_i[N] 7, edge_pre[N] 2, desc_rot_q[N] 1 (nets in the last overflowing cell)

On the global route's parasitics, which count lengths in whole global-route
cells, the design reads::

  worst slack max -1.03
  worst slack min 0.01
  tns max -243.25

The study of run 12 found that estimate 2.56 ns worse than the extraction of
the same routes (-3.268 against -0.707 ns), so this figure does not predict the
routed slack.

Detailed route
~~~~~~~~~~~~~~

Detailed routing started from the files of commit 51ef70b on 12 threads and
reached 0 violations in 41 min 52 s, against 33 min 46 s for run 12::

  [INFO DRT-0199]   Number of violations = 51682.    (iteration 0; run 12: 57,491)
  [INFO DRT-0199]   Number of violations = 22992.
  [INFO DRT-0199]   Number of violations = 21639.
  [INFO DRT-0199]   Number of violations = 1415.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0012] Found 225 antenna violations.

The antenna repair at global routing against a ratio tightened by 25% had
left none on the global route, yet the detailed route broke the rule on 225
nets, against 124 in run 12 without that margin. The stage's antenna rounds
(up to three, each with a detailed route) were running when this record was
written.

Not run yet: the end of the antenna rounds, the post-route repair, the final
stage and sign-off. So the routed, extracted slack of the new flow, and its
distance from the global-route figure, are not measured.
