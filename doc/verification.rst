Verification
============

Saddleback-DBF is verified against the reference model in ``model/``, which
filters whole pictures in the order of ITU-T H.265, clause 8.7.2, and writes
the expected SAO stream of every test case. The self-checking top-level
testbench ``tb/saddleback_tb.sv`` drives the block only through its ports and
compares every SAO transfer, tag and data, with the expected stream in order.
Unit testbenches check the filters, the transpose buffer and the line store on
their own, two Murphi models check the transpose and spill protocols, and a few
scripts of the project cover what the sign-off command does not measure. The
sign-off command runs the testbench on the RTL and on the netlists and judges
its coverage and its mutants.


Testbench
---------

The testbench holds an agent for each interface and a software thread:

- a software thread that writes ``PIC_SIZE`` and ``CHROMA_QP`` of a picture,
  writes 1 to ``STAGE``, and polls ``STAGE`` until it reads 0 before it
  writes the settings of the next picture,
- a decoder agent that offers the stream with optional random gaps and does
  not wait for the software thread, so a start-of-picture block can reach the
  port before its settings are staged and must wait there,
- an SAO checker that compares every transfer with ``expected.hex`` and reports
  the differing samples and tag fields,
- an external memory that checks every spill against ``tails.hex`` with the
  current epoch and returns the tails through the fill port in spill order,
  after a fixed or random latency,
- an AXI4-Lite master that offers address and data together or in either
  order, with slow response readies.

Every run also checks that an output held by a low ready does not change, that
no port completes a handshake while its logic is in reset, that no control
output is unknown once reset is over, and that ``STAGE`` never reads 0 before
the start block of the staged picture has been taken. While the set of a
picture is not staged, at most its start block and the block after it may be
taken, and ``dec_ready`` must stay low from then until ``STAGE`` is written 1.
A case that starts while a set is still staged, as after a core reset, first
withdraws that set. A watchdog stops a run that exceeds its cycle budget or
makes no progress for 20,000 cycles. Every run ends in ``BENCH PASS`` or
``BENCH FAIL``.

The runs are listed in ``design.json`` and selected with ``+test``. The twelve
runs take about 13 s together on the RTL, against a budget of 40 s.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - run
     - cases
     - checks
   * - ``+test=basic``
     - ``basic``
     - The ordinary stream with SAO ready 70% of the cycles, and ``STATUS``
       clear afterwards.
   * - ``+test=tall``
     - ``tall``, ``queue``, ``deep``
     - A partial CTB column and a partial last CTB row, then pictures whose
       last CTB column is narrow, with SAO always ready, which back up the
       transpose write queue. ``deep`` follows five times with SAO ready in a
       fixed pattern (three of four cycles from each phase, then five of
       seven), which fills the write queue until it refuses a write.
   * - ``+test=b2b``
     - ``b2b``
     - Back-to-back pictures of different sizes and chroma QP offsets, with
       SAO held off for 300 cycles shortly before the end of every picture.
   * - ``+test=reset_core``
     - ``basic``, ``small``
     - A core reset while a block is offered and SAO output is pending. The
       registers keep their values, ``EPOCH`` advances by one, and the first
       block of the next picture, offered through the reset with its settings
       staged during the reset, is taken in the first cycle after it.
   * - ``+test=reset_axi``
     - ``basic``, ``small``
     - An AXI reset during the second picture. A read offered in the first
       cycle after the reset returns the reset value, every register reads its
       reset value, and the pictures in flight finish with their own settings.
   * - ``+test=spill``
     - ``spill``, ``small``, ``spill_hold``, ``flat``
     - A core reset with tails outside, stale fills dropped after it, fills of
       another epoch and of the current epoch with no tail outside, a first
       CTB row that completes while the spill port is held off, and flat
       coloured areas, where any spill is an error.
   * - ``+test=errors``
     - ``errors``
     - Filler blocks and dropped blocks, the two sticky bits and their
       write-one-to-clear behaviour.
   * - ``+test=regs``
     - none
     - Reset values, read-only and unmapped addresses, write strobes, the
       clamping of ``PIC_SIZE``, the single bit of ``STAGE``, address and data
       in either order, a read and a write of one register in the same cycle,
       and the registers through a core reset.
   * - ``+test=backpressure``
     - ``basic``, ``tall``
     - Decoder gaps of 30%, SAO and spill ready half of the cycles, and fill
       latencies of 1 to 200 cycles.
   * - ``+test=workload``
     - ``workload``
     - The sustained workload. It prints ``FIGURE ctb_cycles``, the mean
       number of cycles between the first blocks of successive CTBs, and the
       start and end of the traffic for the power window.
   * - ``+test=backpressure +case=spill +seed=2``
     - ``spill``, ``tall``
     - Backpressure on every port while tails spill and return.
   * - ``+test=staging``
     - ``b2b`` pictures 0 to 2, ``errors`` pictures 0 and 1, ``small``
     - The staging rule, with the registers written by the run itself. See
       below.


The staging run plays single pictures of a case and checks the following in
order:

1. Picture 0 of ``b2b`` (192x192, Cb QP offset 0) is staged before its stream
   starts. ``STAGE`` reads 1, and writes of the settings of picture 1 to
   ``PIC_SIZE`` and ``CHROMA_QP`` read back the staged values and leave
   picture 0 correct.
2. The start block of picture 1 (320x64, Cb QP offset 4) is offered right
   after the last block of picture 0, while picture 0 is still in the
   pipeline, and before any setting of picture 1 is written. At most the
   start block and one block after it may be accepted while picture 0
   completes at SAO, for at least 200 cycles, and for 100 cycles after each
   of the two separate writes of its settings. After ``STAGE`` is written 1
   the rest of the picture is taken, and picture 1 must match its expected
   stream exactly.
3. After each write of 1 and each start block, ``STAGE`` is polled with
   back-to-back reads until it reads 0. No read may return 0 unless its R
   transfer comes after the start block's handshake. A read whose address is
   taken more than 16 cycles (eight ``clk_axi`` cycles) after the later of
   that handshake and the B transfer of the write of 1 must return 0. A read
   is performed no earlier than its address is taken, and a write no later
   than its B transfer, so the bound holds whatever the latency of the slave.
   Every part of the run polls with SAO ready and the previous picture
   complete, so the pipeline is not stalled.
4. A staged set of another picture is withdrawn by writing 0 to ``STAGE``.
   The start block of ``small`` then waits for 300 cycles, and the registers
   take the settings of ``small`` before it is staged.
5. Picture 0 of ``errors`` (128x128) lacks one block, so the start block of
   picture 1 arrives while picture 0 is incomplete and ``STAGE`` reads 0.
   Filler blocks must complete picture 0, which must match its expected
   stream at SAO, and ``STATUS`` must read 1, while at most the start block
   and one more block of picture 1 are taken. Once staged, picture 1 must
   match its stream, and the three blocks after it, which carry no start
   flag, are dropped and set ``STATUS`` bit 1.
6. An AXI reset in the middle of picture 2 of ``b2b``, with the set of the
   next picture staged, clears ``STAGE`` and the registers, and picture 2
   finishes with its own settings. The start block of ``small`` then waits
   for 300 cycles until its settings are written and staged again.
7. A core reset in the middle of picture 2 of ``b2b``, with the set of
   ``small`` staged, leaves ``STAGE`` and the set. The start block of
   ``small`` is offered through the reset, and ``STAGE`` still reads 1 while
   the block cannot be taken. After the reset the block is taken within 64
   cycles without any further write, and the picture uses the kept set.
8. A second write of 1 to ``STAGE`` is moved across the take of the start
   block of ``small``, one ``clk_axi`` cycle a step, with a core reset after
   each step. A write whose B transfer comes before the handshake must leave
   ``STAGE`` at 0, and one whose address and data are taken more than 16
   cycles after it must leave it at 1. Writes between those points may give
   either value, because the take is not visible at the ports, so the outcome
   of a write at the very edge of the take is not checked. The set staged
   again by the last write is taken by the next start block, and the picture
   must match.

``+test=staging_pictures``, ``staging_withdraw``, ``staging_early_start``,
``staging_axi_reset``, ``staging_core_reset`` and ``staging_collision`` run the
parts alone for debugging.


STATUS bit 3 in the changed revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``saddleback_fix``, ``saddleback_eco`` and ``saddleback_1250`` run the
testbench of the patched copy, in which ``eco/spill_wait.patch`` adds the
checks of ``STATUS`` bit 3 to the spill run, so the run list keeps its twelve
entries. The line store's
stop cannot be seen at the ports, so the testbench takes as the sign of a stop
a pipeline that has moved at neither data port for 200 cycles while SAO is
always ready and the spill port holds a tail off. A monitor records every edge
at which ``spill_valid`` is high and ``spill_ready`` low (a held edge), every
write of 1 to bit 3 and every AXI reset edge. Bit 3 may read 1 only after a
held edge later than 8 core cycles before the last such clear, which covers an
event raised in the first cycle after ``spill_ready`` rises and the two
``clk_axi`` cycles between an event and its bit.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - step of the spill run
     - check
     - fails on
   * - bit 3 cleared before ``spill_hold``
     - ``STATUS`` 0
     - a bit set without a stop
   * - after ``spill_hold`` (two tails past the 514 that the queue holds)
     - ``STATUS`` 0, since the two tails fill the port and its buffer and
       no third one stops the line store
     - an event without the buffer term
   * - spill case with the port held from the start
     - 0 at every read before the first held edge, ``0x8`` once the pipeline
       has stopped
     - a bit set before a held edge, a bit never set
   * - a clear during that stop, read 0 to 3 ``clk_axi`` edges later
     - every read gives ``0x8``
     - a clear that wins over the event
   * - the port released
     - a clear taken 10 cycles after the last held edge reads back 0
     - a clear that is ignored
   * - the rest of the case with the port always ready
     - ``STATUS`` 0 after 254 spills
     - an event without a held port
   * - spill case ready for 32 spills
     - ``STATUS`` 0
     - an event without a held port
   * - the port held four times until the pipeline stops, and released
       twice in each ``clk_axi`` phase, each time with a clear taken 4 or 5
       cycles after the release
     - ``0x8`` at every stop
     - a bit never set
   * - the first release in each phase
     - ``STATUS`` 0 after the clear
     - an event that outlasts the stop
   * - the second release in each phase, with ``spill_ready`` low for one
       core cycle at the first tail that reaches the port afterwards
     - ``0x8`` after the clear, then 0 after another
     - an event of one core cycle that the bit misses
   * - the port held again
     - ``0x8`` once the pipeline has stopped
     - a bit never set
   * - core reset during that stop, 60 tails outside
     - ``0x8`` during the reset, in the first ``clk_axi`` cycle after it and
       after a write of 0
     - a bit cleared by the core reset, a bit that is not sticky
   * - AXI reset in mid-traffic
     - ``STATUS`` 0 read in the first ``clk_axi`` cycle after it
     - a bit kept through the AXI reset

The one existing expectation that changes is that bit 3 reads 0. Every check
of a whole ``STATUS`` value goes through the task ``expect_register``, which
gains three lines and a comment after line 633 of the frozen testbench: it
accepts bit 3 at 1 where the monitor allows it and compares it as 0
otherwise. That acts only where the spill port has held a tail off, in the
spill run (80% and 0% ``spill_ready``) and in the backpressure run with the
spill case (50%), where the specification cannot predict the bit because a
stop depends on when tails reach the packer: the checks at lines 1368, 1372,
1381, 1384 and 1409 of the frozen testbench, and 1611 in the spill case. Line
1409 is now followed by an exact check. The checks at lines 1155, 1185, 1193,
1247, 1300, 1451, 1459, 1461, 1463, 1465, 1482, 1552, 1611 (basic case),
1629, 1874, 1885, 1887 and 2071 run with no tail held off, so they still
require bit 3 at 0, which checks that the bit is never set with
``spill_ready`` high. No check was removed. The spill run grows from 121,430
to 156,652 cycles.

The ports do not show how long an event lasts, but the line store's pipeline
gives an event of exactly one core cycle after a stop. In a stop the packer
holds a group with a tail, its write buffer holds the next two groups and the
horizontal filter the one after. Once ``spill_ready`` rises, the port takes
the tails of its register, of the spill buffer and of the stopped group on
three consecutive cycles and then runs empty for four, while the packer's five
stages bring the three waiting groups to its output on consecutive cycles.
With ``spill_ready`` low for the one core cycle in which the first of their
tails waits at the port, the second goes into the spill buffer and the third
waits at the packer for one cycle (the eighth after the release). In steady
traffic a group reaches the packer about every 16 cycles, one per column of a
window, so a held port without a stop before it cannot bring three tails
within three cycles, and a single held edge there raises no event. The spill
run therefore releases four stops, two in each ``clk_axi`` phase. The clear is
taken 4 or 5 cycles after the release, after the last event of the stop has
reached the bit and before the event of the held edge, so the bit reads 0
after a plain release and ``0x8`` after one with the held edge. In phase 0
only the second cycle of the stretched event ends at a ``clk_axi`` edge, so a
pulse that is not stretched is lost there. The checks rest on the case's
groups at those stops, which all have tails. The four releases add 1,776
cycles to the spill run.

On the frozen RTL, where bit 3 reads 0, the same testbench fails the spill
run with 19 errors and passes the other eleven, for example::

   error: spill wait, port held from the start, line store stopped: STATUS reads 0x00000000, expected 0x00000008 (cycle 62373)

The checks that expect 0 cannot fail on the frozen RTL. They were seen to fail
on single changes made by hand to a copy of the patched RTL, with the spill run
alone:

.. list-table::
   :header-rows: 1

   * - change
     - errors
     - first failing check
   * - bit 3 left out of the clear
     - 8
     - after a clear once the stop had ended
   * - event without the spill buffer term
     - 9
     - after the port held two tails past the queue
   * - bit 3 not sticky
     - 5
     - one held edge after a stop, phase 0
   * - clear wins over the event
     - 1
     - read 2 cycles after a clear during the stop
   * - bit 3 kept through the AXI reset
     - 2
     - read in the first ``clk_axi`` cycle after an AXI reset
   * - event pulse not stretched
     - 1
     - one held edge after a stop, phase 0
   * - event one core cycle later
     - 0
     - survives

One more core cycle from an event to its bit cannot be seen at the ports,
because it stays within the two ``clk_axi`` cycles that the specification
allows, and it is listed as a weakness. The start of a stop is bounded only by
the stalled pipeline, so the latency from an event to its bit is checked at
the end of the stop, where the clear 10 cycles after the last held edge must
take effect.

With the patched testbench on the patched RTL (sign-off's bench, coverage and
mutants, default draw), lines are 99.2% and branches 99.0% covered, as with
the frozen testbench, and 28 of 30 mutants and 19 of 20 control mutants are
caught. No drawn mutant falls on a line that the change adds, and the three
survivors (``sb_chroma_line.sv`` line 85, ``sb_info_fifo.sv`` line 62 and
``sb_line_store.sv`` line 343) lie in older logic. The checks of the held
edge leave both coverage figures unchanged, and the mutant figures were taken
before those checks. The reference model does not model the registers, so it
needs no change.


Short AXI resets and filler regions in the changed revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of the patched copy (``eco/short_reset_region.patch``) adds an
AXI response monitor to every run and extends two runs. The sign-off command
allows at most twelve runs, so the new checks are part of ``+test=reset_axi``
and ``+test=errors`` and the run list keeps its twelve entries.
``+test=reset_axi_short`` and ``+test=filler_region`` run them alone for
debugging.

The response monitor counts the write addresses, write data and read addresses
taken at each ``clk_axi`` edge and the B and R transfers that answer them.
Every edge that samples ``s_axi_aresetn`` low clears the counts, so an access
taken at E counts as aborted. A ``bvalid`` or ``rvalid`` at an edge with no
access of its kind taken at an earlier edge and still unanswered is an error.

At the end of ``+test=reset_axi`` the ``small`` case is started, and after its
first 64 blocks the AXI reset is asserted for exactly 1, 2 and 3 ``clk_axi``
cycles in turn, five times for each length, while the decoder port streams. E
is the first edge that samples the reset low and R the first that samples it
high. Each access at E is offered only once the readies it needs have been seen
high, so its handshake at E is certain, and a run that misses such a handshake
fails. The existing check that every valid and ready is low from the edge after
E through R covers every reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access at the reset
     - check
   * - write of 0x5a5a5a5a to ``SCRATCH``, address and data taken at E
     - no ``bvalid`` or ``rvalid`` for 16 edges from R with both response
       readies high, then ``SCRATCH`` reads 0
   * - write address alone taken at E, data of a new write offered after R
     - no ``bvalid`` while the data waits for 16 edges, and once a new address
       is taken the write completes and ``SCRATCH`` reads 0x5a5a5a5a
   * - read of ``ID`` taken at E
     - no ``bvalid`` or ``rvalid`` for 16 edges from R, then ``ID`` reads
       0x53424446
   * - write to ``SCRATCH`` whose B waits with ``bready`` low, a second write
       to ``SCRATCH`` taken while it waits, every valid low at E
     - ``bvalid`` low from the edge after E, no response for 16 edges from R,
       then ``SCRATCH`` reads 0
   * - read response waiting at E with ``rready`` raised for E, then a write
       and a read offered from the edge after E on
     - the R transfer completes at E with the ``ID`` value, the new address,
       data and read address are all taken at the edge after R, and both are
       answered (``ID`` value, ``SCRATCH`` then reads the written value)

The picture in flight must match its expected stream, and the last reset must
end before it is complete.

At the end of ``+test=errors`` the ``filler_region`` case is played with SAO
ready 80% of the cycles, and ``+test=filler_region`` runs both filler cases
alone. Its first picture sends only the first 100 blocks,
luma block rows 0 to 5 and blocks 0 to 3 of row 6, before the start block of
the next picture, so filler blocks complete it and luma block (0,7) is a
filler below real block (0,6) in one 8x8 region. Luma rows follow 880 + y/2
with QP 36 in block rows 0 to 5 and 42 below, top strength 1 and a beta offset
of -3. The edge at y = 24 is filtered only with the real blocks' QP (qPL 39,
beta 112, tc 20, d = 4, strong filter), which takes rows 20 to 23 of luma
columns 0 to 15 from 890, 890, 891, 891 to 890, 891, 891, 891. With the
filler's QP 0 in the region, beta is 0 and the edge stays as it came in. The
SAO stream must match the model, and ``STATUS`` must read 0x1 and clear.

The ``filler_row`` case follows in the same way. It sends the whole of luma
block row 6 (112 blocks) before the next start flag, so fillers start at row 7
and every 8x8 region of rows 6 and 7 holds real blocks above fillers, the
column area of the held last column included, and its luma is 10 codes higher
from y = 24, so the strong filter changes the rows on both sides of the edge.
It fails a store whose column area still takes every block's values, and one
that writes the disable flag from every block of a half's region, both of
which ``filler_region`` passes, because the strong filter leaves the q rows of
its ramp unchanged and its last real row holds no held column.

The filler cases reach only the top edge of the regions that the fillers
complete, at one QP pair.


Test cases
----------

``python3 model/make_cases.py`` writes every case into ``tests/cases/`` with
fixed seeds. The cases, their file formats and the checks of the generator are
described in the reference model document. ``python3 -m pytest -q tests/model``
checks the model and the cases, including that every case file can be derived
again from its stream.

The ``queue`` case holds four pictures (136x512, 200x384, 144x384 and 72x384)
whose last CTB column is 8 or 16 samples wide. At full rate these pictures back
up the transpose write queue to three or four entries, so that every bank at
times loads its second queued block from slot 3 of the queue, and one bank also
from slot 4. The samples are noise of a few codes around 448 and 576, in bands
that alternate with the CTB row. The vertical filter moves no sample out of its
band, so bits 9:7 of every block in the transpose buffer are 011 or 100, and a
stuck bit among them shows in either sense. A model test holds the case to
these bands.

The ``deep`` case holds five pictures (88x64, 96x136, 96x72 and twice 96x136)
whose last CTB column is 24 or 32 samples wide. Played with SAO ready in a
fixed pattern, they fill the transpose write queue to seven entries, so that it
refuses a write, and queue up to three blocks of one bank.


Unit testbenches
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - folder
     - command
     - checks
   * - ``tests/unit/front``
     - ``python3 tests/unit/front/run_arith.py``,
       ``python3 tests/unit/front/run_front.py --scenario NAME``
     - The shared filter arithmetic on random lines, and the input stage with
       the vertical filter against a picture-level reference of the vertical
       edges, with stream errors and random stalls.
   * - ``tests/unit/transpose``
     - ``tests/unit/transpose/run.sh``
     - The transpose buffer on 60 CTBs for ten seeds and four mixes of idle
       writes and reads, with the RTL's assertions on, and a paced run that
       prints the cycles a CTB.
   * - ``tests/unit/hfilter``
     - ``python3 tests/unit/hfilter/run_test.py``
     - The horizontal filter with the window walk and the group reader, on
       generated transpose contents, and a corrupted expected stream that must
       fail.
   * - ``tests/unit/line_store``
     - ``tb_line_store.sv`` with Verilator ``--binary``
     - Every code width, full-speed reads behind writes, spill and fill with a
       slow memory, core and AXI resets with tails outside, and the fill
       errors.


Protocol models
---------------

``make model`` checks the two Murphi models with Rumur outside CI. The
transpose model checks the ownership rules, the write queue and the arbiter
cycle by cycle, and the spill and fill model checks the order of tails, the
epoch and the fill checks. Their own documents say what each model covers and
leaves out. Each counterexample that they gave is a run of a testbench.


Checks of the project
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - checks
   * - ``scripts/scan_shift_sim.py``
     - Shifts a known pattern through each of the 16 scan chains of the
       netlist and compares what comes out. The placed netlist is read with
       the chain order of stitching (``scan_chains.txt``), and the routed
       netlists of both revisions with the order after the clock tree, which
       groups the flops of each clock leaf (``scan_chains_cts.txt``).
   * - ``scripts/xprop_sim.py``
     - Starts the netlist from unknown values, resets it, runs a few decoder
       blocks and requires every control output to be known.
   * - ``scripts/check_targets.py``
     - Utilization, aspect ratio, SLVT share, routing layers and the other
       targets of the specification that the sign-off command does not
       measure.
   * - ``scripts/check_floorplan.py``
     - The placed design and the flow's settings against the floorplan and
       scan targets: utilization, keep-outs, pin sides, macro orientation,
       chains and routing layers.
   * - ``scripts/check_views.py``
     - The hand-off views of each revision against its routed DEF.
   * - ``flow/views_sta.tcl``
     - Each revision's delivered netlist, parasitics and functional SDC,
       timed with the kit's libraries alone, must leave no endpoint
       unconstrained and fail no check of the constraints.
   * - ``scripts/compare_clock_tree.py``, ``scripts/compare_macros.py``
     - The ECO's clock tree and macros against the base's.
   * - ``scripts/check_spares.py``
     - The spare cells of a layout. It reports the groups, the count, area
       and share of the spares, and for each spare type the largest distance
       from any cell to the nearest spare of that type. Every spare must match
       ``spares.txt`` in name, cell and place and be fixed. Every spare input
       must be on its group's tie, tie nets must reach only their own group's
       spares, and spare gate outputs must be unloaded. Each spare flop must
       be clocked from the ungated core clock or from the AXI clock gate
       alone, hang on a leaf of the tree, take ``scan_en``, and sit in its
       chain where ``scan_chains_cts.txt`` puts it, confirmed through its scan
       links. The DEF and the netlist must connect the spares alike. With
       ``--eco`` the ECO revision must keep every spare's cell, place,
       orientation and connections from the revision that it is built on.
       A metal change's map (``fix_map.txt``, ``--fix``), which the metal
       change of releases 1.3 and 1.4 wrote, is read where one is given.

``make own_checks`` runs the first three and the spare check on the final
layout, and CI runs them on the placed design, where the spare check leaves
out the clock leaves. CI also runs ``make check_floorplan`` after placement.
``make signoff`` runs the first three and the spare check on all four routed
layouts (the ECO against ``saddleback_fix``), the views check with the
footprint of ``saddleback_fix`` against the base's and of ``saddleback_1250``
against ``saddleback_fix``'s, the read of macro input pins, the views' timing
and the top's timing against the models of every revision (``make
check_views macro_pins views_timing views_top``), the equivalence of each
fresh layout and of the ECO, and the ECO's two comparisons. No spare is used
in any revision.


Equivalence of the layout
-------------------------

``make equivalence`` proves the placed netlist equal to the RTL in two steps,
the RTL against the synthesized netlist and the synthesized netlist against
the placed one, and ``make eco_equivalence`` does the same for the routed ECO
netlist. Both run in functional mode (``scan_en`` held at 0) with the scan
outputs taken off. The second step pairs the registers one to one, and the
spare flops have no partner in the synthesized netlist. The compared copy of
the layout netlist therefore leaves out every spare cell and its tie, and
joins each spare flop's scan input to the net that its output drove
(``scripts/drop_spares.py``). The copy is written only if nothing reads a
spare but another spare's scan input, a scan flop's scan input through
buffers or hold cells, or a chain's output port, and it fails otherwise. With
``scan_en`` at 0 no scan input is read, so the copy has the function of the
full netlist. The proof leaves out the spares themselves and the scan paths,
which the scan shift simulation and the spare check cover. The sign-off
command's own equivalence check reads the full netlist and passes with the
spares in place.

``make fix_equivalence`` and ``make grade_equivalence`` prove the routed
netlists of ``saddleback_fix`` and ``saddleback_1250`` against their own
synthesis register by register, and that synthesis against the changed RTL.
``make eco_equivalence`` proves the routed ECO netlist against the synthesis
of ``saddleback_fix``, since the ECO changes no function. The sign-off
command's own equivalence, which pairs registers from matching start states,
runs on every netlist as well.


Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over all
runs. It also draws 30 mutants over all modules and 20 more in control logic,
inserts each alone into the elaborated design and runs the testbench on it. A
mutant is caught when some run fails.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - bar
     - result
   * - line coverage
     - 90%
     - 99.2% (1,709 of 1,722)
   * - branch coverage
     - 90%
     - 99.0% (660 of 667)
   * - mutants caught
     - 85%
     - 93.3% (28 of 30)
   * - control mutants caught
     - 70%
     - 95% (19 of 20)

The figures in the table above are those of ``make bench`` in a run of the CI
script on a clean clone of commit 9165fcb. The release run of commit b8e4507, before the ``deep`` case
and the spill run's second fill error, covered 99.1% of lines (1,706) and
98.1% of branches (654). The mutant figures are those of the default draw. Every
mutant that survives gets a better test. A mutant that cannot change the
behaviour at any port is argued below instead, and the design is not changed
to remove one. Three draws have been run with ``signoff run
signoff/saddleback.toml --only mutants -j 4`` and the seed given.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - draw
     - mutants caught
     - control mutants caught
     - survivors and what they got
   * - seed 1 (default, no ``--seed``)
     - 28 of 30
     - 19 of 20
     - ``delta_sum_1[3]`` in ``sb_chroma_line``, ``count[1]`` in
       ``sb_info_fifo`` and ``lr_ready`` in ``sb_line_store``, all argued
       below.
   * - ``--seed 2``
     - 27 of 30 (26 before the flat and ``deep`` cases)
     - 20 of 20 (19 before)
     - Bit 0 of ``-step_edge_1`` in ``sb_luma_decision``,
       ``pending_lane[14]`` in ``sb_vfilter`` and ``!head_luma`` in
       ``sb_hfilter``, each proved below. The other two first survivors are
       now caught, as the next paragraph says.
   * - ``--seed 3``
     - 30 of 30
     - 20 of 20
     - ``event_delay2[2]`` stuck at 0 in the sticky event stretch of
       ``saddleback``, now caught by ``+test=spill`` (see below), and
       ``seen == 2 && !third_present`` stuck at 1 in bank 1 of
       ``sb_write_queue``, now caught by ``+test=tall`` (see below).

The seed-2 draw was first taken before the flat case changed and taken again
at commit 9165fcb, after the testbench changes below. The seed-1 figures were
taken after the flat case changed. The seed-3 figures were taken again after the spill run's
fill error and the ``deep`` case were added, and every mutant of that draw is
caught. Of the five seed-2 survivors, write data bit 73 of
slot macro 7 is now caught by ``+test=spill``. The flat case holds a group
in each of the twelve slot macros whose code reaches 126 bits (luma) or 115
bits (chroma), so an inverted slot bit changes a sample at SAO. That mutant, run
again with the new case, fails on SAO transfer 57,044 of the flat case.
Bit 0 of ``-step_edge_1`` in ``sb_luma_decision``, ``pending_lane[14]`` in
``sb_vfilter`` and ``!head_luma`` stuck at 1 in ``filter_chroma`` of
``sb_hfilter`` are argued below, each with a formal proof. ``!wr_valid`` stuck
at 1 in ``output_free`` of ``sb_vfilter`` is now caught by ``+test=tall``, as
described next.

Two survivors needed a deeper transpose write queue than any run reached.
``!wr_valid`` stuck at 1 in ``output_free`` of ``sb_vfilter`` lets the
vertical filter overwrite a write that the queue refuses, which happens only
while the queue holds seven or eight blocks. ``seen == 2 && !third_present``
stuck at 1 in bank 1 of ``sb_write_queue`` acts only on entry 5 of the order
list. It marks a third block of bank 1 there even when the entry holds the
bank's second block, so the bank's write register later loads a block from no
slot. A count over every run of the queue's entries in each cycle found at
most five entries and at most two blocks of one bank. With SAO always ready
or ready at random, the horizontal filter's reads step through the banks
independently of the writes and seldom hold back the oldest queued write
twice.

With SAO ready in a fixed pattern, the reads keep pace with the writes of a
CTB whose last column is 24 or 32 samples wide and hold back the oldest queued
write again and again. The ``deep`` case holds five such pictures.
``+test=tall`` now plays it after ``queue``, four times with SAO ready in
three of every four cycles, once from each phase of the pattern, and once with
SAO ready in five of every seven. The queue then reaches seven entries and
refuses a write, up to three blocks of one bank are queued, and every bank at
times holds its second queued block in entry 5 while its first is written.
Which bank backs up depends on the phase of the pattern, so all four phases
are played. Each mutant was inserted alone into a copy of the RTL, and the
simulator ran ``+test=tall`` with the RTL's assertions off, as the sign-off
command's mutant runs have them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - first failure in ``+test=tall``
   * - ``!wr_valid`` stuck at 1 in ``output_free`` of ``sb_vfilter``
     - SAO transfer 4,265 of ``deep`` (fifth picture, Cr flush column, j 3),
       with SAO ready in five of every seven cycles
   * - ``seen == 2 && !third_present`` stuck at 1 in bank 1 of
       ``sb_write_queue``
     - SAO transfer 455 of ``deep`` (first picture, luma column 5, j 10),
       with SAO ready in three of every four cycles from the last phase

The unchanged RTL passes the run with its assertions on.

The sticky event stretch holds each core event for two core cycles, because
``clk_axi`` rises only at every second core edge. With ``event_delay2[2]``
stuck at 0 a fill error lasts one core cycle, and ``STATUS`` bit 2 is set only
when that cycle ends at a ``clk_axi`` edge. ``+test=spill`` offered its one
fill of the current epoch with no tail outside in the phase that still sets the
bit. It now offers that fill twice, one core cycle apart, so that the two
events fall on opposite phases of ``axi_phase``, and it reads and clears
``STATUS`` after each. The mutant was inserted alone into a copy of the RTL,
and ``+test=spill`` then fails in the simulator on the first of the two
fills and passes the second:

.. code-block:: text

   error: STATUS after a fill with no tail outside, phase 0: register 0x00c reads 0x00000000, expected 0x00000004 (cycle 40845)

Bit 3 of the changed revisions is checked in the same way by the single held
edge after a stop, once in each phase (see STATUS bit 3 in the changed
revisions). With ``event_delay2[3]`` stuck at 0 inserted alone into a copy of
the patched RTL, ``+test=spill`` fails in the simulator with one error, at the
held edge in phase 0, and passes phase 1:

.. code-block:: text

   error: spill wait, one held edge after a stop, phase 0: STATUS reads 0x00000000, expected 0x00000008 (cycle 90805)

An extra flop between the line store's event and ``event_delay1[3]``, which
makes the event one core cycle later, passes the same run.

The unchanged RTL passes every run.


Mutants argued equivalent
-------------------------

``sb_chroma_line``, ``delta_sum_1[3]`` stuck at 0 in ``below_tc``
   The lower clip of the chroma delta compares ``delta_sum_1 +
   delta_carry_1 + 8 tc`` with 0. The mutant lowers the sum D by 8 in this
   compare only, so it can change the outcome only when -8 tc <= D < 8 - 8 tc,
   where the true delta, D >> 3, is exactly -tc. The mutant then selects the
   clipped value -tc, which is the same delta. The upper compare is not true
   in that range, and D lies between -5,111 and 5,119, so the 14-bit sums never
   wrap. A SAT proof of the first two stages of the filter line, original
   against mutant, found no input that tells them apart.

``sb_info_fifo``, ``count[1]`` stuck at 0 in ``out_valid``
   The mutant drops ``out_valid`` only while the CTB information FIFO holds two
   entries. The vertical filter pushes the entry of CTB k with the last block
   of CTB k, and by rule 1 it took the first block of CTB k only after window
   W(k-2) was complete. The group reader is then free and takes the entry of
   CTB k-1 within a few cycles, long before the 384 or more cycles that the
   blocks of CTB k take. The FIFO therefore never holds more than one entry.
   A count of its entries over every testbench run found at most one.

``sb_line_store``, ``lr_ready`` stuck at 1
   ``lr_ready`` is used only together with ``lr_valid``. The group reader issues
   a group read only while fewer than four are outstanding, counted from the
   request to the use of the returned group. The line store counts requests
   from acceptance to issue to its unpacker, which is never more. While a
   request waits at the port, the line store therefore holds at most three,
   and ``lr_ready`` is 1. A trace of every testbench run found no cycle with
   ``lr_valid`` high and ``lr_ready`` low.


``sb_luma_decision`` in the horizontal filter, bit 0 of ``-step_edge_1`` stuck at 1
   The mutant raises an even magnitude 2m of p0 - q0 to 2m + 1 when p0 is
   below q0, and only in the compare with ``tc_limit`` = (5 tc + 1) >> 1 of
   the strong filter decision. The low two bits of ``tc`` are flops that
   ``sb_beta_tc`` always loads with 0, because the table is scaled for 10 bit,
   so ``tc`` is 4k and ``tc_limit`` is 10k. For an even limit, 2m < 10k holds
   exactly when 2m + 1 < 10k does, so the decision never changes. A proof by
   property-directed reachability of ``sb_beta_tc`` driving the original and
   the mutant decision, from a start of zeros, found no input sequence that
   tells their outputs apart. With ``tc`` left free the same proof fails.

``sb_vfilter``, ``pending_lane[14]`` inverted
   Bit 14 is bit 3 of the CTB count of the odd block that waits for its even
   partner. The lane fields travel as one vector from ``pending_lane`` to the
   write port, so the inverted bit always comes with the held bit of the same
   block, which is 0 because only a block that is not held is kept there. The
   transpose buffer reads only bits 1:0 of ``wr_ctb``, and the vertical filter
   reads ``wr_ctb[0]`` only for a lane 0 block that is held. No port can see
   the mutant. A miter of ``sb_vfilter`` against its mutant, at ``LINES`` = 2
   and from a start of zeros, proves that every output but bit 3 of
   ``wr_ctb[0]`` is equal in every cycle. The same proof fails when that bit is
   compared too, and when the clock gate of ``pending_lane`` is enabled for
   every odd block, held ones included, where ``rb_valid`` differs.

``sb_hfilter``, ``!head_luma`` stuck at 1 in ``filter_chroma``
   The mutant also enables the chroma filter lines on luma slots at strength
   2. The chroma lines are a pipeline without feedback, and their result is
   selected for the output only on chroma slots. With two lines a chroma slot
   uses the lines in two consecutive cycles, and the slot before and after it
   never uses them, which the filter's own assertion checks, so the first half
   that a chroma output takes from ``chroma_first`` is always its own. The
   mutant does change ``out_data`` while ``out_valid`` is low, where the
   data has no meaning, and no port can see it otherwise. A miter of
   ``sb_hfilter`` against its mutant, at ``LINES`` = 2 and from a start of
   zeros, proves that ``out_data`` is equal whenever ``out_valid`` is high and
   every other output in every cycle, with the filter's assertion taken as an
   assumption. Every testbench run checks that assertion. Without the
   assumption the proof fails, and it also fails when ``out_data`` is
   compared while ``out_valid`` is low.

Both miters use the project's latch model of the clock gate, which holds its
enable while the clock is high, and drive ``scan_en`` at 0 and ``rst`` from
``rst_port_n`` through a flop, as the top does. Their inputs are otherwise
free in every cycle. Signal correspondence first merges the register pairs
that agree, and property-directed reachability then proves the rest.
``make mutant-proofs`` runs ``tests/mutants/prove_equivalent.py``, which
builds each miter from ``rtl/``, requires each proof to hold and each of the
failing inputs above to fail, and takes about 15 minutes. A step is half a
clock cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - mutant
     - miter
     - result
   * - ``pending_lane[14]``
     - every output but bit 3 of ``wr_ctb[0]``
     - proved
   * - ``pending_lane[14]``
     - every output
     - fails on ``wr_ctb`` at step 15
   * - ``pending_lane[14]``
     - held blocks kept in ``pending_lane``
     - fails on ``rb_valid`` at step 45
   * - ``!head_luma``
     - ``out_data`` while ``out_valid`` is high, the rest in every cycle,
       with the assumption
     - proved
   * - ``!head_luma``
     - the same without the assumption
     - fails on ``out_data`` at step 35
   * - ``!head_luma``
     - every output in every cycle, with the assumption
     - fails on ``out_data`` at step 41


Faults in the project's checks
------------------------------

Each of the project's own checks is seen to fail once on a bad input. The
faults are ``[[fault]]`` entries of the three sign-off configurations, which the
sign-off command's ``faults`` check plants in a copy of the project and its
build. It first runs the check on a clean copy, which must pass, and then on a
damaged copy, which must fail and print the line given. The damage is made by
the scripts in ``tests/faults/`` or by a patch there, and each entry lists the
built files that its check reads.

The ECO's macro comparison, ``scripts/compare_macros.py`` (``make
eco_macros``), belongs to the ECO's own checks next to the clock-tree
comparison. It holds each of the 22 macros of the ECO's final DEF to the
master, place, orientation and fixed status that it has in the base's final
DEF, and it fails on a macro that is missing from either.

.. list-table::
   :header-rows: 1
   :widths: 20 30 32 18

   * - check
     - bad input
     - line printed on failure
     - runs
   * - scan shift simulation
     - the scan input of flop 800 of chain 5 cut in the final netlist
     - ``FAIL flop 800 (...) is missing or unconnected``, and chain 5 never
       known at ``scan_out[5]``
     - every base run
   * - four-state run
     - the flop behind ``sao_valid`` fed from its own output, so it never
       takes the reset
     - ``sao_valid known from cycle never ... FAIL unknown in 5546 cycles
       from cycle 6``
     - every base run
   * - target check
     - 27,784 cells of the final layout and netlist turned to SLVT, 33% of
       the instances
     - ``FAIL SLVT share of instances: 33.0% (32052 of 97126), limit at most
       32%``
     - every base run
   * - floorplan check
     - transpose macro ``g_bank[2].u_upper`` moved 5.4 um south of the north
       edge in the placed DEF
     - ``FAIL transpose macro ... is not flush with the north edge``
     - every base run
   * - views check
     - pin ``sao_valid`` removed from the base's LEF view
     - ``saddleback.lef: 1 ports missing, first sao_valid``
     - every base run
   * - timing of the views
     - every ``set_output_delay`` line removed from the base's functional
       SDC view
     - ``Warning: There are 313 unconstrained endpoints.``
     - every base run
   * - ECO budget read-back
     - the ECO's constraints patched to 470 ps of output delay on the SAO
       ports
     - ``sao_valid has output delay 470.0 ps, under the ECO's budget of 480
       ps``
     - every ECO run
   * - ECO clock-tree comparison
     - the first clock buffer moved 0.54 um east in the ECO's final DEF
     - ``clock tree differs in 1 place``
     - every ECO run
   * - ECO macro comparison
     - slot macro ``g_slot[5]`` moved 1.08 um east in the ECO's final DEF
     - ``macros differ from the base in 1 place``
     - every ECO run
   * - ECO macro comparison
     - transpose macro ``g_bank[2].u_upper`` flipped from N to FN in the
       ECO's final DEF
     - ``macros differ from the base in 1 place``
     - every ECO run
   * - spare check
     - input A of the first spare NAND2 of the base moved from its tie to
       ``dec_valid`` in the final DEF and netlist
     - ``spare_g000_nand2_0 input A is driven by port dec_valid, not its
       group's tie spare_g000_tie``
     - every base run
   * - scan-chain view
     - flops 10 and 11 of chain 3 swapped in the base's scan-chain view
     - ``saddleback_scan.txt: chain 3 differs from the netlist``
     - every base run
   * - spare check of the ECO
     - the first spare moved 0.54 um east in the ECO's final DEF
     - ``... differs from the base ...``
     - every ECO run
   * - base checksums
     - an unused spare NAND2 moved 0.54 um east in the rebuilt base's DEF
     - ``the rebuilt base differs from release 1.2's``
     - every ``saddleback_fix`` run
   * - target check of the changed revision
     - a utilization ceiling of 55% added to its settings
     - ``FAIL utilization``
     - every ``saddleback_fix`` run
   * - footprint in the views of the changed revision
     - ``sao_valid`` taken out of its LEF
     - ``against build/views/saddleback: 1 pins missing, first sao_valid``
     - every ``saddleback_fix`` run
   * - scan-chain view of the changed revision
     - flops 10 and 11 of chain 3 swapped in its scan-chain view
     - ``saddleback_scan.txt: chain 3 differs from the netlist``
     - every ``saddleback_fix`` run
   * - target check of the grade
     - its utilization ceiling lowered from 58% to 55%
     - ``FAIL utilization``
     - every ``saddleback_1250`` run
   * - macro input pins of the grade
     - the driver shared by six write data pins weakened in its views' netlist
     - ``FAIL saddleback_1250: macro input pins above 227 ps``
     - every ``saddleback_1250`` run
   * - footprint in the views of the grade
     - ``sao_valid`` taken out of its LEF
     - ``against build/views/saddleback_fix: 1 pins missing, first sao_valid``
     - every ``saddleback_1250`` run

No fault is kept for release runs only. In release 1.1 the six base faults
took 296 s and the four ECO faults 156 s with ``--only faults -j 4``. The budget fault is the
slowest, because its clean copy runs the whole ECO (about 95 s) into a
folder of its own, while the damaged copy stops at the read-back. The
sign-off command refuses ``--release`` together with ``--only``, so the faults
have not been run under the release bars on their own.
