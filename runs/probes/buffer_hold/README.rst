Buffer hold probe
=================

Measures on the RTL, with the project's testbench, the moments that decide
whether a burst takes a buffer or is dropped, for every filter length (13, 15,
17, 19 and 21 taps): the reference model's generator writes four scenarios of
bursts of 64 to 512 symbols at every offset index, with ``sym_ready`` held
high (three with no burst waiting for its carrier's context, one with second
bursts that wait, and the case of a third burst that starts before the first
one's release); ``probe_top.sv`` logs window starts, buffer frees, releases
and symbol offers beside the testbench; ``summary.py`` reads the logs.

Run from the project's root: ``runs/probes/buffer_hold/build.sh`` (about a
minute for each filter length; output under ``build/probes/buffer_hold``).
``summary.txt`` is its output for the RTL of commit 0da9d09, and for 13 and 21
taps on the releases' RTL (commit e15068e), with the same figures: every scenario
passed the testbench's own checks, the third burst of the last case was
dropped at every length, and the figures are those of the Coconut-BTR
interface, section Burst without a free buffer. Every scenario starts the
carriers at one place in the bank's four-cycle turn, so the release figures
are one point of the range that the Coconut-BTR specification, section Slot
table, gives.
