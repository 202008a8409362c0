cep_group detailed route, finishing and first sign-off run
==========================================================

The partition was taken from the global route of run record "cep_group mirrored banks,
matcher fence and global-route layers" (flow of commit c38c990) through detailed routing,
fill, GDS and its hand-off views, and ``signoff run signoff/cep_group.toml`` ran in full on
the result, with the signoff configuration of commit 47d68e3.

Detailed route
--------------

Detailed routing on eleven threads took 34 minutes and ended clean:

.. code-block:: text

   pass   violations
   0      10,359
   1       2,025
   2       1,575
   3          18
   4 to 7  2, 1, 1, 0

The first pass took 10 minutes, against 40 minutes and 21,166 violations for the earlier
floorplan and layer settings.

Views
-----

``make cep_group-views`` wrote the abstract, and Liberty and SPEF for the slow, fast and
typical corners, each in a session with one corner loaded. The highest clock slew at a flop
was 74.0 ps at the slow corner, 60.6 ps at the typical and 54.7 ps at the fast, and 32.7,
23.8 and 19.4 ps at the banks.

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 23 checks passed. DRC, LVS, routing, equivalence, the
match to the RTL, crossings, the grid and IR drop (0.14% on VDD and 0.16% on VSS, against
0.5%), coverage (100% of lines and branches at this level) and mutants (27 of 30, and 16 of
20 in control logic) passed. The failures, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - gatesim
     - 0 of 24 runs
     - the bench stops at the first edge on an assertion of the top's delay line: the top's
       delayed core reset starts at a random value in these runs
   * - slack, setup at SS
     - -54.6 ps, 10 endpoints
     - the configuration read-back path, from ``cfg_addr_q`` through the rule-register read
       mux to ``cfg_rdata``
   * - slack, hold
     - -6.3 ps at SS, -3.2 ps at FF
     - scan-shift paths from ``bc_data_q`` into rule registers
   * - clocks, slew at TT
     - 60.6 ps at 4 pins
     - one rule-register leaf, against 60 ps
   * - electrical, slew
     - 354 pins at SS, 80 at TT, worst 0.444 ns
     - nets in the matcher array that met 0.32 ns on global-route estimates

The run was made with ``--record``, which wrote its main figures to ``runs/signoff.csv`` for
the record check of later runs.

Timing, slew and hold were last repaired on global-route parasitics, so no repair has run on
the extracted layout yet. Power on the workload was 11.04 mW at TT.

The project's own checks on the final database: scan shift through all 8 chains passed,
the four-state reset check passed, SLVT was 20.4% and gated flops 99.4%, and the clock-tree
check found ``cfg_wdata_q[11]`` 37.5 ps from the mean at SS, over the plan's 30 ps (sign-off's
own port-skew bar of 50 ps passed, worst 39.0 ps).

Repair on the routed layout
---------------------------

``flow/cep_group/eco.tcl`` (``make cep_group-eco``) extracts the routed layout, times it,
repairs slew, setup and hold, and routes the changed nets again. On extracted parasitics the
flow's own timing equalled sign-off's (setup -54.6 ps with -150.5 ps TNS at SS, hold -3.2 ps
at FF and -6.3 ps at SS). The repairs then reached setup +12.3 ps by resizing three cells,
mended 28 slew violations with 34 buffers, and hold +5.0 ps with 155 hold buffers, on
estimated parasitics for the changed nets.

Its detailed route does not converge. With every earlier cell locked during legalization, 386
nets were to be routed again, and the router's first pass reached 581,481 violations at 30%,
as it had with 1,496 nets and the cells free. The runs were stopped, and the finish stage
still reads the unrepaired route.
