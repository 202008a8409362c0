Power by unit and class, and the two power figures
==================================================

The power check (``scripts/check_power.py``) now breaks each workload down by
unit and by class. It was run on the final databases of commit 7a57652, with
the parasitics that ``make checks-top-power`` names, at TT:

.. code-block:: text

   python3 scripts/check_power.py --netlist build/yola_cep/final/final.odb \
     --group build/cep_group/final/final.odb --top-spef build/yola_cep/reports/final_func.spef \
     --group-spef build/cep_group/final/cep_group_typ.spef --work <work folder>

The run took 42 minutes on two threads, 33 of them for the Verilator build.
The classes are the clock network (clock buffers and inverters, and the clock
gates' own power), registers, combinational cells and hold buffers (cells
named ``hold*``). Buffers that the flow inserts at a level's root take the
unit of the cells that they drive, or the level's own name (``yola_cep`` or
``cep_group``) when they drive several units or ports. A gate's open share is
the share of the window's cycles in which it passes the clock, and a unit's
share is weighted by the registers behind each gate. The check writes
``power/breakdown.tsv`` and fails when the classes differ from the report's
standard-cell total by more than 0.01 mW, or when a cell has no unit.

Rounding of the standard-cell figure
------------------------------------

The check took the standard cells as the report's total less its macro
figure. Both are printed to three digits (140 and 119 mW at full load), so the
difference carried an error of up to 1 mW. The standard cells are now the sum
of the report's sequential, combinational and clock groups, printed to six
digits, and the eighth figure moves from 46.2% to 45.03%. It is still over
45%.

.. list-table::
   :header-rows: 1

   * - workload
     - cells before, mW
     - cells now, mW
     - of full load now
     - SRAMs, mW
   * - full load
     - 21.00
     - 21.575
     - 100%
     - 13.07
   * - eighth
     - 9.70 (46.2%)
     - 9.715
     - 45.03%
     - 9.57
   * - idle
     - 2.20 (10.5%)
     - 2.242
     - 10.39%
     - 6.60

.. code-block:: text

   check_power: eighth: clock network 3.90, registers 1.94, combinational 3.23, hold buffers 0.64 mW, clock gates open in 7.8% of their registers' cycles
   check_power: eighth: top 3.98, u_group0 2.52, u_group1 2.52, u_group2 0.35, u_group3 0.35 mW
   check_power: eighth against full load: clock network 56.8%, registers 42.6%, combinational 36.8%, hold buffers 47.4%
   check_power: FAIL eighth is 45.0% of full load, over 45% (9.715 of 21.575 mW)

Breakdown
---------

.. list-table:: Standard cells by class, mW
   :header-rows: 1

   * - class
     - full load
     - eighth
     - idle
     - eighth of full load
   * - clock network
     - 6.87
     - 3.90
     - 1.59
     - 56.8%
   * - registers
     - 4.56
     - 1.94
     - 0.15
     - 42.6%
   * - combinational
     - 8.78
     - 3.23
     - 0.50
     - 36.8%
   * - hold buffers
     - 1.36
     - 0.64
     - 0.01
     - 47.4%
   * - clock gates open
     - 19.2%
     - 7.8%
     - 0.0%
     -

Groups 1 and 3 are within 0.02 mW of groups 0 and 2 in every workload. The
root gate of each partition belongs to ``u_clocking``. The open share of a
unit's gates is in parentheses.

.. list-table:: Standard cells by unit, mW
   :header-rows: 1

   * - unit
     - full load
     - eighth
     - idle
   * - ``u_front.u_ingress``
     - 0.82 (100%)
     - 0.43 (50.7%)
     - 0.02 (0%)
   * - ``u_front.u_parser``
     - 0.39 (50.0%)
     - 0.23 (27.8%)
     - 0.06 (0%)
   * - ``u_front.u_hash``
     - 0.24 (25.0%)
     - 0.13 (12.5%)
     - 0.01 (0%)
   * - ``u_front.u_flow_table``
     - 1.28 (24.5%)
     - 0.67 (12.2%)
     - 0.29 (0%)
   * - ``u_front.u_delay_line``
     - 1.39 (17.8%)
     - 0.83 (10.2%)
     - 0.19 (0%)
   * - ``u_front`` (own cells)
     - 0.13
     - 0.08
     - 0.03
   * - ``u_merge``
     - 0.24 (24.5%)
     - 0.15 (16.5%)
     - 0.02 (0%)
   * - ``u_queue``
     - 0.15 (5.2%)
     - 0.10 (1.4%)
     - 0.07 (0%)
   * - ``u_regs``
     - 0.13 (8.6%)
     - 0.09 (4.1%)
     - 0.06 (0%)
   * - ``u_apb_target``, ``u_apb_bridge``, ``u_reset``
     - 0.08
     - 0.08
     - 0.07
   * - ``yola_cep`` (tree root, repeaters)
     - 1.90
     - 1.19
     - 0.45
   * - ``u_group0/cep_group`` (edge registers)
     - 1.39
     - 1.09
     - 0.09
   * - ``u_group0/u_clocking``
     - 0.06 (99.9%)
     - 0.06 (99.8%)
     - 0.04 (0%)
   * - ``u_group0/u_rule_regs``
     - 0.21 (0%)
     - 0.20 (0%)
     - 0.02 (0%)
   * - ``u_group0/u_match_array``
     - 1.63 (98.2%)
     - 0.87 (49.1%)
     - 0.08 (0%)
   * - ``u_group0/u_automata``
     - 0.20 (24.9%)
     - 0.11 (12.4%)
     - 0.02 (0%)
   * - ``u_group0/u_state_store``
     - 0.22 (18.4%)
     - 0.19 (9.2%)
     - 0.00 (0%)
   * - ``u_group2/cep_group`` (edge registers)
     - 1.39
     - 0.20
     - 0.09
   * - ``u_group2``, other units
     - 2.33
     - 0.15
     - 0.15

Cause of the eighth figure
--------------------------

The Yola-CEP specification, section Targets, expects the eighth workload to
draw I + (F - I) x (2 - g) / 4, because the top and the two enabled groups
see half the packets. With the measured F = 21.575 mW, I = 2.242 mW and a
traffic-driven share g = 0.72 in the partitions, that is 8.43 mW (39.1%). The
measured 9.715 mW is 1.28 mW more, and the whole excess lies in the
partitions:

.. list-table::
   :header-rows: 1

   * - part
     - expected, mW
     - measured, mW
     - excess, mW
   * - top
     - 4.01
     - 3.98
     - -0.03
   * - groups 0 and 1
     - 3.95
     - 5.04
     - +1.08
   * - groups 2 and 3
     - 0.47
     - 0.70
     - +0.23

In the enabled groups the root gate is open in 99.8% of the cycles at one
packet every 8 cycles, as at full load, because the wake counter is loaded on
every beat and runs for 15 cycles. Everything below the root gate that no unit
gate covers therefore runs at its full-load rate: the edge registers and their
leaf buffers (``cep_group`` 1.09 of 1.39 mW), the feed of the 72
rule-register gates, which never open (0.20 of 0.21 mW), and the clock
buffers of the 8 state banks (0.15 of 0.15 mW). This behaviour follows the
specification, section Gating, and the RTL, which stay as they are.

In the disabled groups the excess is the broadcast. Each partition holds
1,350 hold buffers between its input ports and its edge registers, 1,085 of
them on ``bc_*``. The partition's hold repair adds them because its inputs
have a minimum input delay of 0 from the mean clock arrival, and its last
round keeps a margin of 20 ps. They toggle with the broadcast whether
the group is enabled or not: 0.19 mW per partition at full load and 0.095 mW
at the eighth load, 0.38 mW over the four partitions.

Two further costs run in every cycle of every workload, so they raise the
ratio too: the 128 buffers that level the top's gated
branches sit ahead of their 41 gates, on the ungated clock (0.377 mW), and
each partition's 23 delay buffers include a chain ahead of its ungated
registers (0.063 mW per partition).

Proposed fixes
~~~~~~~~~~~~~~

The fixes are left to the layout, with these expected gains at TT from this
run's figures:

.. list-table::
   :header-rows: 1

   * - change
     - full load, mW
     - eighth, mW
     - idle, mW
     - eighth of full load
   * - none (this run)
     - 21.575
     - 9.715
     - 2.242
     - 45.03%
   * - partition inputs repaired for hold against the earliest arrival that
       the top's facing registers give at FF, instead of a minimum input
       delay of 0
     - -0.75
     - -0.38
     - 0
     - 44.83%
   * - the top's levelling buffers placed behind each gate instead of ahead of it
     - -0.27
     - -0.31
     - -0.38
     - 44.12%
   * - both
     - -1.02
     - -0.70
     - -0.38
     - 43.89%

The gains of the first change are an upper bound, for all 1,350 buffers. It
needs the partition's port budget (``input_ns`` in its sign-off configuration
and the minimum in the specification, section Partition ports) to state the
same minimum, and it would also take out the hold buffer that slows
``bc_data[70]`` into ``u_group3`` in flat timing. The second moves the
levelling delay onto the gated clock, so each gate's clock pin arrives earlier
and its enable has that much less time, which the top's gating checks at SS
must confirm.

The two power tools
-------------------

Sign-off reported 11.05 mW for the partition and 75.3 mW for the top, against
34.6 mW for the block here. A copy of each sign-off configuration with
``from_ns = "workload_start_ns"`` and ``to_ns = "workload_end_ns"`` in its
``[power]`` table was run with ``--only power`` (8 minutes for the partition,
16 for the top with its IR drop), the top's
with the new SRAM figures below and with ``macro_mw.cep_group = 27.444``, the
partition's figure on that window. On the same window the standard cells
agree within 1.7% in the partition, and within 1% in every top unit but the
flow table.

.. list-table:: Partition ``u_group0``, mW at TT
   :header-rows: 1

   * - class
     - sign-off, whole run
     - sign-off, full-load window
     - project, full-load window
   * - clock network
     - 0.46
     - 1.23
     - 1.21
   * - registers
     - 0.24
     - 0.77
     - 0.79
   * - combinational
     - 0.41
     - 1.43
     - 1.48
   * - hold buffers
     - 0.05
     - 0.22
     - 0.23
   * - standard cells
     - 1.16
     - 3.65
     - 3.71
   * - banks, the kit's Liberty
     - 8.69
     - 22.60
     - 22.58 (not counted)
   * - banks, the specification's figures
     - 1.20 (``macro_mw``)
     - 1.20 (``macro_mw``)
     - 1.23
   * - total
     - 11.05
     - 27.44
     - 4.94

.. list-table:: Top-level cells and macros, mW at TT
   :header-rows: 1

   * - part
     - sign-off, whole run
     - sign-off, full-load window
     - project, full-load window
   * - standard cells
     - 2.75
     - 7.43
     - 6.72
   * - flow table and queue, the kit's Liberty
     - 28.30
     - 28.69
     - 28.29 (not counted)
   * - flow table and queue, the specification's figures
     - none
     - 8.15 (``macro_mw``)
     - 8.15
   * - partitions
     - 4 x 11.05
     - 4 x 27.44
     - 4 x 4.94
   * - total
     - 75.26
     - 154.04
     - 34.64

The differences and their causes:

- Window. Sign-off counts activity over the whole workload run (17,375.6 ns,
  with reset, configuration and the drain), the project over the full-load
  window (4,000 ns). This alone makes the partition's standard cells 1.16 mW
  instead of 3.65 mW.
- SRAMs. The kit's fakeram Liberty charges 1.345 pJ on every clock edge,
  whether the macro is enabled or not (2.7 mW per macro at 1 GHz), and
  sign-off adds ``macro_mw`` on top of it. The specification's figures, which
  the project uses alone, replace that model. Sign-off's ``[power]`` table
  has no key that takes the Liberty figure out, so its macro power is the
  kit's Liberty plus the specification's figure. Only a Liberty of the
  project's own for each fakeram (``[[macro]] lib``), which timing would read
  too, could change that.
- Activity of the top's flow table. Sign-off builds its simulation with
  ``--x-assign unique``, so the macros' read data, which the models leave
  unknown in cycles without a read, toggles 0.12 to 0.47 times per cycle on
  the first bits of ``g_macro[0]``, against at most 0.12 in the project's
  simulation, which gives unknowns a fixed value. The flow table's logic then
  draws 0.71 mW more. Every other top unit agrees within 1%.
- Partition inputs. Sign-off drives the partition's ports from the SDC's
  BUFx4, the project from the top's repeaters and wires. The partition's
  standard cells differ by 1.7%.
- Bench instance. Both take the partition's activity from ``u_group0`` in
  the top's workload run, in which all four groups are enabled. The top in
  sign-off counts each partition at the figure of the partition's own run.
- Parasitics and corner agree: both extract with the kit's rules at TT, and
  the partition's SPEF files are of the same size.

The project's figures follow the specification: full load is the peak, and
the SRAMs take its figures. Sign-off's configuration would match with
``from_ns = "workload_start_ns"`` and ``to_ns = "workload_end_ns"`` added to
the ``[power]`` table of both levels, because the IR target is set at peak
power. On that window, with the kit's Liberty still counted, the top's IR
drop fails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 969 s
           fail drop/VDD: 2.2479 % (at most 1.9), 15.7 mV at u_group1 (296.493, 179.277)
           fail drop/VSS: 2.6654 % (at most 1.9), 18.7 mV at u_group1 (296.493, 181.593)
   figures: power_mw=154.04

The Liberty share is about 119 mW of those 154 mW, against 13.1 mW of SRAM
power by the specification's figures, so most of the drop comes from the
SRAM model that sign-off cannot leave out.

Top SRAM figures in sign-off
----------------------------

The top's ``[power]`` table now charges ``macro_mw.fakeram_256x128 = 0.974``
and ``macro_mw.fakeram_256x64 = 0.18``, the specification's figures at the
enable duties counted over the full-load window: 0.2497 for the flow table and
none for the report queue, whose reports all bypass it in that window. The
partition's 0.15 mW matches its measured 0.1536 mW. The specification's worst
case for the queue, one enable in four cycles, would be 0.585 mW.

``signoff run signoff/yola_cep.toml --only power -j 4`` took 6.6 minutes and
gave 83.42 mW, 8.15 mW more than before, all of it in the macros (80.67 mW,
with each partition still at its own run's 11.05 mW):

.. code-block:: text

   PASS  power        4 of 4 items passed, 390 s
           note: each cep_group counts with the 11.05 mW of its own run
   figures: power_mw=83.416

.. list-table::
   :header-rows: 1

   * - top, whole run
     - before
     - after
   * - power
     - 75.26 mW
     - 83.42 mW
   * - macros
     - 72.52 mW
     - 80.67 mW

``runs/signoff.csv`` still holds 75.26 mW for the top, so the record check
of the next whole run is 10.8% out until that run is recorded again.

With the same configuration, ``--only power,ir`` (15 minutes) still meets
the top's IR limit of 1.9%:

.. list-table::
   :header-rows: 1

   * - top, whole run
     - before
     - after
   * - IR drop on VDD
     - 0.96%
     - 1.06%
   * - IR drop on VSS
     - 1.47%
     - 1.63%

Not run
-------

The proposed fixes were not made or timed, and their gains are estimates from
this run's instance power. The partition's IR drop was not run on the
full-load window. Glitch power is in neither tool's figures. The SRAM figures
rest on the kit's abstract macros and are estimates.
