cep_group with leaf-ordered chains, delay cells for hold and a changed-net repair
=================================================================================

The partition was rebuilt from its floorplan with four changes to the flow
(commits 23faae3 to 2ef07c0):

- each port's buffer is moved to its pin after global placement, and the net
  between them is kept out of repair, so that hold and repeater cells go
  behind the port buffer;
- after the clock tree, each chain is stitched again leaf by leaf
  (``reorder_chains`` in ``flow/common/scan.tcl``);
- hold repair may use the HB delay cells, which the platform bars with every
  ``*xp*`` cell (``repair_hold`` in ``flow/common/eco.tcl``);
- the repair on the routed layout runs in rounds that route only the changed
  nets, with the layout extracted by a second OpenROAD session
  (``flow/common/extract.tcl``), at margins of 10% slew, 5 ps setup and 6 ps
  hold.

Hold cells
----------

``scripts/report_hold_cells.tcl`` counts the cells named ``hold*`` in a final
database and groups their chains by what drives them and what they feed.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier build (flow of 446a8e5)
     - this build, first sign-off
   * - hold cells in the final netlist
     - 5,218 in 2,453 chains
     - 693 in 476 chains, 451 of them delay cells
   * - chains on shift paths (``QN`` to ``SI``)
     - 2,009
     - 221
   * - chains from ``bc_*`` and ``cfg_*`` inputs
     - 383
     - 194
   * - hold fixes inserted at the tree, global route and repair stages
     - 2,205, 538, 2,614
     - 510, 307, 41
   * - cells (taps left out)
     - 31,379
     - 26,679
   * - SLVT share
     - 18.9%
     - 22.2%

After the tree, 2,041 of the 2,813 shift links lie within one clock leaf. On
the earlier build's tree the leaf ordering alone cut the hold endpoints from
355 to 321 and the hold WNS from -112.8 to -47.7 ps, and the delay cells cut
the cells that repair inserted for them from 996 to 281.

Repair on the routed layout
---------------------------

Three ways of routing a repair round were tried on this build's routed
partition:

.. list-table::
   :header-rows: 1

   * - method
     - first pass of the router
     - result
   * - changed nets only, layout extracted in the same session
     - 1,533,012 violations (335 nets of 185 changed cells)
     - stopped
   * - every signal again, margins 25% slew, 10 ps setup, 20 ps hold
     - 11,945 violations, clean after 40 minutes
     - setup -42.1 ps, a port register 38.0 ps from the mean: the clock wires moved
   * - changed nets only, layout extracted in a second session
     - 3,480 violations, clean after 11 minutes on 12 threads
     - setup -44.9, -31.9 and +4.2 ps after rounds 1 to 3, hold +6.1 ps at FF

In the session that had extracted the layout, the router met violations
everywhere once it reached the rows that it had already routed. The same
round on the earlier top, whose parasitics had been read from a file, ended
its first pass with 155 violations, which is how the cause was found. Each
round's setup repair reads the changed nets' parasitics from placement
estimates, which were 50 to 60 ps optimistic for the read-back paths from
``cfg_addr_q`` through ``u_rule_regs`` to ``cfg_rdata``, so those paths took
three rounds.

Figures of the flow's own extraction after round 3: setup +4.2 ps at SS,
hold +6.1 ps at FF and +19.0 ps at SS, clock slew up to 57.6 ps at SS, the
port registers' worst offset 32.1 ps from the mean.

First sign-off
--------------

``signoff run signoff/cep_group.toml`` on that build ended ``SIGNOFF FAIL``
with 26 checks passed:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 24 pins over; worst u_rule_regs/_7338_/B2 0.3677 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.002021 ns (at least 0), scan_in[3] to
                      u_rule_regs/g_word[118].g_successor.value[10]$_DFF_P_/SI
   FAIL  clocks       fail port_skew/func/SS/clk: 0.052018 ns (at most 0.05), u_rule_regs/g_word[118]
                      .g_successor.value[10]$_DFF_P_/CLK at 0.5261, mean 0.4741

The cells' own slew limits lie above 320 ps, so a 10% margin on them let 24
nets through. Sign-off counts the flops at ``scan_in`` and ``scan_out`` as
port registers, and the leaf ordering had put a late rule register at the
head of chain 3. The repair now sets a 320 ps limit on the design, and its
first round trades any chain end more than 25 ps from the mean for the
nearest flop of its chain within 12.5 ps (four ends on this layout). The
project's clock-tree check failed on the same cause (four port registers
over 30 ps, worst 32.1 ps).

Second build
------------

With those two changes (commit 2ef07c0) the repair ran again from the same
routed layout. It traded four chain ends (for example chain 3's head, a rule
register 59.2 ps after the mean, for one 6.7 ps after it), and its rounds
ended at setup -43.9, -38.1 and -38.1 ps, hold +6.0 ps at FF:

.. code-block:: text

   timing: eco_round2 setup WNS -38.1 ps TNS -203.7 ps at slow, hold WNS 6.1 ps at fast, 19.1 ps at slow
   eco_round3: 0 cells new, resized or moved, 2 nets to route again

The third round only swapped the pins of one cell, and the loop, which
stopped on a round without a changed cell, ended without routing the two
nets whose pins it had swapped. That layout was not finished or signed off.
The loop now stops only on a round that changes neither a cell nor a net,
and the partition's rounds keep 30 ps of setup, four rounds at most (commit
7300f06). A build with those settings was started from the same routed
layout; its result is not part of this record.

Not run on this flow: the partition's sign-off after the second build, the
top on this partition's views, flat timing, the power and density maps.
