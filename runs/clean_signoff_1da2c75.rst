Clean ``make signoff`` of commit 1da2c75 with the release bars
==============================================================

Run ``release-1da2c75``: ``make signoff SIGNOFF_THREADS=8 RELEASE=1`` on a
clean clone of commit 1da2c75 with an empty build folder, on 15 cores. It is
the first clean run of both levels from their sources, and the first with the
sign-off steps beside the builds (the partition's sign-off and checks ran
while the top was built). It took 2 h 25 min.

What it gave
------------

.. code-block:: text

   SIGNOFF PASS cep_group: 30 passed; not applicable: frozen, antenna, levels, faults
   FAIL  slack        38 of 42 items passed, 358 s
         fail hold/func/TT: -0.000364 ns (at least 0), scan_in[33] to u_front/u_delay_line/g_entry[5].data_q[35]$_DFF_P_/SI; 1 of 7229 endpoints miss
         fail hold/func/FF: -0.008594 ns (at least 0), pkt_tkeep[1] to u_front/u_ingress/beat_count[0]$_SDFF_PP0_/D; 11 of 7229 endpoints miss, by 0.03949 ns in all
   FAIL  record       27 of 28 items passed, 0 s
         fail setup_slack_ns: 0.059776, recorded as 0.007739 (within 0.02)
   SIGNOFF FAIL yola_cep (not signed off): 28 passed; failed: slack, rebuilt, record; not applicable: frozen, antenna, faults
   check_power: FAIL eighth is 45.5% of full load, over 45% (9.554 of 21.017 mW)
   check_power_density: FAIL the densest tile, 1.63 W/mm2, lies 20 tiles west and 6 tiles north of the southeast corner, not beside the keep-out
   check_flat_timing: FAIL hold misses by 7.7 ps in func at FF; hold misses by 14.2 ps in shift at FF
   signoff: FAIL in signoff yola_cep,checks-top

The partition rebuilt every committed view again, and passed with the same
figures as run cep_group-leaf-9 (setup +9.0 ps at SS, hold +6.1 ps at FF,
IR drop 0.16%, 11.01 mW); its checks passed (scan, four-state reset, cell
shares, port registers within 16.3 ps of the mean). The top passed 28
groups, and its scan, reset, cell-share, SRAM-enable and clock-tree checks
passed (205 port registers within 16.3 ps of the mean), but it is not the
top of run yola_cep-leaf-2: setup +59.8 ps at SS, hold -8.6 ps at FF, IR drop
1.38%, 17,096 cells. Run yola_cep-leaf-2 was built from the clock tree on an
earlier placement, so a clean build does not reproduce its layout, and its
committed views failed the rebuilt check.

Causes
------

Hold at the top's input ports. The flow's own final report read the same
miss as sign-off (-8.7 ps at FF on ``pkt_tkeep[1]``), but the repair rounds
and the size stage had read +3.2 ps. Each port budget counts from the
register nearest the clock's mean arrival, which ``at_mean_arrival`` picks
as the SDC is read. The repair and size stages read the SDC straight after
the database, before any extraction, and so picked the reference by the
unextracted tree; the final report and sign-off read it after the
parasitics. The input delay then counted from a register 51 ps earlier than
the capturing register at FF, a reference that the repair never saw.

Eighth load. The top's clock-tree stage levels the gated branches with
buffers ahead of each gate. This build placed 205 of them on 46 gates (the
power breakdown's run had 128 on 41, drawing 0.377 mW), and ahead of the
gate they run in every cycle of every workload: the eighth load rose from
44.95% (yola_cep-leaf-2) to 45.46% of full load, with the top's own cells at
4.17 mW against about 4.0.

Fixes that followed
-------------------

- ``flow/yola_cep/eco.tcl`` and ``flow/yola_cep/size.tcl`` read the SDC after
  the extraction (and the parasitics again after it), as the final report
  does.
- ``flow/yola_cep/clocks.tcl`` puts the levelling buffers behind each gate,
  driving its gated clock, so that they run only while the gate is open.

Both change the top from its clock-tree stage on; the partition is
unchanged. The density map (review finding B2) is as before.
