022: short AXI resets, filler regions and the AXI timing at the top
====================================================================

Three defects of the shipped function and views were mended on the changed
RTL and its hand-off views: a one-cycle AXI reset that answered an aborted
access, filler blocks that changed a real block's horizontal edge, and timing
models that time the AXI4-Lite pins at one core cycle. The RTL changes are
the second patch, ``eco/short_reset_region.patch`` (commits 23aae19,
b0f4570 and 449875a), the views' mend is ``saddleback_top.sdc`` (commit
d0509c2).

Causes
------

In the register unit the flags that hold a taken write address, write data and
read address clear on the registered ``axi_rst``, while the response valids
took only the raw ``s_axi_aresetn``. With a reset of one ``clk_axi`` cycle the
raw reset is high again at R while the flags still hold the access taken at
E, so ``bvalid`` or ``rvalid`` rose after R. The valids now take both resets.
The readies keep the raw reset alone, so that the first transfer can still
complete at the edge after R. The core domain's valids (``sao_valid``,
``spill_valid``) already took both.

The edge-parameter store keeps one QP and one disable flag for each luma 8x8
region, in the halves and in the column areas, and every block of a region
wrote them, so a filler that completed the region after an early start flag
left QP 0 and the disable flag for the real blocks' edges. The edge at y = 24
of the test picture then got qPL 18 and beta 0 instead of qPL 39, beta 112,
tc 20. A region's values are now written by its first block in port order,
the top left block in a half and the top block in a column area.

The timing models relate every ``s_axi_`` pin to ``clk``. A top that makes its
AXI clock as ``clk`` divided by two captures each AXI input at the next
``clk`` edge and launches each output at the edge that the block's gate skips.

Tests and checks, before and after
----------------------------------

The changed testbench adds an AXI response monitor to every run, resets of 1,
2 and 3 ``clk_axi`` cycles with accesses at E to ``+test=reset_axi``, and the
generated ``filler_region`` case to ``+test=errors`` (the verification
document gives the steps). Run with the testbench of commit b0f4570 on the
spill-wait patch's RTL alone:

.. code-block:: text

   FAIL  bench  13 of 15 items passed
     fail run/test=reset_axi: BENCH FAIL    fail run/test=errors: BENCH FAIL
   error: AXI reset of 1 clk_axi cycles, write taken at E: bvalid 1 rvalid 0 with no access taken since the reset (cycle 7874)
   error: AXI reset of 1 clk_axi cycles, read taken at E: bvalid 0 rvalid 1 with no access taken since the reset (cycle 7970)
   error: AXI reset of 1 clk_axi cycles, response waiting and a second write taken: bvalid 1 rvalid 0 with no access taken since the reset (cycle 8026)
   error: case filler_region: SAO transfer 5 differs (picture 0, Y column 0 j 6 filler) (cycle 4742)

``+test=reset_axi`` gave 6 errors, all with the reset of one cycle (the
monitor and the step each report the stray B of case a, the stray R of the
read and the stray B of case b), and ``+test=errors`` 4, at the SAO transfers
of luma columns 0 to 3 at j 6. Resets of 2 and 3 cycles passed on that RTL,
and so did every ``SCRATCH`` read, because the registered reset still clears
the register file.

Two partial mends of the edge-parameter store, made by hand on a copy of the
mended RTL, passed every run with ``filler_region`` alone: the column area of
the held column left unmended, and the disable flag written by every block of
a half's region. The ``filler_row`` case (commit 449875a) fails both in
``+test=errors`` (``case filler_row: SAO transfer 371 differs``, ``case
filler_row: SAO transfer 6 differs``) and passes on the mended RTL.

With both patches every run of ``make bench_fix`` passes (bench 15 of 15,
coverage 3 of 3), and ``tests/model`` passes 59 tests.

``make views_top`` times a one-instance top against each level's models at
SS, TT and FF. Before ``saddleback_top.sdc`` every one of the 103 timed AXI
pins failed setup at every level; the worst AXI setup at SS was -357.0 ps in
``saddleback``, -359.5 ps in ``saddleback_fix`` and ``saddleback_eco`` and
-464.3 ps in ``saddleback_1250``. With it every level passes at every corner
(``doc/integration.rst``, AXI4-Lite ports at the top).

Layouts
-------

The changed RTL could not be mapped onto spares in metal with confidence: the
region write enables of the edge-parameter store share their decode with the
strength writes in 72 nets of the synthesized base. ``saddleback_fix`` is
therefore a fresh layout of the changed RTL at 1.1 GHz by the base's flow in
release 1.2's footprint (commit 44d204e), and the ECO is rebuilt on it.

* The first layout read four line-store write data pins above the macros'
  227 ps (up to 233.2 ps) with the grade's data aim of 180 ps. An aim of
  150 ps leaves two, ``wd_in[72]`` of slots 0 and 1 at 233.1 and 231.6 ps, on
  a net that runs 200 um along eight slot macros from an INVx8 that the repair
  after the tree put in. The read is listed, and ``make macro_pins`` holds the
  grade alone.
* The base's rule of a spare group only in tiles whose cells cover 2% left a
  port buffer in the north-west corner 56 um from the nearest spares. Every
  tile with a cell now gets one, as in the grade: 93 groups, reach 27.5 to
  28.2 um (commit 3db413b).
* The I/O ECO on the new layout stopped at its held-state check: the detailed
  router had ripped up a held leaf clock net of the SAO registers beside a
  moved buffer. Held nets are now special during the ECO's route
  (commit 3d01037), and the ECO changes 436 cells.

The grade, laid out again from the changed RTL, first failed at the clock tree
stage because the repair had turned chain 15's output buffer into a pair of
inverters; the stage now takes the pair's first inverter. Its next layout
read +3.2 ps at SS on ``sao_ready`` to the enable of the output stage's port
clock gate, against the grade's 25 ps goal. The read of the gated branch
showed the two picture-index bits of the SAO register word placed 200 um west
by their loads, so the tree started the gate's branch 230 ps before the
registers. Three tries that left the outliers in the branch did not help:
the gate moved to its registers' mean place stopped the flow at global route
with -39.4 ps, the gate held in place for the tree gave +0.8 ps, and the
tree's option to copy clock gates made no copy. The stage now moves a named gate's registers that lie beyond a reach
beside it, and the grade keeps the port gate's registers within 120 um: the
path reads +30.6 ps in the flow (commit 39ad8ee).

Recorded runs
-------------

Runs 53 to 56 are the recorded whole sign-offs of the four levels with
``--record`` and six threads each, two at a time. Run 53 (``saddleback``) ran
on commit b0f4570, inside a ``make signoff`` whose other lanes were stopped
once its first ``saddleback_fix`` run had failed sign-off's port-buffer
check at ``dec_valid`` (the layout above). Its base inputs and its layout, by
the committed checksums, are those of the later commits. Runs 54 and 55 ran
on commit 449875a, and run 56 on 8c98963, after its first run had failed one
fault whose command read the macro pins of every shipping revision in a copy
of the project that held only the grade's views; every other check of that
run had passed.

.. code-block:: text

   SIGNOFF PASS saddleback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS saddleback_fix: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS saddleback_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS saddleback_1250: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Recorded figures (SS setup and FF hold in ps)
   :header-rows: 1

   * - figure
     - ``saddleback_fix`` 1.4 (run 39)
     - ``saddleback_fix`` (run 54)
     - ``saddleback_eco`` (run 55)
     - ``saddleback_1250`` 1.4 (run 48)
     - ``saddleback_1250`` (run 56)
   * - setup at SS
     - +83.4
     - +82.0
     - +66.4
     - +39.5
     - +39.7
   * - hold at FF
     - +16.7
     - +17.9
     - +17.6
     - +18.5
     - +15.1
   * - cells after synthesis, instances
     - 73,273; 88,202
     - 72,762; 91,714
     - 72,762; 91,940
     - 74,047; 92,865
     - 73,816; 92,972
   * - power (mW)
     - 158.9
     - 159.1
     - 159.5
     - 182.2
     - 181.4
   * - IR drop VDD / VSS
     - 1.42% / 1.78%
     - 1.42% / 1.78%
     - 1.42% / 1.78%
     - 1.62% / 2.03%
     - 1.61% / 2.03%
   * - clock latency, skew, port skew (ps)
     - 336, 30.4, 12.9
     - 338, 32.6, 18.1
     - 338, 31.4, 17.8
     - 355, 36.9, 13.1
     - 328, 32.0, 13.9
   * - mutants, control mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

The own checks ran on the same layouts and views: both equivalences of the
fresh layouts and the ECO's, the scan shift simulation, the four-state run,
the target check and the spare check of every revision, the ECO's clock-tree
and macro comparisons, the views check, the macro-pin read of every shipping
revision (worst 220.2 ps in ``saddleback_fix`` and the ECO, 204.8 ps in the
grade), the views' timing and ``make views_top`` at every level and corner.
A CI run of commit f11a554 from a fresh clone passed in 1,312 s while two of
these sign-offs ran beside it.

Not done: a release run of these commits from a clean clone beside the
specification's lock, and a read of the new layouts' worst clock pairs.
