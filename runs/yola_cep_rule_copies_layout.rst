Top on the partition with the rule copies: repair rounds, the size stage and sign-off
=====================================================================================

Run yola_cep-copies-dev builds the top on the partition of run
cep_group-copies-signoff (run record "Partition with the rule copies:
floorplan, global route, repair rounds and the size stage"), in the
development build that made that partition: ``make signoff
GROUP_VIEW_SOURCE=routed SIGNOFF_THREADS=8``, started at commit 50cc52e, so
that the top took the routed partition's own views. The top's RTL differs
from release 1.1 only in the report queue's port enable (commit 9e16b9a).
The run was stopped once, in its first repair round, and make went on from
the routed database; the stages repeat exactly at a fixed thread count.

Tree, global and detailed route
-------------------------------

The flow's own timing mode leaves ``scan_en`` free, and names its paths into
the APB read-data flops' scan enables against the 1 ns bound between the
clocks, as in earlier builds (about -670 ps, see ``flow/yola_cep/size.tcl``).
Neither sign-off mode has those paths, so the flow's WNS below is theirs:

.. code-block:: text

   cts: 10 SRAMs, 4 partitions and 11 flops taken off clk
   clocks: cts worst port register 62.7 ps from the mean, clock slew up to 37.4 ps at flops, 32.1 ps at macros
   timing: cts setup WNS -650.7 ps TNS -52232.5 ps at slow, hold WNS 4.0 ps at fast, -15.5 ps at slow
   grt: no overflow
   clocks: grt worst port register 55.4 ps from the mean, clock slew up to 43.3 ps at flops, 33.1 ps at macros
   timing: grt setup WNS -728.9 ps TNS -58941.0 ps at slow, hold WNS 5.0 ps at fast, -15.0 ps at slow

Repair rounds
-------------

.. code-block:: text

   clocks: eco_routed worst port register 42.6 ps from the mean, clock slew up to 38.6 ps at flops, 31.3 ps at macros
   timing: eco_routed setup WNS -624.0 ps TNS -49948.2 ps at slow, hold WNS -4.7 ps at fast, -26.0 ps at slow
   eco_round1: 72 cells new, resized or moved, 144 nets to route again
   eco_round1: 309 nets routed again, 0 violations and 0 antenna nets left
   clocks: eco_round1 worst port register 44.8 ps from the mean, clock slew up to 38.6 ps at flops, 31.4 ps at macros
   timing: eco_round1 setup WNS -613.8 ps TNS -48755.6 ps at slow, hold WNS 3.3 ps at fast, -28.2 ps at slow
   eco_round2: 4 cells new, resized or moved, 7 nets to route again
   timing: eco_round2 setup WNS -613.8 ps TNS -48757.3 ps at slow, hold WNS 3.3 ps at fast, -28.2 ps at slow
   eco_round2: clean

Each round's detailed route took 12 to 20 minutes, most of it in the
router's first passes over the whole die, however few nets changed.

Late port registers
-------------------

The rounds left three port registers 44.8 ps after the core clock's mean at
SS, where the plan allows 30 ps (sign-off's port skew allows 50): the reset
synchronizer's output ``u_reset/u_core_sync/sync_rst_n``, ``u_reset/core_rst_n``
and ``u_front/u_hash/lookup_valid``. With ``u_core_sync/stage1`` and
``u_reset/core_delay`` they are the ungated flops that the tree stage hangs
on one leaf, ``clkbuf_flops_1``, behind a chain of BUFx4 levelled on the
placement's estimate. A probe on the repair stage's extraction gave each
chain buffer's delay:

.. code-block:: text

   u_reset/core_rst_n$_DFF_P_ slow +44.1 fast +10.6
   u_front/u_hash/lookup_valid$_SDFF_PN0_ slow +44.8 fast +11.3
   clkbuf_flops_1_delay_09112 slow 71.1 fast 30.7     (it also drives three flow-table SRAMs' taps)
   clkbuf_flops_1_delay_19113 slow 48.6 fast 23.6
   clkbuf_flops_1_delay_29114 slow 26.1 fast 14.7
   clkbuf_flops_1_delay_39115 slow 24.3 fast 14.1
   clkbuf_flops_1_delay_49126 slow 25.2 fast 14.6

The size stage (``flow/yola_cep/size.tcl``, commit 6bcce3b) now takes out
the fewest chain buffers nearest such a leaf that bring its port registers
within 25 ps of the mean at both corners, by those delays. Taken out with
the resizer's buffer removal, the merged net stopped incremental global
routing (GRT-0703, as in the partition's repair stage before commit
77a966d); a session that only moved the leaf's input to the kept net and
destroyed the buffer and its net by hand ended incremental routing cleanly,
and the stage now does that:

.. code-block:: text

   size_trim: 3 port registers on clknet_flops_1 late by up to 44.8 ps at SS behind 4 delay buffers; 1 taken out for an estimated 19.6 ps from the mean
   size_trim: clkbuf_flops_1 now driven from net9115, clkbuf_flops_1_delay_49126 taken out
   size_trim: 1 nets routed again, 0 violations and 0 antenna nets left
   size_trim: u_front/u_hash/lookup_valid$_SDFF_PN0_/CLK now +20.4 ps at SS and -2.9 ps at FF from the mean
   size_trim: u_reset/core_rst_n$_DFF_P_/CLK now +19.6 ps at SS and -3.7 ps at FF from the mean
   size_split1: net8026, 192.5 um of wire to place7730/A, split by size_split1_1 at (177.22, 3.32)
   size_split1: u_merge/net7737, 191.9 um of wire to u_merge/slot0[35]$_DFF_P_/D, split by size_split1_2 at (305.11, 125.87)
   size_split1: 12 nets routed again, 0 violations and 0 antenna nets left
   size_split2: 0 pins over 304 ps
   size: 0 cells resized
   timing: size setup WNS 10.9 ps TNS 0.0 ps at slow, hold WNS 3.5 ps at fast, 12.3 ps at slow
   size: no cell and none of 342595 shapes below M8 over the keep-out

The size stage reads the functional mode, so its WNS is the sign-off
modes'. The top has 17,125 cells after repair (taps left out), 7,390 of
them buffers and inverters, and 17.0% SLVT.

Sign-off, first run: shift-mode setup into the APB side's clock gates
----------------------------------------------------------------------

The first sign-off of the finished top (its views not yet committed) failed
shift-mode setup at every corner:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
           fail setup/shift/SS: -3.1633 ns (at least 0), scan_en to u_apb_bridge/u_result_gate/u_icg/SE; 3 of 7324 endpoints miss, by 9.488 ns in all

Since commit 3607b6e the shift constraints hold ``scan_en`` at the scan
flops and time its paths into the clock gates' test enables. Its input delay
counts from ``clk``, so its paths into the three ``pclk`` gates of
``u_apb_bridge`` were clk-to-pclk crossings under the 1 ns bound of the APB
handshake. The project's own shift report on the same database showed the
same (``timing: final_shift setup WNS -3162.8 ps``). Release 1.1 held
``scan_en`` at the port in shift mode, so these paths were not timed there.
Commit 1a214d1 gave ``scan_en`` a ``pclk``-referenced input delay of 30% of
the period in shift mode and false paths for ``scan_en`` launched on one
clock into the other clock's endpoints; the shift report on the same
database then gave ``setup WNS 747.2 ps`` at SS and hold +3.5 ps at FF. A
second sign-off met setup, but its check that every path between the
clocks is bounded refused the false paths:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail crossings/shift: clk to pclk: no bound on the paths to u_apb_bridge/u_control_gate/u_icg/SE, u_apb_bridge/u_hold_gate/u_icg/SE and 1 more; pclk to clk: no bound on the paths to clone_1_u_front/u_delay_line/u_frame_gate/u_icg/SE, clone_1_u_front/u_flow_table/u_compare_gate/u_icg/SE and 44 more

Commit 33b7c7f bounds those paths by one shift period (``set_max_delay``
of 10 ns from one clock through ``scan_en`` to the other), which overrides
the handshake's 1 ns bound for them alone; the shift report stayed at
+747.2 ps.

No layout stage reads the shift mode (the flow reads mode ``flow``, the size
and view stages ``func``), so the development build took the new
constraints without rebuilding its layout: the constraints' content stamp
was brought up to date by hand, and the hand-off SDC files were written
again. A clean build from the commit runs every stage with them.

Flat timing across the hierarchy
--------------------------------

With those constraints the project's flat timing check (``make
checks-top-flat_timing``) failed setup by 1.6 ps in ``func`` at SS, on two
broadcast paths into ``u_group3``:

.. code-block:: text

   u_group3/bc_data_q[94]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1639.6 1641.2   -1.6 (VIOLATED)
   u_group3/bc_data_q[95]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1639.8 1641.2   -1.4 (VIOLATED)
   u_group3/bc_data_q[96]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1639.8 1630.3    9.5 (MET)

The top's own timing on the partition's views read +37.4 ps at the pin
``u_group3/bc_data[94]``. Flat, the 5% derates apply to the partition's
inside clock path (413 ps from its pin at SS) and its input path (two HB4
hold cells, 244 ps), and the launching register shares almost no clock path
with the capturing one, so no pessimism is given back. Each failing path
ends at a BUFx3 that drives the long wire to the partition's pin buffer
(``place7615``: 78 ps, then 183 ps to and through ``partition_input1023``).
The same flat session with those drivers replaced:

.. code-block:: text

   BUFx4_ASAP7_75t_L    bc_data_q[95] -10.7 ps, [94] -10.0 ps, [96] -1.6 ps
   BUFx6f_ASAP7_75t_L   bc_data_q[94] +14.1 ps, [95] +14.5 ps; worst endpoint u_group3/bc_data_q[76] +11.6 ps
   BUFx12f_ASAP7_75t_L  bc_data_q[94] +17.6 ps, [95] +18.0 ps

The new stage ``flow/yola_cep/flat.tcl`` (commit 3e2f1f3), between the size
and finish stages, gives the drivers listed in
``flow/yola_cep/flat_sizes.txt`` their new master and routes the changed
nets as a repair round does:

.. code-block:: text

   flat: place7615 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   flat: place7617 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   flat: place7620 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   flat: 14 nets routed again, 0 violations and 0 antenna nets left
   timing: flat setup WNS 12.3 ps TNS 0.0 ps at slow, hold WNS 3.5 ps at fast, 12.3 ps at slow
   flat: no cell and none of 342627 shapes below M8 over the keep-out

The layout picture of this run's final top is
``doc/images/yola_cep_routed_rule_copies.png`` (``make
yola_cep-final-image``).

Sign-off of the top
-------------------

Run yola_cep-copies-signoff: the finish and view stages on the flat-timing
stage's database, the views committed with ``make handoff-commit``, and
``signoff run signoff/yola_cep.toml --record -j 8`` on the same build:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2889 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yola_cep: 30 passed; not applicable: frozen, antenna, faults, record

Setup is +11.8 ps at SS (``pkt_tkeep[10]`` into ``u_ingress``), hold +4.0 ps
at FF in both modes, shift setup +747.2 ps, clock slew 28.9 ps at TT, port
skew 19.7 ps, and IR drop 0.954% on ``VDD`` and 1.385% on ``VSS`` on
sign-off's power averaged over the whole workload run (83.1 mW). Three
control mutants survive the top's bench (97, 99 and 105), as the run record
"Mutants on the top-level bench" describes; 30 of 30 and 17 of 20 are
caught.

The project's checks on both levels' final databases (``make -k
checks-top``):

.. code-block:: text

   check_scan: PASS 39 chains of yola_cep shift correctly, 16828 flops
   check_reset_x: PASS pkt_tready, rpt_tvalid, apb_pready, apb_pslverr of yola_cep are known in every cycle after reset
   check_cells: PASS yola_cep: SLVT 17.0%, gated 99.3%; yola_cep with 4 partitions: SLVT 20.6%, gated 99.5%
   check_sram_enables: PASS no SRAM enabled in the idle window, at most one half and one bank per partition, runs workload, eighth
   check_power: full_load     20.813     13.07     33.88  100.00%
   check_power: eighth         9.195      9.57     18.76   44.18%
   check_power: idle           1.873      6.60      8.47    9.00%
   check_power: PASS full load 20.81 mW, idle 9.00%, eighth 44.18% of full load in standard cells
   check_power_density: FAIL the densest tile, 1.64 W/mm2, lies 20 tiles west and 6 tiles north of the southeast corner, not beside the keep-out
   check_flat_timing: func SS setup: worst slack 10.6 ps, total negative 0.0 ps
   check_flat_timing: func SS hold: worst slack 7.5 ps, total negative 0.0 ps
   check_flat_timing: shift SS setup: worst slack 747.2 ps, total negative 0.0 ps
   check_flat_timing: shift SS hold: worst slack 7.5 ps, total negative 0.0 ps
   check_flat_timing: func FF hold: worst slack 4.0 ps, total negative 0.0 ps
   check_flat_timing: shift FF hold: worst slack 4.0 ps, total negative 0.0 ps
   check_flat_timing: PASS setup and hold met flat in every mode and corner, every partition's mean arrival within 30 ps of the top's, and every partition pin's load and slew within bounds of its view
   check_clock_tree: PASS yola_cep: 205 port registers within 30 ps of the mean (worst 13.7 ps at slow), clk skew 34.1 ps at slow and 22.0 ps at fast
   check_shift_clocks: PASS yola_cep: every endpoint is clocked in shift mode, 2664 scan flops

Hold cells (``scripts/report_hold_cells.tcl``): 602 in the partition and
560 in the top. The density map fails as in release 1.1 (review finding B2,
pending). Release 1.2, the clean ``make signoff RELEASE=1`` of these
commits, was not run in this session.
