Changes after RTL freeze
========================

The changes after RTL freeze are kept outside the frozen RTL, constraints and
flow, so that make still rebuilds release 1.2's base from them.

* The RTL changes are two patches, ``eco/spill_wait.patch`` and
  ``eco/short_reset_region.patch``, that make applies in that order to a copy
  of ``rtl/`` and ``tb/`` in ``build/fix_source`` (``make fix_source``). The
  specification's section on changes after RTL freeze gives each change and
  its reason, and the interface specification gives the behaviour at the
  ports. Each patch carries the testbench's checks of its change.
* The changed RTL is laid out afresh at 1.1 GHz in release 1.2's footprint
  and gives ``saddleback_fix``.
* The I/O ECO moves the SAO pins to the north edge for the next top-level
  floorplan and meets the longer port budgets that come with it. It runs on
  the routed ``saddleback_fix`` and gives ``saddleback_eco``.


Changed revision
----------------

``saddleback_fix`` is made by the base's flow in a make of its own, with the
changed RTL, the base's functional constraints and the settings file
``eco/fix_layout_settings.tcl`` read over the flow's own. Synthesis of the
patched copy stands for the RTL in equivalence and sign-off
(``build/saddleback_fix/synth.v``). The floorplan places the pins and macros as
in the base, so the outline, pins, pin order and ports are release 1.2's, and
the spare groups stand at the base's places. The settings size the drivers of
every macro input pin at the clock tree, before the transpose control nets are
kept, and swap thresholds first in the repair after the tree, as in the
1.25 GHz grade.

``signoff/saddleback_fix.toml`` signs the revision off with the base's limits.
Its ``[frozen]`` table compares the final layout with release 1.2's routed DEF
and keeps the pins, their order, the ports and the outline, and a goal holds
setup at SS to at least 50 ps. make first compares the checksums of the
rebuilt base's routed DEF and netlists with ``eco/base_checksums.txt``
(``make check_base``), so that the footprint is compared with release 1.2's
own. The GDS is not compared, because its writer stamps the time, and it is
checked through the DEF that it is streamed from.

Releases 1.3 and 1.4 made ``saddleback_fix`` by a metal change on release 1.2's
routed base, mapped by hand onto spare cells. Its script, ``eco/fix.tcl``
with ``eco/fix_settings.tcl`` and ``eco/fix_checks.tcl``, is kept in the tree
and is no longer built. It runs at commit 7def08a, with the spill-wait patch
alone, and ``runs/016_metal_change.rst`` records it.


I/O ECO
-------

The I/O ECO is made by a script on the routed database of ``saddleback_fix``,
so its function is the patched RTL's. The macros, the clock tree and every
other pin are those of ``saddleback_fix``.


Pins and budgets
~~~~~~~~~~~~~~~~

The 178 SAO pins leave the east edge for the east half of the north edge. The
script finds the die's north edge, its midpoint and the macros that reach the
north core edge, and spreads the pins over the part of the east half that lies
east of the transpose row, where the output stage sits below the edge. The span
ends at the corner keep-out of the base floorplan (4 um from the core edge).
The pins are drawn on the base's vertical pin layer (M5), on its tracks, with
the same whole number of track pitches between neighbours. They keep the order
that they had along the east edge, and the northern end of the east edge goes
to the western end of the north span. This sends the pins of the registers
that stood furthest south to the corner nearest them.

.. figure:: eco_pins.png
   :width: 600
   :alt: north-east part of the routed ECO revision with the SAO pins

   North-east part of the routed ECO revision, with cells coloured by unit and
   the routing left out. The SAO pins (red bars) stand on the east half of the
   north edge. The red row just below them holds the buffers and inverters
   that drive the pins, which the ECO moved next to them, and the output
   stage's registers stay in the band along the east edge. Cells that
   synthesis left without a unit name take the unit of the cells that they
   share nets with.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - edge, base
     - edge, ECO
     - budget, base (ps)
     - budget, ECO (ps)
   * - ``sao_valid``, ``sao_data``, ``sao_tag``
     - out
     - east
     - north, east half
     - 365
     - 480
   * - ``sao_ready``
     - in
     - east
     - north, east half
     - 365
     - 365
   * - ``dec_valid``, ``dec_data``, ``dec_side``
     - in
     - west
     - west
     - 365
     - 455
   * - ``dec_ready``
     - out
     - west
     - west
     - 365
     - 365

``constraints/func.sdc`` takes the two changed budgets from the Tcl variables
``sao_output_delay`` and ``dec_input_delay`` and sets the base values where
they are not given. ``eco/func.sdc`` sets 480 and 455 ps and reads the base
file, so both revisions share every other constraint. Scan shift is the same
in both revisions.

Sign-off times the ECO with these constraints and holds them to the
specification's ECO limits, which set the ``dec_*`` input delays to 455 ps and
the ``sao_*`` output delays to 480 ps and keep every other limit of the base.
The ECO script also reads the external delay of ``sao_valid``,
``sao_data[0]``, ``sao_tag[0]``, ``dec_valid``, ``dec_data[0]`` and
``dec_side[0]`` from the constraints as it has read them, and stops unless
they are at least 480 and 455 ps, so that a wrong budget is caught before any
edit. The script stopped as intended when the SAO budget in a copy of
``eco/func.sdc`` was lowered to 470 ps.


Timing closure
~~~~~~~~~~~~~~

``eco/eco.tcl`` reads the routed ``saddleback_fix``, times it under the ECO
constraints and then makes these changes:

1. Every clock net and every cell that drives one is marked so that no repair
   touches it. The spares and the transpose control nets are already marked
   in that database.
2. The fillers are taken out and an incremental global route is opened.
3. The SAO pins are placed, and the buffer or inverter at each SAO port is
   moved next to its new pin.
4. Slew and capacitance are repaired with a margin of 10% below their
   limits, because sign-off reads the long port nets slower than the router's
   own extraction. Setup is then repaired by sizing and buffering, aiming at
   70 ps, under the base's worst path but beyond the base's aim, because the
   decoder inputs reach clock gates of the input stage whose clock comes well
   ahead of the registers' mean, and sign-off reads those paths a few
   picoseconds worse than the repair does. This repair is held to the cells
   on the moved and re-budgeted ports' paths: every other cell is marked for
   the one call. Left free, it resized some 360 cells of the filters'
   arithmetic on paths with over +70 ps, which the routed repair then had to
   win back (``runs/017_eco_changes.rst``). The hold cells stay barred, so
   that no delay cell lands on a port path.
5. Every cell that the ECO did not add, resize or move is locked, the changed
   cells are legalized, and the locks are released.
6. The wires of every net whose pins changed or moved are removed, the
   incremental global route is closed and the detailed router wires those
   nets. Every other marked net is made special for the route, which keeps
   its wires, since the router may otherwise rip up a clock net beside a
   moved cell. A route that stops on a pin without an access point
   (DRT-1231) has the wires of that pin's cell removed too and runs again.
7. The router's own repair on extracted parasitics follows, as a hook in
   ``tools/``. It repairs limits and setup again, and hold only at the
   endpoints under 18 ps, just under the base's worst routed reading, because
   the base meets hold and the routed wires show what every resized cell did
   to it. A last round mends limits alone. The rows are then filled again.
8. Every cell and net that was marked at the start must keep its master,
   place, connections and wire length, or the script stops. Only the buffers
   moved beside the new pins may move.

Timing of the unchanged nets comes from extraction of the base wiring
throughout, and only the nets that an edit touches are estimated until they
are routed. The script writes the slack of each port group before and after
the change (``eco_base_ports.rpt``, ``eco_placed_ports.rpt`` and
``eco_final_ports.rpt`` in the reports folder), the changes after each step
and ``eco_change_read.rpt``, which sorts every changed cell by step and by
port path.


Changes and frozen items
~~~~~~~~~~~~~~~~~~~~~~~~

At most 1,500 instances may be added, resized, moved or removed. The script
compares every logic cell with the base by name, master and place, and writes
the list to ``eco_changes.rpt``. A cell that was both resized and moved counts
under both, as the sign-off figures count it, so the total is the bound that
sign-off checks. Fillers and taps are not counted. The script stops if the
total exceeds the bound, and the ECO adds no flop.

``signoff/saddleback_eco.toml`` signs the revision off with the ECO's own
limits, those of the base with the two changed port budgets. Its ``[frozen]``
table compares the final layout with ``saddleback_fix``'s routed DEF and keeps the
clock tree, the logic, the ports, the pins and their order, and the outline,
with the SAO pins excepted. Its goal ``eco_cells``
holds the sum of ``cells_added``, ``cells_resized``, ``cells_moved`` and
``cells_removed`` to 1,500.

``scripts/compare_clock_tree.py`` shows that the clock tree is the base's. It
follows the clock from the ``clk`` port through every buffer and clock gate
down to the register and macro clock pins in both DEFs. It compares each
buffer and gate by master, place and orientation, and each net of the clock
network by its connections, and prints the first differences. It fails on any
difference and on a missing file or section or a line that it cannot read.

``scripts/compare_macros.py`` holds every macro of the ECO to its place and
orientation in the base, which the ``[frozen]`` table does not compare. It
fails on any moved, flipped, added or missing macro (``make eco_macros``).

Equivalence proves the routed ECO netlist, taken before fill, equal to the
synthesized netlist of the patched RTL, and that netlist equal to the patched
RTL, as the verification document describes for ``saddleback_fix``.
``scripts/check_spares.py`` holds every spare of the ECO to its cell, place,
orientation and connections in ``saddleback_fix``, so the ECO uses no spare.


Running the changes
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make fix_source``
     - the patched copy of the RTL and testbench in ``build/fix_source``
   * - ``make fix``, ``make fix_gds``
     - the layout of the changed RTL in ``build/saddleback_fix``, to
       ``detail_route.odb``, ``final.def``, ``final.v`` and ``final_power.v``,
       and ``final.gds``
   * - ``make fix_placed``, ``make fix_ci_flow``
     - the same layout to placement, and with its equivalence, floorplan check
       and early sign-off, as CI runs it
   * - ``make check_base``, ``make base_checksums``
     - the rebuilt base against release 1.2's checksums, and the checksums
       written again
   * - ``make fix_equivalence``
     - the routed netlist against its synthesis register by register, and that
       synthesis against the changed RTL
   * - ``make own_checks_fix``
     - the own checks of the changed revision
   * - ``make eco``
     - ``detail_route.odb``, ``final.def``, ``final.v``, ``final_power.v``,
       ``routed.v`` and ``pin_order.txt`` in ``build/saddleback_eco``
   * - ``make eco_gds``
     - ``final.gds``
   * - ``make eco_equivalence``
     - equivalence with the patched RTL
   * - ``make eco_clock_tree``
     - the clock tree against ``saddleback_fix``'s
   * - ``make signoff_eco``
     - the whole sign-off of the ECO revision

The base's results come from ``build/saddleback``, and the base's own targets
build them first where they are missing or out of date. The changed
revision's make builds its own results in the same way. ``ECO_BASE`` names
the routed database that the ECO starts from, ``build/saddleback_fix`` unless
given, and ``ECO_RESULTS`` another results folder. Every stage is redone only
when the content of its inputs changes.
