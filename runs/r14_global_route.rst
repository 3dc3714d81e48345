Run 14: the new outline to global routing
------------------------------------------

Run 14 takes the changes of run 13 and the wire estimates fitted to the
extraction (``flow/layer_rc.tcl``) through placement, the clock tree and global
routing. It ran from the working tree after commit 1b73b90, and its clock tree
and global routing stages ran again at f934d7e. The global route never reached
zero overflow, so the run stopped there.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Placement read -0.09 ns (TNS -0.12 ns) at the slow corner with no rebuffer
series left, the same figure as CI's placement of the same commit. The clock
tree stage, with the clock gates driving their trees through ``sg13g2_buf_16``
buffers and the leaf drivers moved onto their sinks, reached::

  Clock tree: target arrival 2.122 ns, from u_loop/u_pipeline_gate/u_cell
  Clock tree: 12563 sinks from 1.803 to 2.258 ns, 0 entries off the target, SRAM clock pins 1.803 to 1.988 ns
  Clock tree: 4276 clock nets, none over the fanout limit of 8
  worst slack max 0.09
  worst slack min 0.10

That is an insertion delay of 2.258 ns and a skew of 0.455 ns on placement
estimates, against 2.774 ns and 0.557 ns with run 13's hooks on the same die.

Global route
~~~~~~~~~~~~

The first global route, before any repair, kept its overflow through three
tries, each of thirty rounds:

=====================================================  ==============================================
settings                                               result
=====================================================  ==============================================
double-width rule on 1,386 inner clock nets,            after 60 rounds dropped the rule on 7 clock
adjustments 0.3 / 0.2 / 0.1 / 0.1 (Metal2 to Metal5)    nets; 10,463 tracks over at round 25
rule on the 40 trunk nets only, Metal5 0.05             4,702 over at round 10, 4,817 at round 15
rule on the trunk only, 0.15 / 0.2 / 0.0 / 0.0          3,208 over at round 10, 10,354 at round 20
=====================================================  ==============================================

Every overflowing global-route cell lies over the SRAM block. Most of the
vertical overflow sits over the western macro column (x 800 to 1,200 um) in
cells with no vertical capacity at all, since the SRAMs block Metal2 and
Metal4 and no vertical layer above them is free for signals. The nets there are
the writer's buses to the timing loop and the repair buffers of the loop's
nets, which reach both channels (from the round 15 report of the second try)::

  u_loop/netN 1042, edge_post[N] 544, desc_rot_i[N] 506, u_buffers/netN 334, desc_rot_q[N] 242, edge_pre[N] 120

With the fitted estimates the buses cross the block on Metal5 instead of going
round it, and the repairs put their buffers in the channels. A net with loads
in both channels, or a buffer in one channel that drives a load in the other,
then needs a north-south jog through the block, and the only way through is
the 40 um between the macro columns, which the halos fill.

Fix for the next run: a spine of 160 um between the macro columns, wide enough
for rows that hold a VDD and a VSS stripe of TopMetal1, so that the jogs have a
way through the block (run 15).

Not run: the repairs at global routing, detailed routing and sign-off.
