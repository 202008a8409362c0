yola_cep: buffers per partition, leaf-ordered chains and a changed-net repair, on the earlier views
====================================================================================================

The top's new flow (commits da7c134 and 835abb7) was tried in scratch build
folders on the earlier partition's views and routed layout, while the
partition was rebuilt. None of these runs is a build of record: the top has
not been rebuilt on the partition of this flow.

Placement and clock tree
------------------------

The flow of da7c134 ran from the floorplan through the clock tree on the
earlier views (4 threads).

- Placement put a buffer in front of each partition's pins on 648 shared
  nets (162 a partition), 2 um outside its edge, and kept repair off the nets
  behind them. Setup at placement with ideal clocks: -5.4 ps (TNS -116 ps).
- The delay line, taken out of the front column, was placed in the lookup
  band between the flow-table rows; the column then held 1,748 cells (250 um2
  in 4,061 um2).
- After the tree, 2,191 of the 2,579 shift links of the ``clk`` chains and 73
  of 85 on the ``pclk`` chain lie within one leaf. Hold repair at the tree
  inserted 792 cells for 646 endpoints, where the earlier flow inserted 2,331
  for 1,286. The worst port register lay 36.0 ps from the mean after repair.

The global-route stage of that run stopped on a script that was edited while
it ran (OpenROAD reads its script as it goes); it says nothing about the flow.

Repair on the earlier routed top
--------------------------------

The repair stage of 835abb7 ran on the earlier build's routed top
(``route.odb`` of the flow of 43c4883), on 4 to 6 threads beside other runs.

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - router's first pass
     - result
   * - four slew repeaters, parasitics read from a file
     - 4 cells, 8 nets
     - 155 violations after 28 minutes
     - stopped for memory at 53 violations in the second pass
   * - one round, layout extracted in the same session
     - 82 cells, 164 nets
     - 546,900 violations at 70%
     - stopped
   * - one round, layout extracted by a second session
     - 82 cells, 164 nets
     - 150 violations at 20%
     - clean after 45 minutes, hold +3.0 ps at FF

The round that extracted in a second session mended the four pins of the
pending slew row (worst 0.484 ns at ``u_regs/_1090_/A2``). Four other pins
came out over the limit, up to 0.379 ns at ``output355/A``, and the second
round (4 cells, 8 nets) was stopped before its route ended. Setup in the
flow's own mode stays at -560 ps on the ``scan_en`` paths to the ``pclk``
flops, which sign-off holds constant.

Not run: the top's routing on the new flow, its sign-off, flat timing and the
power-density map.
