Changes after RTL freeze
========================

Two changes are made on routed databases after RTL freeze, each by a script,
so that the frozen RTL, constraints and flow stay as they are and make can
rebuild every database from them.

* The metal change of release 1.3 adds ``STATUS`` bit 3 (spill wait) and
  mends bank 1's enable, in metal and vias alone, on the routed base of
  release 1.2. It gives the base revision that ships from release 1.3,
  ``saddleback_fix``.
* The I/O ECO moves the SAO pins to the north edge for the next top-level
  floorplan and meets the longer port budgets that come with it. It runs on
  the routed ``saddleback_fix`` and gives ``saddleback_eco``.

``saddleback``, release 1.2's base, is still built from the frozen tree, and
the metal change starts from it.


Metal change
------------

The RTL change is a patch, ``eco/spill_wait.patch``, that make applies to a
copy of ``rtl/`` and ``tb/`` in ``build/fix_source`` (``make fix_source``).
It adds the spill-wait event to the line store, two delay flops that stretch
it to two core cycles, the sticky bit in the register unit with its clear and
its read, and the testbench's checks of bit 3. The interface specification
gives the bit's behaviour. Synthesis of the patched copy stands for the RTL
in equivalence and sign-off (``build/saddleback_fix/synth.v``).

The layout starts from release 1.2's routed base. make first compares the
checksums of the rebuilt base's routed DEF and netlists with
``eco/base_checksums.txt``, written by ``make base_checksums`` from release
1.2's build, and stops on any difference. The GDS is not compared, because its
writer stamps the time, and it is checked through the DEF that it is streamed
from.

``eco/fix.tcl`` then makes the change on that database:

1. It finds the signals that the new logic reads by query: the packer's valid
   and tail flag, the spill buffer's valid and the spill select in the line
   store, the write decode, write strobe, write data bit 3 and read decode of
   the register unit, and the core and AXI resets. The sticky bits 0 to 2 give
   the write decode and the AXI reset, and the script checks their gates one
   by one before it uses them.
2. It maps the new logic onto spare cells from a table in the script, which
   was written by hand from the synthesis of the patched RTL, since no tool
   computes a functional patch. Each spare is the nearest unused one of its
   type to the pins that it joins, in the table's order: the AXI side first,
   so that the sticky bit's loop stays by the register unit, then the event
   side by the line store. The resets are tapped on the nearest copy in their
   buffer trees.
3. It clones the NAND2 that drives ``ce_in`` of both bank 1 macros with a
   spare NAND2 for the lower macro, and times both pins before the change.
4. Only the ties of the inputs used are broken. A net longer than 60 um gets
   BUFx4f spares as repeaters, one beside the driver and one every 120 um.
5. The changed nets are routed incrementally. Every other net is made special
   for the detailed route, which holds its wires where they are, since the
   router otherwise jogs a neighbour's wire to reach a spare's pins.
6. The marks of the base flow are set again by the same queries (spares and
   their ties, the 80 transpose control nets, the clock network), and the
   change's cells and nets are marked too, so that no later repair touches
   them.
7. It times every tapped net before and after the change and every net of the
   change at SS and FF, and stops if a new path has under +50 ps of setup at
   SS or +15 ps of hold at SS or FF, if a new net's slew exceeds 288 ps, or if
   a tapped net falls below the lower of its base slack and those aims.

The stage writes ``fix_map.txt``, the spare that takes each register, gate and
repeater of the change with its pins, ``fix_nets.rpt``, every net that the
change touches, and ``fix_timing.rpt``. No cell is added, removed, resized or
moved. ``signoff/saddleback_fix.toml`` signs the revision off with the base's
limits, and its ``[frozen]`` table compares the final layout with release
1.2's routed DEF and keeps the base layers (the same cells in the same
places, fill included), the clock tree, the pins, their order, the ports, the
outline and the layers M8, M9, V7 and V8, which carry power alone. Its goal on
``nets_rerouted`` is the number of nets that the change touches, 42.

.. list-table::
   :header-rows: 1

   * - role
     - spares
     - function
   * - ``event_enable``, ``event_tail``, ``event_skid``, ``event_next``
     - NOR2, NAND2, NAND2, NOR2
     - the spill-wait event with the core reset, into the first delay flop
   * - ``event_delay1[3]``, ``event_delay2[3]``
     - core spare flops
     - the event delayed by one and two core cycles
   * - ``event_delay2_next``, ``event_held``
     - NOR2, NAND2
     - the second flop's reset, and the stretched event
   * - ``event_held_repeat0``, ``event_held_repeat1``
     - BUFx4f
     - repeaters of the stretched event to the register unit, 224 um
   * - ``status_clear_select``, ``status_clear``
     - NAND2, NOR2
     - the clear of bit 3 by a write of 1
   * - ``u_regs/status[3]``
     - AXI spare flop
     - the sticky bit
   * - ``status_keep``, ``status_set_n``, ``status_next``
     - NOR2
     - the bit's next state with the AXI reset
   * - ``read_data_n``, ``read_data``
     - INV, OAI21
     - bit 3 of the read data, ORed into the register's existing read data
   * - ``bank1_enable``, ``bank1_enable_repeat0``
     - NAND2, BUFx4f
     - the cloned enable of the lower bank 1 macro

``runs/016_metal_change.rst`` gives the spares, the timing and the layers of
the change. The integration notes give what a mask order needs.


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
   touches it. The spares and the metal change's cells and nets are already
   marked in that database.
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
   nets. A route that stops on a pin without an access point (DRT-1231) has
   the wires of that pin's cell removed too and runs again.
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
``scripts/check_spares.py`` holds every spare of the ECO, used or not, to its
cell, place, orientation and connections in ``saddleback_fix``, so the ECO
neither uses a spare nor alters the metal change.


Running the changes
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make fix_source``
     - the patched copy of the RTL and testbench in ``build/fix_source``
   * - ``make fix``, ``make fix_gds``
     - ``detail_route.odb``, ``final.def``, ``final.v``, ``final_power.v``,
       ``fix_map.txt`` and ``final.gds`` in ``build/saddleback_fix``
   * - ``make check_base``, ``make base_checksums``
     - the rebuilt base against release 1.2's checksums, and the checksums
       written again
   * - ``make fix_equivalence``, ``make fix_layers``
     - equivalence with the patched RTL, and the layers that the change alters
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
build them first where they are missing or out of date. ``ECO_BASE`` names
the routed database that the ECO starts from, ``build/saddleback_fix`` unless
given, and ``ECO_RESULTS`` another results folder. Every stage is redone only
when the content of its inputs changes.
