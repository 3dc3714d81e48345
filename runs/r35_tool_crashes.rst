Run 35: main's placement on this OpenROAD build
===============================================

Run 34 left main's flow stopping in global placement with ``[CRITICAL
RSZ-2008] ... wire step options empty`` (CI at f522bf5 and f95d37a), and a
probe with the placer's buffer pruning off stopping later, in detailed
placement's repair, with signal 11. Run 35 looked for the causes on the
machine's OpenROAD (26Q2) with probes in scratch clones, each on databases
that an earlier step had written.

The probe's own setting caused the later faults
-----------------------------------------------

On run 34's probe database after resizing (``3_4_place_resized.odb``), each
variant of detailed placement's setup repair ran in a session of its own,
with placement parasitics and ``scan_en`` held at 0, as the hook runs it:

=========================================================  ====================
``repair_timing -setup -repair_tns 100 ...``               result
=========================================================  ====================
default move list, with ``-match_cell_footprint``          signal 11 at once
default move list, without it                              signal 11 at once
``-skip_crit_vt_swap``                                     signal 11 at once
``-skip_vt_swap``                                          runs
``-skip_vt_swap -skip_crit_vt_swap``                       runs
``-sequence "unbuffer,sizeup,swap,buffer,clone"``          runs
``reset_opt_config`` first, default move list              runs
=========================================================  ====================

The same database read setup -16.43 ns at the start of the repair and
-17.06 ns on its worst path, through chains of ``fanout*`` buffers from the
loop's tap select. 10,891 of its 10,909 buffering cells were
``sg13g2_dlygate4sd3_1`` delay cells of about 1 ns each, port buffers
included. ``report_buffers -filtered`` on it printed "All 8 buffers are
available because buffer pruning has been disabled": the placer session's
``set_opt_config -disable_buffer_pruning`` is kept in the database it
writes, and later sessions that read it inherit it. On release 1.0.2's
placed database (release 1.0.1's layout, placed on this machine with this
OpenROAD and the same placement settings) the filtered list holds only
``sg13g2_buf_1`` to ``sg13g2_buf_16``, and its 10,850 buffers are all of
those.

Commits 2e7a1d5 and 4ba7d27 first read these as faults of the tool (the
setting in a placement hook, ``-skip_vt_swap`` in the repairs, the delay
cells barred from all but hold repair). Commit 5683670 took all three back:
both faults come from the setting, and the setting does not stop the crash
(below).

RSZ-2008 in global placement
----------------------------

=====  ==========================================================  ==========================================================================
run    netlist and setting                                         global placement
=====  ==========================================================  ==========================================================================
34     main at f522bf5 (f95d37a the same), stock settings, 8 thr.  RSZ-2008 at ``u_matched_filter/_20441_/Y``, second timing round
34     the same, buffer pruning off (probe)                        passes (18 min)
35     main before the mend (50e0fd4), stock settings, 8 threads   passes (30 min)
35     4ba7d27 (delay cells barred in synthesis), pruning off      RSZ-2008 at ``u_input/in_carrier[0]$_DFF_PN0_/Q``, second round (CI, 27 min 49 s)
35     4ba7d27's netlist, pruning kept, 4 threads                  RSZ-2008 at the same pin and round (27 min 29 s)
=====  ==========================================================  ==========================================================================

Both pins drive the carrier select of the matched filter's coefficient
registers: ``in_carrier[0]`` drives 139 ``a21oi`` inputs and an inverter in
the west guide, the inverter (``_20441_``) 140 ``nand2`` inputs, and the same
flop output also reaches four loads of the slot sequencer in the south
guide. The second timing round runs at an overflow of about 0.19 (iteration
705). The crash follows the netlist and the placement path, not the pruning
setting.

Trials from run 34's synthesis and floorplan
--------------------------------------------

Four scratch clones of commit 5683670 took the synthesized and floorplanned
database of CI at f95d37a (the netlist that CI builds from main's RTL) through
placement, each on 4 threads beside the others:

=====  ==========================================  ==========================================  ======================================
trial  setting                                     global placement                            after detailed placement's repair
=====  ==========================================  ==========================================  ======================================
f0     as main (two timing rounds)                 stops: RSZ-2008 at                          not reached
                                                   ``u_matched_filter/_20441_/Y``, second
                                                   round, as CI on 8 threads
f1     as main, the carrier-select nets            passes (37 min 44 s)                        0.00 ns, TNS 0.00 ns (682
       dont-touch in the placer's session only                                                 endpoints short before the repair)
       (a hook by net name)
f2     one timing round, at overflow 0.64          passes (17 min 45 s)                        -0.02 ns, TNS -0.02 ns (838
                                                                                               endpoints short before the repair)
f3     no timing round                             passes (2 min 12 s)                         -0.01 ns, TNS -0.03 ns (833
                                                                                               endpoints short before the repair)
=====  ==========================================  ==========================================  ======================================

Slack is at the slow corner on placement parasitics, as the hook reports it.

In f1, f2 and f3 the resizing stage took 14, 15 and 13 minutes and detailed placement
4 to 6 minutes. The thread count does not move the crash. Trial f1 shows that the
crash sits on those nets. Its two rounds gained 0.01 ns of worst slack and
0.03 ns of TNS over f3 at placement, for 35 more minutes of placement, and
it rests on a list of nets by name, which a change of the RTL can leave
wrong while the same fault waits on other nets. Main's flow now places
without timing rounds (commit 29d4852): the placer then calls no trial
buffering, so this crash cannot occur there. Whether the rounds' 0.01 ns
survives routing was not measured. The releases keep their settings at their commits, and
their placements were made with both rounds.

CI at 29d4852 (a fresh clone with an empty HOME, ``.ci/run``) passed in
23 min 47 s: the function checks, the flow through placement (global
placement without timing rounds; -0.01 ns and TNS -0.03 ns after detailed
placement's repair, as f3; utilization 48.5%), ``signoff run --early`` on the
placed database and the layout check.

Not done: routing of any trial, and a report of
the fault to OpenROAD's maintainers.
