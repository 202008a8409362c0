yola_cep on the signed-off partition's routed layout
====================================================

Run yola_cep-leaf-1: the top's flow of commit 73fd4e2 from its clock tree,
on the views of the partition's run cep_group-leaf-8 (before the partition's
size stage), with two repair rounds and the size stage of commit 9ec9c3e,
then fill, GDS with the partition's layout of run cep_group-leaf-9, the
top's timing reports, ``signoff`` in full with ``--record``, and
``make -k checks-top``.

The partition views that this top was built on differ from the committed
ones of cep_group-leaf-9 by up to 1.37 ps in one table value of the slow
view; the abstract and the latency files are the same. The top's stages
were run by their stage commands so that make would not rebuild the clock
tree on the newer views; the next clean build rebuilds it.

Repair rounds and the size stage
--------------------------------

.. code-block:: text

   timing: eco_routed setup WNS -528.5 ps TNS -40872.1 ps at slow, hold WNS 0.4 ps at fast
   eco_round1: 218 nets routed again, 0 violations and 0 antenna nets left
   eco_round2: 26 nets routed again, 0 violations and 0 antenna nets left
   timing: eco_round2 setup WNS -531.6 ps ... hold WNS 3.2 ps at fast

The flow's setup figures include the 88 scan-enable endpoints, which the
flow times with ``scan_en`` free and sign-off holds constant; ``clk`` alone
read +13.1 ps after round 2. A first run with three rounds stopped in the
third round's ``repair_timing``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew8185/Y' and net 'net8185' at
   grid (362235, 109155): found route to 1 pins, expected 19

so the top now runs two rounds and then its size stage. Two pins in
``u_regs`` were over 320 ps after round 2 (368.2 and 343.1 ps in the flow).
The size stage took both drivers, wire repeaters, from BUFx16f to BUFx24,
which moved the slews by 4 ps (363.7 and 339.1 ps): the nets' own wire sets
their slew, and a repeater at the far load is what they need.

The top's own timing on the final layout (report stage, extracted):

.. code-block:: text

   timing: final_func setup WNS 6.4 ps TNS 0.0 ps at slow, hold WNS 3.2 ps at fast, 20.1 ps at slow
   timing: final_shift setup WNS 791.9 ps TNS 0.0 ps at slow, hold WNS -0.2 ps at fast, 20.1 ps at slow
   clocks: final_func worst port register 20.9 ps from the mean, clock slew up to 42.3 ps at flops, 34.8 ps at macros
   cells: 16755 (flops 2668, of them scan 2664; clock gates 49; buffers and inverters 7017), macros 14, taps 11068

Sign-off
--------

.. code-block:: text

   OPEN  rebuilt      0 of 1 items passed
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_regs/_0886_/A2 0.3352 ns (at most 0.32),
              partition_input1206/A 0.3214 ns (at most 0.32)
   SIGNOFF OPEN yola_cep (not signed off): 28 passed; open: electrical, rebuilt

Both open groups are pending rows. Setup +6.8 ps, hold +3.2 ps, port skew
21.0 ps, clock skew 47.7 ps, clock slew 32.3 ps, IR drop 1.53% (VSS, limit
1.9%), power 83.2 mW (sign-off's own window), cell area 2,522.8 um2 at the
top, wire 374,725 um.

Project checks
--------------

``make -k checks-top``:

.. code-block:: text

   check_scan: PASS 39 chains of yola_cep shift correctly, 13916 flops
   check_reset_x: PASS pkt_tready, rpt_tvalid, apb_pready, apb_pslverr of yola_cep are known in every cycle after reset
   check_cells: PASS yola_cep: SLVT 17.3%, gated 99.3%; yola_cep with 4 partitions: SLVT 21.4%, gated 99.4%
   check_sram_enables: PASS no SRAM enabled in the idle window, at most one half and one bank per partition
   check_power: PASS full load 20.83 mW, idle 10.57%, eighth 44.94% of full load in standard cells
   check_power_density: FAIL the densest tile, 1.65 W/mm2, lies 20 tiles west and 6 tiles north of the
       southeast corner, not beside the keep-out
   check_flat_timing: func SS setup: worst slack -22.3 ps, total negative -65.8 ps
   check_flat_timing: func SS hold: worst slack 17.7 ps
   check_flat_timing: func FF hold: worst slack 3.2 ps
   check_flat_timing: shift FF hold: worst slack 16.9 ps
   check_flat_timing: FAIL setup misses by 22.3 ps in func at SS
   check_clock_tree: PASS yola_cep: 205 port registers within 30 ps of the mean (worst 12.2 ps at slow)

Power: the eighth load is now 9.363 of 20.831 mW in standard cells
(44.94%), against 45.03% on the earlier builds. Hold buffers fell from
0.64 to 0.11 mW at the eighth load, since the partition's hold repair now
puts 707 cells where it put 5,218; the root gates of the enabled partitions
stay open as before. The margin to the 45% bar is 0.06 points.

Flat timing: every partition pin group has positive slack at SS (broadcast
+42.0 ps setup, scan_in +30.7 ps the least), and every partition pin's load
and slew lie within the check's bounds, where the earlier build had 441 pins
over 320 ps. The one miss is the top's own input path from ``pkt_tvalid``
to the enable of ``u_front/u_ingress/u_data_gate``: flat timing takes the
input's reference clock arrival as 782.9 ps and the top's own timing as
754.3 ps, which meets the path with +6.4 ps. The 28.6 ps between them is the
reference arrival with and without the partitions' registers; which of the
two the input budget of the Yola-CEP specification means is not yet settled
in the check.
