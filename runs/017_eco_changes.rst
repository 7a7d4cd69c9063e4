Where the I/O ECO's changes lie
===============================

Release 1.2's ECO changed 1,125 cells (264 added, 660 resized, 201 moved),
against 429 in release 1.1, within the specification's 1,500. The ECO was run
again on release 1.2's base with a change report after each of its steps, and
every changed cell was placed on a port path or off one. A port path is traced
through the final netlist to the first register, clock gate or macro: back
from the 177 SAO outputs, forward from ``sao_ready`` and forward from the 193
decoder inputs. A side load is a cell off these paths whose input lies on a
port-path net. Each change counts at the first step whose report shows it
(``scripts/eco_change_read.py``, run 37).

.. code-block:: text

   step                      sao_out  sao_in  dec_in  side_load  off_path  total
   pins and port cells           177       1       0          0         0    178
   placement repair_design       237       0       0          0         0    237
   placement repair_timing       243       2       1         15       366    627
   legalization                    0       0       0          0         0      0
   routed repair                   0       0       0          0        83     83
   limits round                    0       0       0          0         0      0
   total                         657       3       1         15       449  1,125

The side loads are 15 buffers that take scan inputs and other loads off the
port flops' output nets, so they serve the port paths. None of the 449
changes off the port paths mends a limit or a miss of the base. Their nets'
worst slew in the base is 184 ps against 288 ps, and every one sits on paths
with at least +74.1 ps of setup at SS in the base, above the 70 ps aim. The
placement-level setup repair resized 358 of them, 235 to a slower threshold at
the same size, mostly full adders and majority gates of the luma filters on
paths with +100 ps or more. After the incremental route those paths failed
(worst -52.2 ps, 91 endpoints under the aim), and the routed repair resized
252 cells to win the slack back, 145 of them to their base cell. Two hold cells
were resized to reach the 20 ps hold aim on paths at +18.8 ps. The net effect
was a worse design: sign-off's worst internal path went from +83.4 ps in the
base to +76.8 ps in the ECO.

.. code-block:: text

   endpoint (D pin), setup at SS (ps)                     base   release 1.2   now
   u_vfilter/g_line[1].u_luma_line/strong_p2_2[9]          101.7       85.7    101.7
   u_hfilter/g_line[0].u_luma_line/strong_q0_2[10]         115.3       72.3    114.9

Fix
---

The placement-level setup repair is now held to the cells on the port paths:
every other free logic cell is marked not to be touched for that one call and
released after it. The routed repair stays free of such marks, because an
attempt that held it too inserted two hold buffers whose legalization moved
held cells, a flop among them, and rerouted a clock net. The routed repair
aims at 18 ps of hold, just under the base's worst routed reading of 18.8 ps,
so that it mends only what the ECO's own edits take away. The ECO also checks
at its end that every cell and net marked not to be touched (the clock
network, the spares and, from release 1.3, the change's cells and nets) keeps
its master, place, connections and wire length; a copy with a resized port
buffer, a released spare and a rerouted enable net failed it.

.. code-block:: text

   step                      sao_out  sao_in  dec_in  side_load  off_path  total
   pins and port cells           177       1       0          0         0    178
   placement repair_design       237       0       0          0         0    237
   placement repair_timing       245       4       2         16         0    267
   total                         659       5       2         16         0    682

.. list-table::
   :header-rows: 1

   * - figure, on release 1.2's base
     - ECO of release 1.2
     - ECO now
   * - cells changed (added, resized, moved)
     - 1,125 (264, 660, 201)
     - 682 (266, 227, 189)
   * - setup at SS, sign-off
     - +76.8 ps
     - +83.4 ps, the base's own worst path
   * - hold at FF, sign-off
     - +18.0 ps
     - +16.6 ps, the base's own worst path
   * - decoder input / SAO output setup at SS, sign-off
     - +90.9 / +197.1 ps
     - +86.8 / +171.7 ps
   * - worst slew, sign-off
     - 296 ps
     - 296 ps

The sign-off figures of the new column come from ``--only slack,electrical``
on that ECO. Hold at FF is 1.4 ps lower than release 1.2's, because the two
hold cells that the old routed repair resized are left as the base has them;
that path is the base's own worst, and the goal of +15 ps holds. On the
release 1.3 base the same script makes 684 changes, all on port paths.

The routed repair still aims at 70 ps on every path, ports or not. It changes
nothing today, because the internal paths read +74 ps or more after the port
repair, but on a base with a path between +50 and +70 ps it would resize cells
on that path.
