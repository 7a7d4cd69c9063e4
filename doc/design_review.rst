Design review
=============

Before design work the plan was checked by working concrete cases through it
step by step, and each fault below was shown with its failing case and fixed
in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The picture settings were latched once at the input, although two
       pictures are in flight. A 1920x1080 picture with a Cb QP offset of 0 is
       followed by one with +4. The horizontal filter then runs the first
       picture's last window and flush window with the second picture's
       offset and size, so chroma tc and the last-row and flush decisions are
       wrong.
     - high
     - A staging register set, a four-entry configuration queue, and the
       picture's entry index carried with every CTB and window.
     - ``+test=b2b``, back-to-back pictures that differ in size and chroma QP
       offsets.
   * - 2
     - The halves and column areas were indexed by a CTB number that restarts
       at each picture. A 960x544 picture (135 CTBs) ends in half 0, and the
       next picture's CTB 0 overwrites block (0, 0) of half 0 before the last
       window reads it. At 176x144 the held column of the next picture
       overwrites the column area that the pending flush window still has to
       read.
     - high
     - A free-running CTB count indexes the halves, the column areas and the
       ownership rules.
     - The transpose protocol model, and ``+test=b2b`` with pictures of odd
       and of 4k + 1 CTBs and SAO held off at the end of a picture.
   * - 3
     - A core reset during spilling left tails in the external memory. In the
       next picture that spills, the first fill is a stale tail, so the data
       is wrong or the filter waits forever. The index cannot tell an old
       group 600 of parity 0 from a new one.
     - high
     - A 3-bit epoch in the spill index, advanced at every core reset. Fills
       of another epoch are accepted and dropped.
     - The spill and fill protocol model, and ``+test=spill`` with a core
       reset while tails are outside.
   * - 4
     - The resets are registered at the port, so a registered ready stayed
       high for one cycle while the logic behind it was already in reset. The
       decoder's block at that edge counted as delivered and was lost, and
       the fill and AXI readies behaved the same way.
     - high
     - The ready and valid flops at the ports also take the raw port reset.
     - ``+test=reset_core`` and ``+test=reset_axi``, which check every
       handshake in the first cycle of the reset and the first cycle after
       it.
   * - 5
     - Errors in the block stream hung the block or shifted every later
       picture. A start flag one block early either left CTB 509 incomplete,
       so that the ownership rules stalled forever, or moved the next picture
       by one block.
     - medium
     - Filler blocks complete an open picture at an early start flag, extra
       blocks are dropped, and each case sets a sticky status bit.
     - ``+test=errors``, with a missing block and extra blocks.
   * - 6
     - A chroma group coded with one raw sample and one residual chain missed
       its slot in every flat coloured area. Cb 400 and Cr 620 give a residual
       of +220 at the step from Cb to Cr, so the group takes 157 bits and
       leaves a 29-bit tail, and an 8,192-wide row has 1,024 tails against
       512 overflow entries.
     - medium
     - Prediction never crosses components, and Cb and Cr each start with a
       raw sample. The flat group now codes in 31 bits.
     - ``+test=flat``, and the model test of the flat coloured group, which
       counts the tails of a row.
   * - 7
     - At ``LINES`` = 4 a block pair is filtered in one cycle, but a pair
       arrives only every second cycle, so the filters idle half the time,
       and ``LINES`` = 2 still keeps one block a cycle. The plan had tied
       throughput to ``LINES``.
     - medium
     - ``LINES`` is chosen by the cell count of the first synthesis, nearest
       50,000 instances. Throughput holds at both values.
     - The cell counts of the first synthesis at both values, and
       ``FIGURE ctb_cycles`` of ``+test=workload``.
   * - 8
     - The windows and the line store assume CTBs in raster order of the
       picture, which a stream coded with tiles does not give.
     - medium
     - The interface requires raster order, and the decoder reorders a tiled
       stream.
     - The interface specification. No test.
   * - 9
     - Software had no sign that a start flag had taken the staging set, and
       nothing held the next flag back. Picture A uses a Cb QP offset of 0
       and picture B needs 4. Written before A's flag is taken, B's settings
       reach A. Written after A has left the block, they come too late,
       because B's flag is taken while A's last windows are still filtered.
       A flag between the two register writes gives B a mixed set, and the
       first flag after an AXI reset alone takes the reset values. No error
       is raised, and runs with constant settings or with a pause between
       pictures pass.
     - high
     - ``STAGE`` marks the staging set valid. A start block waits in the
       input stage until it is set, taking the block copies the set and
       clears the bit, a staged set ignores writes, and an AXI reset clears
       the bit.
     - ``+test=staging``, which offers B's start block before its settings
       are written and checks the wait, the withdrawal, the ignored writes
       and both resets alone.

The budgets were recomputed with the fixed plan and hold. The 22 macros take
25,281 um2, and the core is about 290 x 207 um at 56% and 1.4:1. The pins fit
every edge (194 west, 178 east, 307 south, and 178 on the east half of the
north edge in the ECO), and the port budgets leave 402 to 971 ps inside the
block in the base and the ECO. The transpose read takes about 350 to 370 ps of
882 ps. The transpose buffer uses 832 of its 1,024 words and the line store
has 3,072 slots. This code's worst case is 171 bits, which leaves a 43-bit
tail, and an overflow entry holds the tail and its 16-bit index in 59 of its
64 bits. The edge-parameter store needs about 850 bits a CTB. The steady state
is estimated at 390 to 400 cycles a CTB against the limit of 420, and the
static drop, scaled with the macro rows at full load, at 2.3 to 2.95%. Two
budgets hold with little margin and are watched: the arbiter's path to the
macro enables (720 to 800 ps of 882 ps with hold buffers) and the static drop
under the macro rows. Their measured values are recorded in the run records.


Spare cells (release 1.2)
-------------------------

The plan for the spare cells was checked against the project as released in
1.1, hunting faults between the flow, the checks and a later metal-only
change.

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - failing case
     - severity
     - fix
     - covered by
   * - The equivalence pairs registers one to one, so a spare flop, which has
       no partner in the synthesized netlist, fails the proof of the placed,
       routed and ECO netlists.
     - high
     - The compared copy leaves the spares out once nothing functional reads
       them, and the documents say what the proof leaves out.
     - Equivalence in CI and of the ECO.
   * - A spare flop cannot join a clock leaf before global placement: leaves
       exist only after the tree, and a leaf behind a unit's clock gate
       clocks only while that unit is enabled.
     - high
     - Spare flops are connected before placement to the ungated core clock
       or to the AXI clock gate's output, so that the tree builds leaves with
       them.
     - The spare check's clock and leaf report.
   * - Mirroring a transpose macro about its horizontal axis in place puts
       every M4 pin half a track off, and the floorplan check misread the pin
       side of FS and S.
     - medium
     - A flipped macro moves by whole rows, and the floorplan check reads FS
       and S.
     - The floorplan check and the detailed route.
   * - Tying every spare input ties scan enable and scan input too, so a
       spare flop loads its tied D in shift and breaks its chain.
     - high
     - Only D and gate inputs are tied, scan enable goes to ``scan_en`` and
       scan input to the stitching, and each group has its own fixed tie.
     - The scan shift simulation and the spare check.
   * - The outline leaves about 580 um2 between release 1.1's 55.7% and
       56.5%, which spares, ties, new hold cells and any growth from the flip
       must share.
     - medium
     - Counts and pitch derived within that area, utilization reported.
     - The target check on the routed layouts.


Metal change (release 1.3)
--------------------------

The plan for the metal change and the I/O ECO on it was checked against the
project as released in 1.2 and the specification's rule for an ECO.

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - failing case
     - severity
     - fix
     - covered by
   * - A checksum of the rebuilt base's GDS differs on every build, because
       the GDS writer stamps the time, so a release run would stop at the
       comparison.
     - high
     - Checksums of the routed DEF and the netlists only; the GDS is checked
       through the DEF that it is streamed from.
     - ``make check_base`` on a clean clone, and its fault.
   * - The I/O ECO repairs every path under its 70 ps aim and mends every
       net over 288 ps, so new paths of the change between +50 and +70 ps
       would be resized or buffered, count against the 1,500 bound and fail
       the spare check's comparison.
     - high
     - The change's cells and nets are marked so that no repair touches
       them, and the ECO checks at its end that every marked cell and net is
       as it found it.
     - The ECO's change report and marks check, and the spare check of the
       ECO.
   * - Routing the change in a session read from DEF drops every mark, so
       the ECO's limits round would repair bank 1's enable and could resize
       used spares.
     - medium
     - The change is routed from the database, and its stage sets the base
       flow's marks again by the same queries and marks the change's cells
       and nets.
     - The ECO's change report and the control-pin read.
   * - A cloned enable driver on a short net takes away the delay on which
       the bank 1 macro pin's hold at FF leans, and the control nets and a
       metal-only change allow no hold cell.
     - medium
     - Hold at both pins is timed before and after the change, and the stage
       fails under +15 ps.
     - The change's timing report and sign-off's hold at FF.
   * - Editing ``rtl/`` and ``tb/`` in place breaks the specification's ECO
       rule and the testbench lock, and building the base from an older
       commit fails in a clone without that commit's fixes.
     - high
     - The frozen tree stays at release 1.2, the change is a patch applied
       to a copy under ``build/``, and a new level has its own locked
       limits.
     - The lock check and the release run from a clean clone.


1.25 GHz grade (release 1.4)
----------------------------

The plan for the 1.25 GHz grade was checked against the project as released in
1.3.

.. list-table::
   :header-rows: 1
   :widths: 36 8 30 26

   * - failing case
     - severity
     - fix
     - covered by
   * - The base's functional constraints fix the clock at 909 ps and its
       design file at 0.909 ns, and every base stage hashes them. Reused, the
       grade would be synthesized and repaired at 909 ps and fail the sdc check
       and the workload power's period. Edited, the base would rebuild from
       synthesis.
     - high
     - The grade has its own constraints, design file and settings file, read
       by the flow through make variables, and the base's inputs keep their
       content.
     - Sign-off's sdc and power checks of the grade, and make's comparison
       with release 1.2's checksums after the base was rebuilt with the
       changed flow files.
   * - Bank 1's enable clone exists only in the metal change, so a fresh
       layout brings back a weak driver at two macro ``ce_in`` pins, past the
       macros' 0.227 ns range, which sign-off does not count.
     - high
     - The grade's flow sizes or buffers the driver of every macro input pin
       above its aim before the transpose control nets are kept, and keeps
       the control pins' drivers as sized.
     - ``make macro_pins`` on the grade's views, with its fault (a weakened
       write-data driver). It also fails on the first grade layout and on
       ``saddleback_fix``.
   * - The base's 56.5% bar leaves about 660 um2 of cell growth for synthesis
       at 800 ps, the repair and the spares.
     - medium
     - The grade's own area budget and a ceiling of 58%, with threshold swaps
       ahead of sizing in repair after the clock tree.
     - The target check of the placed and routed grade, with its fault (a
       ceiling of 55%).
   * - The spare pitch is derived from 91 ps, 10% of 909 ps. At 800 ps the
       same rule gives about 27 um of reach.
     - medium
     - Pitch 22.95 um, and a group in every tile that holds a cell, since a
       corner tile without one left port buffers 41 um from a spare.
     - The spare check's reach (25.0 to 26.6 um in the routed grade).
   * - A missed figure on the pending list cannot give SIGNOFF PASS under
       ``--release``.
     - medium
     - The grade would then ship as not signed off, said plainly, while the
       1.1 GHz levels still pass.
     - The release record.
