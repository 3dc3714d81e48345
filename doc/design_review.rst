Coconut-BTR design review
=========================

The plan of the block was reviewed before design work started. Concrete cases
were worked through it by hand and with short calculations, and each finding
below comes with the case that fails. Findings DR-1 to DR-22 come from that
review. Findings DR-23 to DR-27 were found later by reading the plan, and each
now has a rule in the Coconut-BTR specification.

The last column names the bench run or check that covers the case. The bench
runs are those of the self-checking testbench, and the result of each run is
recorded in the run table, not here.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 512-symbol burst found 2 symbols late at phase 3 has symbol 0 at
       sample 9.5 and symbol 511 at sample 1,031.5. The cubic support of symbol
       511 reaches sample 1,033 in word 516, which wraps onto word 4, so 9/16
       of the last symbol comes from the start of the burst.
     - serious
     - The stored burst is the 512 words from the word of its first symbol, so
       the circular write only overwrites words before it. Samples outside
       those words first repeated the edge sample and now come from the edge
       registers of DR-24.
     - ``edges``
   * - DR-2
     - With ``sym_ready`` registered and the pattern 0, 1, 1, 0, one symbol is
       taken twice and the next is lost. Halving the rate instead drains four
       overlapping backward passes in about 6,150 cycles, against 4,200.
     - serious
     - ``sym_ready`` selects hold or load in the output registers directly.
       It is the one input with logic before its first flop, and about 5 ns of
       the period remain for that path.
     - ``backpressure``, ``random_stalls``
   * - DR-3
     - With bank slots granted in order of completion, carrier 1's next burst
       of 171 symbols takes a second slot while its 512-symbol burst still
       holds one, and both use carrier 1's single context. Carrier 0's burst
       then waits until cycle 4,096 and drains in about 5,450 cycles, against
       4,200.
     - serious
     - Bank slot ``c`` and its context serve carrier ``c`` alone, and a
       carrier's second ready burst waits for its first. Both throughput
       limits then hold for every schedule that the slot table can express.
     - ``workload``, ``schedule``
   * - DR-4
     - With a toggle handshake, after an odd number of accesses the request,
       seen and acknowledge toggles are all 1. A ring reset alone clears the
       request, and the ``clk`` side performs an access from reset values,
       such as a write to slot-table entry 0. A ``clk`` reset alone clears
       the seen toggle, and the last write is repeated.
     - serious
     - A four-phase level handshake with both ends reset to 0. Address and data
       are captured once on the rising request, and a synchronized copy of the
       ``clk`` reset makes the node withdraw its request and answer with an
       error.
     - ``clk_reset``, ``ring_reset``
   * - DR-5
     - A 512-symbol burst ends late in buffer (0,0), the next burst goes to
       (0,1), and the one after starts writing (0,0) about 8,128 cycles later.
       If ``sym_ready`` is low for about 4,000 cycles during the first burst's
       passes, the writer overwrites words that the backward pass still reads,
       and symbols of the new burst leave as valid.
     - serious
     - A buffer is reused only after its release. A burst that finds no free
       buffer is dropped, counted in a drop register that the ring can read,
       and its result is written with status 2.
     - ``long_stall``
   * - DR-6
     - With bands across the full width, the west column is 520 x 1,100 um.
       Input, filter, search and writer, about 16,900 cells or 0.46 mm2, fill
       it to 72 to 81% against a placement density of 0.65, while the north
       band holds 300 cells in 0.68 mm2. Global placement spills into the
       mouths of channels A and B.
     - serious
     - The preamble search moves to the western two-thirds of the north band,
       next to the matched filter. The west column drops to about 10,900 cells,
       near 52%, and the north-east end stays free for revision B.
     - CI floorplan check of the placed design, congestion map at global
       route

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-7
     - The decision-directed error changes sign with the pass direction, so
       errors still in flight at the turnaround steer the wrong way.
     - minor
     - Each error carries a direction tag. No bubble is inserted, because
       ``pass_cycles`` has 3 cycles of slack.
     - ``workload``, ``modulations``
   * - DR-8
     - Decision-directed slicing of 16QAM fails at a carrier phase of
       30 degrees.
     - minor
     - The angle and magnitude of the preamble peak set a derotation and a
       slicer scale for each burst. The Coconut-BTR specification, section
       Tolerances, states the residual frequency offset that this allows.
     - ``modulations``
   * - DR-9
     - Two bursts of one carrier can both write during the same 16 cycles.
     - minor
     - The writer serves up to eight write streams at one write a cycle and
       chooses the buffer for each burst, not from the slot counter.
     - ``schedule``
   * - DR-10
     - The plan stated the search range as plus and minus 2 symbols, but five
       offsets and four phases reach from 2 symbols early to 2.75 symbols
       late, and the stored window must cover the whole range.
     - minor
     - The range is stated as 2 symbols early to 2.75 symbols late, and the
       writer's window starts 2 symbols before the expected first symbol.
     - ``edges``
   * - DR-11
     - The plan did not say what a cycle with ``sym_ready`` low stops.
     - minor
     - The bank, the loop pipeline and the reads in flight stop together. The
       rule was later narrowed by DR-23.
     - ``backpressure``
   * - DR-12
     - A ring write to the slot table, the coefficients or the gains could
       change a burst in flight.
     - minor
     - A burst uses the slot entry read at its slot's start, and coefficient
       and gain writes are deferred. The rule was later refined by DR-25.
     - ``config_during_burst``
   * - DR-13
     - Nine chains balanced within 5% cannot be built, because the
       ``ring_clk`` chain holds only the ring node's flops.
     - minor
     - Only the eight ``clk`` chains are balanced within 5%.
     - scan shift simulation, CI scan check
   * - DR-14
     - The plan gave the scan ports a budget in scan shift only, although
       the functional constraints also time them.
     - minor
     - A scan port that the constraints cover is held to 40% of its clock
       period.
     - sign-off port budgets
   * - DR-15
     - The SRAM inputs need about 1 ns of hold at the slow corner, not only
       0.4 ns at the fast corner.
     - minor
     - Delay cells are planned on about 500 macro inputs, and the SRAM clock
       pins may arrive up to 0.3 ns early.
     - sign-off hold at the slow and fast corners
   * - DR-16
     - The insertion delay is estimated at 2.2 to 2.5 ns against a limit of
       2.7 ns.
     - minor
     - The clock trunk runs on Metal4 and Metal5 with double width and
       spacing, and a trial tree on the first placed design measures the
       margin.
     - trial clock tree, skew and insertion script
   * - DR-17
     - A Metal5 macro grid that misses the ``VDDARRAY!`` or ``VDD!`` band of a
       macro leaves that supply unconnected. The kit's connection patterns miss
       the SRAM supply pins.
     - minor
     - Stripes at a 30 um pitch cover both bands of every macro, and
       ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are connected by name.
     - CI flow (unconnected supply), sign-off power grid and IR drop
   * - DR-18
     - ``sg13g2_slgcp_1`` is on the flow's don't-use list, so synthesis would
       not map a clock gate to it.
     - minor
     - The clock-gate wrapper instantiates the cell, and the flow keeps it.
     - synthesis in the CI flow, scan shift simulation
   * - DR-19
     - With the monitor pins anywhere on the west and east edges, the
       pass-through would cross the centre block.
     - minor
     - ``mon_in`` and ``mon_out`` sit in the northern 300 um of their edges,
       so the pass-through stays in the north band.
     - CI floorplan check (pin sides)
   * - DR-20
     - The plan did not say whether the 1.5:1 shape and the 52% utilization
       apply to the die or the core.
     - minor
     - The die outline is 1.5:1, and utilization is counted over the core.
     - CI floorplan check (utilization)

Raised and not taken
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Case raised
     - Severity
     - Reason for no change
     - Covered by
   * - DR-21
     - Choosing ``MF_TAPS`` to come nearest the cell estimate was read as
       adding logic to reach a size.
     - none
     - The filter length is the sizing parameter, with 13 to 21 taps accepted
       after trial synthesis. No other logic is added for size.
     - first synthesis (cell count), ``registers`` (tap count)
   * - DR-22
     - An asynchronous ``rst_n`` during a slot-table access (an entry read,
       a result write-back or a ring access) can corrupt the entry being
       written, or through a partly cleared address or direction write
       another entry.
     - none
     - The specification states that such a reset can leave any entry
       undefined, and that software writes every entry of a carrier again
       before it enables the carrier after ``rst_n``.
     - ``clk_reset``

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - A demapper that waits for ``sym_valid`` before it raises ``sym_ready``
       hangs the block if the bank stops in every cycle with ``sym_ready``
       low, because no symbol can then reach the output.
     - serious
     - The bank stops only in a cycle in which the skid buffer is full.
       ``sym_ready`` low with no symbol waiting stops nothing.
     - ``ready_after_valid``
   * - DR-24
     - The last symbol of a 512-symbol burst found at phase 3 is interpolated
       from repeated samples, because its support runs past the 512 stored
       words.
     - serious
     - Each buffer keeps a pre sample and two post words in registers, so the
       interpolator reads real samples at both ends of the burst.
     - ``edges``
   * - DR-25
     - Loop gains and coefficients written during a burst take effect at the
       next slot start, which can fall inside the burst.
     - serious
     - The gains are captured with the burst at its slot start. Coefficients
       stay pending until a slot start of the carrier at which it has no burst
       armed from an earlier slot and none being searched or written.
     - ``config_during_burst``
   * - DR-26
     - A reset of either clock domain alone in mid-handshake can repeat an
       access or let the ``clk`` side capture an address or data that the
       reset has changed.
     - serious
     - The ``clk`` reset is latched asynchronously in the ring node until the
       request is withdrawn. The ``clk`` side accepts a request only after it
       has seen the request low. The ring node's address and data registers
       have no reset.
     - ``clk_reset``, ``ring_reset``
   * - DR-27
     - After a ring reset in mid-frame the node can take a data byte for a
       header and act on it.
     - serious
     - A frame is one unbroken run of ``ring_in_valid``, and after its reset
       the node ignores its input until it has seen ``ring_in_valid`` low.
     - ``ring_reset``

Floorplan review of the new outline
-----------------------------------

The outline of run 13 (a 2,895 x 1,930 um die, channels of 130 um, the east
column down to the south edge and a strip of 100 um for revision B) was
reviewed by a reader who had only the requirements and the physical plan.
Findings DR-28 to DR-38 come from that review. "Open" means that the plan now
states the case and that no check covers it yet.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - The plan left the chip's strap drop outside the block's 3%, although
       the drops of the levels add.
     - serious
     - The block takes 1% of the supply budget and leaves 2% to the chip.
     - ``ir``, with the 1% limit in both revisions' configurations; passes
       at 1% in both revisions of release 1.0.1 (run 31: 0.214% on VDD,
       0.097% on VSS)
   * - DR-29
     - The clock estimate used 2.9 mm to the farthest sink and 8,600 sinks.
       On the new die they are 3.5 mm and about 12,600, and the trial tree of
       run 13 reached 2.774 ns against the limit of 2.7 ns.
     - serious
     - Distances and sink count corrected. The tree is planned for 0.15 ns of
       margin on insertion delay and 0.1 ns on skew.
     - own clock report
   * - DR-30
     - The setup margin at global routing (0.1 ns) is far below the gap
       between global routing and the routed wires (0.44 ns in run 07).
     - serious
     - The estimates now carry the extraction's fitted layer values, and the
       gap is measured again on the first routed database of the new flow.
     - ``slack``; the gap is recorded in the run table
   * - DR-31
     - The congestion that run 12 met beside the writer was not explained by
       the channel sizing, and a density limit adds no tracks.
     - serious
     - The writer's buses to the timing loop, which detour around the SRAM
       block, are the cause (study of run 12). The density limit was dropped,
       and the repair at global routing sees the detours.
     - global route overflow of each run
   * - DR-32
     - Revision B's pins may stand anywhere in the eastern half of the north
       edge, and the spare clock fanout was not quantified. The 4% share was
       counted against the planned 31,000 cells.
     - moderate
     - Leaves in the north-east keep at most 4 sinks. The share is counted
       against the 78,600 instances of run 12.
     - revision B's sign-off run and own clock report
   * - DR-33
     - The utilization was sized on run 12's routed area and measured by CI
       on the placed design, without a stated basis or tolerance.
     - moderate
     - The basis is the final routed database, fill left out, 52% within one
       point; CI holds the placed design within four points.
     - own layout check
   * - DR-34
     - The north band's width and height, and the centre block's height,
       disagreed between sections.
     - minor
     - Corrected to the generator's figures.
     - floorplan generator log
   * - DR-35
     - The buses and the pass-through cross up to 2.9 mm with no repeater
       count in any region.
     - moderate
     - Open. The repeaters are the repair's, and their count is in each run's
       log.
     - open
   * - DR-36
     - ``scan_en`` is held constant in both sign-off modes, so a change to its
       tree after the flow is not timed.
     - moderate
     - The flow's constraint is stated exactly. No check after the flow times
       it.
     - open
   * - DR-37
     - The plan did not say from which clock reference the port budgets count
       or give their minimum delays.
     - minor
     - The budgets count from the mean clock arrival at the registers, with a
       minimum of 0 ns, as the constraints set them.
     - ``slack`` (port budgets)
   * - DR-38
     - A stale heading and two missing units.
     - minor
     - Corrected.
     - none

The spine of 160 um between the macro columns (run 15) was reviewed the same
way. Findings DR-39 to DR-44 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - Nothing governed the spine's rows, so the units could fill them as
       the placer once filled the channels.
     - serious
     - The spine belongs to no guide, so only the block's own logic, clock and
       repair cells land there.
     - global route overflow of each run
   * - DR-40
     - The east column's density with the narrower column was not stated.
     - moderate
     - Its units fill 45% of its free area at the start of global placement.
     - placer's log of each run
   * - DR-41
     - The round trip of a buffer read across the wider block has no place in
       the 12-cycle budget of the timing loop in the plan.
     - moderate
     - Open in the plan. The read path is timed as every other path.
     - ``slack``
   * - DR-42
     - The clock distances still described a trunk up the old 40 um gap.
     - moderate
     - The trunk runs up the spine, from the ``clk`` pin at its south end.
       Distances corrected.
     - own clock report
   * - DR-43
     - The bands lose 30 um each to the wider channels, not 15 um.
     - minor
     - Corrected.
     - floorplan generator log
   * - DR-44
     - The part of the north band east of the preamble search is in no
       region, and the channel table still used the old block width.
     - minor
     - The area is stated as the home of the second pass-through register,
       and the table recomputed at 1,531 um.
     - none

Power recovery review
---------------------

The power recovery of release 1.1 (smaller clock buffers, filled leaves, a
new trunk and more clock gates) was reviewed against the requirements before
its rebuild, for cases where it would break a requirement at limits, errors
and mode changes, or against the budgets. Findings PR-1 to PR-5 come from
that review. "Open" means that the run or test that covers the case has not
run yet on a release 1.1 database.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Smaller clock buffers take the utilization under 51% on release 1.0's
       die.
     - serious
     - The die is derived again at 52% from release 1.1's cell area, same
       aspect ratio, pins on the same edges in the same order. Open: the
       trial of run 30 reads 1.492 mm2 of cells after global routing, 50.2%
       on release 1.0's core.
     - layout check on both revisions' final databases
   * - PR-2
     - Revision B's re-placed registers cannot join leaves sized and filled
       for the base.
     - serious
     - Ungated leaves in the northern 300 um east of x 1,447 um keep at most
       4 sinks, with drivers sized for 0.08 pF more. Open: on release 1.0's
       placement the trial joins took 28 leaves at most 173 um away (run 28),
       on the trial of run 30 21 leaves up to 444 um away.
     - revision B trial joins at the tree stage, revision B's clock report
   * - PR-3
     - A pass-through register of revision B on a gated leaf would drop or
       repeat words.
     - serious
     - The pass-through registers stay ungated, and the trial joins only
       ungated leaves.
     - revision B's equiv check and the bench on its netlist
   * - PR-4
     - A gate that opens late costs a cycle of the pass budget or the first
       words of a burst.
     - serious
     - Enables come from the schedule or the registers' own load conditions
       and open on the capturing edge (run 27).
     - bench throughput figures (4,093 and 4,142 cycles) and the port hash
       against release 1.0 on all twelve runs
   * - PR-5
     - The bench cannot see a mutant that only holds a gate open.
     - moderate
     - Such a survivor is recorded with its gate's enable duty (run 27).
       Other survivors need a better test in the bench.
     - mutant check record of run 27
