Spare cells, control nets and the recorded runs of release 1.2
==============================================================

Release 1.2 adds spare cells to the base layers, keeps hold cells off all 80
transpose address and enable pins, flips the transpose macros
(``013_transpose_flip.rst``) and adds a scan-chain view to the hand-off views.
The RTL, outline, pins and constraints are those of release 1.1.

Spare cells
-----------

A new flow stage between the scan swap and global placement places the
spares (``flow/spares.tcl``). It first places the logic alone, reads from that
placement the cell area and the registers of every 28.08 um tile, and throws
the placement away. It then sets one group of 13 cells in every tile whose
cells cover at least 2% of it and two in every tile where the filters, the
packer, the write queue and arbiter or the register unit hold at least half
of the registers, and places every cell fixed at the nearest free sites of
the rows. The specification's floorplan section derives the mix and the
pitch. The stage's report of the routed base:

.. code-block:: text

   groups 86
   axi_groups 3
   spare_cells 1124
   spare_area_um2 133.84

53 of the 108 tiles hold logic, 33 of them get two groups, and 10 tiles with
under 2% of cells (the strips above the transpose row and at the core's east
edge) get none. The spare check on the routed base
(``scripts/check_spares.py``):

.. code-block:: text

   spares of base in build/saddleback/final.def: 86 groups, 1,124 cells of 133.8 um2
     1.27% of the 88,202 standard-cell instances and 0.88% of their 15,234.8 um2, ...
     type    spares              farthest cell (um)  cell
     sdf     86                  32.5                port_buffer_221
     nand2   172                 32.5                port_buffer_221
     buf     86                  33.2                port_buffer_221
     oai21   86                  33.3                port_buffer_221
     axisdf  from 175 AXI flops  24.6                u_regs/s_axi_rdata[11]$_DFFE_PP_
   PASS spares base flops: 92 spare flops on the right clock, on scan_en and in their chains, each on a leaf of the tree

The farthest cell from a spare of each type is a port buffer at the east
edge, 31.9 to 33.3 um away, against the 32 um that the specification's fix
budget allows, which is about 1 ps of the 91 ps. The check reads 372.8 um from
the farthest cell to an AXI spare flop, which stands by the register unit at
the west, and 24.6 um from the farthest AXI register.

The first layouts with spares failed in two places that the flow now handles.
A net marked as not to be touched refuses new connections (ODB-0373), so each
tie net is marked after its group is connected. The own checks read the flow
settings line by line, and the list of spare cells is therefore written on one
line.

Sign-off needed no entry for the spares. Its structure and equivalence checks
passed on the placed and routed netlists with them. The project's own
equivalence pairs registers one to one, so its copy of the layout netlist
leaves the spares out (``scripts/drop_spares.py``), once it has found that
nothing functional reads them. It bypassed 92 spare flops in their chains and
left out 1,124 cells, and both steps of the proof passed. The script refused a
copy in which a spare NAND2's output drove a functional gate:

.. code-block:: text

   FAIL spare_g010_nand2_0/Y is read by _082301_/A (XNOR2x2_ASAP7_75t_R)
   drop_spares.py: 1 reads of spare cells by functional logic in bad.v

Transpose control pins
----------------------

In release 1.1 the nets from each transpose address and enable select to its
macro pins were kept free of hold cells only once the setup repair after the
clock tree had run, and that repair also mends hold. It had put a hold cell
at 7 of the 80 pins. The nets are now kept before any repair after the tree,
and the walk back from a pin also passes delay cells. No control pin is driven
by a hold cell in either revision, and no bank's worst arbiter path carries
one. Read on the views at SS (``make paths``):

.. list-table::
   :header-rows: 1

   * - bank
     - arbiter path, 1.1 (ps)
     - arbiter path, 1.2 (ps)
     - read path, 1.1 (ps)
     - read path, 1.2 (ps)
   * - 0
     - +144.0
     - +182.1
     - +298.5
     - +262.8
   * - 1
     - +115.5
     - +198.8
     - +327.3
     - +282.5
   * - 2
     - +138.7
     - +163.6
     - +294.4
     - +337.7
   * - 3
     - +101.3
     - +149.7
     - +291.7
     - +337.5

The read path is the worse of the bank's two macros. Control pins driven by a
hold cell fell from 7 to 0 and data pins from 579 to 517.

Clock skew
----------

``flow/skew.tcl`` (``make skew_read``) reads the earliest and the latest
register of the core clock on the routed base, one corner a session, follows
both up the tree to the net where their paths part, and times the paths that
start or end on their two leaves.

.. code-block:: text

   corner SS registers 24804 spread_ps 34.2
   early spare_g069_sdf_0/CLK 318.4
   late u_transpose/u_write_queue/g_bank[0].data[98]$_DFF_P_/CLK 352.6
   common nets 3, last clknet_1_0_0_clk
   early leaf clknet_leaf_218_clk sinks 3 setup_to 665.0 setup_from 670.4 hold_to 83.2
   late leaf clknet_leaf_4__027195_ sinks 24 setup_to 169.0 setup_from 409.4 hold_to 67.5

The two paths part at the second level of the tree. The early one reaches a
spare flop through eight buffers, the last four of them BUFx4f down to a leaf
of three sinks east of the transpose row. The late one passes four buffers,
the write queue's bank clock gate (40 ps from its clock pin to the next
buffer at SS) and the gated branch's own root and leaf buffers (102 ps from
there to the flop). The latest rise at each pin, which the listing gives,
puts the two 39.3 ps apart at SS. The spread therefore comes from the tree builder's
coarse balance of gated against free branches, and in release 1.2 the
earliest sinks are spare flops on small leaves. At FF the pair is the same
spare flop against a write-queue slot flop, 20.4 ps apart. The spread costs no
slack: paths into the late leaf keep 169 ps of setup, and paths on both leaves
keep 67 ps of hold or more at SS. The block's worst setup path
(``u_input/comp[1]`` to ``u_input/lrows[2]``, +74.1 ps) is launched 49.6 ps
after its capture clock, of which the common path gives back 43.4 ps, so it
carries 6.2 ps of skew. The tree was left as it is.

ECO margin
----------

The ECO's repair aimed at 75 ps in release 1.1, above the base's worst path,
because sign-off read the decoder paths through the input stage's clock gates
about 4 ps worse than the repair. With the base's worst path now at +74.1 ps
in the router's extraction, an aim of 75 ps would repair base paths away from
the moved pins, so the ECO aims at 70 ps. The ECO of the recorded runs
changes 1,125 cells (929 instances, some both resized and moved) against 429
in release 1.1: once the SAO pins have moved it finds 236 slew and 44
capacitance misses (with the slew margin of 10%) and 188 setup misses under
the new budgets, and mends them with 660 resized, 201
moved and 264 added cells. Why the moved pins cost more than in release 1.1
was not read.

Slew at a hold cell
-------------------

The first recorded runs of release 1.2 (runs 30 and 31, commit 9f2a4aa,
``make signoff SIGNOFF_FLAGS=--record``) failed the electrical check of both
revisions on one pin each, and passed every other check:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold18209/Y 0.3261 ns (at most 0.32)
   fail slew/func/SS: 1 pins over; worst hold14215/Y 0.3234 ns (at most 0.32)

The first line is the base's and the second the ECO's, and the shift mode
failed in the same way. ``hold18209`` is an HB1xp67 hold cell that drives
13.6 fF of wire and pin to ``wd_in[60]`` of the lower overflow macro, across
the pin channel. The router's extraction gave 311.5 ps on that net and
sign-off's 14.1 fF and 326 ps. The repair on routed wires mends slew only
where a limit is broken, so the flow's 10% slew margin never applied to the
hold cells that the routed repair had itself placed, and several stood within
10 ps of 320 ps.

The routed repair of both revisions now ends with one round for limits alone,
under a design slew limit of 288 ps (10% under the Liberty's), without hold
repair. In the base it resized 10 cells; the worst hold at FF in the router's
extraction went from +20.4 to +18.8 ps, where ``hold18209`` became a
BUFx2. Two other ways were tried and left: the same limit over the whole
routed repair added 2,186 hold cells and 128 um2, and a last round that also
repaired hold added 2,369 hold cells to endpoints that already met the
margin. A partial sign-off (``--only slack,electrical``) then passed both
revisions, with the worst slew at 296 ps.

The three pins that stay over 288 ps in the flow's report are the NAND2x1
that drives ``ce_in`` of both bank 1 macros and those two pins (399 ps at the
driver in the ECO's final report). That net is kept free of hold cells and is not changed by repair.
Neither the kit's Liberty nor the macros' views give those pins a slew limit,
and sign-off does not count them. The path keeps about 200 ps of setup at SS.

Recorded runs
-------------

Runs 32 and 33 are the whole sign-offs of both revisions on commit f0060ed,
made by ``make signoff SIGNOFF_FLAGS=--record``, which wrote
``runs/signoff.csv``. Both passed, with ``signoff/pending`` empty::

   SIGNOFF PASS saddleback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS saddleback_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The layouts came from the content stamps of the runs before, so the step
``layout`` took 78 s. The own checks of both revisions, the ECO's comparisons
and equivalence, the views check and the views' timing passed. Sign-off read:

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 32)
     - ECO (run 33)
   * - setup, func SS / TT / FF
     - +83.4 / +230.8 / +288.0 ps
     - +76.8 / +190.7 / +245.0 ps
   * - hold, func SS / FF (shift the same within 0.3 ps)
     - +50.2 / +16.7 ps
     - +51.3 / +18.0 ps
   * - worst hold at FF
     - packer ``out_slot[33]`` to ``wd_in[33]`` of slot macro 11
     - packer ``out_slot[6]`` to ``wd_in[6]`` of slot macro 8
   * - clock latency, skew, port skew, clock slew
     - 336, 30.3, 12.8 ps, 30.9 ps
     - 336, 30.1, 12.7 ps, 30.9 ps
   * - static IR drop, VDD / VSS
     - 1.42% / 1.78%
     - 1.42% / 1.78%
   * - power, workload run
     - 158.9 mW
     - 159.2 mW
   * - placed instances, cell area
     - 88,202, 15,235.0 um2
     - 88,466, 15,271.9 um2
   * - changed cells (limit 1,500)
     - n/a
     - 1,125: 264 added, 660 resized, 201 moved
   * - worst slew (limit 320 ps)
     - 296 ps (``hold18715``)
     - 296 ps (``hold18715``)
   * - DRC beyond the stock markers, router violations
     - 0, 0
     - 0, 0
   * - lines, branches, mutants, control mutants
     - 99.2%, 99.0%, 28 of 30, 19 of 20
     - the same

The planted faults were caught, 8 of 8 in the base and 5 of 5 in the ECO, and
the hold goal of 15 ps passed in both revisions. Hold at FF in the base is
2.1 ps under release 1.1's +18.8 ps: the limits round rerouted the nets that
it changed, and the worst path at FF moved to another slot macro's write data.
