Integration notes
=================

Saddleback-DBF is delivered as a hard block for the decoder cores, one copy a
core and four on the die. Two revisions are delivered. The base revision has
the SAO pins on the east edge, and the ECO revision moves them to the east half
of the north edge for the next top-level floorplan. Both revisions have the
same function, the same RTL and the same clock tree.


Clocks and ``axi_phase``
------------------------

The block takes one clock, ``clk``, at 1.1 GHz (909 ps) in functional mode and
at 100 MHz in scan shift. Its AXI4-Lite clock, ``clk_axi``, is made inside by a
single clock gate on ``clk``, enabled by the registered input ``axi_phase``.

The top drives ``axi_phase`` high in every core cycle that begins with a rising
edge of its 550 MHz AXI clock, and low in the others. The 550 MHz clock must
therefore be derived from the core clock with its rising edges on rising edges
of ``clk``. The block's ``clk_axi`` then rises at the same core edges as the
top's AXI clock, and every path between the two domains is synchronous. The
AXI4-Lite master must run on that clock, and its ports are timed against
``clk_axi`` as it arrives at the block's registers. There is no asynchronous
crossing in the block and none may be created at its ports.

During scan shift the gate is held open by ``scan_en``, so the AXI registers
shift on every ``clk`` edge.

Port budgets count from the mean clock arrival at the port registers. The
clock insertion delay of each revision is part of its timing model, and the
top must use it when it times the paths to the block's ports.


Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both are
active low and must be synchronous to their own clock. The block registers
each of them once and does not synchronize them, so the top provides
synchronized resets that meet the port budgets. ``axi_phase`` keeps toggling
while ``s_axi_aresetn`` is low, because only ``clk_axi`` samples it.

The two resets may be given together or alone. A core reset alone empties the
pipeline and the line store, advances the spill epoch and leaves the
registers. An AXI reset alone returns the registers to their reset values
while the core keeps running, and leaves the spill epoch unchanged. Both resets
together, as at power-on, clear the epoch, and the spill memory must then hold
no tail of the block.
The interface specification gives the effect of each reset on every port and
the handshakes at reset entry and exit.


Port timing and edges
---------------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
     - budget, base (ps)
     - budget, ECO (ps)
   * - decoder input
     - west
     - 194
     - 365 in and out
     - 455 in, 365 out
   * - SAO output
     - east (ECO: east half of north)
     - 178
     - 365 in and out
     - 480 out, 365 in
   * - spill and fill
     - south
     - 164
     - 410 in and out
     - 410 in and out
   * - AXI4-Lite, against ``clk_axi``
     - south
     - 107
     - 820 in and out
     - 820 in and out
   * - clock, phase, reset and scan
     - south
     - 36
     - 40% of the period
     - 40% of the period

Every input is registered next to its pin and every output comes from a flop,
so the block adds no combinational path between ports. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving each input and a load of 5 fF on each output. In
scan shift every port has 40% of the 10 ns period.


Spill and fill memory
---------------------

The spill and fill ports connect to a memory outside the block that stores
tails that do not fit on chip. It has these obligations:

* It accepts every spill and returns the tails through the fill port in the
  order in which they were spilled, with data and index unchanged.
* It accepts spills and returns fills without waiting on the block's outputs.
  ``spill_ready`` must not depend on ``fill_ready``, and ``fill_valid`` must not
  depend on ``spill_valid`` or on the SAO port. The block may need a fill
  before it can make further progress.
* It returns fills as early as ``fill_ready`` allows. The line store waits
  while the tail it needs is outside, so a late fill costs cycles directly.
* It holds up to 2,560 tails for each block, the tails of an 8,192-wide row
  that do not fit the 512 entries on chip. At 64 bits each that is 163,840
  bits (20 KiB) for each copy of the block.
* After a core reset it may still return tails of the old epoch, which the
  block drops. When both resets are asserted together it discards every tail
  of the block, because the epoch is then cleared. The two resets must overlap
  by at least one cycle at power-up, or the epoch is unknown. The epoch has 3 bits, so such tails must be returned or
  discarded before seven further core resets.

At most 24 tails leave and 24 return for each CTB. At 8Kp120 this is about
200 MB/s in each direction, and at the block's full rate of 420 cycles a CTB
about 500 MB/s.


Power
-----

The block's supply pins are its M9 straps. Its static drop of at most 3% on
each rail is measured from feed points on these straps, on a 50 um grid for
each rail with the two rails offset by 25 um, which stand for the die's bumps.
The die's own drop down to the straps adds to it, so the top shares the total
allowed drop of each rail between the two levels.


Pin order
---------

The order of the pins along each edge is given by the floorplan script, which
writes it as a list of edge, index, port, layer and pin position. It is
delivered with each revision, and the ECO revision differs from the base only
in the SAO pins.


Hand-off views
--------------

The Makefile builds every view of both revisions from the routed database of
each revision.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - Layout of the block with the cell and macro layouts merged.
   * - LEF
     - Abstract with the outline, the signal pins on their edges, the M9
       supply straps and the routing obstructions.
   * - Liberty
     - Timing model at the setup corner (SS, 0.63 V, 100 C) and the hold
       corners (SS and FF), with the port timing and the clock insertion
       delay. Macro paths rest on typical-only macro views, so their figures
       are estimates.
   * - netlist
     - Routed Verilog netlist with the scan chains stitched.
   * - SPEF
     - Parasitics extracted from the routed database for each corner.
   * - SDC
     - The block's constraints by mode (``func`` and ``shift``), with the
       clocks, the generated ``clk_axi``, the port budgets, the drivers and
       the loads.


ECO revision
------------

The next top-level floorplan moves SAO north. In the ECO revision the 178 SAO
pins move to the east half of the north edge. The output delay of the SAO
outputs (``sao_valid``, ``sao_data``, ``sao_tag``) rises to 480 ps, and the
longer route from the decoder raises the input delay of the decoder inputs
(``dec_valid``, ``dec_data``, ``dec_side``) to 455 ps. ``sao_ready`` and
``dec_ready`` keep 365 ps.

The ECO is a script applied to the routed database of the base revision. Clock
buffers, clock gates and their connections, the macros and every other pin
stay as they are. At most 1,500 instances are added, resized or moved, and any
new flop joins an existing clock leaf and scan chain. The ECO netlist is proved
equivalent to the frozen RTL and signed off again with the same limits and the
new budgets, and a script shows that its clock tree matches the base's. The
base revision ships without this change, and both revisions are delivered with
their views. The figures of both revisions are recorded in the run records.
