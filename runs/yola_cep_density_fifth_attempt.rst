Fifth density attempt: classifier fenced at the corner with a channel, judged at global route
=============================================================================================

Runs cep_group-fence-5, yola_cep-density-5 and yola_cep-map-5: the flow of
commit 651d537 with the changes in
``runs/yola_cep_density_fifth_attempt.patch``, each level on 4 threads.
The partition was routed in detail to prove the fence (review finding D5),
and the top was taken through its clock tree and global route and mapped
with its own instance power (D4). The variant fails the map, so it was not
adopted and nothing of it is in release 1.1.

Changes
-------

- Partition: the classifier's exclusive fence takes the core's southeast
  corner up to 36 um (``CLASSIFIER_HEIGHT``), at a density of 0.50
  (``CLASSIFIER_DENSITY``): 40.7 x 35.9 um. Between its top and the bank
  row's east end stays a channel about 28 um tall, where the fourth
  attempt's fence, 21.1 um wide and as tall as the space below the bank
  row, left none. The matchers keep a fence 39.0 um wide west of it, from
  the core's foot to the bank row, at 0.5.
- Top: as in the fourth attempt (east strip 45 um, die 400 x 241.94 um, the
  ingress alone in the front column, the delay line, parser and hash padded
  by two sites), on the committed partition views, whose pins and outline
  the fence does not change.

The partition routed
--------------------

The placed partition is ``doc/images/cep_group_placed_fifth_attempt.png``:
the classifier's fence at the southeast corner, the matchers' west of it,
the rule registers and the rest around them.

.. code-block:: text

   place: setup WNS -42.7 ps, TNS -306.3 ps at slow, hold WNS -8.5 ps at fast
   timing: cts setup WNS 7.2 ps TNS 0.0 ps at slow, hold WNS 3.7 ps at fast, 16.5 ps at slow
   Total          1097844        571998           52.10%             0 /  0 /  0
   timing: grt setup WNS -33.9 ps TNS -64.1 ps at slow, hold WNS -36.6 ps at fast, -28.1 ps at slow
   [INFO DRT-0199]   Number of violations = 0.

Global route ended with no overflow (52.1% of the resources, release 1.0
49.6%), and detailed route with no violation after 47 minutes on 4 threads,
343,977 um of wire against release 1.0's 322,515 um. So the fence with a
channel is routable (D5). It costs timing: placement setup -42.7 ps
(release 1.0: -4.0 ps), and the global-route stage's repair ended at
-33.9 ps setup and -36.6 ps hold at FF, where release 1.0's ended at +1.1
and +0.6 ps. The worst path is a rule write, from the address register at
the east pins to a rule register's clock gate, whose last cell drives
23.9 fF of wire across the fenced area. The repair rounds after routing
recovered about 60 ps of setup in release 1.0, so this would likely close,
but no repair round was run on it.

The map at global route
-----------------------

The top (yola_cep-density-5) built its clock tree and global route with no
overflow and no guide below M8 over the keep-out; at global route its
clock group's setup slack was +0.7 ps, hold -14.9 ps at FF. Its
parasitics were estimated from that global route
(``estimate_parasitics -global_routing``) and the partition's extracted from
its detailed route; ``scripts/check_power.py`` then simulated all three
workloads on both databases, and ``scripts/check_power_density.py`` mapped
the full-load instance power (run yola_cep-map-5):

.. code-block:: text

   check_power: full_load     21.459     13.07     34.53  100.00%
   check_power: eighth         9.472      9.57     19.04   44.14%
   check_power: idle           1.861      6.60      8.46    8.67%
   check_power_density: tile at (80.0, 120.0) um: 1.41 W/mm2, u_front 0.432 mW, top edge 0.046 mW, clkbuf_1_0__f_u_front 0.019 mW
   check_power_density: tile at (100.0, 120.0) um: 1.25 W/mm2, u_front 0.295 mW, top edge 0.122 mW, clkbuf_0_u_front 0.022 mW
   check_power_density: tile at (120.0, 140.0) um: 1.20 W/mm2, u_group0 edge 0.323 mW, top edge 0.100 mW, u_group0/u_clocking 0.035 mW
   check_power_density: tile at (120.0, 20.0) um: 1.16 W/mm2, u_group2 edge 0.302 mW, top edge 0.102 mW, u_group2/u_clocking 0.035 mW
   check_power_density: FAIL the densest tile, 1.41 W/mm2, lies 15 tiles west and 6 tiles north of the southeast corner, not beside the keep-out

The tiles beside the keep-out rank far down: the one west of it at
(340, 20) um, which holds the classifier's fence in ``u_group3``, draws
0.20 mW, 0.50 W/mm2, rank 56 of 260; the one above that 0.43 W/mm2
(rank 81); those north of the keep-out hold almost nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, routed
     - fourth attempt, placement estimate
     - fifth attempt, global route
   * - densest tile
     - 1.64 W/mm2, ingress
     - 1.99 W/mm2, delay line
     - 1.41 W/mm2, delay line
   * - partition broadcast boundary
     - 1.11 W/mm2
     - 0.83 W/mm2
     - 1.20 W/mm2
   * - best tile beside the keep-out
     - 
     - 0.44 W/mm2, rank 72
     - 0.50 W/mm2, rank 56
   * - standard cells at full load
     - 20.61 mW
     - 
     - 21.46 mW
   * - eighth, idle (of full load)
     - 44.14%, 9.03%
     - 
     - 44.14%, 8.67%

The map is ``runs/yola_cep_density_fifth_attempt.csv`` and its picture
``doc/images/yola_cep_power_density_fifth_attempt.png``.

What limits the map
-------------------

- The placement estimate of the fourth attempt read the delay line's tile
  40% too high (1.99 against 1.41 W/mm2 here, with the same top
  placement): it spreads the unplaced clock tree over the registers, as
  finding D4 said. Judged on its own database, the padded delay line still
  holds the densest tile; its units draw 1.22 mW at full load (release 1.0:
  1.08 mW), the padding's longer wires included.
- Every partition has a hot tile at its west edge, where the broadcast's
  port registers and the partition's clock root sit: the partition's own
  cells outside its units draw 1.13 mW at full load (0.55 clock, 0.39
  registers, 0.14 hold cells), in every copy alike. The copies at the west
  region add the top's partition buffers and reach 1.16 to 1.20 W/mm2.
- The classifier, fenced at a routable density, puts 0.50 W/mm2 into the
  tile beside the keep-out, under half of either. For ``u_group3``'s corner
  to lead by 5%, the front end and the broadcast boundary would both have
  to come under about 0.48 W/mm2, or the top would have to add about
  0.4 mW of its own switching beside the keep-out; the merge fence that
  tried the latter stopped global placement in the fourth attempt (D2).

Figures of this record come from runs on 4 threads beside other work; the
partition's detailed route and the top's global route were run once each.

To remake them, apply the patch to commit 651d537, run ``make
cep_group-route yola_cep-grt``, extract the routed partition, estimate the
top's parasitics from its global route, then run
``scripts/check_power.py`` and ``scripts/check_power_density.py`` on
``build/yola_cep/grt.odb`` and ``build/cep_group/route.odb``.
