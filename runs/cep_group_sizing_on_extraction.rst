cep_group sizing on the extraction and sign-off
===============================================

Run cep_group-leaf-9: the partition's routed and repaired layout of run
cep_group-leaf-8 (flow cda6563) taken through the new size stage, fill, GDS,
views and the project's reports, with the flow of commit 18e4bee and the
size stage's routing fix that follows it. Sign-off in full with ``--record``
on the same files: ``SIGNOFF PASS``.

The size stage
--------------

The repair rounds left one read-back path 2.4 ps short at SS
(``cfg_addr_q[0]`` to ``cfg_rdata[10]``): the rounds estimate every net from
placement, and the estimate underrates the 30.5 fF wire at the end of that
path. The size stage (``flow/common/eco_size.tcl``) reads only the last
round's extraction in a session that makes no estimate, and lets repair
change cell sizes and threshold voltages only, so every net keeps its
extracted parasitics (the count of unannotated drivers stays at 97, which the
stage checks). Repair swapped one cell:

.. code-block:: text

   timing: size_before setup WNS -2.4 ps TNS -2.4 ps at slow, hold WNS 2.6 ps at fast, 17.7 ps at slow
   size: _347_ from INVx3_ASAP7_75t_R to INVx3_ASAP7_75t_SL
   timing: size_sized setup WNS 8.9 ps TNS 0.0 ps at slow, hold WNS 2.6 ps at fast, 17.7 ps at slow
   size: 1 cells resized or moved, 2 nets and 6 of their neighbours' nets routed again
   size: 8 nets routed again, 0 violations and 0 antenna nets left
   timing: size setup WNS 9.0 ps TNS 0.0 ps at slow, hold WNS 2.6 ps at fast, 17.7 ps at slow

The first version of the stage skipped routing for a swap that keeps the
cell's outline and pins. Ending incremental global routing had taken up the
wires of both nets on the swapped cell, and sign-off failed routing, LVS,
parasitics and slack on two open nets (``cfg_addr_q[0]`` and ``_076_``). The
stage now routes the nets of every resized cell and stops when a net is left
unrouted.

Shift-mode report
-----------------

The partition's report stage had never timed shift mode: with the clock
gates' test enables held at 1, OpenSTA passes no clock edge through them, and
``check_setup`` found 5,575 unconstrained endpoints. The report now holds the
scan enables at 1 and the gates' test enables at 0, as the top's report does
(``flow/common/shift_mode.tcl``): shift setup +3,209.6 ps, hold +6.1 ps at FF.

Sign-off of cep_group-leaf-9
----------------------------

``signoff run signoff/cep_group.toml --record`` with the views committed to
``views/cep_group`` by ``make handoff-commit-cep_group``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cep_group: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - +9.0 ps
   * - hold at FF
     - +6.1 ps
   * - port skew
     - 30.7 ps
   * - clock skew
     - 100.8 ps
   * - clock slew at TT
     - 48.1 ps
   * - IR drop
     - 0.16% (VSS, 1.13 mV)
   * - power
     - 11.01 mW
   * - cell area
     - 3,684.9 um2
   * - wire length
     - 322,218 um

``make -k checks-group`` on the same database passed every check: scan shift
through every chain, the four-state reset check, cell shares (SLVT 22.1%) and
the clock tree at the port registers (worst 16.3 ps from the mean at SS).

The views in ``views/cep_group`` differ from those that the top's build of
this session used (written before the size stage) by up to 1.37 ps in one
table value of the slow view; the abstract and the latency files are the
same.
