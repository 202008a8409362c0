yola_cep clock tree and global route
====================================

The top's clock-tree and global-route stages (``flow/yola_cep/cts.tcl``, ``grt.tcl`` and
``clocks.tcl``) ran on the placed top of commit a6a8990's netlist, built against views of
the placed partition (``build/yola_cep/group``), not yet of the routed one. Figures are the
flow's own on global-route parasitics.

The tree delivers each partition's ``clk`` pin early by the partition's own insertion, so
that its registers share the top's mean arrival. The SRAMs are taken off the tree and hung on
the register tree afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - partitions' registers from the top's mean
     - -0.4 to +3.7 ps
     - -11.6 to -7.8 ps
   * - worst port register from the mean
     - 22.1 ps
     - 
   * - clock slew at flops, at the SRAMs
     - 46.1 ps, 29.4 ps
     - 
   * - setup WNS, clock ``clk``
     - +41.1 ps (``rpt_tvalid``)
     - 
   * - hold WNS
     - +8.0 ps
     - +5.0 ps

Global route ended with no overflow, using 12% of M2 and 18% of M3. The top holds 16,848
cells of its own (2,668 flops, 7,121 buffers and inverters) besides 11,068 taps, against the
plan's 16,000; SLVT is 18.0%.

The flow's worst setup figure, -346.1 ps, is on paths from ``scan_en`` into ``pclk``
registers under the crossing's 1 ns bound. The flow leaves ``scan_en`` free so that the shift
paths get hold repair; sign-off holds it at 0 in ``func`` and times it at the shift period in
``shift``.

Detailed routing of this global route reached 0 violations after about 70 minutes on six
threads, but the stage stopped in its keep-out check before saving the database, so there is
no routed top yet.
