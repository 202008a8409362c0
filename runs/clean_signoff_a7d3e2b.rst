Clean ``make signoff`` of commit a7d3e2b with the release bars
==============================================================

Run ``release-a7d3e2b``: ``make signoff SIGNOFF_THREADS=8 RELEASE=1`` on a
clean clone of commit a7d3e2b with an empty build folder, on 15 cores, so
that each level's ``signoff run`` is a ``--release`` run. It is the first
clean run since release 1.1 and was meant as release 1.2. It took 3 h 5 min
(16:43 to 19:48 UTC). The clone lay outside the project's workspace, so
sign-off found no locked limits to compare and gave ``lock`` as not
applicable; ``signoff run CONFIG --only lock`` in a checkout whose
``signoff/`` equals the commit's passed at both levels.

It is not a release: the top's sign-off fails the rebuilt check, and the
project's flat-timing check fails besides the density map.

What it gave
------------

.. code-block:: text

   SIGNOFF PASS cep_group: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   check_scan: PASS 8 chains of cep_group shift correctly, 3541 flops
   check_reset_x: PASS grp_valid, grp_match of cep_group are known in every cycle after reset
   check_cells: PASS cep_group: SLVT 21.1%, gated 99.5%
   check_clock_tree: PASS cep_group: 232 port registers within 30 ps of the mean (worst 23.2 ps at slow), clk skew 90.6 ps at slow and 55.5 ps at fast
   check_shift_clocks: PASS cep_group: every endpoint is clocked in shift mode, 3541 scan flops
   FAIL  rebuilt      1 of 6 items passed, 0 s
           fail views/yola_cep/yola_cep_fast.lib: 1337 entries differ from build/handoff/yola_cep/yola_cep_fast.lib: yola_cep/apb_pready/capacitance (8.7282 against 8.5389), ...
           fail views/yola_cep/yola_cep_slow.lib: 1376 entries differ ...
           fail views/yola_cep/yola_cep_typ.lib: 1353 entries differ ...
           fail views/yola_cep/yola_cep_func.sdc: differs from build/handoff/yola_cep/yola_cep_func.sdc
           fail views/yola_cep/yola_cep_shift.sdc: differs from build/handoff/yola_cep/yola_cep_shift.sdc
   PASS  mutants      2 of 2 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 1757 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF FAIL yola_cep (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, antenna, faults
   check_scan: PASS 39 chains of yola_cep shift correctly, 16828 flops
   check_reset_x: PASS pkt_tready, rpt_tvalid, apb_pready, apb_pslverr of yola_cep are known in every cycle after reset
   check_cells: PASS yola_cep: SLVT 17.3%, gated 99.3%; yola_cep with 4 partitions: SLVT 20.6%, gated 99.5%
   check_sram_enables: PASS no SRAM enabled in the idle window, at most one half and one bank per partition, runs workload, eighth
   check_power: PASS full load 20.91 mW, idle 9.17%, eighth 44.32% of full load in standard cells
   check_power_density: FAIL the densest tile, 1.64 W/mm2, lies 20 tiles west and 6 tiles north of the southeast corner, not beside the keep-out
   check_flat_timing: func SS setup: worst slack 14.8 ps, total negative 0.0 ps
   check_flat_timing: func FF hold: worst slack 3.3 ps, total negative 0.0 ps
   check_flat_timing: u_group2: 231 port registers, insertion 795.2 ps, skew 38.2 ps; top's 232 facing registers, insertion 761.2 ps, skew 26.9 ps
   check_flat_timing: FAIL u_group2's mean arrival is +34.0 ps from the top's
   check_clock_tree: PASS yola_cep: 205 port registers within 30 ps of the mean (worst 18.4 ps at slow), clk skew 70.6 ps at slow and 44.0 ps at fast
   check_shift_clocks: PASS yola_cep: every endpoint is clocked in shift mode, 2664 scan flops
   signoff: FAIL in signoff yola_cep,checks-top

The partition is the one of run cep_group-copies-signoff: it rebuilt every
committed view, with setup +33.9 ps at SS, hold +5.4 ps at FF, IR drop
0.149%, 28,068 cells and 56.3% utilization. Its mutants check at the release
bars, where only the design's own bench counts, caught 90% of all and 75% of
the control mutants (bars 26 of 30 and 14 of 20).

The top passed every other sign-off group: setup +14.8 ps at SS, hold
+3.3 ps at FF (both modes), clock slew 28.9 ps at TT, port skew 44.2 ps
(sign-off allows 50 ps), IR drop 1.60% on sign-off's power over the whole
workload run, 16,845 cells, 65.9% utilization, mutants 30 of 30 and 17 of 20
in control logic.

Causes
------

The top is not the top of run yola_cep-copies-signoff, whose views are
committed. That run was a development build started at commit 50cc52e on
the partition's own routed views and taken forward stage by stage as the
size and flat-timing stages and the shift constraints were added (run record
"Top on the partition with the rule copies: repair rounds, the size stage
and sign-off"). A clean build of a7d3e2b, on the committed partition views,
which equal the partition views that this run rebuilt, gives another layout
from the clock tree on:

.. code-block:: text

   clocks: cts worst port register 39.6 ps from the mean, clock slew up to 37.4 ps at flops, 28.9 ps at macros
   timing: cts setup WNS -633.6 ps TNS -52039.7 ps at slow, hold WNS 3.7 ps at fast, -11.4 ps at slow
   eco_round1: 44 cells new, resized or moved, 88 nets to route again
   eco_round2: 6 cells new, resized or moved, 12 nets to route again
   size_trim: 1 port registers on clknet_leaf_21_u_front\/u_flow_table\/compare_clk late by up to 44.6 ps at SS behind 0 delay buffers; 0 taken out for an estimated 44.6 ps from the mean
   flat: place7615 from BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L

where the development run read a worst port register 62.7 ps from the mean
and setup -650.7 ps at the tree, 72 and 4 cells in the two repair rounds, and
one delay buffer taken out ahead of three late port registers on
``clknet_flops_1``. Where the two builds first differ is not known: the
development build's databases no longer exist. So:

- The committed Liberty and SDC views of the top are not this layout's. Each
  port budget counts from the register nearest the clock's mean arrival,
  and here that is ``u_apb_bridge/apb_prdata[9]`` for ``pclk`` where the
  committed SDC names ``u_apb_bridge/apb_pslverr``; the Liberty views'
  capacitances and constraints differ accordingly. The abstract (LEF)
  passed.
- ``flow/yola_cep/flat_sizes.txt`` names its three drivers by instance name
  from the development layout. In this layout ``place7615`` was a BUFx2 and
  the three swaps are not known to be the ones that the file's reasons
  give.
- Flat timing across the hierarchy meets setup (+14.8 ps) and hold (+3.3 ps)
  but finds ``u_group2``'s port registers 34.0 ps later on average than the
  top's 232 registers that face the partitions, where the plan allows 30 ps.
  ``u_group2``'s clock pin is driven at 319.7 ps at SS, 19 ps after
  ``u_group3``'s; the other three partitions are within 30 ps (``u_group0``
  +28.5 ps). Sign-off's own port skew, 44.2 ps, is within its 50 ps.
- The three port registers on the flow table's compare clock leaves, late by
  up to 44.6 ps at the size stage's own estimate, have no delay buffer ahead
  of them to take out; the project's clock-tree check on the final database
  finds every port register within 18.4 ps of the mean at SS.

Neither the views nor the flow were changed after this run.
