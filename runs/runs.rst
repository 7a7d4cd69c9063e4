Runs
====

One row for each run of the flow that decided something. Slacks are at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty; before the clock tree the clocks are ideal and the wires
estimated. Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - 1586889
     - synthesis, ``LINES`` 4 and 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,585 (``LINES`` 4)
     - ``001_first_synthesis.rst``
   * - 2
     - 1586889
     - detailed placement, ``LINES`` 4
     - +3.5
     - 0
     - -5.3
     - n/a
     - n/a
     - n/a
     - ``002_placement.rst``
   * - 3
     - e915494
     - detailed placement, ``LINES`` 2
     - -87.0
     - -114.7
     - -5.2
     - n/a
     - n/a
     - 39,386
     - ``002_placement.rst``
   * - 4
     - fa4aee3
     - detailed placement, ``LINES`` 2
     - +32.0
     - 0
     - -4.3
     - n/a
     - n/a
     - 39,991
     - ``003_transpose_write_registers.rst``
   * - 5
     - fa4aee3 (RTL), stages of c219d9a
     - whole sign-off on the routed layout
     - +29.7
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 40,855
     - ``004_first_full_pass.rst``
   * - 6
     - ed988bf
     - whole sign-off on the routed layout, recorded
     - +78.0
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 41,175
     - ``005_rtl_freeze_signoff.rst``
   * - 7
     - 16bcddd
     - routed layout with the new upper mesh; grid, power and IR only
     - +33.6 (flow's own)
     - 0
     - +6.4 (flow's own)
     - 0
     - 0 (router)
     - n/a
     - ``005_rtl_freeze_signoff.rst``
   * - 8
     - 6f217c0
     - detailed placement on the frozen outline
     - +13.4
     - 0
     - -5.2 (before the tree)
     - n/a
     - n/a
     - n/a
     - ``005_rtl_freeze_signoff.rst``
   * - 9
     - d0d2045
     - routed layout of the staging RTL; partial sign-offs of timing, layout,
       decks and logic
     - +76.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 41,021
     - ``006_staging_register.rst``
   * - 10
     - d0d2045
     - whole sign-off of the base revision, recorded
     - +76.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 41,020
     - ``006_staging_register.rst``
   * - 11
     - d0d2045
     - ECO revision on the routed base of run 9, whole sign-off (not
       recorded)
     - +61.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 41,058
     - ``007_eco_revision.rst``
   * - 12
     - 164a8e1
     - whole sign-off of the base revision, recorded
     - +76.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 41,020
     - ``009_closure_runs.rst``
   * - 13
     - 164a8e1
     - whole sign-off of the ECO revision beside run 12, recorded
     - +61.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 41,058
     - ``009_closure_runs.rst``
   * - 14
     - b8e4507
     - release run of the base revision from a clean clone
     - +76.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 41,020
     - ``010_release.rst``
   * - 15
     - b8e4507
     - release run of the ECO revision beside run 14
     - +61.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 41,058
     - ``010_release.rst``
   * - 16
     - 9fdd0d3
     - sign-off timing of both revisions of release 1.0, views' path read
     - +76.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 41,020
     - ``011_hold_margin.rst``
   * - 17
     - 9fdd0d3, working tree
     - detailed routing, hold repaired to 20 ps, select-to-pin nets kept
     - +37.6 (router)
     - 0
     - +20.9 (FF, router)
     - 0
     - 0
     - 41,689
     - ``011_hold_margin.rst``
   * - 18
     - 9fdd0d3, working tree
     - as run 17 with setup repaired to 55 ps; sign-off timing
     - +99.7
     - 0
     - +17.4 (FF)
     - 0
     - 0
     - 41,614
     - ``011_hold_margin.rst``
   * - 19
     - 9fdd0d3, working tree
     - as run 18 with power recovery, and with 18 ps of hold
     - +89.5 and +71.9 (router)
     - 0
     - +20.1 and +19.3 (FF, router)
     - 0
     - 0
     - 41,609 and 41,509
     - ``011_hold_margin.rst``
   * - 20
     - 9fdd0d3, working tree
     - as run 18 with chains reordered by clock leaf; sign-off timing of both revisions
     - +82.6
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 40,785
     - ``011_hold_margin.rst``
   * - 21
     - 1b00f14
     - whole sign-off of the base revision, recorded
     - +82.6
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 40,785
     - ``011_hold_margin.rst``
   * - 22
     - 1b00f14
     - whole sign-off of the ECO revision, recorded
     - +66.8
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 40,792
     - ``011_hold_margin.rst``
   * - 23
     - 15cfb03
     - release run of the base revision from a clean clone (no lock beside it)
     - +82.6
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 40,785
     - ``012_release.rst``
   * - 24
     - 15cfb03
     - release run of the ECO revision beside run 23
     - +66.8
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 40,792
     - ``012_release.rst``
   * - 25
     - 15cfb03
     - release run of the base revision from a clean clone beside the lock
     - +82.6
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 40,785
     - ``012_release.rst``
   * - 26
     - 15cfb03
     - release run of the ECO revision beside run 25
     - +66.8
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 40,792
     - ``012_release.rst``
   * - 27
     - bc1b90d, working tree
     - global route and routed layout with the transpose macros flipped, flow of
       release 1.1
     - +88.2 (global route)
     - 0
     - -0.8 (FF, global route)
     - 98 edges, all with free tracks
     - 0 (router)
     - n/a
     - ``013_transpose_flip.rst``
   * - 28
     - bc1b90d, working tree
     - routed layout with spare cells and the control nets kept before repair,
       macros in R0 and MY
     - +64.9 (router)
     - 0
     - +21.2 (FF, router)
     - 251 edges, all with free tracks
     - 0 (router)
     - 40,890
     - ``013_transpose_flip.rst``
   * - 29
     - ba0f4fa
     - as run 28 with the transpose macros flipped
     - +74.1 (router)
     - 0
     - +20.4 (FF, router)
     - 158 edges, all with free tracks
     - 0 (router)
     - 40,660
     - ``013_transpose_flip.rst``
   * - 30
     - 9f2a4aa
     - whole sign-off of the base revision, recorded; failed the electrical check (one pin at 326 ps of slew)
     - +83.4
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 40,660
     - ``014_spare_cells.rst``
   * - 31
     - 9f2a4aa
     - whole sign-off of the ECO revision beside run 30; failed the electrical check (one pin at 323 ps of slew)
     - n/a (not kept)
     - 0
     - +17.9 (FF)
     - 0
     - 0
     - 40,693
     - ``014_spare_cells.rst``
   * - 32
     - f0060ed
     - whole sign-off of the base revision, recorded, with the routed limits round
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,661
     - ``014_spare_cells.rst``
   * - 33
     - f0060ed
     - whole sign-off of the ECO revision beside run 32, recorded
     - +76.8
     - 0
     - +18.0 (FF)
     - 0
     - 0
     - 40,698
     - ``014_spare_cells.rst``
   * - 34
     - ef1fafb
     - release run of the base revision from a clean clone beside the lock
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,661
     - ``015_release.rst``
   * - 35
     - ef1fafb
     - release run of the ECO revision beside run 34
     - +76.8
     - 0
     - +18.0 (FF)
     - 0
     - 0
     - 40,698
     - ``015_release.rst``
   * - 36
     - 2a4879d
     - metal change of ``saddleback_fix`` on the routed base, with sign-off's
       frozen, equivalence, slack, electrical and clock checks alone
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,661
     - ``016_metal_change.rst``
   * - 37
     - 04f5be9
     - I/O ECO on release 1.2's base with its setup repair held to the port
       paths, sign-off's slack and electrical checks alone
     - +83.4
     - 0
     - +16.6 (FF)
     - 0
     - 0
     - n/a
     - ``017_eco_changes.rst``
   * - 38
     - 94a9d6e
     - whole sign-off of ``saddleback``, recorded
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,661
     - ``018_release.rst``
   * - 39
     - 94a9d6e
     - whole sign-off of ``saddleback_fix`` beside run 38, recorded
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,661
     - ``018_release.rst``
   * - 40
     - 94a9d6e
     - whole sign-off of ``saddleback_eco`` after run 38, recorded
     - +83.4
     - 0
     - +16.6 (FF)
     - 0
     - 0
     - 40,701
     - ``018_release.rst``
   * - 41
     - 8731623
     - release run of ``saddleback`` from a clean clone beside the lock
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,661
     - ``018_release.rst``
   * - 42
     - 8731623
     - release run of ``saddleback_fix`` beside run 41
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,661
     - ``018_release.rst``
   * - 43
     - 8731623
     - release run of ``saddleback_eco`` after run 41
     - +83.4
     - 0
     - +16.6 (FF)
     - 0
     - 0
     - 40,701
     - ``018_release.rst``
   * - 44
     - 2f88c8d
     - first layout of ``saddleback_1250`` at 800 ps, routed (router extraction)
     - +25.8
     - 0
     - +21.2 (FF)
     - 189 congested cells in the map, not read (base: 149)
     - 0 (router)
     - 40,133 (placed)
     - ``019_grade_first_layout.rst``
   * - 45
     - 2f88c8d
     - whole sign-off of run 44's layout; all checks pass but the record, with no row yet
     - +36.4
     - 0
     - +17.9 (FF)
     - 0
     - 0
     - 40,133 (placed)
     - ``020_grade_closure.rst``
   * - 46
     - d0299e7, 3869f98
     - routed with the macro pin drivers sized (router extraction)
     - +25.5
     - 0
     - +19.9 (FF)
     - 0
     - 0 (router)
     - 40,140 (placed)
     - ``020_grade_closure.rst``
   * - 47
     - a4f0ff8
     - routed with threshold swaps first and a spare group in every tile (router extraction)
     - +33.7
     - 0
     - +20.5 (FF)
     - 0
     - 0 (router)
     - 40,160 (placed)
     - ``020_grade_closure.rst``
   * - 48
     - a4f0ff8
     - whole sign-off of ``saddleback_1250``, recorded
     - +39.5
     - 0
     - +18.5 (FF)
     - 0
     - 0
     - 40,160 (placed)
     - ``020_grade_closure.rst``
   * - 49
     - 7def08a
     - release run of ``saddleback`` from a clean clone beside the lock
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,661
     - ``021_release.rst``
   * - 50
     - 7def08a
     - release run of ``saddleback_fix`` beside run 49
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,661
     - ``021_release.rst``
   * - 51
     - 7def08a
     - release run of ``saddleback_eco`` after run 49
     - +83.4
     - 0
     - +16.6 (FF)
     - 0
     - 0
     - 40,701
     - ``021_release.rst``
   * - 52
     - 7def08a
     - release run of ``saddleback_1250`` after run 50
     - +39.5
     - 0
     - +18.5 (FF)
     - 0
     - 0
     - 40,160 (placed)
     - ``021_release.rst``
   * - 53
     - b0f4570
     - recorded whole sign-off of ``saddleback``
     - +83.4
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 40,516
     - ``022_short_reset_region.rst``
   * - 54
     - 449875a
     - recorded whole sign-off of ``saddleback_fix``, fresh layout
     - +82.0
     - 0
     - +17.9 (FF)
     - 0
     - 0
     - 40,759
     - ``022_short_reset_region.rst``
   * - 55
     - 449875a
     - recorded whole sign-off of ``saddleback_eco``
     - +66.4
     - 0
     - +17.6 (FF)
     - 0
     - 0
     - 40,792
     - ``022_short_reset_region.rst``
   * - 56
     - 8c98963
     - recorded whole sign-off of ``saddleback_1250``
     - +39.7
     - 0
     - +15.1 (FF)
     - 0
     - 0
     - 40,919
     - ``022_short_reset_region.rst``
