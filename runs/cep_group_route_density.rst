cep_group first detailed route and the placement density
========================================================

The first pass through the clock tree, global route and detailed route started from the
placed database of commit 8e4bf31, which had been placed at ``PLACE_DENSITY`` 0.62. Global
route finished with no overflow and a setup slack of +24.7 ps at the slow corner. Detailed
route did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23120.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 19267 violations.
       elapsed time = 00:15:39, memory = 11841.86 (MB).

The first pass took 40 minutes and the second was a third done after 16 minutes, so the run
was stopped.

Cause
-----

The placer gives the matcher array's fence the density that the fence's size allows (0.67)
and spreads the rest of the logic at the target density. The rest needed only 0.32 of its
free area, so at 0.62 it filled the west half of that area and left the far west and the
southwest empty:

.. code-block:: text

   [INFO GPL-1002] Placed Cell Area             1470.6895
   [INFO GPL-1003] Available Free Area          4395.8554
   [INFO GPL-1004] Minimum Feasible Density        0.3200 (cell_area / free_area)

Scan flops, the clock tree and about 2,000 hold buffers then raised those tiles further. A map
of the cell area in 10 um tiles of the routed database had its peaks at 85%, where the fence's
tiles stayed at 55 to 64%.

Fix
---

``flow/cep_group/place.tcl`` now places the logic outside the fence at a density of 0.5. The
placer raises the fence to its uniform density by itself (GPL-0302), so the matcher array is
placed as before.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.62
     - density 0.5
   * - peak 10 um tile, placed
     - 77%
     - 63%
   * - peak 10 um tile, global route
     - 85%
     - 71%
   * - setup WNS, placed, ideal clock (ps)
     - +108.9
     - +28.8 (the output ``grp_match[3]``)
   * - setup WNS, clock tree built (ps)
     - +73.7
     - +34.2

The spread placement has longer wires, and the clock tree's mean insertion at the slow corner
rose from 388 to 430 ps. The worst placed path is now an output register that sits away from
its pin, which the tree stage's repair mends.

Result
------

The lower density did not cure detailed routing. On the spread placement the first pass
ended with 21,166 violations, against 23,120 before, and took as long (40 minutes on eight
threads). Most of them are on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    367      0    187      0     37      0
   EOL                  0   1293      0    416      0    221      0     21      0      2
   Metal Spacing       78    664      0   1539      0    482      0    143      0     29
   Recheck              5   1503      0   1135      0    427      0     94      0      8
   Short                0   2118    102    766     17    407     31     79      6     44
   eolKeepOut           0   6459      0   1352      0   1029      0     96      0      9

Tile density is therefore not the cause, and the run was stopped again in its second pass.
