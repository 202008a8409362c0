Partition with the rule copies: floorplan, global route and a stop in the repair stage
=====================================================================================

Runs cep_group-copies-1 to -4 and cep_group-copies-dev lay out the partition
after the rule copies (commit 1075854: every packet reads one value of each
rule register) and the shift-mode constraints (commit 3607b6e), on the
outline that the top holds. The last one is commit fb0a61c, started as
``make signoff GROUP_VIEW_SOURCE=routed`` on 8 threads so that the top would
follow on the partition's new views; it stopped in the partition's repair
stage, so the top was not built.

Outline
-------

The copies add 728 flops (2,813 to 3,541) and the synthesis grows from 26,141
to 27,720 cells. Sized for 54% as before, the floorplan gave:

.. code-block:: text

   floorplan: cells 3853.2 um2 as scan flops, macros 2809.0 um2
   floorplan: core 111.51 x 111.51 um, utilization 54.0% with scan flops

That is a die of 113.67 um (12,921 um2 against the specification's 12,400
um2), and the top's die would grow from 99,665 to about 103,200 um2 against
100,000. The core is now capped by the outline of 110.97 um less a pin
margin of one row: 110.43 um, 55.0% after the floorplan, and the floorplan
check on the placed partition gives ``PASS utilization 54.7% (target 54% +-
1.5)`` with every pin on its edge.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement setup (SS)
     - global route overflow
   * - cep_group-copies-1
     - copies outside the matcher array's fence
     - -28.3 ps
     - 109 (M2 to M6), at the fence's northeast corner and beside bank 7
   * - cep_group-copies-2
     - copies in the fence, fence sized for 0.5 (69.5 x 64.3 um)
     - +9.7 ps
     - 2,912 (M4 1,020, M6 1,121), the same places
   * - cep_group-copies-3
     - copies outside, reservation on M4 0.2 and M5/M6 0.1
     - -28.3 ps
     - 0, setup -48.7 ps on the routes before repair
   * - cep_group-copies-4
     - copies in the fence, fence sized for 0.56 (63.4 x 62.9 um)
     - +9.8 ps
     - 0, setup +3.8 ps and hold +5.1 ps after the stage's repair

In the first run the copies sat outside the fence, between it and the bank
row, and fed every lane of the matchers across the fence's edge; the worst
placement path ran from the state store's bank select to the automata at
-28.3 ps. With the copies in the fence their fanout stays inside. Sized for
0.5 with them, the fence grew 6.5 um west, the rule registers moved to x = 20
to 40 um, and the configuration bus, whose pins and edge registers lie on the
east edge beside bank 7, crossed the fence and the bank row to reach them:
the congestion report names ``cfg_wdata_q``, the rule registers'
``g_mask.value`` and the banks' ``bank_rdata`` in most overflowed cells.
Sized for 0.56, which fills it with the matchers' gates at the 0.5 they had
before, the fence keeps its old size and global route is clean. Run 3 also
routed without overflow, but with the reservations that detailed routing had
needed reduced, so it was not taken. Runs 1 to 4 ran to global route on 5
threads; their placements equal those on 8 threads.

Detailed route and the repair stage
-----------------------------------

.. image:: ../doc/images/cep_group_routed_rule_copies.png
   :width: 400

The routed partition of run cep_group-copies-dev before repair
(``flow/common/image.tcl`` on ``route.odb``): the bank row along the north
edge, the matcher array's fence with the rule copies in the southeast.

Run cep_group-copies-dev (commit fb0a61c, 8 threads) repeated run 4 to
global route and routed in 42.5 minutes (peak 12.9 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11293.
   [INFO DRT-0199]   Number of violations = 2321.
   [INFO DRT-0199]   Number of violations = 1656.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 0.
   route: no violations left
   timing: eco_routed setup WNS -28.3 ps TNS -64.4 ps at slow, hold WNS -1.7 ps at fast, -13.7 ps at slow

The repair stage's first round delayed two leaves of port registers, traded
three chain ends (one of them onto a rule copy) and took two clock-leaf
drivers to BUFx16f, then repaired slew (80 buffers) and stopped in
``repair_timing``:

.. code-block:: text

   eco: 3 chain ends traded, 0 buffers and delay cells left without loads removed
   eco_round1: clkbuf_1_1__f_group_clk_regs from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 212 GRT-0703

The same message stopped the second round of run cep_group-sdc-after (run
record "Partition repair with the SDC read on the extraction, one round, a
split pass and slew sizing"). Two runs of the stage alone from the same
routed database narrowed it down: with incremental global routing ended and
started again after the round's own edits, and again after
``repair_design``, both restarts passed and ``repair_timing`` still stopped
at its first move. The likely move is a buffer removal, which merges two
nets inside incremental routing; it was not isolated further. Commit 77a966d
runs the rounds' setup repair with ``-skip_buffer_removal`` at both levels,
and the first round then repaired and rerouted 170 changed cells:

.. code-block:: text

   eco_round1: 170 cells new, resized or moved, 323 nets to route again
   eco_round1: 925 nets of their neighbours routed again too

Its routing then stopped on a pin that had lost its access point, the
stage's known stop for such pins:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rule_regs/g_word\[118\].g_successor.value\[14\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 212 eco_round1: the router found no access point at ... on the nets net3479: list them with this round under -access_nets

``flow/cep_group/access_nets.txt`` now lists net3479 for round 1, beside
net3682 from the layout before the copies. Run again from the same routed
database, round 1 routed its 1,250 nets clean (8,996 violations after the
router's first pass, then 507, 243 and none):

.. code-block:: text

   eco_round1: 1250 nets routed again, 0 violations and 0 antenna nets left
   timing: eco_round1 setup WNS 28.3 ps TNS 0.0 ps at slow, hold WNS 1.1 ps at fast, 7.6 ps at slow

Round 2 (5 slew, 3 setup and 22 hold endpoints to repair) was running when
this record was written; the rounds after it, the size, finish and view
stages and everything later are not recorded here.

What was not run
----------------

The partition's size, finish and view stages, its sign-off, the top's whole
flow on the new partition, the top's sign-off and the project's checks on
final databases were not run on these commits, so no sign-off figure of them
exists. CI passed on commit fb0a61c (``.ci/run`` on a clean clone, beside
this build), with the shift-mode clock check on the placed partition:

.. code-block:: text

   check_shift_clocks: PASS cep_group: every endpoint is clocked in shift mode, 3541 scan flops
