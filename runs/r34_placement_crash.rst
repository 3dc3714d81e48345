Run 34: main's flow stops in placement on the mended RTL
========================================================

CI at commit f522bf5 (a fresh clone with an empty HOME, ``.ci/run``) ended
with exit 2 after 32 min 44 s. The function checks passed (design, bench,
coverage, mutants; lock not applicable in a clone), and the flow through
placement stopped in global placement, in the placer's second timing-driven
round, which sizes and buffers a copy of the design to weight the nets::

    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
    [CRITICAL RSZ-2008] buffering pin u_matched_filter/_20441_/Y: wire step options empty
    make: *** [Makefile:89: build/flow/results/ihp-sg13g2/coconut_btr/base/3_place.odb] Error 2

The same flow placed main's RTL before the frame-restart mend (CI at 50e0fd4).
The mend changes the matched filter's netlist, and the pin is an inverter
there (``_20441_``, driving a buffer and two more loads). A crash of the
resizer is a fault of the tool, and the design's placement is not the cause
that this run could find.

A probe in the same clone (not committed) added ``set_opt_config
-disable_buffer_pruning true`` to the global placement session, on the
reading that the buffering's pruning had left no option at a wire step.
Global placement then finished (18 minutes) and so did the resizing stage, but
detailed placement's repair stopped with a segmentation fault::

    repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
    Signal 11 received
     2# rsz::RepairSetup::setupMoveSequence(...)

So the probe moved the crash, and it is not in the flow. Main's flow through
placement, and so CI, stays failing until the resizer crashes are avoided or
the tool is mended. Releases 1.0.2 and earlier build at their own commits and
are not affected. CI at the merge commit f95d37a repeated the crash at the
same pin, after the same placer iteration (705, overflow 0.193), and ended
with exit 2 after 29 min 48 s. Not tried: another thread count, and the
placer without its timing rounds.

Run 35 tried both, and found that the probe's detailed-placement crash came
from the pruning setting itself (``runs/r35_tool_crashes.rst``).
