Release 1.1: clean make signoff of commit ffe71ba
==================================================

Run ``release-ffe71ba``: ``make signoff SIGNOFF_THREADS=8 RELEASE=1`` on a
clean clone of commit ffe71ba with an empty build folder, on 15 cores, so
that each level's ``signoff run`` is a ``--release`` run. Commit ffe71ba is
release 1.1. The run took 2 h 38 min.

What it gave
------------

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  drc          3 of 3 items passed, 452 s
   SIGNOFF PASS cep_group: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      6 of 6 items passed, 1 s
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
   PASS  drc          3 of 3 items passed, 1988 s
   SIGNOFF PASS yola_cep: 31 passed; not applicable: frozen, antenna, faults
   check_power_density: FAIL the densest tile, 1.64 W/mm2, lies 20 tiles west and 6 tiles north of the southeast corner, not beside the keep-out
   check_flat_timing: func SS setup: worst slack 5.7 ps, total negative 0.0 ps
   check_flat_timing: func FF hold: worst slack 3.0 ps, total negative 0.0 ps
   check_flat_timing: PASS setup and hold met flat in every mode and corner, every partition's mean arrival within 30 ps of the top's, and every partition pin's load and slew within bounds of its view
   check_clock_tree: PASS yola_cep: 205 port registers within 30 ps of the mean (worst 13.4 ps at slow), clk skew 61.8 ps at slow and 48.1 ps at fast
   signoff: FAIL in checks-top

``make signoff`` ends in failure only because the density map fails, as in
release 1.0 (review finding B2, the ``power_density`` row of
``signoff/pending``, after five attempts). Both levels rebuilt every
committed view (sign-off's group ``rebuilt``), the top's Liberty views with
their timing groups in the fixed order of commit ffe71ba, so the views in
``views/`` are this run's. ``views/MANIFEST.txt`` is the manifest that its
hand-off wrote for the GDS, netlists and SPEF files; it equals that of run release-651d537 line for line, and so a hand-off of release 1.0's databases: the GDS are the same bytes as release 1.0's layout streamed without dates, so the layout picture doc/images/yola_cep_routed.png (made from release 1.0's database) shows this release's layout.

What changed since release 1.0
------------------------------

No RTL, constraint, floorplan or repair setting changed, and every sign-off
and project figure equals release 1.0's (run record "Release 1.0: clean
make signoff of commit de9672b"):

- The partition's own bench watches the state store's step clock gate and
  kills the last control mutant that survived it (run record "Mutants on
  the top-level bench").
- The GDS and SPEF of the hand-off carry no run date, and the manifest
  refuses a dated file; the top's Liberty views list each pin's timing
  groups in a fixed order. Two builds of the same layout give the same
  bytes (run record "Clean make signoff of commit 651d537 with the release
  bars").
- The flow's shift reports hold ``scan_en`` at its loads but the clock
  gates' test enables, as flat timing does.
- The repair, size and split passes share one routing and extraction
  procedure, and the density map and its estimate one tile module.
- Two more density floorplans were tried and recorded; neither was adopted
  (run records "Fourth density attempt: classifier in the east tile column,
  front end padded" and "Fifth density attempt: classifier fenced at the
  corner with a channel, judged at global route").

Figures
-------

The figures equal release 1.0's: partition setup +9.0 ps and hold +6.1 ps,
top setup +5.7 ps and hold +3.0 ps at sign-off, flat timing +5.7 ps and
+3.0 ps, IR drop 0.16% and 1.47%, full load 20.61 mW of standard cells,
eighth 44.14%, idle 9.03%, SLVT 21.4%, gated 99.4% over the whole block.
