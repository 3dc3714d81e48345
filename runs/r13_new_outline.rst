Run 13: the new outline, to the clock tree
-------------------------------------------

Run 13 is the first run on the 2,895 x 1,930 um die, with channels of 130 um,
the east column taken down to the south edge, the preamble search and the
east column kept clear of the monitor pins, a strip of 100 um for revision B,
timing-driven global placement, ``scan_en`` timed at the shift rate and the
repairs moved to global routing. It was started from the working tree after
commit e302899 (frozen RTL e15068e) with ``make grt`` and stopped three times.
Each stop decided a change, and run 14 starts from all of them.

Placer's trial buffers
~~~~~~~~~~~~~~~~~~~~~~

With ``GPL_TIMING_DRIVEN = 1`` the global placer repairs the design once at
its first timing round and keeps the result. The buffers it added belong to no
placement guide, so they could only go to the little free area outside the
guides, and the top level stopped converging::

  [INFO GPL-0101]    Iter: 253, overflow: 0.632, keep resizer changes at: 1, HPWL: 3678789808
  [INFO GPL-0107] Timing-driven: repair_design delta area: 85266.117 um^2 (+149.78%)
        2800 |   0.9206 |  3.560757e+07 |   +2.08% |  3.03e+01 |

``GPL_KEEP_OVERFLOW = 0`` keeps none of them. The same placement then
finished its top level at iteration 320. The guides were also moved off the
monitor pins, whose pass-through registers belong to no guide.

Partial blockage
~~~~~~~~~~~~~~~~

A placement blockage with a maximum density of 45% over the west column's part
between the two channels, meant to spread the writer, left that area empty
(240 x 594 um). The same kind of blockage over the north-east corner in run 12
is why that corner stayed nearly empty. The writer's blockage was removed. The
revision B strip keeps its blockage, since an empty strip is what it is for.

Rebuffer chains
~~~~~~~~~~~~~~~

Placement read -1.36 ns after its repair, which had reached 0.000 ns before
legalization. The worst path ran through a series of 58 ``sg13g2_buf_1``
rebuffer cells, each driving only the next (``u_loop/rebuffer54742`` to
``u_loop/rebuffer54685``, 0.11 ns each). ``flow/rebuffer_chains.tcl`` now
removes every such series of three or more after each repair (placement, clock
tree and global routing) and repairs again without new buffers. Its first
version also removed rebuffer trees, which cost the clock tree stage its
setup: +0.029 ns after the repair, -0.963 ns after 83 cells were removed. The
script now removes only series. On run 12's routed database it finds two
series of 23 cells in all.

Clock tree on the new die
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage of run 13 reached sinks from 2.217 to 2.774 ns at the slow
corner on estimates (SRAM clock pins 2.217 to 2.400 ns), over the insertion
delay limit of 2.7 ns. The latest sink is in the writer
(``u_writer/g_buffer[7].rot_i[0]``).

Estimates
~~~~~~~~~

The study of run 12's routed database (``runs/r12_estimate_gap.rst``) showed
that the platform's wire table gives Metal5 less than half its extracted
capacitance, wire resistances 1.4 to 5.8 times too high and vias a tenth of
their resistance. ``flow/layer_rc.tcl`` now carries the fitted values. The
global routing stage of run 13, which repairs on the old table, was stopped
before its repair.

=====================================  ===========  ===========  ===========
figure                                 run 12       run 13       run 13, chains removed
=====================================  ===========  ===========  ===========
placed worst setup (ns)                -0.03        -1.36        -0.16
placed TNS (ns)                        -0.12        -2.21        -0.34
=====================================  ===========  ===========  ===========

Not run: global routing to its end, detailed routing and sign-off.
