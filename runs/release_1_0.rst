Release 1.0: clean make signoff of commit de9672b
==================================================

Run ``release-de9672b``: ``make signoff SIGNOFF_THREADS=8 RELEASE=1`` on a
clean clone of commit de9672b with an empty build folder, on 15 cores, so
that each level's ``signoff run`` is a ``--release`` run. Commit de9672b is
release 1.0. The run took 2 h 39 min, with CI beside it for its first
10 minutes.

What it gave
------------

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0 s
   SIGNOFF PASS cep_group: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS yola_cep: 31 passed; not applicable: frozen, antenna, faults
   check_scan: PASS 8 chains of cep_group shift correctly, 2813 flops
   check_reset_x: PASS grp_valid, grp_match of cep_group are known in every cycle after reset
   check_cells: PASS cep_group: SLVT 22.1%, gated 99.4%
   check_clock_tree: PASS cep_group: 232 port registers within 30 ps of the mean (worst 16.3 ps at slow), clk skew 100.8 ps at slow and 71.1 ps at fast
   check_scan: PASS 39 chains of yola_cep shift correctly, 13916 flops
   check_reset_x: PASS pkt_tready, rpt_tvalid, apb_pready, apb_pslverr of yola_cep are known in every cycle after reset
   check_cells: PASS yola_cep: SLVT 17.0%, gated 99.3%; yola_cep with 4 partitions: SLVT 21.4%, gated 99.4%
   check_sram_enables: PASS no SRAM enabled in the idle window, at most one half and one bank per partition, runs workload, eighth
   check_power: full_load     20.608     13.07     33.68  100.00%
   check_power: eighth         9.096      9.57     18.66   44.14%
   check_power: idle           1.862      6.60      8.46    9.03%
   check_power: PASS full load 20.61 mW, idle 9.03%, eighth 44.14% of full load in standard cells
   check_power_density: FAIL the densest tile, 1.64 W/mm2, lies 20 tiles west and 6 tiles north of the southeast corner, not beside the keep-out
   check_flat_timing: func SS setup: worst slack 5.7 ps, total negative 0.0 ps
   check_flat_timing: func FF hold: worst slack 3.0 ps, total negative 0.0 ps
   check_flat_timing: shift SS setup: worst slack 762.4 ps, total negative 0.0 ps
   check_flat_timing: shift FF hold: worst slack 3.0 ps, total negative 0.0 ps
   check_flat_timing: PASS setup and hold met flat in every mode and corner, every partition's mean arrival within 30 ps of the top's, and every partition pin's load and slew within bounds of its view
   check_clock_tree: PASS yola_cep: 205 port registers within 30 ps of the mean (worst 13.4 ps at slow), clk skew 61.8 ps at slow and 48.1 ps at fast
   signoff: FAIL in checks-top

``make signoff`` ends in failure only because the density map fails. Both
levels rebuilt every committed view (sign-off's group ``rebuilt``), so the
views in ``views/`` are this run's, and
``views/MANIFEST.txt`` is the manifest that its hand-off wrote for the GDS,
netlists and SPEF files. The top's placement is identical, instance for
instance, to that of the clean run of commit 1da2c75, and its layout from
the clock tree on is that of run yola_cep-leaf-3, which was built from that
placement with the same flow: every figure below equals that run's.

This is the first clean run with the flat check's ``shift`` mode timing the
registers behind clock gates (commit de9672b). It times all 13,875
registers there, and every group of partition pins has a path.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cep_group``
     - ``yola_cep``
   * - setup at SS, sign-off
     - +9.0 ps
     - +5.7 ps
   * - hold at FF, sign-off, both modes
     - +6.1 ps
     - +3.0 ps
   * - port skew, clock slew
     - 30.7 ps, 48.1 ps
     - 35.3 ps, 31.4 ps
   * - IR drop, ``VDD`` and ``VSS``
     - 0.159%, 0.162% (limit 0.5%)
     - 0.957%, 1.474% (limit 1.9%)
   * - sign-off power at TT
     - 11.01 mW
     - 82.92 mW
   * - cells after repair, utilization
     - 26,709, 55.2%
     - 17,110, 65.9%
   * - hold cells (``scripts/report_hold_cells.tcl``)
     - 707, 467 of them delay cells
     - 586, 585 of them delay cells
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.0%
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 30 of 30, 17 of 20
   * - keep-out
     -
     - no cell and none of 342,032 shapes below M8 (size stage)

Not met
-------

The density map fails as in run yola_cep-leaf-3 (review finding B2, the
``power_density`` row of ``signoff/pending``), after three attempts, the
last in run record "Third density attempt: classifier at the corner, lane
closed, judged at placement". Every sign-off group and every other project
check passes.
