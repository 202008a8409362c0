Fourth density attempt: classifier in the east tile column, front end padded
=============================================================================

Runs cep_group-fence-4 and yola_cep-density-4: the flow of commit c10a08c
with the changes in ``runs/yola_cep_density_fourth_attempt.patch``, the
partition on 8 threads and the top on 4. The partition stopped in global
route, so nothing was routed in detail and the change was not adopted.
Run cep_group-sdc-after, from the same session, is recorded at the end.

Why a fourth attempt
--------------------

The third attempt raised the tile beside the keep-out to an estimated
0.91 W/mm2, but the front end rose to 1.95 W/mm2. Its record named the two
causes: the classifier's hot data side fell one tile column west of the
keep-out, and the delay line packed at the placement density. The fourth
floorplan attacks both, as the design review's section on the fourth
floorplan (findings D1 to D5) asks.

Changes
-------

- Partition: the classifier gets an exclusive fence 21.1 um wide along the
  core's east edge, from the core's foot to the bank row (63.5 um), at a
  density of 0.55. In ``u_group3`` the partition's east 15 um lie in the
  tile column beside the keep-out, so about two thirds of the fence does.
  The matchers get a fence 39.0 um wide west of it, at 0.5.
- Top: the east strip is 45 um and the west region 123.06 um, so a 5 um lane
  stays between ``u_group3`` and the keep-out (D1) and the die is 400 um, a
  whole number of tiles.
- Top: the front column holds the ingress alone, so the ingress registers
  and the data gate stay at the packet pins (D3). The delay line, parser and
  hash (4,014 cells) are left free and padded by two sites on each side in
  global placement, to spread them.
- Top: the merge was fenced in the lane and a band above the keep-out, so
  that ``u_group3``'s copy of the tile leads its three twins (D2).

What it gave
------------

The partition placed with setup at -66.7 ps (ideal clocks), on the advance
path from ``u_state_store/read_select`` to ``u_automata/next_state``, which
the two fences pushed apart. The tree's repair brought it to -0.2 ps. Global
route then failed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              222822        126954           56.98%             3 /  1 / 326
   M5              305030        133755           43.85%             0 /  5 / 215
   M6              226650         93430           41.22%             3 /  1 / 540
   Total          1097946        572220           52.12%             9 / 10 / 1171
   [ERROR GRT-0116] Global routing finished with congestion.

All 1,157 units of overflow that the congestion report lists lie in the
partition's northeast quarter (x 80 to 120 um, y 60 to 120 um), three
quarters of them horizontal, on the nets of the state banks' read data, the rule registers,
the matchers and the partition's east pins. With both fences filling the
core's south 64 um from x 50 um to the east edge, the banks' read data, the
configuration bus from the east pins and the rule registers all pass
through the strip between the classifier fence and the east end of the bank
row. The fence is therefore not routable as drawn (D5), and no density
figure of the partition's routed layout exists.

The top's placement with the merge fenced stopped twice in global placement
(GPL-0307 and GPL-0305), with the merge region's overflow stuck at 1.1 to
1.7 while the rest converged. The lane's rows are 3.9 um wide, and a band
above the keep-out alone did the same. Without the merge fence the top
placed with setup at +2.3 ps (release 1.0's placement: +7.6 ps).

The map was estimated at placement with ``scripts/estimate_power_density.py``
on both placed databases and release 1.0's instance power. The estimate
spreads each level's unplaced power (the clock trees and repair cells) over
that level's registers, which inflates the delay line's tiles most (D4), so
these figures only rank the floorplan.

.. code-block:: text

   estimate: tile 14 W 5 N, rank 1: 0.795 mW, 1.99 W/mm2, top unplaced 0.497, u_front/u_delay_line 0.275
   estimate: tile 15 W 6 N, rank 2: 0.633 mW, 1.58 W/mm2, top unplaced 0.314, u_front/u_delay_line 0.276
   estimate: tile 16 W 5 N, rank 4: 0.511 mW, 1.28 W/mm2, top unplaced 0.194, u_front/u_hash 0.182
   estimate: tile 2 W 1 N, rank 72: 0.174 mW, 0.44 W/mm2, u_group3/u_match_array 0.174
   estimate: tile 2 W 2 N, rank 77: 0.168 mW, 0.42 W/mm2, u_group3/u_match_array 0.168

.. list-table::
   :header-rows: 1

   * - figure
     - third attempt, placed
     - fourth attempt, placed
   * - densest tile (estimate)
     - 1.95 W/mm2, delay line
     - 1.99 W/mm2, delay line
   * - best tile beside the keep-out (estimate)
     - 0.91 W/mm2, rank 10
     - 0.44 W/mm2, rank 72
   * - partition at global route
     - not run
     - 1,171 overflow, stopped
   * - top setup at placement, SS
     - -0.2 ps
     - +2.3 ps

The map is ``runs/yola_cep_density_fourth_attempt.csv`` and its picture
``doc/images/yola_cep_power_density_fourth_attempt.png``.

Diagnosis
---------

- Padding spread the delay line's cells but not its registers' clock: the
  delay line keeps its place at the west end of the lookup band, where its
  registers and their share of the top's tree make the densest tile.
  Thinning it needs a region of its own along the broadcast path, sized
  at a low density, rather than padding.
- A classifier fence inside the tile column can put at most the fenced
  share of the classifier's 1.25 mW into each tile. With 14 um of the
  column inside the partition and a routable density, a tile holds at most
  about 0.29 mW of classifier (0.72 W/mm2), so the tile beside the keep-out
  needs the top's own cells or the clock tree to lead the front end.
- The narrow east fence starves the partition's northeast corner of
  routing. A fence that leaves a channel below the bank row's east end, or
  the east pins moved north of the fence, is the next step, and it must be
  routed in the partition before any top work (D5).

Not done: the partition's clock tree was built but its global route failed,
so no detailed route, no top clock tree or global route, and no power check
at global route (D4) were run. Review finding B2 stays pending with release
1.0's map.

To remake the figures, apply the patch to commit c10a08c, run ``make
cep_group-grt yola_cep-place``, and run ``scripts/estimate_power_density.py``
on both placed databases with ``--power`` naming the power folder of the
project checks on release 1.0's final databases.

Partition repair with the SDC read on the extraction
----------------------------------------------------

Run cep_group-sdc-after: the partition of commit 9b51962, whose repair and
size stages read the SDC after the extraction, as the top's have since
commit 6dc676e, built from an empty folder on 8 threads. Up to detailed
route it matched release 1.0 (setup -58.9 ps at the routed extraction in
both). Its first repair round ended better than release 1.0's, with setup
at +0.2 ps against -2.5 ps, but with eight pins of ``u_rule_regs`` between
323.7 and 334.2 ps of slew against the 320 ps limit. The second round then
stopped in repair_timing:

.. code-block:: text

   timing: eco_round1 setup WNS 0.2 ps TNS 0.0 ps at slow, hold WNS 5.5 ps at fast, 17.6 ps at slow
   [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

This is the failure that ends the top's repair after two rounds (RSZ-0074
on a net that the round's slew repair had changed). Commit 561f807 restores
release 1.0's partition stages, so the partition still reads the SDC ahead
of the extraction. The fix to try is the top's: one repair round, then the
size stage with slew repair (``-repair {slew setup}``), which upsizes the
eight drivers on their extracted wires.
