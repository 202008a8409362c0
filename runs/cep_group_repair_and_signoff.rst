cep_group repair on the routed layout and second sign-off run
=============================================================

The routed partition of run record "cep_group detailed route, finishing and first sign-off
run" was repaired on its extracted parasitics in two rounds (``make cep_group-eco``, flow of
commit 1cebb85), finished from the second round, and ``signoff run signoff/cep_group.toml
--record`` ran in full on the result (configuration of commit 09925fa).

Routing the repairs
-------------------

The first attempt routed only the nets of new, resized and moved cells, with the other wires
in place. The router's first pass reached 581,481 violations at 30%, with the earlier cells
locked or free, and on the top the same method reached 256,752 at 40% for 123 changed cells.
Each round now destroys every signal wire and routes again on the guides that incremental
global routing left, which converges as the first route did:

.. code-block:: text

   round  changes                                       pass 0    clean after
   1      3 clock leaves upsized, 101 slew buffers,      10,657    48.9 min, 8 threads
          3 cells resized for setup, 743 hold buffers
   2      4 slew buffers, 49 hold buffers                 10,578    40.7 min, 9 threads

The full reroute also moves clock wires. After round 1 the launch clock of some scan paths
from ``u_rule_regs/g_word[26]`` came 53 ps ahead of its capture, and hold was 12.6 ps short at
FF, which round 2 mended.

Figures on the flow's own extraction, at SS for setup and slew:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - round 1
     - round 2
   * - setup WNS (TNS)
     - -54.6 (-150.5) ps
     - -0.6 (-0.6) ps
     - -5.2 (-6.8) ps
   * - hold at FF, at SS
     - -3.2, -6.3 ps
     - -12.6, -8.6 ps
     - +9.0, +16.2 ps
   * - clock slew at flops
     - 74.0 ps
     - 58.2 ps
     - 55.1 ps
   * - worst port register from the mean
     - 37.5 ps
     - 32.4 ps
     - 32.0 ps

The clock leaves of ``g_word[26]``, ``g_word[28]`` and ``g_word[31]`` of the rule registers
ran long wires to eight flops each. Their buffers went to BUFx16f, and the highest clock slew
at TT fell from 60.6 ps to 49.3 ps.

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 23 checks passed. Gatesim now passes all 24 runs (12
tests on the synthesized and the final netlist, from three random seeds and all ones), since
the top's assertions wait for the core reset. Hold passes at every corner (+9.0 ps at FF),
clock slew passes (49.3 ps at TT, against 60 ps), and port skew is 37.8 ps at SS against
50 ps. DRC, LVS, routing, equivalence, the match to the RTL, crossings, the grid, IR drop
(0.14% on VDD and 0.16% on VSS), power (11.04 mW at TT), coverage (100% of lines and
branches) and mutants (27 of 30, and 16 of 20 in control logic) pass.

What still fails:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack, setup at SS
     - -5.2 ps at 2 of 6,047 endpoints
     - from the classifier (``class_bits``) into a matcher (``partial``); round 2 found no
       setup miss before its reroute
   * - electrical, slew at SS
     - 2 pins over 0.32 ns, worst 0.409 ns
     - a repeater chain in the state store (``wire7479``), repaired on estimates and routed
       again

Both are listed in ``signoff/pending``. The rows for gatesim, hold and clock slew failed as
stale in this run and were removed.

The project's checks (``make checks``, into ``build/checks-final/final``): scan shift through
all 8 chains, the four-state reset check and the cell shares (SLVT 20.0%, gated flops 99.4%)
pass. The clock-tree check fails: five port registers lie over the plan's 30 ps from the mean,
worst ``cfg_wdata_q[11]`` by 32.0 ps at FF.

Fault in the second round
-------------------------

The second round ran with an empty dont-use list: the change that made stages depend on
content stamps (commit c896304) dropped the list from the flow's Makefile, and it was restored
in commit f9845a3. That round's 49 hold buffers are HB4xp67
and two of its repeaters HB1xp67, from the family that the platform bars; the first round
used none. Sign-off passed DRC, LVS and the rest with them, but the committed flow will
now build this round with other cells.

Not done
--------

A third round for the two setup endpoints and the two slew pins was not run. Each round's
full reroute moves other paths by a few ps, so a further round should keep more margin
(setup and slew) or keep the clock wires in place.
