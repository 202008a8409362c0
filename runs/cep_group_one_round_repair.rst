cep_group rebuilt from a clean build folder, with one repair round
===================================================================

Flow of commit 446a8e5, RTL of the freeze (e12b753), built from an empty build folder on 12
threads to detailed route and 10 threads for the repair. Figures are from the flow's own
reports on its extraction (``eco.log`` of the run); ``signoff`` had not finished on this
database when this record was written.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to detailed route
     - 2 hours 11 minutes in all; detailed route clean in 21 minutes
   * - routed, before repair
     - setup -58.8 ps (TNS -211.1 ps) at SS, hold -3.5 ps at FF; clock slew up to
       58.9 ps at flops; port registers from -24.0 to +14.7 ps of the mean at SS
   * - repair (one round)
     - one clock leaf (``delaybuf_0_clk``) to BUFx16f, 77 cells resized, 218 slew
       buffers, 2,614 hold buffers for 2,141 endpoints under the 20 ps hold margin;
       2,913 cells new, resized or moved
   * - full reroute
     - clean after the sixth pass, 29.7 minutes on 10 threads
   * - after repair
     - setup +4.5 ps at SS (TNS 0), hold +3.1 ps at FF and +18.7 ps at SS; clock slew
       up to 59.7 ps at flops; worst port register 24.7 ps from the mean
   * - finish
     - fill and GDS written

Findings:

- The reroute took about 17 ps of the 20 ps hold margin at FF, the same erosion as the
  earlier second round (12.6 ps), so a hold margin under 20 ps does not survive one round.
- 2,614 hold buffers stand where the two-round build had 49, because most scan shift paths
  have between 10 and 20 ps of hold before repair. The cost in area and in setup was not
  measured beyond the slack above.
- The port registers now lie within 24.7 ps of the mean, under the plan's 30 ps.

Hand-off views
--------------

The views stage wrote each corner in a session of its own, with the new latency figure beside
each timing view: the 232 port registers sit 418.2 ps behind ``clk`` at SS, 244.5 ps at FF
and 307.5 ps at TT, measured from the pin without a driving cell. The slow view's clock-tree
paths span 332.3 to 457.9 ps, whose midpoint (395.1 ps), the figure that the top's tree used
before, lies only 23 ps short of the port registers' mean. The earlier estimate of about
70 ps compared the view with the flow's own report, which times the clock through the SDC's
driving cell; most of flat timing's 56 to 70 ps gap therefore has another cause, not yet
found. The top's reader of the figure was seen to stop on a missing file and on a file
without a single figure.

Second rebuild and sign-off
---------------------------

The build folder was empty again at the next session, on a replaced machine of the same kind.
The same flow files, built again from synthesis with ``make cep_group-views FLOW_THREADS=12``,
gave exactly the figures above (setup -58.8 ps routed, 2,913 cells changed by the repair,
+4.5 ps after it, port registers at 418.2 ps), in 1 hour 36 minutes from synthesis to the
views: placement 8 minutes, clock tree 10, global route 10, detailed route 26, repair and
reroute 34, finish and views 8.

``make cep_group-signoff SIGNOFF_THREADS=5`` then ran every check in 21 minutes, beside the
top's flow. It ended ``SIGNOFF FAIL`` with 25 checks passed, and every failing item was stale:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 735 s
           fail pending/slew/*: nothing fails under the pending row cep_group:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 736 s
           fail pending/setup/func/SS: nothing fails under the pending row cep_group:slack:setup/func/SS: remove the row
   FAIL  record       26 of 27 items passed, 0 s
           fail cell_area_um2: 4007.7, recorded as 3870.8 (within 77.4)

The setup and slew rows of the two-round build were taken out of ``signoff/pending``, and the
run was repeated with ``signoff run signoff/cep_group.toml --record -j 5`` (27 minutes), because
the 2,614 hold buffers add 3.5% to the cell area:

.. code-block:: text

   SIGNOFF PASS cep_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +4.5 ps, hold +3.1 ps, 12,184 timed endpoints, cell area 4,007.7 um2,
power 11.05 mW at TT, gatesim 24 of 24, DRC on 36 of the die's 144 windows, and the same seven
surviving mutants as before (three of 30 in all logic, four of 20 in control).
