Runs 32 and 33: the frame-restart mend, by ECO on release 1.0.1's routed base
=============================================================================

Fault
-----

A later ``smp_sof`` restarts a carrier's count at slot 0. Its slot start
clears the even entry, and the entry read three cycles later arms it again
with slot 0's own entry. The filter output lags its centre sample by
``(T-1)/2`` samples and the pipeline, and it carries the tags of the count
that the restart ended, which the new count repeats. When the restart came
one to six samples after slot 0's window start sample (13 taps), the output
centred on that old sample reached the sequencer after the new arm, matched it
by slot and index, and started the window on noise. The new frame's window
then found nothing armed, and its burst never came out. The RTL of commit
e15068e has the fault, so both layouts of releases 1.0 and 1.0.1 carry it.

Mend
----

The matched filter marks an output stale while a slot-0 start of its carrier
lies among its taps newer than the centre (the input tap and the line at ages
4 to 20), and carries the flag along its pipeline to ``mf_stale``. The
sequencer's window-start match ignores stale outputs of even slots. A start
that comes after the newest tap reaches the sequencer at least four cycles
after it, and the output leaves the pipeline five cycles after that tap (six
for 21 taps), before the start's entry is armed again, so such an output meets
no entry of the new count. Odd entries are not armed by the start and keep
their windows, as the specification's rule asks.

The mend is in ``rtl/``. The layout stays release 1.0.1's: the flow
synthesizes a copy of ``rtl/`` with ``eco/frame_restart.patch`` taken out
(whose synthesis stamp equals release 1.0.1's), and the new stage ``make
frame-restart`` runs ``eco/frame_restart.tcl`` on the repaired database
``5_4_eco.odb``, then the post-route stage's antenna rounds and repair passes.
The script adds the mend's cells under the names that synthesis of the mended
RTL gives (``make rtl-synth``), so that sign-off's equivalence check pairs
every register. It takes each new flop's clock leaf, reset and scan enable
from the ``pipe_origin`` flop of the same stage (``mf_synced``'s for
``mf_stale``), puts the five flops into ``mf_synced``'s scan chain just ahead
of it, and gives the single functional load of ``mf_synced`` (the match) the
AND of ``mf_synced`` and NOT (``mf_stale`` AND NOT ``mf_slot[0]``). Each new
cell is put at the middle of the cells it connects to and legalized with every
other cell locked.

Testbench
---------

The schedule run now holds six even-slot restarts, at offsets +1 to +6
samples after slot 0's window start sample on carriers 0, 2 and 3, each with
the new frame's slot-0 burst (64 symbols, Es/N0 30 dB) expected and decided
right and no drop, and two odd-slot restarts (+1 and +2 on carriers 3 and 1)
whose kept slot-1 bursts must be served. The reference model now clears only
the armed burst of a slot start's own parity, as the specification states
(every other run's vectors stayed byte-identical). The generator fails if the
model's outcome is not the expected one. The run grew from 21,481 to 23,361
cycles.

Release 1.0.1's RTL fails the schedule run at its first case::

    schedule             FAIL    0.10 s  ? cycles
    BENCH FAIL carrier 3 symbol 0 at cycle 6509: expected slot 0 index 63 mod 3
    last 0 i 89 q 95 (c01fe1645f), received slot 0 index 63 mod 3 last 0 i -464
    q -80 (c01fe8c3b0)

The mended RTL passes all twelve runs (``tb/run.sh``, 4.1 s). On private
copies of the mended RTL (not committed), dropping any one of the six terms of
the stale flag, or the slot parity term of the match, failed the schedule run
and no other:

=====================================  ==============  =================================
edit of the mended RTL                 case            first mismatch
=====================================  ==============  =================================
``line_origin[20]`` dropped            +1, even        carrier 3, cycle 6,509
``line_origin[16]`` dropped            +2, even        carrier 0, cycle 15,746
``line_origin[12]`` dropped            +3, even        carrier 3, cycle 19,605
``line_origin[8]`` dropped             +4, even        carrier 2, cycle 15,664
``line_origin[4]`` dropped             +5, even        carrier 2, cycle 18,888
``in_origin`` dropped                  +6, even        carrier 0, cycle 20,258
parity term dropped (``~mf_stale``)    +1, odd         carrier 3, cycle 16,637
=====================================  ==============  =================================

Run 32: clock leaves over their fanout
--------------------------------------

Run 32 put each new flop on its twin's clock leaf. The stage ran on 12 threads
from 05:13 to 05:45 (31 minutes): extraction of the input, the mend session
(26 minutes), one antenna round (0 nets over the ratio) and one repair pass,
which found nothing to repair (setup +0.101 ns, hold +0.083 ns on the flow's
extraction). The whole sign-off run of its final database (``make signoff-run
SIGNOFF_ARGS="--record -j 8"``, 26 minutes) passed 29 checks, equiv, rtl,
frozen, gatesim, slack, ir, drc and lvs among them, and failed one::

    FAIL  electrical   13 of 19 items passed, 445 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst
            clkbuf_leaf_44_clock_hub_1_0_net/X 10 (at most 8),
            clkbuf_leaf_42_clock_hub_1_0_net/X 9 (at most 8)
    SIGNOFF FAIL coconut_btr (not signed off): 29 passed; failed: electrical

The twins' leaves already drove 8 loads each, the clock tree's cluster size
(leaf 47, ``mf_synced``'s, went to 9 as well). Its figures were taken out of
``runs/signoff.csv`` again, and revision B's ECO on this base was stopped.

Run 33: new flops on leaves with a free load
--------------------------------------------

The script now moves each new flop to the nearest leaf with fewer than 8 loads
whose path to the clock port has the same clock gates and inversions as its
twin's leaf, as revision B's ECO does for its moved registers::

    Mend: u_matched_filter/pipe_stale\[2\]$_DFF_PN0_ on clknet_leaf_48_clock_hub_1_0_net
    (6 loads, driver 40.6 um away; its twin's leaf clknet_leaf_44_clock_hub_1_0_net has 9)

The stage ran on 12 threads from 06:20 to 06:48 (28 minutes), the final
stage followed (5 minutes), and the whole sign-off run of the final database
(``make signoff-run SIGNOFF_ARGS="--record -j 8"``) took 44 minutes::

    PASS  electrical   19 of 19 items passed, 584 s
    PASS  frozen       5 of 5 items passed, 633 s
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS coconut_btr: 30 passed; not applicable: rebuilt, levels, faults, record

============================================  ===================  ===================
figure                                        release 1.0.1 base   run 33
============================================  ===================  ===================
instances added, moved, resized               (start)              10, 0, 0
frozen check against the start                (start)              0 changes
scan flip-flops                               12,625               12,630
setup / hold, sign-off                        +0.101 / +0.083 ns   +0.101 / +0.083 ns
nets over the antenna ratio                   0                    0
cell area                                     1.5913 mm2           1.5916 mm2
power, typical corner, workload               90.82 mW             90.85 mW
IR drop, VDD / VSS                            0.214% / 0.097%      0.214% / 0.097%
synthesized cells (sign-off's size check)     62,027               61,823
clock skew / insertion, slow (own report)     0.529 / 2.663 ns     0.529 / 2.663 ns
utilization (own layout check)                51.9%                51.9%
============================================  ===================  ===================

The synthesized count is that of the mended RTL's own synthesis, against
which equiv proves the final netlist. The mutant check caught 28 of 30 and
18 of 20; no mutant was drawn in the mend's lines. Three of its four
survivors also survived release 1.0's check in run 24 (``B_CLK`` of buffer
(3, 0) inverted, ``u_matched_filter.line_q`` never reset, ``state ==
STATE_RUN`` stuck at 1 in the loop's pass cycle counter). The fourth,
``u_writer.phase`` never reset, was not looked into here and has no test. The scan flush of the final database passes, with chain 1 now 1,574
flops long (spread 0.38%, limit 5%).

Lines of the mend session::

    Mend: line of 24, 6 newer taps, 4 pipeline stages
    Mend: 5 flops in the chain ahead of u_matched_filter/mf_synced$_DFF_PN0_
    Mend: u_sequencer/_2049_/B takes u_sequencer/synced_fresh
    Mend, placed: 98 register pins on changed nets, worst setup 3.586 ns, hold 0.140 ns
    Mend: 0 setup and 0 hold endpoints repaired
    Mend: 10 added, 0 moved, 0 resized

The worst path through the new gates has 3.210 ns of setup slack on the
placement estimate (from ``mf_slot[0]`` to ``u_sequencer/win_length[2]``).

The first detailed route of each mend session (688 and 558 s) left the ten new
nets without wires, since the incremental global route had no guides for nets
that did not exist when it started. The script's second route of the nets
without wires (a global route of those nets alone, then about 10 minutes of
detailed routing) routed them, as in revision B's ECO. Creating the nets after
the incremental route starts, or going straight to the second route, would
save the first one. This was not tried.

Run 33b: revision B on the mended base
--------------------------------------

Revision B's ECO (``make revision-b``, 6 threads) started at 07:01 on the
extraction of run 33's base sign-off run and ended at 08:30, beside that run,
the hand-off views and CI. It repeated run 31b's changes: 2 added, 258 moved,
0 resized (0.34%), 120 registers on other clock leaves; its antenna round put
15 diodes on 13 nets over the ratio and left none. Its whole sign-off run
(``make signoff-run-b SIGNOFF_B_ARGS="--record -j 12"``, after the frozen
exception list was checked) took 41 minutes::

    PASS  frozen       8 of 8 items passed
    SIGNOFF PASS coconut_btr_b: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against the mended base found 0 changes in every item beyond
the 129 excepted ``mon_out`` pin buffers. Setup +0.101 ns, hold +0.083 ns, IR
drop 0.214% on VDD and 0.097% on VSS, 91.30 mW, mutants 28 of 30 and 18 of 20.

Hand-off views of both revisions (``make handoff handoff-check``, ``make
handoff-b handoff-check-b``) were written and loaded: no port reads better
than the netlist with its parasitics (at most +0.000 ns), inputs up to 0.103
ns worse, and the scan-chain description matches the scan flush.
The own checks of revision B's final database (``make final-checks-b``) pass:
clock report (skew 0.529 ns, insertion 2.663 ns), layout check with revision
B's pin rule (51.9%), scan flush (chain 1 of 1,574 flops) and four-state
reset.
Not checked, and weaknesses
---------------------------

- The cases are laid out for 13 taps. An earlier version of the case (the +1
  and +2 even restarts only) passed on a private 21-tap build of the mended
  RTL and failed on release 1.0.1's; the full set was not run at 21 taps.
- The bench stops at its first mismatch, so the +2 odd case was not seen to
  catch the parity edit on its own.
- A pending coefficient write that the kept odd burst holds back is checked
  not to apply at the frame start, but where it applies later is not checked.
- With the second ``smp_sof`` at ``4W + (T-1)/2 + 1`` samples (+7 for 13 taps),
  the reference model completes the old window, because its centre output
  comes with the sample before the restart, but the RTL discards it: its
  window start reaches the sequencer one cycle after that slot start has
  cleared the entry. This is release 1.0.1's behaviour, unchanged by the
  mend, and the bench has no case at that offset. The specification's "a
  window whose start sample came just before the ``smp_sof``" leaves this
  boundary open.
