yola_cep with levelling behind the gates and budgets read on the extraction
===========================================================================

Run yola_cep-leaf-3: the top's flow of commit 6dc676e, rebuilt from its
clock-tree stage on the database of the clean run of commit 1da2c75 (run
record "Clean make signoff of commit 1da2c75 with the release bars"), with
the partition of that run (cep_group-leaf-9's views, rebuilt and passing).
``signoff`` in full with ``--record`` (8 jobs), then ``make -k checks-top``
on the same databases. The views are committed in ``views/yola_cep``.

Changes against the clean run
-----------------------------

- The gated branches are levelled with buffers behind each gate, on its
  gated clock (182 buffers on 46 gates), instead of ahead of it.
- The repair and size stages read the SDC after the extraction, so that each
  port budget counts from the register that the final report and sign-off
  pick.
- The size stage reads the SDC in the functional mode and sizes for setup on
  the extraction after its split and slew passes. The flow's own mode times
  scan_en, whose 88 endpoints at -670 ps hid three endpoints of
  ``u_front/u_ingress`` at up to -6.8 ps at SS that the first build with the
  new budgets left (4 cells resized, +8.3 ps after sizing).

A first build with only the first two changes ended with setup -6.8 ps at SS
in its final report; at global route it also read the ingress data gate's
enable at -43.3 ps at SS, which the extraction put at +24.8 ps, so the
levelling stayed behind every gate.

What it gave
------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 324 s
   PASS  drc          3 of 3 items passed, 1501 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yola_cep: 30 passed; not applicable: frozen, antenna, faults, record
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
   check_flat_timing: shift FF hold: worst slack 15.3 ps, total negative 0.0 ps
   check_flat_timing: PASS setup and hold met flat in every mode and corner, every partition's mean arrival within 30 ps of the top's, and every partition pin's load and slew within bounds of its view
   check_clock_tree: PASS yola_cep: 205 port registers within 30 ps of the mean (worst 13.4 ps at slow), clk skew 61.8 ps at slow and 48.1 ps at fast

Sign-off figures: setup +5.7 ps at SS, hold +3.0 ps at FF in both modes, port
skew 35.3 ps, clock slew 31.4 ps, IR drop 1.47%, 17,110 cells, utilization
65.9%. Hold cells (``scripts/report_hold_cells.tcl``): 586, 585 of them
delay cells, of which 217 on ``pkt_tdata`` inputs now that the repair sees the
input budgets as sign-off does (484 in run yola_cep-leaf-2).

The levelling buffers behind the gates took the eighth load from 45.46% to
44.14% of full load and idle from 11.41% to 9.03%: the top's own cells draw
3.72 mW at the eighth load (4.17 before) and 0.91 mW idle (1.45). The
partitions are unchanged. The density map is as before (review finding B2).

Not run: a clean ``make signoff`` of this commit; release 1.0 is not made.
