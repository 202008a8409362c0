Third density attempt: classifier at the corner, lane closed, judged at placement
=================================================================================

Run yola_cep-density-3: the flow of commit 662ae7a with the changes in
``runs/yola_cep_density_third_attempt.patch``, taken through placement at
both levels (4 threads), and the full-load power of run yola_cep-leaf-3
mapped onto the placed layouts by ``scripts/estimate_power_density.py``.
Nothing was routed, and the change was not adopted.

Why a third attempt
-------------------

The density map (review finding B2) passes only if the densest 20 um tile
touches the keep-out. After the first two attempts (the matcher array fenced
in each partition's southeast region, the delay line freed from the west
column), the densest tile was still the front end's (1.64 W/mm2 in
yola_cep-leaf-3), and with the plan's 60 um east strip no partition tile can
touch the keep-out at all. Reading the partition's power by unit showed the
cause inside it: the classifier carries 1.25 of the matcher array's
1.47 mW in 689 um2, the matchers 0.18 mW in 1,140 um2, and the classifier
sat at the array's west side, next to the broadcast data, so the array's
tiles beside the partition's east edge drew 0.017 mW.

Changes
-------

- Partition: the classifier gets its own exclusive fence at the core's
  southeast corner (5,994 cells in 29.5 x 40 um, sized at a density of
  0.62), and the matchers a fence west of it (10,894 cells in 61.9 x 40 um).
- Top: the east strip is cut from 60 to 45 um and the west region widened
  from 120 to 123.06 um, so the die is 400 x 241.94 um, an exact number of
  tiles wide. The southeast partition then ends 5 um west of the keep-out,
  and the tile column beside it holds the partition's east 15 um.
- Top: the merge (453 cells) is fenced in that 5 um lane and in a 10 um band
  above the keep-out, so that the copy of the partition tile beside the
  keep-out also carries the top's cells.
- Top: the ingress registers fed from the packet pins (129) are put beside
  their pins after global placement, to spread the front end's densest
  logic along the west edge.

What it gave
------------

The estimate reads the instance power of yola_cep-leaf-3's final netlists
by instance name. Cells that a placed database lacks (the clock trees,
repair and hold cells) have their level's power spread over that level's
registers, where the trees' leaves sit. On the final databases of
yola_cep-leaf-3, where nothing is missing, it gives the check's own figure
(1.64 W/mm2 at the front end's west tile); on that run's placed databases
it gives 1.64 W/mm2 as well, one tile east.

.. code-block:: text

   estimate: 3.172 mW of top spread over its 2715 registers
   estimate: tile 18 W 6 N, rank 1: 0.781 mW, 1.95 W/mm2, top unplaced 0.417, u_front/u_delay_line 0.352
   estimate: tile 18 W 5 N, rank 2: 0.672 mW, 1.68 W/mm2, top unplaced 0.352, u_front/u_delay_line 0.239
   estimate: tile 9 W 7 N, rank 6: 0.385 mW, 0.96 W/mm2, u_group0/u_match_array 0.330, u_group0 unplaced 0.033
   estimate: tile 2 W 2 N, rank 10: 0.364 mW, 0.91 W/mm2, u_group3 unplaced 0.094, u_group3 0.090
   estimate: tile 2 W 1 N, rank 40: 0.234 mW, 0.59 W/mm2, u_group3/u_match_array 0.201, u_merge 0.021

.. list-table::
   :header-rows: 1

   * - figure
     - yola_cep-leaf-3, placed
     - third attempt, placed
   * - densest tile
     - 1.64 W/mm2, front end (delay line, hash)
     - 1.95 W/mm2, front end (delay line)
   * - best tile beside the keep-out
     - 0.00 W/mm2 (east strip, rank 231)
     - 0.91 W/mm2 (``u_group3``, rank 10)
   * - partition setup at placement, SS
     - -4.0 ps
     - +16.7 ps
   * - top setup at placement, SS
     - +7.6 ps
     - -0.2 ps

The map is ``runs/yola_cep_density_third_attempt.csv`` and its picture
``doc/images/yola_cep_power_density_third_attempt.png``.

Diagnosis
---------

The lane is closed and a partition tile now borders the keep-out, but it
ranks tenth. Two causes stand:

- The classifier's own power gathers at its data side. Fenced at the
  corner, its west 10 um (facing the matchers and the broadcast registers)
  drew about 0.12 mW in each 10 um square, its east 20 um about 0.075, so
  the tile beside the keep-out holds the cooler half and the hot half falls
  one column west, where each of the four partitions has an equal copy.
- The front end grew denser, not thinner. With the ingress registers at
  the pins, the delay line (2,896 cells, 1.08 mW) packed into the west end of
  the lookup band at the placement density, and with its clock tree's share
  it draws 0.78 mW in one tile. Its 1.08 mW in 552 um2 of cells (2.0 W/mm2 of
  cell area) exceeds the classifier's 1.8, and it switches every cycle.

The front end's logic sits at the west pins, and each partition's switching
datapath is fed from its west edge, both fixed by the Yola-CEP
architecture (packet pins on the west edge, broadcast pins on each
partition's west edge, partitions unflipped). Any tile touching the
southeast keep-out must draw more than the front end's densest tile, which
no placement within that plan has reached: the best estimate beside the
keep-out is 0.91 W/mm2 against 1.95 W/mm2 at the front end.

Not done: routing, sign-off and the project's checks of this layout. The
change costs 7.8 ps of the top's placement setup and was not adopted;
review finding B2 stays pending with the map of yola_cep-leaf-3.

To remake the figures, apply the patch to commit 662ae7a, run ``make -C flow
cep_group-place yola_cep-place``, and run ``scripts/estimate_power_density.py``
on both placed databases with ``--power`` naming the power folder of the
project checks on yola_cep-leaf-3's final databases.
