yola_cep on the routed partition: detailed route, GDS and first sign-off run
===========================================================================

The top was built again from synthesis on the routed partition's views (``make
yola_cep-final yola_cep-report``, flow of commit 14fa2f9 with the keep-out check of c896304,
RTL of commit 83ff415), and its finish stage ran once more on the repaired partition's GDS of
run record "cep_group repair on the routed layout and second sign-off run". ``signoff run
signoff/yola_cep.toml --record`` then ran in full, with the configuration of commit 7a2dd4f.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - partitions' ``clk`` pins at 310.5 to 312.3 ps at SS, top ``clk`` skew 32.4 ps, port
       registers within 18.2 ps of the mean
   * - global route
     - no overflow in any of five rounds, no guide below M8 over the keep-out; the top's own
       cells grew from 16,905 after the clock tree to 18,706 with the repairs
   * - detailed route
     - 58.5 minutes on 6 threads, 4,089 violations after the first pass and none after the
       seventh, no cell or shape below M8 over the keep-out (349,678 shapes)
   * - finish and report
     - GDS with the partition's layout; on the flow's extraction, setup -17.0 ps at SS, hold
       -0.7 ps at FF, 9 pins over the 0.32 ns slew limit

The layout picture is ``doc/images/yola_cep_routed.png``.

Sign-off
--------

Every check ran. The failing checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - crossings
     - 78 crossings unlisted
     - the APB handshake between pclk and clk had no ``[[crossing]]`` entry. The entries were
       added after the run (commit ac2b5fb), and ``--only crossings`` then passed 6 of 6
   * - slack, setup at SS
     - -17.0 ps at 5 of 7,273 endpoints
     - from the delayed core reset (``u_reset/core_rst_n``) to the flow table's SRAM write
       data
   * - slack, hold at FF, both modes
     - -0.7 ps at 2 endpoints
     - from ``way_q`` to the flow table's SRAM write data
   * - electrical, slew at SS
     - 9 pins, worst 0.364 ns
     - placement repeaters (``place6040``) on nets whose global-route estimate met the limit
       with a 20% margin

   * - levels
     - the partition's run says FAIL
     - the partition is not signed off, and the top's RTL changed after its run

The run ended ``SIGNOFF FAIL`` with 25 checks passed. DRC passed on 210 of the die's 1,050
windows (129,033 markers in 19 rules that stock blocks break too), taking 55 minutes. IR drop
was 0.96% on VDD and 1.46% on VSS against 1.9%, fed at the bumps, and power 75.2 mW at TT with
each partition counted at its own 11.04 mW. Coverage was 99.7% of lines and 99.0% of branches,
and mutants 30 of 30, and 17 of 20 in control logic.

Passing: lock, size, structure (with the three unread APB inputs listed), equivalence, the
match to the RTL, design, placement, bench, coverage, gatesim (24 runs), grid, parasitics,
corners, macros, constrained, clocks, exceptions, SDC, power, routing, LVS, IR drop and
mutants.

The project's checks
--------------------

``make -k checks`` on both final databases (into ``build/checks-final/final``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 39 chains and 13,916 flops at the top, 8 chains and 2,813 flops in the partition
   * - four-state reset
     - pass at both levels
   * - cell shares
     - pass, SLVT 19.4% and 99.4% of flops gated over the whole block
   * - SRAM enables
     - pass in the workload and eighth runs, and no SRAM enabled in 2,000 idle cycles
   * - power at TT
     - fail: full load 34.07 mW (21.00 mW in standard cells), idle 10.5% of the cells'
       figure (2.20 mW), one packet every 8 cycles with groups 2 and 3 off 45.2% (9.50 mW),
       over 45%
   * - power density (finding B2)
     - fail: the densest tile, 1.49 W/mm2, is the front end's at the west edge, not beside
       the keep-out; the matcher arrays' tiles reach 1.02 to 1.08 W/mm2
   * - flat timing
     - fail: setup -48.6 ps in func at SS, hold -0.7 ps at FF; shift met
   * - clock tree, top
     - pass, 205 port registers within 9.4 ps of the mean, skew 24.6 ps at SS
   * - clock tree, partition
     - fail, 5 port registers over 30 ps, worst ``cfg_wdata_q[11]`` by 32.0 ps at FF

The density map over 20 um tiles, from the full-load power of each instance at TT, is
``doc/images/yola_cep_power_density.png`` (brightest is densest, the keep-out outlined at the
southeast), with its figures in ``runs/yola_cep_power_density.csv``. The front end's tiles
at the west edge are the densest, and each partition shows a few bright tiles.

The flat run shows the cause of its setup miss. The partitions' port registers are clocked
776 to 785 ps after the ``clk`` port at SS, against 716 ps for the top registers that face
them, 56 to 70 ps apart where the plan allows 30. The top's tree takes a partition's insertion
as the middle of the view's earliest and latest clock-tree paths (335 and 472 ps at SS), while
its port registers sit about 475 ps in, so each partition's ``clk`` pin is fed about 70 ps too
late. Sign-off at the top times the partition by its Liberty view and does not see this.

Not done
--------

- The top's repair stage (``make yola_cep-eco``, commit f9845a3) ran once on this route after
  the sign-off run, and is not in the finish chain. It changed 101 cells (84 hold buffers),
  and its full reroute was clean in 47.5 minutes on 7 threads, keep-out included. On the
  flow's extraction hold rose from -0.7 to +4.6 ps at FF, but slew got worse: 6 pins over
  0.32 ns, worst 0.452 ns at ``place6367/A``, against 0.364 ns before. Setup in the ``func``
  mode was not read out, because the flow's own report mixes in the scan-enable paths that
  sign-off holds by case analysis. The slew repair must keep more margin, or run once more
  after the reroute, before the stage joins the chain.
- The top's tree should take the partition's latency from its port registers' mean arrival.
  That needs a rebuild from the clock tree, about two hours, and was not started.
