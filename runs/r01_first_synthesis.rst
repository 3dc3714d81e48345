Run 01: first synthesis and the filter length
=============================================

The whole design was synthesized with the flow's settings (ORFS Yosys with the
slang front end, hierarchical synthesis, the delay-mapping ABC script with
``ABC_AREA = 1``, Booth multipliers through ``SYNTH_ARGS = -booth``, ABC's
buffers removed), once with the planned 17-tap matched filter and once with 13
taps, on the RTL of commit ffb1520 (``VERILOG_TOP_PARAMS`` set the length).
Logic cells are the netlist's cells less buffers, ties and the nine macros.

========  ===========  ==================  ===========  ====================
MF_TAPS   all cells    buffers and ties    logic cells  matched filter cells
========  ===========  ==================  ===========  ====================
17        64,715       4,216               60,490       15,391
13        61,908       4,036               57,863       12,578
========  ===========  ==================  ===========  ====================

The largest units at 13 taps are the timing loop with its Farrow bank and
sample windows (about 15,300 cells in the loop's own module), the matched
filter (12,600) and the preamble search (8,400). Multipliers dominate: the
filter has 14 at 13 taps, and the loop has 14 (Farrow, derotation and error
detector).

The plan estimated 31,000 logic cells. Every accepted length leaves the design
well above that, so the shortest, 13 taps, comes nearest and is the one built.
Both counts lie under the locked ceiling of 1.5 times 41,334 cells (62,001).
No other logic was changed for size.

An earlier trial synthesis without Booth recoding gave 70,505 cells at 17 taps
(66,424 without buffers and ties). Booth recoding took 6% of the cells out and
shortens the multipliers, so the flow keeps it. A run with the area-mapping
ABC script (``ABC_AREA = 0``) gave 67,722 cells, 8,784 of them buffers, and
was not taken further.

Not checked here: timing of either netlist, which the placement runs measure.
