Hand-off views on run 12's database
===================================

The hand-off targets (``flow/handoff.mk``) were written and run on the final
database of run 12 (commit 4b6beff) and the parasitics of its sign-off run,
with the functional constraints of that commit, into a build folder of their
own. The main Makefile does not include the new file yet, so both were given
to make (``make -f Makefile -f flow/handoff.mk``)::

  make -j2 handoff HANDOFF_REVISION=r12 HANDOFF_OUT=<folder> \
    HANDOFF_DB=<run 12>/flow/results/ihp-sg13g2/coconut_btr/base/6_final.odb \
    HANDOFF_GDS=<run 12>/flow/results/ihp-sg13g2/coconut_btr/base/6_final.gds \
    HANDOFF_PARASITICS=<run 12>/signoff/coconut_btr/parasitics \
    HANDOFF_FUNC_SDC=<4b6beff's constraints/coconut_btr_func.sdc>
  make -k -j2 handoff-check <same variables>

Every tool ran on two threads beside a running flow (load about 6). From an
empty folder ``make handoff`` took 2 min 44 s and ``make handoff-check``
1 min 19 s. The views take 713 MB, most of it the database, the GDS and the
three SPEF files. Revision B has no database yet, so ``make handoff-b`` was
only expanded with ``make -n``. The same targets ran once more as they would
for revision B, on run 12's database with revision B's functional
constraints (``constraints/coconut_btr_func_b.sdc`` as it stands, not yet
committed) and the routing stage's ``5_route.odb`` as the base. Its slow
corner SDC gives ``smp_i[0]`` a maximum input delay of 6.7699 ns (4.2 ns
plus 2.570 ns), ``sym_i[0]`` a maximum output delay of 1.8301 ns (4.4 ns less
2.570 ns), and ``sym_ready`` the base's 5.8699 ns.

What was built
--------------

========================================  ===========================================================
view                                      how
========================================  ===========================================================
database, GDS                             copies
abstract                                  ``write_abstract_lef -bloat_occupied_layers``, 58 kB
netlists                                  ``write_verilog`` with filler cells left out, without and
                                          with supply pins (14.1 and 16.5 MB)
SPEF, three corners                       copies of sign-off's extraction (``parasitics/*.spef``)
standalone SDC, two modes, three corners  ``flow/handoff_sdc.tcl``, about 30 s each
Liberty, three corners                    ``flow/handoff_model.tcl``, ``write_timing_model``
                                          in 5 to 6 s after 25 s of loading
pin list                                  ``flow/pin_order.py``, 418 rows (362 signal pins and
                                          56 supply stripes)
========================================  ===========================================================

The sign-off SPEF files were taken rather than extracted again. Sign-off
extracted them with the kit's OpenRCX rules and its own via resistances, and
the corner scaling of the capacitance sits in their ``*C_UNIT`` line (1.12, 1
and 0.88 pF). The make rule refuses a SPEF file that is older than the database.

The standalone SDC is written in a session with the corner's Liberty files,
the database and the SPEF, after the mode's own SDC has been sourced as
sign-off sources it. ``write_sdc`` then gives every constraint, and each port
delay with a reference pin is rewritten as a plain number. A probe of
OpenSTA's reports showed how the reference pin counts: its late clock
arrival is added to a ``-max`` delay and its early arrival to a ``-min``
delay, for outputs as for inputs, and an output delay counts against the
capture edge. At the slow corner the reference register's arrival is
2.570 ns late and 2.325 ns early, so a 3.3 ns input budget reads::

  set_input_delay 5.8699 -clock [get_clocks {clk}] -add_delay -max [get_ports {smp_i[0]}]
  set_input_delay 2.3251 -clock [get_clocks {clk}] -add_delay -min [get_ports {smp_i[0]}]

The Liberty views are written from those files with the 174
``set_driving_cell`` lines left out. A view written with the derates taken
out as well came out identical to the byte, so ``write_timing_model`` uses no
derate.

What was loaded
---------------

==============================  ==========  =====================================================  ===================================
view                            tool        commands                                               result
==============================  ==========  =====================================================  ===================================
abstract                        OpenROAD    ``read_lef`` of the kit's technology, cells and        master ``coconut_btr``, BLOCK,
                                            SRAMs, then the block's; ``read_liberty`` of the       2,835 x 1,890 um, 362 signal pins,
                                            three views; ``read_verilog`` of a top that holds      VDD and VSS with 28 shapes each,
                                            one block; ``link_design``                             obstructions Metal1 to TopMetal1;
                                                                                                   links without a warning
netlist                         OpenROAD    ``read_lef``, ``read_liberty`` (slow),                 78,591 instances (880 antenna
                                            ``read_verilog``, ``link_design coconut_btr``          diodes, 9 SRAMs), 362 ports, no
                                                                                                   warning
netlist with supply pins        OpenROAD    the same                                               links, 364 ports, but STA-0201 on
                                                                                                   every supply connection (the kit's
                                                                                                   Liberty has no supply pins)
Liberty, three corners          OpenSTA     ``read_liberty`` of the corner's cells and of the      reads and links without a warning
                                            view, ``read_verilog`` and ``link_design`` of the
                                            top, ``read_sdc`` of the func SDC (its
                                            ``current_design`` line taken out)
netlist, SPEF, SDC              OpenSTA     ``read_liberty`` (corner), ``read_verilog``,           no warning, slack as below
(two modes, three corners)                  ``link_design``, ``read_spef``, ``read_sdc``
GDS                             KLayout     ``klayout.db.Layout.read`` (by hand)                   top cell ``coconut_btr``, 2,835 x
                                                                                                   1,890 um, SRAM layouts merged, no
                                                                                                   TopMetal2 shape
==============================  ==========  =====================================================  ===================================

The view scripts themselves printed no warning. The two Python scripts print
ORD-0039 (``.openroad ignored with -python``), and the pin list ends with a
swig note of a leaked ``odb::Rect``.

The netlist, its SPEF and the standalone SDC give exactly the sign-off
figures of run 12, so the rewritten delays hold the reference pins' timing:

=======  =======  ==================  ==================  ==================
mode     corner   setup (sign-off)    setup (hand-off)    hold, both
=======  =======  ==================  ==================  ==================
func     slow     -1.458 ns           -1.458 ns           -0.067 ns
func     typ      +2.789 ns           +2.789 ns           -0.084 ns
func     fast     +3.562 ns           +3.562 ns           -0.075 ns
shift    slow     +6.863 ns           +6.863 ns           -0.067 ns
shift    typ      +7.611 ns           +7.611 ns           -0.084 ns
shift    fast     +8.037 ns           +8.037 ns           -0.075 ns
=======  =======  ==================  ==================  ==================

The func TNS at the slow corner reads -8.636 ns in both.

On the port paths, the Liberty view under the top reads more slack than the
netlist with its SPEF, with the same constraints (worst slack, view against
netlist):

=======  =====================  =====================  =====================  =====================
corner   setup from inputs      setup to outputs       hold from inputs       hold to outputs
=======  =====================  =====================  =====================  =====================
slow     1.886 / 1.632 ns       2.375 / 2.388 ns       0.405 / 0.280 ns       0.495 / 0.448 ns
typ      3.015 / 2.862 ns       3.405 / 3.416 ns       0.254 / 0.157 ns       0.293 / 0.262 ns
fast     3.657 / 3.562 ns       3.972 / 3.982 ns       0.135 / 0.070 ns       0.191 / 0.167 ns
=======  =====================  =====================  =====================  =====================

The outputs agree within 13 ps for setup. The inputs do not: the view is up
to 0.254 ns optimistic for setup and 0.125 ns for hold at the slow corner.
A path report under the top shows why: the top's 5% derate scales the
view's clock-to-output arc (3.199 ns for ``sym_i[0]``), but the setup and
hold values of the inputs stand as written (a setup of -1.247 ns for
``smp_i[0]``), and those were written without variation, so the 5% on the
data path and the clock tree inside the block is missing from them. The
integration notes state the margin.

The list of changed instances was tried on two databases of run 12 that
really differ, the routing stage's ``5_route.odb`` against ``6_final.odb``
after the post-route repair::

  changed_instances: 4152 instances changed: 2453 added, 1620 moved, 542 resized, 8 removed
  changed_instances: added or moved 4081, 5.36% of the base's 76146 instances
  changed_instances: 704 of the changed instances are antenna diodes

Without the diodes that is 1,857 added, 542 resized and 8 removed, as the
run 12 record counts them. Its 471 moved cells are those that were resized
and moved, and 1,041 more cells moved without a resize (which step moved
them was not traced). Antenna diodes are
matched by name. The repair removed and inserted diodes over several rounds,
so a diode of one name need not be the same cell in both databases.

What was not done
-----------------

* Revision B's views: its database does not exist yet.
* The standalone SDC keeps every exception but not its written reason, since
  ``write_sdc`` drops comments. The reasons stay in ``constraints/``.
* Shift-mode Liberty views. The views time the func mode, with ``scan_en``
  and ``test_mode`` held at 0.
* Simulation of either netlist, and LVS of the netlist with supply pins
  outside the sign-off run.
* A chip-level place and route with the abstract. The abstract carries no
  antenna values, as OpenROAD writes none.
* The STA-0201 warnings of the netlist with supply pins stop at the
  message limit of 1,000, so only the first 500 instances' supply pins are
  listed, and the rest were not counted.

On run 20's database
--------------------

``make -j4 handoff`` (1 min 41 s) and ``make -k -j4 handoff-check`` (48 s)
ran on run 20's final database with the parasitics of its recorded sign-off
run and the committed constraints (files as commit 63dcfd3), into
``build/handoff/base`` (692 MB). Both ended with exit 0. What was loaded: the
LEF abstract and both netlists in OpenROAD (78,165 instances: 77,397 cells,
759 antenna diodes, 9 SRAMs; 362 ports), the netlist with each corner's SPEF
and each mode's standalone SDC in OpenSTA (six sessions, one corner each),
and each corner's Liberty model in a top-level session of its own. The
netlist sessions repeat sign-off's figures: setup +0.115 ns (functional mode,
slow corner) and hold +0.098 ns (shift mode, fast corner).

Revision B's views were built the same way (``make -j4 handoff-b``, 1 min 42 s;
``make -k -j4 handoff-check-b``, 56 s; both exit 0) from revision B's final
database, its sign-off run's parasitics and its functional constraints, into
``build/handoff/B`` (707 MB). Its netlist links 78,166 instances (one more
than the base), its pin order holds the 129 ``mon_out`` pins, and the netlist
sessions read setup +0.115 ns and hold +0.098 ns, as its sign-off run. Its
list of changed instances (``changed_instances.csv``) holds 1 added and 258
moved instances, as the ECO's own list.

On run 21's database
--------------------

``make -j2 handoff`` and ``make handoff-check`` ran on run 21's final
database with the parasitics of its sign-off run and the committed
constraints, into ``build/handoff/base`` (694 MB), beside revision B's ECO
and a sign-off run; both ended with exit 0. What was loaded, as on run 20: the
LEF abstract and both netlists in OpenROAD (77,967 instances: 76,900 cells,
1,058 antenna diodes, 9 SRAMs; 362 ports), the netlist with each corner's
SPEF and each mode's standalone SDC in OpenSTA (six sessions, one corner
each), and each corner's Liberty model in a top-level session of its own. The
netlist sessions repeat sign-off's figures: setup +0.074 ns (functional mode,
slow corner) and hold +0.100 ns (both modes, fast corner).

Revision B's views on run 21's base were built the same way (``make -j2
handoff-b`` and ``make handoff-check-b``, exit 0) from revision B's final
database, its sign-off run's parasitics and its functional constraints, into
``build/handoff/B`` (708 MB). Its netlist links 77,982 instances (76,902
cells, 1,071 antenna diodes, 9 SRAMs), its pin order holds the 129
``mon_out`` pins, and the netlist sessions read setup +0.074 ns and hold
+0.091 ns, as its sign-off run. Its list of changed instances holds 15 added
(the ECO's 2 buffers and 13 antenna diodes of its antenna round) and 258
moved instances; the ECO's own list, which leaves diodes out, holds 2 added
and 258 moved.

On run 22's database
--------------------

``make handoff`` (4 min 58 s) and ``make handoff-check`` (2 min 7 s) ran on
run 22's final database with the parasitics of its sign-off run and the
committed constraints, into ``build/handoff/base`` (694 MB), beside revision
B's ECO on 6 threads and CI; both ended with exit 0. What was loaded, as on
run 21: the LEF abstract (2,895 x 1,930 um block, 362 signal pins, VDD and VSS
with 29 shapes each) under a top in OpenROAD, both netlists in OpenROAD
(77,956 instances: 76,895 cells, 1,052 antenna diodes, 9 SRAMs; 362 ports),
the netlist with each corner's SPEF and each mode's standalone SDC in OpenSTA
(six sessions, one corner each), and each corner's Liberty model in a
top-level session of its own. The netlist sessions repeat sign-off's figures:
setup +0.101 ns (functional mode, slow corner) and hold +0.083 ns (both
modes, fast corner). The models' port slacks read within 0.23 ns of the
netlist's (slow corner: from inputs 2.062 against 1.834 ns, to outputs 1.986
against 1.999 ns for setup).

Revision B's views on run 22's base were built the same way (``make
handoff-b``, 5 min 24 s, and ``make handoff-check-b``, 2 min 24 s, exit 0)
from revision B's final database, its sign-off run's parasitics and its
functional constraints, into ``build/handoff/B`` (708 MB), beside a clean
rebuild's detailed route. Its netlist links 77,974 instances (76,897 cells,
1,068 antenna diodes, 9 SRAMs; 362 ports), its pin order holds the 129
``mon_out`` pins, and the netlist sessions read setup +0.101 ns and hold
+0.083 ns, as its sign-off run. Its list of changed instances holds 18 added
(the ECO's 2 buffers and the 16 antenna diodes of its two rounds) and 258
moved instances; the ECO's own list, which leaves diodes out, holds 2 added
and 258 moved. None of the views was used in a chip-level run.
