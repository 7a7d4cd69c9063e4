Metal change of release 1.3: STATUS bit 3 and bank 1's enable
=============================================================

Release 1.3 makes the first change after the base layers of release 1.2 are
final. ``STATUS`` bit 3 (spill wait) is added to the RTL by a patch that make
applies to a copy of the frozen tree (``eco/spill_wait.patch``), and the same
logic is built in metal on the routed base from spare cells
(``eco/fix.tcl``). The same stage clones the NAND2 that drives ``ce_in`` of
both bank 1 macros. The result is the level ``saddleback_fix``.

Mapping onto spares
-------------------

Synthesis of the patched RTL gives the function, and the mapping onto the
spare types was written by hand: the event needs the packer's valid, the
group's tail flag, the spill path's select and the spill buffer's valid, and
each of these is found as a net of the routed base by query (the register
outputs, the inverter that a register already drives, the OR2 that joins the
overflow state and the queue's room). The write decode and the AXI reset of
the sticky bit come from the D cones of ``STATUS`` bits 0 to 2, which the
script checks gate by gate, and the core and AXI resets are taken from the
nearest copy in their buffer trees. Spare flops keep polarity (D takes the
next state, QN gives its complement), so the gates work on the complements
that the base already has.

.. code-block:: text

   role                 spare                master
   status_clear_select  spare_g001_nand2_1   NAND2x1_ASAP7_75t_L
   status_clear         spare_g001_nor2_0    NOR2x1_ASAP7_75t_L
   read_data_n          spare_g001_inv_0     INVx2_ASAP7_75t_L
   read_data            spare_g001_oai21_0   OAI21x1_ASAP7_75t_L
   u_regs/status[3]     spare_g001_axisdf_1  SDFHx1_ASAP7_75t_R
   status_keep          spare_g001_nor2_1    NOR2x1_ASAP7_75t_L
   status_set_n         spare_g015_nor2_0    NOR2x1_ASAP7_75t_L
   status_next          spare_g015_nor2_1    NOR2x1_ASAP7_75t_L
   event_enable         spare_g009_nor2_1    NOR2x1_ASAP7_75t_L
   event_tail           spare_g010_nand2_0   NAND2x1_ASAP7_75t_L
   event_skid           spare_g009_nand2_1   NAND2x1_ASAP7_75t_L
   event_next           spare_g010_nor2_1    NOR2x1_ASAP7_75t_L
   event_delay1[3]      spare_g010_sdf_0     SDFHx1_ASAP7_75t_R
   event_delay2_next    spare_g010_nor2_0    NOR2x1_ASAP7_75t_L
   event_delay2[3]      spare_g011_sdf_0     SDFHx1_ASAP7_75t_R
   event_held           spare_g010_nand2_1   NAND2x1_ASAP7_75t_L
   bank1_enable         spare_g039_nand2_1   NAND2x1_ASAP7_75t_L
   event_held_repeat0   spare_g010_buf_0     BUFx4f_ASAP7_75t_L
   event_held_repeat1   spare_g021_buf_0     BUFx4f_ASAP7_75t_L
   bank1_enable_repeat0 spare_g039_buf_0     BUFx4f_ASAP7_75t_L

The first order of the table put the event side first. The sticky bit's gates
then fell between the line store and the register unit, since each took the
middle of its pins, and the feedback loop through the AXI flop spread over 100
um. With the AXI side first, that loop stays in groups g001 and g015 by the
register unit, and the one long net of the change runs from the delayed event
at the line store (x = 241 um) to the register unit (x = 44 um), 224 um with
two BUFx4f spares.

Holding the other wires
-----------------------

The first route moved one net that the change did not touch. Its M2 wire ran
over the pins of ``spare_g009_nor2_1``, and the router jogged it to reach them:

.. code-block:: text

   nets changed against the base: 26, of which untouched: _033887_ (wire)
     -  NEW M2 ( 212049 101295 ) ( 216873 * )
     +  NEW M2 ( 212049 101295 ) ( 212913 * )
     +  NEW M3 ( 212913 101169 ) ( * 101295 )

Marking the net not to be touched did not stop it. The stage now makes every
net that the change does not touch special for the detailed route, which holds
its wires, and clears the mark after it. The route then changed the 42 nets of
the change and no other, with no router violation. Sign-off's frozen check on
that layout (``--only frozen``, run 36):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 226 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=42

The 42 nets are the 17 new ones (14 gates and 3 repeaters), the scan outputs
of the 3 used flops, which now also feed logic, 15 existing nets that were
tapped or split, and the tie nets of 7 spare groups. The layers whose shapes
change are every signal layer and cut from M1 to M7
(``make fix_layers``):

.. code-block:: text

   layer shapes_added shapes_removed
   M1 89 73        V1 89 73
   M2 363 290      V2 127 83
   M3 333 160      V3 72 4
   M4 237 10       V4 64 0
   M5 194 0        V5 37 0
   M6 99 1         V6 26 0
   M7 39 0

Timing
------

The stage times every tapped net before and after the change and every net of
the change, at SS and FF on the router's extraction, and fails below +50 ps of
setup at SS, +15 ps of hold at either corner or 288 ps of slew. Excerpt of
``fix_timing.rpt`` (ps; setup SS, setup FF, hold SS, hold FF, slew):

.. code-block:: text

   fix_event_next          408.6  629.5  166.5  72.7  28.5
   scan_link_9_1534        675.0  782.3   82.3  31.5  69.9    (event_delay1[3] QN)
   fix_event_delay2_next   360.2  603.9  110.3  51.9  85.8
   fix_event_held_repeat1  439.7  659.8  206.3 113.3  87.9
   fix_status_next         439.7  659.8  163.5  78.0  76.2
   fix_read_data          1243.5 1535.2  103.9  47.2  56.6
   fix_bank1_enable        304.3  550.7  116.5  28.6  33.9

The lowest hold on a new path is +28.6 ps at FF, on the cloned enable, and the
lowest setup at SS is +304.3 ps. Of the tapped nets, the enable's two inputs
lose the most: through ``_032984_`` hold at FF goes from +62.4 to +28.6 ps
and through ``_076502_`` from +57.3 to +35.1 ps, and their setup at SS from
+136.0 and +103.0 to +116.4 and +82.6 ps. Every other tapped net keeps at
least +38.4 ps of hold at FF and +230 ps of setup at SS.

Bank 1's enable, before and after (router's extraction):

.. list-table::
   :header-rows: 1

   * - pin
     - slew at SS (ps)
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - lower macro ``ce_in``
     - 316.8, now 60.3
     - +196.0, now +304.3
     - +173.1, now +116.5
     - +66.5, now +28.6
   * - upper macro ``ce_in``
     - 308.8, now 190.5
     - +214.0, now +256.1
     - +171.2, now +155.3
     - +62.4, now +49.6

The clone and its repeater take the lower macro, 78 um from the gate, and the
original NAND2 keeps the upper one. The worst setup path of the design moves
from +74.1 to +73.7 ps in the router's reading and hold stays at +18.8 ps.

Proofs
------

Sign-off's equivalence checks on the changed layout (``--only equiv,rtl``,
run 36) passed against the patched RTL's synthesis and against the patched
RTL, with the spare flops paired to their registers by the command itself:

.. code-block:: text

   PASS  equiv   6 of 6 items passed
        pass registers: 24937 of 24937 registers' next states proved equal to the synthesised netlist
   PASS  rtl     7 of 7 items passed

The project's own proof of the layout against the patched RTL's synthesis,
register by register with the used spare flops named after their registers,
found five registers different:

.. code-block:: text

   Found difference for PO: u_hfilter/u_group_reader/remaining[1]$_DFFE_PP_:data
   ...
   Verdict: NOT-EQUIVALENT (exit 1)

The group reader is untouched by the change. Its cells are those of the
frozen synthesis, and the patched RTL's synthesis codes the count's states
that no reset reaches in another way; the frozen synthesis and the layout
agree register by register, as release 1.2's proof showed. With the layout
built from one synthesis and the golden from another, that step now runs from
a three-cycle reset of both domains with registers free, which eqcheck proved
(``EQUIVALENT``, certificate accepted). The step from the patched RTL to its
synthesis is unchanged.
