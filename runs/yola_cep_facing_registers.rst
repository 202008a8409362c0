yola_cep on the rebuilt partition, balanced against its facing registers, with its repair
========================================================================================

The top was built from synthesis on the views of the partition's clean rebuild (run record
"cep_group rebuilt from a clean build folder, with one repair round"), with the flow of
commit 43c4883, on 12 threads: ``make yola_cep-final yola_cep-report FLOW_THREADS=12``.
Three things changed against the earlier top run:

- the tree takes each partition's latency from the port registers' mean (418.2 ps at SS);
- it balances the partitions' port registers against the 253 top registers on paths across
  their edges, instead of against every register, and levels them again on the extracted
  layout in the repair stage;
- the repair on the extracted layout is in the finish chain, with the partition's margins.

Clock tree and routing
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - clk mean at SS
     - partitions' ``clk`` pins at SS
     - facing registers from the mean
     - partitions from the facing registers
   * - clock tree (placement estimate)
     - 722.4 ps
     - 311.0 to 312.4 ps
     - +2.5 ps
     - +2.4 ps (SS), -5.1 ps (FF)
   * - global route (estimate)
     - 756.0 ps
     - 322.3 to 323.9 ps
     - -0.4 ps
     - about -14 ps
   * - detailed route (extracted)
     - 731.2 ps
     - 325.7 to 331.3 ps
     - +5.0 ps
     - +10.7 ps (SS), -1.6 ps (FF)

The global-route estimate moved the register tree 34 ps later and the partitions' branch
only 11 ps, so the repair stage was given a step that delays the branch again once the
layout is extracted. On the extracted layout the partitions came out 10.7 ps late, not early,
and the step added no buffer. The facing registers lie within 5 ps of the mean of every
register at each stage (at most 5.1 ps), so balancing against them, rather than against the mean, moved the
partitions by only a few ps.

Detailed route took 23 minutes and was clean. The repair resized 57 cells and added 30 slew
buffers and 2,121 hold buffers (2,208 cells new, resized or moved); its full reroute took
20 minutes and was clean, with no cell and none of 366,363 shapes below M8 over the
keep-out.

The flow's report on its own extraction, mode ``func``:

.. code-block:: text

   timing: final_func setup WNS 1.2 ps TNS 0.0 ps at slow, hold WNS 14.5 ps at fast, 40.3 ps at slow
   max slew
   u_regs/_1090_/A2                      320.0  484.2 -164.2 (VIOLATED)
   u_front/u_ingress/place6074/A         320.0  383.5  -63.5 (VIOLATED)
   u_front/u_ingress/place6062/A         320.0  366.9  -46.9 (VIOLATED)
   place6363/A                           320.0  366.5  -46.5 (VIOLATED)

The four slew misses are on nets driven by BUFx2 wire repeaters that the repair itself added
(``wire12255``, ``wire12250``, ``wire12242``) on placement estimates; the reroute made their
nets longer than estimated. The 25% slew margin did not cover them.

The report stage's ``shift`` mode stopped on 5,185 unconstrained endpoints: OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1 by scan_en's case analysis.
The report now holds the flops' scan enables at 1 and the gates' test enables at 0.

Sign-off
--------

``signoff run signoff/yola_cep.toml -j 10`` ran every check in 45 minutes (DRC alone
2,714 s, on 210 of the die's 1,050 windows). It ended ``SIGNOFF FAIL`` with 27 checks passed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 544 s
           fail slew/func/SS: 4 pins over; worst u_regs/_1090_/A2 0.4842 ns (at most 0.32), u_front/u_ingress/place6074/A 0.3835 ns (at most 0.32)
   FAIL  slack        42 of 44 items passed, 546 s
           fail pending/setup/func/SS: nothing fails under the pending row yola_cep:slack:setup/func/SS: remove the row
           fail pending/hold/*/FF: nothing fails under the pending row yola_cep:slack:hold/*/FF: remove the row
   FAIL  record       27 of 28 items passed, 0 s
           fail cell_area_um2: 2684, recorded as 2534.2 (within 50.7)

Setup (+2.7 ps) and hold (+14.5 ps) now pass, so their rows of the earlier build were taken out
of ``signoff/pending``. The slew row now names the four pins above. Crossings and levels pass,
the latter on the partition's ``SIGNOFF PASS``. IR drop was 1.47% against 1.9%, fed at the
bumps, power 75.3 mW at TT with each partition at its own 11.05 mW, utilization 66.1%, and
mutants 30 of 30, and 17 of 20 in control logic. The cell area grew 5.9% with the repair's
2,121 hold buffers, so the run was repeated with ``--record``.

The project's checks
--------------------

``make -k checks CHECK_THREADS=4`` on the two final databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 39 chains and 13,916 flops at the top, 8 chains and 2,813 flops in the partition
   * - four-state reset
     - pass at both levels
   * - cell shares
     - pass, SLVT 18.3% and 99.4% of flops gated over the whole block
   * - clock tree
     - pass at both levels: the partition's 232 port registers within 24.7 ps of its mean,
       the top's 205 within 16.9 ps, top skew 47.3 ps at SS
   * - SRAM enables
     - pass in the workload and eighth runs, and none enabled in the idle window
   * - power at TT
     - fail: full load 34.07 mW (21.00 mW in standard cells), idle 10.5%, one packet every
       8 cycles with groups 2 and 3 off 46.2% (9.70 mW), over 45%
   * - power density (finding B2)
     - fail: the densest tile, 1.55 W/mm2, is the front end's, 20 tiles west and 6 north of
       the southeast corner
   * - flat timing
     - fail: setup -86.7 ps in func at SS; hold met in both modes (+3.1 ps at FF)

Flat timing now shows the partitions' clocks level with the top's. Its new split of the
insertion at each partition's pin gives:

.. code-block:: text

   u_group0: 231 port registers, insertion 792.5 ps, skew 47.7 ps; top's 232 facing registers, insertion 781.9 ps, skew 50.9 ps
   u_group0: clk driven at 337.1 ps, first cells reached at 341.0 to 357.9 ps, port registers 434.6 ps behind the latest

The partitions' port registers lie 10.6 to 16.5 ps behind the top registers facing them
(late arrivals, with the 5% derate), where the earlier build had them 56 to 70 ps behind, and
the 434.6 ps inside the partition is its view's 418.2 ps with the derate. The setup miss has
another cause, on the broadcast:

.. code-block:: text

     4  116.1  202.3   56.0 1007.4 ^ place6471/Y (BUFx6f_ASAP7_75t_L)
              1045.1  352.5 1360.0 ^ u_group3/hold8119/A (BUFx2_ASAP7_75t_R)
     1    2.2   55.8  179.4 1539.4 ^ u_group3/hold8119/Y (BUFx2_ASAP7_75t_R)

One BUFx6f drives ``bc_data[70]`` to all four partitions (116 fF), and the wire inside
``u_group3`` to the first of the hold buffers that the partition's repair put ahead of its
input buffer ends with a 1,045 ps slew. The top's own timing reads that pin through the
partition's view and meets it, and sign-off at the top does the same. Not yet done: a
broadcast buffered per partition at the top, and the partition's hold buffers kept behind
its input buffers or a view whose pin load covers the wire inside.

The eighth-load figure rose from 45.2% to 46.2% with this build. The breakdown by cell kind
was not read.

The repeated run, ``signoff run signoff/yola_cep.toml --record -j 10`` with the pending rows
above, ended:

.. code-block:: text

   SIGNOFF OPEN yola_cep (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
