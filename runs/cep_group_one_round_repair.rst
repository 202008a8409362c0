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

Not done: the partition's sign-off run on this database had not ended when this record was
written, and the top has not been rebuilt on these views.
