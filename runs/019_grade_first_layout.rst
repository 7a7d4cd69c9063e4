019: first layout of the 1.25 GHz grade
=======================================

Commit 2f88c8d, ``make grade`` with the flow's default of eight threads, from
the patched RTL (the frozen RTL with ``eco/spill_wait.patch``) synthesized at
800 ps. The figures are the flow's own reports (router extraction), not
sign-off's; the grade had no sign-off run yet.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - note
   * - synthesis
     - -264.9
     - --
     - wire-load free estimate; worst path a chroma filter sum behind a
       fanout-36 inverter
   * - placement
     - -27.5
     - -5.5
     - 1.1 GHz base at the same stage: +14.8 at 909 ps
   * - clock tree and repair
     - +6.4
     - +20.0 (FF)
     - setup margin 30 ps
   * - global route
     - +8.5
     - +8.0 (FF)
     -
   * - routed
     - +25.8
     - +21.2 (FF), +52.4 (SS)
     - FF setup +183.2

Utilization 56.1% against the grade's ceiling of 58%, SLVT 8.5% of 93,001
instances, 122 spare groups (1,592 cells, 189.0 um2) at the 22.95 um pitch
against 86 groups (133.8 um2) in the base. The target check and the floorplan
check pass on the routed grade with the grade's settings.

The global router's congestion report flags 189 cells (the 1.1 GHz base: 149);
the map and the layout picture have not been read yet. The detailed router
reports no violation.

The whole layout took under two minutes from synthesis to GDS. The base
rebuilt from the floorplan with the new flow files in the same session
matched release 1.2's checksums.
