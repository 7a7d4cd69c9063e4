Integration notes
=================

Saddleback-DBF is delivered as a hard block for the decoder cores, one copy a
core and four on the die. Three revisions are delivered, all with the
function of the changed RTL (the frozen RTL with the changes after freeze
that the specification lists). ``saddleback_fix`` has the SAO pins on the east
edge and is a layout of its own in release 1.2's footprint: the outline, pins,
pin order and ports of release 1.2's base, with masks of its own on every
layer. ``saddleback_eco`` moves the SAO pins to the east half of the north edge
for the next top-level floorplan and is built on ``saddleback_fix``, with the
same clock tree. A top whose floorplan keeps SAO east takes
``saddleback_fix``, and one that moves it north takes ``saddleback_eco``.
``saddleback_1250``, a 1.25 GHz grade, is delivered in ``saddleback_fix``'s
footprint (see 1.25 GHz grade at the end of these notes). ``saddleback``,
release 1.2's base, is the frozen RTL's layout and is kept as the reference of
the footprint.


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
crossing in the block and none may be created at its ports. The timing models
have ``clk`` as their only clock pin, so against them the top gives the
AXI4-Lite paths the multicycle paths of AXI4-Lite ports at the top (under
Hand-off views).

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

The floorplan script places the pins along each edge. The delivered pin order
is read from each revision's routed DEF, as a list of edge, index, port, layer
and pin position, and the ECO revision differs from the base only in the SAO
pins.


Hand-off views
--------------

Each revision is handed off as one folder of views, made from its routed
database. ``make views_fix`` writes ``saddleback_fix``'s views to
``build/views/saddleback_fix`` and ``make views_eco`` writes the ECO
revision's to ``build/views/saddleback_eco``, with the same file names in
both. ``make views`` writes release 1.2's base to ``build/views/saddleback``.
A view is remade only when the content of its inputs changes.
``VIEWS_RESULTS``, ``VIEWS_FIX_RESULTS`` and ``VIEWS_ECO_RESULTS`` name the
routed results folder of each revision, which may be a read-only copy.

.. list-table::
   :header-rows: 1
   :widths: 14 26 40 20

   * - view
     - file
     - content
     - corner and mode
   * - GDS
     - ``saddleback.gds``
     - Layout of the block with the cell layouts merged. The SRAM macros are
       empty cells of their own names, because the kit has no layout for
       them.
     -
   * - LEF
     - ``saddleback.lef``
     - Outline, every signal pin with its shape and layer, ``VDD`` and
       ``VSS`` on the M9 straps, and obstructions over the whole block on M1
       to M8. M9 holds only the supply pins and is left open.
     -
   * - Liberty
     - ``saddleback_SS.lib``, ``saddleback_TT.lib``, ``saddleback_FF.lib``
     - Timing model of the block as one cell: setup and hold at the inputs,
       clock to output, the clock insertion delay, the minimum period and
       the corner's operating conditions.
     - ``func`` at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C)
   * - netlist
     - ``saddleback.v``, ``saddleback_power.v``
     - Routed netlist with the scan chains stitched, and the same netlist
       with the supply ports and connections.
     -
   * - SPEF
     - ``saddleback_SS.spef``, ``saddleback_FF.spef``
     - Parasitics extracted from the routed database.
     - SS at maximum RC, FF at minimum RC
   * - SDC
     - ``saddleback_func.sdc``, ``saddleback_shift.sdc``
     - Constraints of each mode as sign-off reads them, written out with
       every port delay resolved.
     - ``func``, ``shift``
   * - pin order
     - ``pin_order.txt``
     - Every signal port with its edge, its index along the edge, its layer
       and the centre of its pin, read from the routed DEF.
     -
   * - scan chains
     - ``saddleback_scan.txt``
     - The 16 scan chains in shift order, traced in the routed DEF, with the
       inversion from the scan input to each flop and the spare flops marked.
     - ``shift``
   * - SDC for the top
     - ``saddleback_top.sdc``
     - Multicycle paths that a top sources for its instances of the block, so
       that the AXI4-Lite pins are timed at the block's own ``clk_axi``
       relation against the timing models.
     - ``func``

Every revision delivers the same files, each in its own folder. The table
gives, for each file, the step that makes it and the checks that were run on
it or on the routed database that it is copied from. ``check_views`` is
``make check_views``, described below, and ``views_timing`` is ``make
views_timing``, which reads the netlist, the parasitics and the functional SDC
of each revision with the kit's libraries alone.

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 36

   * - file
     - corner or mode
     - made by
     - checked on it
   * - ``saddleback.gds``
     -
     - GDS merge of the routed layout (``make layout``, ``make eco_gds``),
       copied
     - Sign-off DRC and LVS of the revision, ``check_views``
   * - ``saddleback.lef``
     -
     - abstract from the routed database (``flow/views_abstract.tcl``)
     - ``check_views``: size, pins and directions against the routed DEF
   * - ``saddleback_SS.lib``, ``saddleback_TT.lib``, ``saddleback_FF.lib``
     - ``func`` at SS, TT and FF
     - timing model, one corner a session (``flow/views_model.tcl``)
     - ``check_views``: pins, operating conditions, clock pin, clock to
       output falling from SS to FF. Arcs are estimates (typical-only SRAM
       views)
   * - ``saddleback.v``, ``saddleback_power.v``
     -
     - routed netlist of the revision, copied
     - Sign-off testbench on the netlist, equivalence and LVS of the
       revision, ``check_views``, ``views_timing``
   * - ``saddleback_SS.spef``, ``saddleback_FF.spef``
     - SS at maximum RC, FF at minimum RC
     - extraction of the routed database (``flow/views_spef.tcl``)
     - ``check_views`` (present), ``views_timing``
   * - ``saddleback_func.sdc``, ``saddleback_shift.sdc``
     - ``func``, ``shift``
     - timing session after the clock tree (``flow/views_sdc.tcl``)
     - ``check_views``: no file read or named outside the views.
       ``views_timing`` (``func`` only): no unconstrained endpoint and no
       failed check of the constraints
   * - ``pin_order.txt``
     -
     - read from the routed DEF (``flow/views_pins.tcl``)
     - ``check_views``: every port once, placed as in the DEF and in order
   * - ``saddleback_scan.txt``
     - ``shift``
     - traced in the routed DEF (``scripts/scan_chain_view.py``)
     - ``check_views``: chains, order and parities against the delivered
       netlist, and a scan shift simulation of that netlist in the view's
       order
   * - ``saddleback_top.sdc``
     - ``func``
     - copied from ``constraints/top.sdc``
     - ``check_views`` (present, no file read or named outside the views),
       ``views_top``

Each timing model is written in a session of its own with only its corner
loaded, because with several corners loaded every model takes the slow
corner's clock to output. It is written from the functional constraints with
the driving cells taken out, because the model would count the driver into
every arc that starts at an input, and the top adds its own driver again.
That copy of the constraints still reads the sign-off command's helper, so it
stays in the work folder and is not delivered.

The SRAM macros have typical-only timing views, which are read at every
corner. Every figure that rests on them is therefore an estimate. Every port
is registered, so no port arc of the models passes through a macro.

The ASAP7 extraction rules hold a single RC model, so the SS and FF
parasitics are the same extraction. The SS file stands for the maximum and
the FF file for the minimum RC.

The SDC files need no other file. Each is written by the timer from a
session on the routed database in which the parasitics of SS and FF are read,
the mode's constraints are read with the clock tree built, and the clocks are
propagated. The constraints place every port budget at the mean clock arrival
of the block's registers, and the written file gives that budget as a number
against the clock pin of one register (``-reference_pin``), the one whose
arrival lies nearest the mean at both corners. Sign-off chooses that register
at each corner on its own, so a hand-off delay can differ from sign-off's by
the distance of the chosen register from the mean. Clocks, uncertainty,
loads, driving cells, case analysis and derates are those of the
constraints, and the reason for each exception is kept as a comment above
it. Times are in ps and loads in fF. The ECO revision's functional SDC
carries its 480 ps and 455 ps budgets.

Read by OpenSTA with the delivered netlist, the parasitics and the kit's
Liberty alone (``make views_timing``), the functional SDC of each revision
leaves no endpoint unconstrained. The slacks that this gives are listed in
the run records. They differ from sign-off's by the choice of reference
register described above, and sign-off's figures are the binding ones.

The pin order lists the west and east edges from north to south and the
north and south edges from west to east, with the index counted from 0 along
each edge. The ECO revision lists the SAO pins on the north edge.

``make check_views`` checks the views of every revision whose layout or views
exist, and fails unless every view is present and not empty, the LEF's size
equals the DEF's die, the pins of the LEF, the netlists and each Liberty cell
equal the DEF's ports with their directions, each Liberty has its corner's
operating conditions and marks the clock pin, the clock to output falls from
SS to TT to FF, no SDC reads a file or names one outside the views folder,
the pin order lists every port once, where the DEF places it and in order
along its edge, and the scan-chain view lists the chains of the delivered
netlist, which shift a pattern through correctly in simulation.


Scan chains
~~~~~~~~~~~

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Every register is a rising-edge scan flop clocked by ``clk``, and every flop
shifts while ``scan_en`` is 1, with the clock gates held open. The AXI
registers therefore shift on ``clk`` like the rest. Chains 0 to 14 hold the
core-clock flops, in strips from west to east, and chain 15 holds the AXI
registers. After the clock tree each chain is ordered so that the flops of one
clock leaf follow each other. In release 1.2 chains 0 to 14 hold 1,652 or
1,653 flops and chain 15 holds 181, 24,963 in all, of which 92 are spare
flops. The shift clock period is 10 ns.

Each revision delivers its chains in ``saddleback_scan.txt``, traced in its
routed DEF. The file holds eight header lines, then for each chain a
``chain`` line followed by one ``flop`` line per flop in shift order, the flop
next to the scan input first. Fields are separated by spaces, and instance
names are those of the netlist without escape characters.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - record
     - fields
     - content
   * - ``design``
     - name
     - ``saddleback``
   * - ``revision``
     - name
     - ``saddleback``, ``saddleback_fix`` or ``saddleback_eco``
   * - ``chains``
     - count
     - 16
   * - ``scan_flops``
     - count
     - flops in all chains
   * - ``spare_flops``
     - count
     - spare flops in all chains, then ``used`` and the number of them that a
       metal change has taken (0 in every revision)
   * - ``scan_enable``
     - port, value
     - ``scan_en 1``, the value that selects shift
   * - ``clock``
     - port, edge
     - ``clk rising``
   * - ``shift_period_ns``
     - period
     - shift clock period of the ``shift`` constraints
   * - ``chain``
     - index, scan input, scan output, length, output parity
     - output parity is the number of inversions, modulo 2, from the state
       of the last flop to the scan output, counting its QN output
   * - ``flop``
     - chain, position, instance, parity, spare
     - position counts from 0 at the scan input. Parity is the number of
       inversions, modulo 2, from the scan input to the flop's SI pin, so the
       flop holds the shifted-in bit inverted when it is 1. Spare is ``yes``
       for an unused spare flop, ``used`` for a spare flop that a metal change
       has taken as a functional register (none in any revision), and ``no``
       for the others.

The scan flops have only an inverted output (QN), so every flop inverts the
bit that it passes on, and a link between flops can also pass inverters. A
bit that enters at ``scan_in[i]`` leaves ``scan_out[i]`` after as many clocks
as the chain has flops, inverted when the last flop's parity and the output
parity add to an odd number.

Spare flops shift like every other flop. An unused one has its D input tied
low by the tie cell of its group, so in a capture cycle it loads 0. A used one
captures its register's next state like any functional flop. No revision
uses a spare flop.

``make check_views`` traces the chains again in the delivered netlist
(``saddleback.v``) and requires the same chains, order, parities and spare
marking, a header that agrees with the delivered shift SDC, and ``scan_en``
at every flop's SE pin with every flop clocked without inversion from
``clk``. It then shifts a known pattern through the delivered netlist in the
view's chain order, twice the longest chain and 32 cycles more, and requires
every chain to give the pattern back after its length with the view's
inversion.


Timing at the top
~~~~~~~~~~~~~~~~~

Every arc of the timing models starts or ends at the block's ``clk`` pin and
includes the block's clock tree, the arcs of the ``s_axi_`` pins too, which the
top times with the lines under AXI4-Lite ports at the top. The models give
that insertion delay as the clock tree path of ``clk``, from its earliest to
its latest register:

.. list-table::
   :header-rows: 1

   * - corner
     - ``saddleback_fix`` and ``saddleback_eco`` (ps)
     - ``saddleback_1250`` (ps)
   * - SS
     - 268 to 317
     - 259 to 311
   * - TT
     - 202 to 237
     - 193 to 228
   * - FF
     - 163 to 192
     - 154 to 183

The top's clock tree must
treat the block's ``clk`` pin as a sink with this delay, so that the clock
reaches the block's registers together with the top's own registers. The port
budgets assume that balance. An input budget is the time after the clock edge
at the block's registers within which the top must bring the input to its
pin, and an output budget is the time from the clock edge at the block's
registers that the top may spend from the pin to its capturing register.
They serve the planning of the top's wires and repeaters, and the top's
timing run, with the models and the top's own tree, is the check. Where the
top's tree misses the balance by some skew, that skew is taken from the
budgets of the ports that it affects.

The block keeps its own hold margin. Its layout repairs hold to 20 ps at
every corner, and a last round for slew limits on the routed wires may take a
few paths under that. Sign-off holds every revision to at least 15 ps at SS
and FF in both modes (a goal of each sign-off configuration). The recorded
sign-off runs of release 1.5 (runs 54 and 55) read +17.9 ps at FF and
+46.0 ps at SS in ``saddleback_fix`` and +17.6 ps and +44.5 ps in the ECO
revision, and the views' timing read of the delivered netlist and parasitics
gives +21.2 ps at FF and +46.6 ps at SS in ``saddleback_fix`` and +20.4 ps
and +46.6 ps in the ECO revision. A top that times the block flat, with its own clock arrivals and
parasitics, can read hold inside the block a few picoseconds worse than the
block's own run, and the margin above zero leaves room for that. The top
need not repair hold inside the block, and the timing models hide paths
inside it.


AXI4-Lite ports at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each timing model relates every pin to ``clk``, the ``s_axi_`` pins included.
Inside the block these pins are registered on ``clk_axi``, which the clock gate
passes only at the ``clk`` edges where the registered ``axi_phase`` was high.
The top drives ``axi_phase`` so that these edges are the rising edges of its
AXI clock, which is ``clk`` divided by two. An AXI path therefore has two core
cycles for setup and none for hold, as in the block's own timing. A top that
times the models without the lines below captures every AXI input one core
cycle after its launch and launches every AXI output one core cycle before the
edge that captures it, so every AXI pin fails setup at 1.1 GHz and at
1.25 GHz.

For each instance of the block, here ``u_saddleback`` with the AXI clock
``clk_axi``, the top sets:

.. code-block:: tcl

   set axi_inputs [get_pins -filter "direction == input" u_saddleback/s_axi_*]
   set axi_outputs [get_pins -filter "direction == output" u_saddleback/s_axi_*]
   set_multicycle_path 2 -setup -end -from [get_clocks clk_axi] -to $axi_inputs
   set_multicycle_path 1 -hold -end -from [get_clocks clk_axi] -to $axi_inputs
   set_multicycle_path 2 -setup -start -through $axi_outputs -to [get_clocks clk_axi]
   set_multicycle_path 1 -hold -start -through $axi_outputs -to [get_clocks clk_axi]

The setup multipliers count cycles of ``clk`` on the block's side (``-end``
for the inputs and ``-start`` for the outputs), so that both paths end at the
next rising edge of the AXI clock. The hold multiplier of 1 takes the hold
check back to the launching edge. Without it the hold check stays one core
cycle after the launch and fails, and a multiplier of 2 checks hold one core
cycle before the launch, which is looser than the block's relation. The lines
hold for every ``s_axi_`` pin, ``s_axi_aresetn`` included, because none of
them reaches a register on ``clk``.

Each level's views deliver these lines as ``saddleback_top.sdc``. The top sets
``saddleback_instances`` to its instances of the block and
``saddleback_axi_clock`` to its AXI clock, then sources the file after its
clocks and port delays.

``make views_top`` times a top against the timing models of every level at
each corner (SS, TT and FF, one corner a session). The top instantiates the
model's cell with every pin on a port of its own. Its ``clk`` has the period
of the level's limits and is propagated to the block's ``clk`` pin, and its
AXI clock has twice that period with its rising edges on those of ``clk``.
Every port has the budgets of the level's limits (``saddleback_eco`` its own)
against ``clk`` or the AXI clock, a ``BUFx4_ASAP7_75t_R`` on each input and
5 fF on each output, and ``scan_en`` is held at 0. The top's registers are
clocked at the model's clock tree path of ``clk``, the latest for a launch at
the top and the earliest for a capture in setup, and the reverse in hold, so
that a budget counts from the block's registers as under Timing at the top.
The check sources ``saddleback_top.sdc`` from the views and fails when a model
or that file is missing, a report cannot be read, a port group (``dec_``,
``sao_``, ``spill_``, ``fill_``, ``s_axi_`` and the others) has no setup or
hold path, a port that has an arc in the model has no constrained path, any
port path has negative slack, or a port path is not at the block's own edges.
Those are one period of the port's clock for setup (909 ps for the core ports
and 1,818 ps for the AXI ports, 800 and 1,600 ps in ``saddleback_1250``) and
the launching edge for hold. Where ``make views_timing`` has run, the check
prints the block's own worst slack of each port group beside the top's, and
fails when the model leaves other ports untimed than the block's own timing
does. Every model leaves 16 ports untimed: ``dec_side[31:21]``, which are
reserved and unloaded, ``s_axi_bresp`` and ``s_axi_rresp``, which are
constant, and ``scan_en``, which is held at 0.

The AXI ports read at the top, against the block's own timing of the
delivered netlist and parasitics (``make views_timing views_top`` on the
views of the recorded layouts of runs 54 to 56):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, top (ps)
     - setup at SS, block (ps)
     - hold at FF, top (ps)
     - hold at FF, block (ps)
   * - ``saddleback_fix``, ``saddleback_eco``
     - +570.5
     - +598.1
     - +34.7, +35.1
     - +46.8
   * - ``saddleback_1250``
     - +348.0
     - +378.6
     - +31.9
     - +44.3

The top reads the AXI ports 12 to 31 ps below the block's own timing, because
the block's AXI registers and the register that its budgets count from share
the clock path through the clock gate, whose variation the block's timing
removes and a top's cannot. For the other port groups the top reads setup
between 21 ps below the block's own (the ECO's SAO outputs at SS) and 4 ps
above it, and hold within 10 ps of it in either direction, as the models'
arcs are tables read at the top's slews. The block's own figures
remain the binding ones.


Spare cells
-----------

Every revision holds spare cells in its base layers, so that a functional fix
after its masks are made can be done in metal and vias alone. The
specification's floorplan section gives the plan and derives its pitch.
Every group holds one scan flop on the core clock, two NAND2, two NOR2, two
inverters, a buffer, an AOI21, an OAI21, an AO22 (a 2:1 multiplexer with one
of the inverters) and an XOR2, with a tie cell of its own, and three groups by
the register unit also hold two scan flops on ``clk_axi``. ``saddleback_fix``
and ``saddleback_eco`` hold 93 groups, one every 28.08 um and one in every core
tile that holds a cell, 1,215 cells in all.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - type
     - cell
     - count
     - connections as delivered
   * - ``sdf``
     - ``SDFHx1_ASAP7_75t_R``
     - 93
     - D tied low, CLK on a leaf of the ungated core clock tree, SE on
       ``scan_en``, SI and QN in a scan chain
   * - ``axisdf``
     - ``SDFHx1_ASAP7_75t_R``
     - 6
     - D tied low, CLK on a leaf behind the AXI clock gate, SE on ``scan_en``,
       SI and QN in chain 15
   * - ``nand2``, ``nor2``, ``inv``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``, ``INVx2_ASAP7_75t_L``
     - 186 each
     - every input tied low, output open
   * - ``buf``, ``aoi21``, ``oai21``, ``ao22``, ``xor2``
     - ``BUFx4f_ASAP7_75t_L``, ``AOI21x1_ASAP7_75t_L``,
       ``OAI21x1_ASAP7_75t_L``, ``AO22x1_ASAP7_75t_L``, ``XOR2x1_ASAP7_75t_L``
     - 93 each
     - every input tied low, output open
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 93
     - output ``spare_gNNN_tie_net`` to the spares of its own group only

Spare instances are named ``spare_gNNN_TYPE_I`` and found by that prefix. The
spares stage lists every spare with its cell, group, type, clock and place in
``spares.txt`` of the revision's results folder, and every spare is placed
fixed. No revision uses a spare. In ``saddleback_fix`` every placed cell lies
within 28.2 um of a spare of each type (27.5 to 28.2 um by type), and every
AXI register within 39.7 um of an AXI spare flop. The spares are 1.32% of the
standard-cell instances and 0.93% of the standard-cell area, taps and fill
left out. ``saddleback_1250`` holds 139 groups at its own pitch, within 23.0 um
of every cell (22.4 to 23.0 um by type) and 45.4 um of every AXI register.

A fix takes a spare by breaking its input ties in metal and routing its
output, which is open. A spare flop is already clocked, enabled for shift and
in a chain, so a fix that uses one changes neither the clock tree nor the
chain order. The check of the spares (``scripts/check_spares.py``, run among
the own checks of every revision) reports the groups, the farthest cell from
each spare type, and the clock net, leaf and chain of every spare flop, and
fails if a spare input is driven by anything but its tie, a spare gate output
has a load, a spare flop is off its clock or chain, or a spare differs
between the ECO revision and ``saddleback_fix``. The I/O ECO uses no spare.


ECO revision
------------

The next top-level floorplan moves SAO north. In the ECO revision the 178 SAO
pins move to the east half of the north edge. The output delay of the SAO
outputs (``sao_valid``, ``sao_data``, ``sao_tag``) rises to 480 ps, and the
longer route from the decoder raises the input delay of the decoder inputs
(``dec_valid``, ``dec_data``, ``dec_side``) to 455 ps. ``sao_ready`` and
``dec_ready`` keep 365 ps.

The ECO is a script applied to the routed database of ``saddleback_fix``. Clock
buffers, clock gates and their connections, the macros and every other pin
stay as they are. At most 1,500 instances are added, resized or moved, and any
new flop would join an existing clock leaf and scan chain (the ECO adds none).
The ECO netlist is proved
equivalent to the patched RTL and signed off again with the same limits and the
new budgets, and a script shows that its clock tree matches ``saddleback_fix``'s.
``saddleback_fix`` ships without this change, and both revisions are delivered
with their views. The figures of both revisions are recorded in the run
records.

In the ECO revision's views the LEF and the pin order place the SAO pins
(``sao_valid``, ``sao_ready``, ``sao_data``, ``sao_tag``) on the north edge,
and every other pin keeps its place, layer and shape. Its functional SDC
carries the 480 ps and 455 ps budgets, and the arcs of the SAO and decoder
ports in its timing models follow the moved pins and the repaired paths. Its
clock tree path is the base's.


1.25 GHz grade
--------------

``saddleback_1250`` is a faster part of the same function as
``saddleback_fix``, for a top whose core clock runs at 1.25 GHz. It is a
layout of its own, with its own masks, and not a metal change. Its outline,
pins, pin layers and shapes, pin order and ports equal ``saddleback_fix``'s,
so a top places it where it places ``saddleback_fix`` and changes no wire to
its pins. Sign-off's frozen check compares the footprint with
``saddleback_fix``'s routed layout, and the views check compares the LEF pins,
the size and the pin order with ``saddleback_fix``'s views. A top whose core
clock runs at 1.1 GHz or below takes ``saddleback_fix`` or
``saddleback_eco``. The ECO revision, with the SAO pins on the north edge, is
not built for the grade, so a top that moves SAO north has no 1.25 GHz part.

The grade takes ``clk`` at 800 ps and makes ``clk_axi`` at 1,600 ps from it
with the same clock gate, so the top's AXI clock runs at 625 MHz and
``axi_phase`` follows it as at 1.1 GHz. Scan shift stays at 100 MHz. Every
port budget stays the same in picoseconds, as the table under Port timing and
edges gives (365, 410 and 820 ps), so the block takes the whole of the shorter
cycle and the top keeps the same time for its wires. The control ports keep
40% of the period, 320 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``saddleback_1250`` at 1.25 GHz (run 56)
     - ``saddleback_fix`` at 1.1 GHz (run 54)
   * - setup slack at SS, promised to the top
     - at least 25 ps (+39.7 ps in run 56)
     - at least 50 ps (+82.0 ps)
   * - hold slack at SS and FF
     - at least 15 ps (+40.2 and +15.1 ps)
     - at least 15 ps (+46.0 and +17.9 ps)
   * - clock latency and skew at the registers
     - 328 ps, 32.0 ps
     - 338 ps, 32.6 ps
   * - power in the workload run
     - 181.4 mW
     - 159.1 mW
   * - static IR drop, VDD and VSS
     - 1.61% and 2.03%
     - 1.42% and 1.78%

The grade promises 25 ps of setup slack at SS, not the 50 ps of the 1.1 GHz
revisions, because the same outline leaves its repair little area and its
worst paths are logic depth that synthesis at 800 ps only just closes. The
clock latency is 10 ps shorter and the skew 0.6 ps narrower than at
1.1 GHz. The
macros' power for the IR drop is scaled by 1.25/1.1 (2.85 mW for the 256x128
macro and 1.14 mW for the others). The views' timing of the delivered netlist
and parasitics reads +34.5 ps of setup at SS and +17.0 ps of hold
at FF. The grade's views are made by ``make views_grade`` into
``build/views/saddleback_1250``, with the file names of the other revisions.
The clock insertion delay in its timing models is its own, and the top's tree
must balance to it as described under Timing at the top.
