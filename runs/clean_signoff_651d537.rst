Clean ``make signoff`` of commit 651d537 with the release bars
==============================================================

Run ``release-651d537``: ``make signoff SIGNOFF_THREADS=8 RELEASE=1`` on a
clean clone of commit 651d537 with an empty build folder, on 15 cores, as
the release run of the changes made since release 1.0. It took 2 h 41 min.
An earlier start of the same run, beside three experiments on 4 and 3
threads, lost the top's detailed route to the kernel's out-of-memory killer
(make error 137, 47 GB in all); it was stopped and this run started alone.

What it gave
------------

.. code-block:: text

   SIGNOFF PASS cep_group: 30 passed; not applicable: frozen, antenna, levels, faults
   FAIL  rebuilt      3 of 6 items passed, 1 s
         fail views/yola_cep/yola_cep_fast.lib: 12 entries differ from build/handoff/yola_cep/yola_cep_fast.lib: yola_cep/scan_en/timing/related_pin (clk against pclk), yola_cep/scan_en/timing/rise_constraint/values (341.45251 against -144.61455), ...
   SIGNOFF FAIL yola_cep (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, faults
   check_power: PASS full load 20.61 mW, idle 9.03%, eighth 44.14% of full load in standard cells
   check_power_density: FAIL the densest tile, 1.64 W/mm2, lies 20 tiles west and 6 tiles north of the southeast corner, not beside the keep-out
   check_flat_timing: PASS setup and hold met flat in every mode and corner, every partition's mean arrival within 30 ps of the top's, and every partition pin's load and slew within bounds of its view
   signoff: FAIL in signoff yola_cep,checks-top

Every other group of both sign-off runs passed (the top's ``drc`` in
1,834 s), and every project check but the density map. All sign-off figures
equal release 1.0's: partition setup +9.0 ps, hold +6.1 ps, port skew
30.7 ps, clock slew 48.1 ps, 26,709 cells; top setup +5.7 ps, hold +3.0 ps,
port skew 35.3 ps, clock slew 31.4 ps, 17,110 cells, IR drop 1.47%; flat
timing +5.7 ps setup and +3.0 ps hold; power 20.61 mW, eighth 44.14%, idle
9.03%. So no release was made from this run.

The top's views
---------------

The three Liberty views of the top differ from the committed ones only in
the order of ``scan_en``'s four timing groups: its setup and hold arcs to
``clk`` and to ``pclk`` came out with ``pclk`` first, where release 1.0 wrote
``clk`` first, and every value is equal once the groups are paired by
related pin. Sign-off compares the groups in order, so the rebuilt check
failed on equal content. ``write_timing_model`` does not keep that order
from run to run; the earlier hand-off tries at 2 and 4 threads had shown
the same.

Commit ffe71ba writes the top's views with each pin's timing groups sorted
by related pin, timing type and sense (``flow/common/liberty_order.tcl``,
called by ``flow/yola_cep/views.tcl``) and commits the reordered views. Its
view stage, run on this run's final database, wrote the fast and typical
views byte for byte equal to the reordered ones. The partition has one
clock, and its three views came out equal to the committed ones, so they
are left as written.

The hand-off is the same bytes as a second build
------------------------------------------------

The manifest that this run's hand-off wrote, for its GDS, netlists and
SPEF, equals line for line the one written by a hand-off of release 1.0's
databases with the undated writers: two builds, one of them from empty
folders, gave the same bytes for all 12 files. Against the committed
``views/MANIFEST.txt`` of release 1.0 the netlists match and the GDS and
SPEF files differ only by the dates that release 1.0 wrote into them. Every
committed view but the top's Liberty was rebuilt byte for byte.
