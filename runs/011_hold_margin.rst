Hold margin and the macro-input hold delay
==========================================

Release 1.0 signed off both revisions with +4.5 ps of hold at FF, on an
overflow-queue register pair left at the router's 5 ps repair margin, and with
the worst setup path at SS ending at a transpose address pin behind a 150 ps
hold cell. Runs 16 to 22 find the cause of both, fix it in the flow and keep
the RTL, the outline, the macro places, the pins and the constraints of
release 1.0.

Read of release 1.0 (run 16)
----------------------------

Run 16 rebuilt commit 9fdd0d3 (the layout of release 1.0, unchanged since
commit b8e4507) and read it twice: sign-off's timing group alone on both
revisions (``signoff run ... --only timing``), which reports the five worst
paths of each clock group by mode and corner, and ``make paths``, which reads
the ten worst endpoints each way, and the arbiter and transpose read paths of
every bank, from the delivered netlist and parasitics of each revision
(``flow/paths.tcl``, OpenSTA with the kit's Liberty).

.. list-table::
   :header-rows: 1

   * - revision, mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - base, ``func``, SS
     - +76.0, transpose bank 3 address pin
     - +34.7, scan link between units
   * - base, ``func``, FF
     - +292.3, ``fill_valid``
     - +4.5, overflow macro 1 write data
   * - base, ``shift``, SS
     - +5,563.0, ``s_axi_wvalid``
     - +31.6, ``s_axi_wdata[15]``
   * - base, ``shift``, FF
     - +5,751.6, ``s_axi_wvalid``
     - +4.5, overflow macro 1 write data
   * - ECO, ``func``, SS
     - +61.0, ``dec_valid`` to an input-stage clock gate
     - +34.7, as the base
   * - ECO, ``func`` and ``shift``, FF
     - +230.9 (``func``), ``dec_valid``
     - +4.5, as the base

In the views' read at SS the ten worst setup endpoints were one transpose
address pin (+74.5 ps) and nine registers of the luma filters' arithmetic
(+79.6 to +83.0 ps). At FF the ten worst hold endpoints were nine write-data
pins of overflow macro 1 (+6.1 to +12.4 ps) and one scan input (+12.5 ps).

The worst setup path of the base, from sign-off's report:

::

   0.3810 ^ u_vfilter/rb_by[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.5240 v u_vfilter/rb_by[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   ...      XOR2, AO221, OR5, NAND2, OR5, OR3, OR3, INVx2, INVx1   (compare and grant)
   0.8931 v _124620_/Y (OA331x1_ASAP7_75t_R)                        (address select)
   0.9186 ^ _124621_/Y (INVx4_ASAP7_75t_SL)
   1.0719 ^ hold19554/Y (HB1xp67_ASAP7_75t_R)                       (153.2 ps)
   1.0753 ^ u_transpose/g_bank[3].u_lower/u_macro/addr_in[2] (fakeram7_256x32)
            0.0760   slack (MET)

The read-back position register ``rb_by[3]`` sits behind a clock gate, so it
is clocked 70 ps after the macro, and its compare and grant drive the select
of every bank's address. The hold cell stands between that select and the
pin, where every path to the pin passes it.

Hold at the transpose address pin
---------------------------------

The short path to the same pin comes from the write queue's address register
through the same select. At FF in the views' read:

.. list-table::
   :header-rows: 1

   * - part
     - FF (ps)
   * - macro clock (late) against the register's clock (early)
     - +26.6, of which 7.3 nominal and 19.3 from the 5% derates
   * - hold uncertainty
     - +8.0
   * - clock reconvergence credit (the branches part near the root)
     - -3.9
   * - macro hold time
     - +50.0
   * - required after the register's clock
     - 80.7
   * - register, select, inverter and wire
     - 80.3
   * - hold cell ``HB1xp67`` after the inverter
     - 50.2

Without the cell the pin missed hold at FF by 0.4 ps, and the repair added the
smallest hold cell, which gave 52 ps of slack. At SS the pin needs no hold
delay at all: it has +178 ps with the cell and about +76 ps without it. The
same cell drives the 8.6 fF wire to the pin, and at SS it takes 102 ps (fall,
views) to 153 ps (rise, 0.20 ns output slew, late derate, sign-off), two to
three times its FF delay. That ratio, on a cell that FF alone asks for, is the
150 ps that the arbiter path carries at SS.

The 4.5 ps at FF is the same sum on overflow macro 1: its clock arrives
31.8 ps after the launching register's, the uncertainty adds 8.0 ps, the
reconvergence credit returns 22.4 ps and the macro holds 50.0 ps, so the data
must arrive 67.4 ps after the launching clock. Register, inverter and wire
gave 71.9 ps. The flow's repair aimed 5 ps past hold, and sign-off read it
1.1 ps lower.

Hold cells of release 1.0
-------------------------

The routed base held 15,559 hold cells. 9,283 of them drove a scan input, and
the scan links that needed them were almost all between flops of different
clock leaves:

.. list-table::
   :header-rows: 1

   * - scan links, release 1.0
     - with a hold cell
     - without
   * - both flops on one clock leaf
     - 1
     - 5,956
   * - flops on different leaves
     - 9,276
     - 9,620

The chains are stitched by location after global placement, before the clock
tree exists, so most neighbours land on different leaves, whose clock paths
part high in the tree. There the derates of both branches count against hold,
and the reconvergence credit is small.

Attempts
--------

Each attempt started from the frozen RTL and outline and ran the layout to
detailed routing, from the working tree of commit 9fdd0d3 with the flow
changes that commits 6af218e and 1b00f14 then took in. Figures are the router's own after its routed repair,
except where sign-off is named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - utilization
     - result
   * - 17
     - repair hold to 20 ps; nets from each transpose select to its macro pins
       kept free of hold cells (the last net only)
     - +37.6
     - +20.9
     - 57.0%
     - the arbiter path left the worst list, but the filters' arithmetic fell
       to +37.6 ps: setup repair stopped at its 5 ps margin
   * - 18
     - as run 17, setup repaired to 55 ps
     - +92.4 (sign-off +99.7)
     - +20.1 (sign-off +17.4)
     - 56.9%
     - both goals met in sign-off's timing, but 22,868 hold cells broke the
       utilization target (55.5 to 56.5%), and hold cells still reached the
       arbiter path through the buffers that setup repair had put ahead of
       the pins
   * - 19
     - as run 18, with power recovery at global routing, and with a hold
       margin of 18 ps
     - +89.5 and +71.9
     - +20.1 and +19.3
     - 56.9% and 56.7%
     - no gain in area worth the margin given up
   * - 20
     - as run 18, chains reordered by clock leaf after the tree, kept nets
       traced back through buffers and inverters to the select
     - +80.9 (sign-off +82.6)
     - +21.3 (sign-off +18.8)
     - 55.7%
     - chosen: 9,848 hold cells, 22,898 of 24,871 links within a leaf

Run 20's ECO revision, built by the ECO script on that base with the ECO's
repair aimed at 75 ps, changed 429 instances and read +66.8 ps setup at SS and
+18.8 ps hold at FF in sign-off's timing. With the ECO's repair at the base's
55 ps it had read +57.2 ps in the router (run 18's base), which sign-off reads
about 4 ps lower.

Fix
---

* The clock-tree stage reorders each scan chain, keeping its flops, so that
  the flops of one clock leaf follow each other, with the leaves in the order
  in which the chain first reaches them. The order is written to
  ``scan_chains_cts.txt``, which the scan shift simulation of the routed
  netlists of both revisions reads.
* Before its hold repair, the clock-tree stage marks the nets from each
  transpose address and enable select to its macro pins, through any buffers
  and inverters, to be kept (83 nets), so that hold repair delays the paths
  ahead of the select.
* Repair aims at 55 ps of setup and 20 ps of hold, and the ECO's at 75 ps of
  setup.
* Both sign-off configurations hold the hold slack to at least 15 ps by a goal.

Recorded runs (runs 21 and 22)
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 1b00f14 rebuilt both
revisions, and the layout was the one of run 20, netlist for netlist. The own
checks, the ECO's clock-tree and macro comparisons (2,016 buffers and gates,
2,017 nets, 24,893 clock pins, 22 macros at their base place) and both
equivalence steps passed. The ECO's whole run was killed by the kernel after
379 s, when the two runs together used all 47 GB, and was started again by
hand ten minutes after the base's, with the same command. Both ended in::

   SIGNOFF PASS saddleback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS saddleback_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``make signoff`` now starts the ECO's whole run ten minutes after the base's
(``SIGNOFF_STAGGER``).

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.0 (run 14)
     - base 1.1 (run 21)
     - ECO 1.0 (run 15)
     - ECO 1.1 (run 22)
   * - setup at SS, ``func`` (ps)
     - +76.0
     - +82.6
     - +61.0
     - +66.8
   * - hold at SS / FF, both modes (ps)
     - +31.6 / +4.5
     - +47.7 / +18.8
     - +29.9 / +4.5
     - +47.7 / +18.8
   * - instances in the layout
     - 97,126
     - 91,283
     - 97,390
     - 91,320
   * - hold cells (views' read)
     - 15,559
     - 9,848
     - 15,498
     - 9,719
   * - cell area (um2)
     - 15,739.9
     - 15,360.8
     - 15,777.7
     - 15,367.9
   * - routed utilization (own target check)
     - 56.3%
     - 55.7%
     - 56.3%
     - 55.8%
   * - power, workload run (mW)
     - 158.8
     - 158.4
     - 159.2
     - 158.6
   * - clock latency, skew, port skew (ps)
     - 356, 22.7, 11.6
     - 356, 28.4, 12.4
     - 356, 22.7, 11.4
     - 356, 28.4, 12.3
   * - SLVT share
     - 4.4%
     - 4.6%
     - 4.8%
     - 4.7%
   * - ECO changes (of 1,500)
     - n/a
     - n/a
     - 675
     - 429

The worst setup path of the base is now in the horizontal filter's luma
arithmetic in the views' read (+82.8 ps) and at an input-stage clock gate
from ``dec_valid`` in sign-off (+82.6 ps). The worst hold at FF is a slot
macro's write data (+18.8 ps), and the ten worst hold endpoints of the views'
read at FF lie between +21.4 and +22.4 ps. Slew, capacitance and fanout stay
within their limits at every corner, the router reports no violation, and
global routing ends with free tracks on every edge.

Arbiter and transpose read paths
--------------------------------

Worst path of each bank at SS in the views' read (``make paths``), with the
hold-cell delay that the path carries:

.. list-table::
   :header-rows: 1

   * - bank
     - arbiter path, 1.0 (ps)
     - arbiter path, 1.1 (ps)
     - read path, 1.0 (ps)
     - read path, 1.1 (ps)
   * - 0
     - +132.4 (132.0 in hold cells)
     - +144.0 (167.4)
     - +321.5
     - +315.4
   * - 1
     - +112.9 (120.0)
     - +115.5 (122.0)
     - +342.1
     - +339.4
   * - 2
     - +130.6 (95.6)
     - +138.7 (88.1)
     - +385.8
     - +294.4 (100.8)
   * - 3
     - +74.5 (131.8)
     - +101.3 (97.3)
     - +381.6
     - +291.7 (100.8)

The read path runs from the upper macro's clock to the horizontal filter's
input word. The worst arbiter path gained 26.8 ps, but hold delay still lies
on arbiter paths in three places:

* at 7 of the 80 address and enable pins, a hold cell that the clock-tree
  step's own repair inserted before the nets were marked, where the walk back
  from the pin stops;
* between the two gates of a select that synthesis built in two levels (bank
  3's worst path passes three hold cells between an ``AO33`` and the
  ``AO21`` behind it);
* on the read-back request and position registers (``rb_comp``, ``rb_by``),
  which feed both the compare and a select input.

The read path to the horizontal filter of banks 2 and 3 now carries a hold
cell of 100.8 ps at SS, with over 290 ps of slack left.
