cep_group mirrored banks, matcher fence and global-route layers
===============================================================

These runs changed the partition's floorplan and global route after the first detailed
route (run record "cep_group first detailed route and the placement density") stayed near
21,000 violations. The netlist is the synthesis of commit a6a8990. Figures are the flow's own,
at the slow corner for setup and slew and the fast corner for hold, on global-route parasitics.

Changes
-------

Each change answers one reading of the earlier run.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - banks mirrored top to bottom (``MX`` and ``R180``), half an M4 track below the row grid
     - the clock pin of ``fakeram7_256x32`` lies at the north end of its pin edge, 40 um up the
       channel from the nearest row, and the banks' clock pins saw 103.9 ps of slew
   * - matcher array fence sized for a density of 0.5 (``MATCH_DENSITY``), not 0.62
     - the array holds 16,888 of the 24,755 placed cells, and 5 x 5 um tiles in it held up to
       600 pins
   * - global-route adjustments of 0.6, 0.45, 0.3 and 0.15 on M2, M3, M4 and M5 to M6
     - with the platform's 0.25 on every layer, M2 and M3 carried 48% of their capacity and M5
       and M6 20%, and most violations were on M2
   * - the tree's non-default rules taken off before global routing
     - with the new floorplan, incremental routing during repair stopped with a heap underflow
       (GRT-0183) on a rule register's clock root net

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - M2, M3, M4, M5, M6 usage
     - 48.6, 47.5, 38.7, 19.6, 21.5%
     - 58.3, 56.5, 54.4, 34.1, 43.1% of the smaller resources
   * - wire length
     - 330,181 um
     - 368,357 um
   * - clock slew at the banks
     - 103.9 ps
     - 35.0 ps
   * - clock slew at flops
     - 55.6 ps
     - 63.0 ps
   * - port registers from the mean
     - -20.0 to +27.2 ps
     - -14.8 to +37.3 ps
   * - setup WNS, hold WNS at FF
     - +4.0 ps, 0.0 ps
     - +2.2 ps, +5.0 ps
   * - cells
     - 27,478
     - 28,621 (8,310 buffers and inverters, 1,616 taps)

Global route ended with no overflow. The port registers lay within 15 ps of the mean before
the repairs of the global-route stage, and legalizing those repairs moved some of them to
+37.3 ps. With the non-default rules kept, an earlier run of the same floorplan had read up to
89 ps of clock slew at flops on global-route parasitics, before the stage stopped.
