Transpose macros flipped north to south
=======================================

Up to release 1.1 the transpose macros stood in orientations R0 and MY. Their
address, enable and clock pins sat at the north end of the pin edge, 78 to
84 um (256x128) and 35 to 41 um (256x32) above the macro's south edge, the end
farthest from the write queue and arbiter below the row. Runs 27 to 29 try
every transpose macro flipped about its horizontal axis (R0 to MX, DEF FS, and
MY to R180, DEF S). The pins stay on the same side, so the pin channels do not
change. The control pins move to the south end and the read data to the north
end.

Both macro heights are whole M4 pitches (84.000 and 42.000 um against
0.048 um), and in the LEF the pin centres lie at 0.012 um modulo the pitch,
which is the M4 track origin. A mirrored macro on the macro grid therefore has
every pin centre 0.024 um off its track. The floorplan searches down from the
north edge by whole rows and takes the first place that puts every signal pin
on a track, four rows under the macro grid: the 256x128 macros stand at
y = 145.80 um and the 256x32 macros at 189.00 um (146.88 and 187.92 um before).
A read of the placed database found all 267 and 75 pin shapes of each macro on
track. The floorplan check reads FS as a west pin edge and S as an east one,
and fails a macro whose pins are off the tracks of the placed DEF. It failed a
256x32 macro moved back onto the macro grid (75 pins off their tracks) and one
turned to S (its pins face the next bank across 0.23 um).

The first flipped build stopped in the clock-tree stage. Setup repair at
detailed placement had removed ``scan_out_buffer_15``, and the chain reorder
looked that buffer up by name. The stage now takes the buffer that drives the
port when the chain's own buffer is gone.

Run 27 built the flipped layout on the flow of release 1.1 and compared it with
the layout of that flow (run 20's), which the same commit rebuilds exactly.
Slacks are at SS, on global-route parasitics after global route and on the
flow's extraction after routing. The read path ends at the horizontal filter's
input words, and the arbiter path at the bank's address and enable pins.

================================================  ==========================  ==========================
figure (flow of release 1.1)                      R0 and MY                   flipped (run 27)
================================================  ==========================  ==========================
placement arbiter slack, banks 0 to 3             166, 176, 150, 132 ps       173, 168, 154, 137 ps
placement read slack, banks 0 to 3                366, 373, 406, 397 ps       191, 206, 306, 267 ps
global route arbiter slack, banks 0 to 3          95, 93, 118, 78 ps          168, 187, 172, 147 ps
global route read slack, banks 0 to 3             297, 318, 294, 291 ps       233, 249, 292, 290 ps
global route setup WNS (SS), hold WNS (FF)        77.9, -15.0 ps              88.2, -0.8 ps
global route wire length                          988,482 um                  1,013,201 um
global route overflow (last route)                140 edges by 145 tracks     98 edges by 100 tracks
hold cells after global route                     5,639                       4,296
transpose control pins driven by a hold cell      7                           0
routed arbiter, worst bank                        95.9 ps (bank 3)            152.1 ps (bank 3)
routed read, worst bank                           287.3 ps (bank 3)           249.3 ps (bank 0)
================================================  ==========================  ==========================

At placement the arbiter paths of the two are within 7 ps of each other. The
gain appears after the clock tree. In the R0 and MY layout the setup repair
after the tree, which also mends hold, inserted 1,015 hold buffers before the
transpose control nets were kept, and two to six of them lay on each bank's
arbiter path. That cause is now fixed on its own: the control nets are kept
before any repair after the tree. Runs 28 and 29 therefore compare the two
orientations again with the spare cells and the control nets kept in both.

================================================  ==========================  ==========================
figure (spares, nets kept before repair)          R0 and MY (run 28)          flipped (run 29)
================================================  ==========================  ==========================
global route arbiter slack, banks 0 to 3          76, 122, 120, 135 ps        163, 185, 154, 135 ps
global route read slack, banks 0 to 3             277, 319, 328, 326 ps       232, 253, 320, 321 ps
global route setup WNS (SS)                       57.4 ps                     65.1 ps
global route overflow (last route)                251 edges by 258 tracks     158 edges by 160 tracks
hold cells after global route                     5,515                       4,023
transpose control pins driven by a hold cell      0                           0
routed arbiter slack, banks 0 to 3                94, 141, 145, 163 ps        177, 190, 154, 137 ps
routed read slack, banks 0 to 3                   282, 318, 326, 321 ps       259, 280, 334, 331 ps
routed setup WNS (SS), hold WNS (FF)              64.9, 21.2 ps               74.1, 20.4 ps
routed hold cells                                 9,125                       5,428
routed wire length                                1,020,762 um                1,027,821 um
standard-cell area (flow's report)                40,890 um2                  40,660 um2
================================================  ==========================  ==========================

With the nets kept in both, the flip still gains. The worst arbiter path rises
from 94 to 137 ps, the design needs 3,700 fewer hold cells and 230 um2 less
cell area, the global router's overflow falls by a third, and the block's
worst path gains 9 ps. The read paths of banks 0 and 1 lose 23 and 38 ps and
keep 259 ps or more, and the wire grows by 0.7%. Every overflowing edge at
global route still had free tracks:

   [INFO GRT-9010] 251 gcell edges exceed the adjusted capacity by 258 tracks; all have free tracks.
   [INFO GRT-9010] 158 gcell edges exceed the adjusted capacity by 160 tracks; all have free tracks.

The flip is kept. The clock tree still raises every leaf buffer that drives a
transpose macro to the strongest tree buffer, which was sized for clock pins
at the north core edge; whether the flipped macros still need it was not read.

Runs 27 to 29 were read in sessions of the layout tool on the stage
databases, not with sign-off. Each variant is one layout, so
differences of about 10 ps on paths away from the transpose buffer are within
the spread between placements. Sign-off of the flipped layout, with IR drop
under the moved rows, DRC and LVS, is in the recorded runs of release 1.2
(``014_spare_cells.rst``).
