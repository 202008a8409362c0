Yola-CEP chip integration
=========================

Yola-CEP is delivered as one hard block, the top level ``yola_cep``, built in
ASAP7. Its die is 411.94 x 241.94 um. It holds four copies of the rule-group
partition ``cep_group`` (110.97 um square), placed unflipped as ``u_group0``
to ``u_group3`` in a 2 x 2 array with 10 um channels, the eight flow-table
SRAMs in its west region and the two report-queue SRAMs in its east strip.
The top routes its signals on M1 to M7 and its supply on M8 and M9, and a
partition routes on M1 to M6. You place the top as a macro, connect its pins
and supply, and time it by its Liberty views. The partition's views are
handed off as well, for analysis across the hierarchy.

Both levels pass sign-off, and the block is not yet released. The partition
(run cep_group-leaf-9, flow of commit 9ec9c3e, run record "cep_group sizing
on the extraction and sign-off", rebuilt with every view reproduced) and the
top built on its committed views (run yola_cep-leaf-3, flow of commit
6dc676e, run record "yola_cep with levelling behind the gates and budgets
read on the extraction") both end ``SIGNOFF PASS``, with their views
committed in ``views/``. Figures for the top in this guide come from an
earlier build (run yola_cep-facing-1, flow of commit 43c4883) unless a row
names a later run. What is still open is listed at the end of this guide under
Open items, and in ``signoff/pending``.

Figures below name their run record and the commit of the run. The
behaviour at the pins is specified in the Yola-CEP interface, and the
derivation of budgets and floorplan in the Yola-CEP specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - clock
     - ``func`` mode
     - ``shift`` mode
     - use
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - core clock of the top and, through their ``clk`` pins, of the four
       partitions
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB and the ``pclk`` scan chain

Both clocks enter as ports of the top. The tree of ``clk`` is built from the
top's ``clk`` pin, and each partition's ``clk`` pin is a sink of it. The top
delivers that pin early by the partition's own insertion delay, so that the
partition's port registers and the top registers that face them share one
clock arrival (the Yola-CEP specification, section Clock tree). ``pclk`` has
a tree of its own in the east strip. Each clock carries 30 ps of setup and
8 ps of hold uncertainty and 5% on-chip variation, and you time setup at SS
and hold at SS and FF.

The two clocks meet only in the APB handshake. Its request and acknowledge
cross through two-flop synchronizers, and the address, write data and read
data are held until the synchronized handshake samples them. The constraints
bound every path between the clocks at 1 ns each way and check no hold
across them, so you may derive ``pclk`` from any source.

The insertion delay and skew at the port registers are:

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - figure
     - value
     - run
   * - partition: mean clock arrival of its 232 port registers behind its
       ``clk`` pin
     - 422.5 ps at SS, 247.3 ps at FF, 310.8 ps at TT
     - cep_group-leaf-9 (9ec9c3e)
   * - partition: port registers from the registers' mean
     - within 16.3 ps at SS, ``clk`` skew 100.8 ps at SS and 71.1 ps at FF
     - cep_group-leaf-9 (9ec9c3e)
   * - top: mean arrival of ``clk`` at its registers
     - 731.2 ps at SS, on the extracted layout
     - yola_cep-facing-1 (43c4883)
   * - top: arrival at the four partitions' ``clk`` pins
     - 325.7 to 331.3 ps at SS
     - yola_cep-facing-1 (43c4883)
   * - top: its 205 port registers from their mean, and ``clk`` skew
     - within 16.9 ps, skew 47.3 ps at SS
     - yola_cep-facing-1 (43c4883)
   * - across the hierarchy: ``u_group0``'s port registers against the 232
       top registers facing them
     - 792.5 ps (skew 47.7 ps) against 781.9 ps (skew 50.9 ps) at SS, and
       the partitions' port registers lie 10.6 to 16.5 ps behind
     - yola_cep-facing-1 (43c4883)

The first two rows are from the run record "cep_group repair rounds: pin
access, early port registers and the estimates of changed nets" (the
partition's views and the project's clock-tree check), the next three from
"yola_cep on the rebuilt partition, balanced against its facing registers,
with its repair", on the earlier partition, and the last is that record's
flat timing. No run record gives the
insertion delay and skew of ``pclk``, which is an open item.

Port budgets count from the mean clock arrival at the registers, not from
the clock pin. The handed-off constraints therefore give each input and
output delay with a ``-reference_pin`` on the register whose clock arrives
nearest the mean, and the timing views carry the block's insertion delay in
their arcs. When you time the top by its Liberty view, you deliver ``clk`` to
its pin with the chip's own tree and add no latency for the inside.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - port
     - domain
     - behaviour
   * - ``rst_n``
     - ``clk``
     - core reset, active low, asserted asynchronously and released through
       a two-flop reset synchronizer on ``clk``
   * - ``preset_n``
     - ``pclk``
     - APB reset, active low, asserted asynchronously and released through
       a two-flop reset synchronizer on ``pclk``

You may assert and release each reset without regard to its clock. The
constraints bound only the wire from each reset pin to its synchronizer and
to the ready output behind it (``set_max_delay`` of 1 ns, without a hold
check). Inside, all other flops use a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. A partition's ``rst_n`` pin is a
synchronous reset driven by the top.

Each reset alone leaves the other domain running (the Yola-CEP interface,
section Resets):

- ``rst_n`` alone resets the core. The groups are disabled, the flow table
  is invalidated, the report queue and output stage are emptied, and the
  counters and ``CTRL`` are cleared. The rule registers keep their values.
  ``pkt_tready`` falls in the cycle that ``rst_n`` falls and stays low until
  the flow table has been invalidated after the release, 256 cycles for
  each half. ``rpt_tvalid`` falls at once, and reports not yet sent are
  lost. Meanwhile every APB transfer completes in its first access cycle
  with ``apb_pslverr = 1``.
- ``preset_n`` alone resets the APB side. ``apb_pready`` falls at once, and a
  transfer cut by it is carried out only if the core had already taken its
  request. Packet traffic and reports go on.

After power-up the rule registers are unknown until they are written, since
neither reset clears them.

Port timing
-----------

Each budget is the largest input or output delay, counted from the mean
clock arrival at the block's registers. Minimum delays are 0 ps. Every input
is timed with a ``BUFx4_ASAP7_75t_R`` as its driver and every output with
10 fF of load (the Yola-CEP specification, section Top-level ports).

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - ports
     - clock
     - ``func`` mode
     - ``shift`` mode
   * - ``pkt_tdata``, ``pkt_tkeep``, ``pkt_tlast``, ``pkt_tvalid`` (in),
       ``pkt_tready`` (out)
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``rpt_tdata``, ``rpt_tvalid`` (out), ``rpt_tready`` (in)
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``apb_`` ports
     - ``pclk``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_en``, ``scan_in[37:0]``, ``scan_out[37:0]``
     - ``clk``
     - 300 ps
     - 3.0 ns
   * - ``scan_in[38]``, ``scan_out[38]``
     - ``pclk``
     - 3.0 ns
     - 3.0 ns
   * - ``rst_n``, ``preset_n``
     - none
     - 1 ns to the synchronizers
     - 1 ns to the synchronizers

``apb_paddr[1:0]`` and ``apb_penable`` are not read, because registers are
whole words and a transfer starts on ``apb_psel``. Their timing views have no
arcs.

The partition's ports are registered on both sides. Its inputs arrive by 55%
of the period and its outputs leave by 35%, both from the mean arrival of the
partition's registers (the Yola-CEP specification, section Partition ports).
Every group gets the same external delays, with 0 ps as the minimum:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - partition pins
     - direction
     - ``func`` (1.0 ns)
     - ``shift`` (10 ns)
   * - ``bc_*`` (broadcast), ``grp_enable``
     - in
     - 550 ps
     - 5.5 ns
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 550 ps
     - 5.5 ns
   * - ``cfg_rdata``
     - out
     - 650 ps
     - 6.5 ns
   * - ``grp_match``, ``grp_valid``
     - out
     - 650 ps
     - 6.5 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 550 ps, 650 ps (held off by ``scan_en``)
     - 5.5 ns, 6.5 ns

The budgets hold because the top delivers each partition's ``clk`` pin early
by the partition's insertion delay, so that a top register and the partition
register facing it share one clock arrival, and because each partition's
share of a broadcast bit has its own buffer beside the partition's pins. A
broadcast bit then spends the top register's clock-to-output, the wire along
the channel and one buffer of its 550 ps, and a result leaves the partition
by its output register and the pin's buffer within 350 ps.

The flat timing check (``make checks-top-flat_timing``) reports the worst
setup and hold slack through each of these groups in each mode and corner.
On run yola_cep-leaf-3 (run record "yola_cep with levelling behind the
gates and budgets read on the extraction") every group is positive; in
``func`` at SS the broadcast pins have +35.7 ps of setup and the scan inputs
+44.7 ps of hold, and the whole design meets setup with +5.7 ps at SS and
hold with +3.0 ps at FF. The top's port budgets count from the top's own
registers in that check, as in the top's own timing.

Pin map
-------

Signal pins lie on the die edges, on M4 on the west and east edges and on M5
on the south edge. The north edge holds none.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - edge
     - span
     - pins of ``yola_cep``, in order from south to north or from west to
       east
   * - west
     - y = 5 to 236.9 um
     - ``pkt_tdata[63:0]``, ``pkt_tkeep[7:0]``, ``pkt_tvalid``,
       ``pkt_tlast``, ``clk``, ``rst_n``, ``pkt_tready``,
       ``pkt_tkeep[15:8]``, ``pkt_tdata[127:64]``
   * - east
     - y = 45 to 136.5 um
     - ``rpt_tdata[63:0]``, ``rpt_tvalid``, ``rpt_tready``
   * - east
     - y = 136.5 to 236.9 um
     - ``pclk``, ``preset_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
   * - south
     - x = 20 to 108.9 um
     - ``scan_in`` and ``scan_out`` of chains 32 to 37, in pairs
   * - south
     - x = 123 to 228 um and 244 to 348.9 um
     - ``scan_in`` and ``scan_out`` of chains 0 to 31, below the partition
       column that each runs through
   * - south
     - x = 349.4 um
     - ``scan_en``
   * - south
     - x = 356.4 and 365.4 um
     - ``scan_in[38]``, ``scan_out[38]``

The partition's broadcast pins (``bc_``), ``clk`` and ``rst_n`` are on its
west edge, below its row of state banks. Its ``cfg_`` and ``grp_`` pins are
on its east edge, and its scan pins on its south edge. The four partitions
stand unflipped, so every broadcast pin faces the west region. The abstracts
give the exact pin shapes.

Supply and bumps
----------------

The top has one supply, ``VDD`` and ``VSS``, and its abstract gives both as
pins on M9. You connect the chip's supply to the top's M9 straps from the
bumps above.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - layer
     - straps
   * - M9 (vertical), M8 (horizontal)
     - 1.6 um wide, one ``VDD`` and one ``VSS`` strap every 10 um from 2 um
       inside the die, widened to 2.0 um where they cross the keep-out
   * - M7
     - 0.544 um wide, a pair every 10.8 um, over the whole die outside the
       keep-out, landing on the partitions' M6 supply pins
   * - M1, M2, M5, M6
     - the rails and stripes of the top's rows, as in the partitions

The block was analysed with bumps on a 50 um checkerboard, the first centred
25 um inside the die's southwest corner, ``VDD`` and ``VSS`` alternating in
both directions, each bump a 16 um pad over the M9 straps of its own net.
The feed points of that analysis are generated into
``flow/yola_cep/bumps.toml``. The static drop at peak power was 1.47% at the
top against its share of 1.9% (run yola_cep-facing-1, sign-off at 5bc93a7).
Inside the partition it was 0.14% on ``VDD`` and 0.16% on ``VSS`` against
its 0.5%, on the earlier build of run cep_group-signoff-2 (sign-off at
09925fa), and no later run record gives it. Your bump map should
give the top at least this density, and the chip's own drop to the M9
straps comes on top of these figures. The limit of 3% at 1.25 times peak
power and its split between the levels are derived in the Yola-CEP
specification, section Power grid and IR drop.

Keep-out
--------

A 40 x 40 um square at the top's southeast corner, from x = 371.94 um to
the east edge and from the south edge to y = 40 um, is reserved for the
chip's thermal sensor and process monitor. The block puts no cell, no signal
wire and no strap below M8 there. Only the M8 and M9 straps cross it. The
flow checks this at each routing stage, and the last check found none of
366,363 shapes below M8 over it (run yola_cep-facing-1, flow of commit
43c4883).

The top's abstract leaves the square free of obstructions on every layer
below M8, the implant layers included, and has no pin in it. To use it:

1. Place the sensor and monitor cells in the square, on the chip's rows.
2. Route their signals below M8 into the square across the block's east or
   south edge, from the chip's side. The nearest block pins are the east
   pins from y = 45 um and ``scan_out[38]`` at x = 365.4 um.
3. Take their supply from the M8 and M9 straps that cross the square, by a
   via stack that stays inside it.

The square was placed beside the partitions' matcher arrays, the hottest
logic expected in the plan. The measured density map puts the densest tile
at the west edge instead (see Open items).

Scan
----

The block has 39 scan chains. The flops are swapped to ``SDFH`` cells after
placement and stitched by location, ``clk`` and ``pclk`` flops on separate
chains, so no chain needs a lockup latch. The reset synchronizers are not
scanned.

.. list-table::
   :header-rows: 1
   :widths: 18 16 40 26

   * - chains
     - clock
     - flops
     - run
   * - 0 to 31
     - ``clk``
     - chain ``8g + c`` is chain ``c`` of ``u_group<g>``, 351 or 352 flops
       each, 2,813 in a partition
     - checks-placed (f7fe079), yola_cep-facing-1 (43c4883)
   * - 32 to 37
     - ``clk``
     - the top's ``clk`` flops, 429 or 430 each at placement
     - yola_cep-place (fea83ec)
   * - 38
     - ``pclk``
     - the top's ``pclk`` flops, 85 at placement
     - yola_cep-place (fea83ec)

The final build has 13,916 scan flops in all (run yola_cep-facing-1). Each
flop takes the previous flop's ``QN`` on its ``SI``, so a chain passes its
pattern inverted or not according to its length and the buffers between its
stages. The scan-shift check (``make checks-top-scan``) prints each chain's
length and whether it inverts. No chain holds more than 600 flops.

In mode ``shift``, ``scan_en`` is 1, both clocks run at 10 ns and every clock
gate is held open through its test enable. In mode ``func``, ``scan_en`` is
0. Your test controller gets 30% of the period at the scan pins each way.
The timing views give ``scan_en`` its single-cycle setup at 1 GHz, so at the
chip you hold it constant in ``func`` and time it at the shift period, as
the handed-off constraints do.

SRAMs
-----

The block holds 42 SRAMs of the kit:

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 26 30

   * - use
     - cell
     - count
     - place
     - power for analysis
   * - flow table (``cep_sram_256x128``)
     - ``fakeram_256x128``
     - 8
     - top, west region, two rows of four
     - 3.0 mW in each enabled cycle, a tenth of it otherwise
   * - report queue (``cep_sram_256x64``)
     - ``fakeram_256x64``
     - 2
     - top, east strip
     - 1.8 mW enabled, a tenth otherwise
   * - state banks (``cep_sram_256x32``)
     - ``fakeram7_256x32``
     - 32
     - eight along each partition's north edge
     - 1.2 mW enabled, a tenth otherwise

With the duties of each workload these give 13.9 mW for all macros at full
load, 10.0 mW for one packet every 8 cycles with groups 2 and 3 off and
6.6 mW at idle (the Yola-CEP specification, section SRAM power). The power
and IR runs added the full-load figure to each instance. At most one
flow-table half and one state bank per partition are enabled in a cycle,
and none in an idle cycle. The project's SRAM check found these rules met
on the final netlists (run yola_cep-facing-1).

The kit's macros have a typical timing view only, so the constraints derate
their cells by 10% each way. The kit has no layout for them, and their cells
in the handed-off GDS are empty.

At full load and TT, the project's power check found 34.07 mW, of which
21.00 mW in standard cells and 13.07 mW in the SRAMs, and idle at 10.5% of
the standard cells' figure (run yola_cep-facing-1). Sign-off's own figure
for the block is 75.3 mW at TT, because it counts each partition at 11.05 mW
from the partition's own run.

Views
-----

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/cep_group/`` and ``build/handoff/yola_cep/``:

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - file
     - content
     - made by
   * - ``NAME.gds``
     - the layout, the top's with the partition's layout in its four
       instances
     - the flow's finish stage, and for the top the check and merge below
   * - ``NAME.v``, ``NAME_pg.v``
     - the netlist, plain and with supply pins, without fill and taps
     - OpenROAD ``write_verilog``, ``-include_pwr_gnd`` for the second
   * - ``NAME.lef``
     - the abstract: pins, supply pins, and obstructions on every occupied
       layer, the top's cut back at the keep-out below M8
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers``
   * - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typ.lib``
     - the timing view at SS, FF and TT, with each input pin's capacitance
       taken from its extracted net
     - OpenROAD ``write_timing_model``
   * - ``NAME_slow.spef``, ``NAME_fast.spef``, ``NAME_typ.spef``
     - the extracted parasitics of each corner
     - OpenROAD ``extract_parasitics``
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the constraints of each mode, as sign-off reads them
     - OpenROAD ``write_sdc``

Each timing view is written in an OpenROAD session that holds that corner
alone, because with several corners loaded the fast view gets the slow
corner's clock-to-output. The session reads the extracted parasitics and
then the block's constraints without ``set_driving_cell``, since
``write_timing_model`` would count the clock port's driver into every arc.
The constraints are the ones the flow reads, with ``scan_en`` free, so a view
holds the arcs of both modes. After the model is written, the input pins'
capacitances are set to each pin's net inside the block, wire and load pins
from the parasitics just read (``set_pin_loads`` in
``flow/common/pin_loads.tcl``). The views have no power data. The kit has
one set of extraction rules, so the three SPEF files hold the same
parasitics.

The constraints of each mode are read on the final database with both
timing corners and their parasitics, and written out with every query
resolved. The reference pin of each port budget is then the register nearest
the mean clock arrival at both corners, where sign-off picks one at each
corner.

The partition's abstract, timing views and parasitics are those of its own
views stage (``make cep_group-views``), and the hand-off sets their pin
loads. The top's are written by ``flow/yola_cep/views.tcl``, three sessions,
of which the slow one also writes the abstract. Each abstract is read back
and checked: every port of the netlist has its pin on the edge given under
Pin map, the supply pins lie on the top supply layer, every occupied routing
layer is obstructed, and for the top no obstruction or pin below M8 lies in
the keep-out.

The top is built on the partition's committed views (``views/cep_group``:
its abstract, the slow and fast timing views and the mean clock arrival at
its port registers at each corner, ``cep_group_*.latency``), as a chip
takes a hardened block, and not on the views of the partition's own build.
The two levels therefore build side by side, and only the top's fill stage
waits for the partition's GDS. The partition's sign-off holds the committed
views to the ones that its rebuild writes (``rebuilt``), so a top built on
them stands on the partition that is signed off. A partition change that
moves its views is committed with ``make handoff-commit-cep_group`` first,
and the top is then rebuilt on it. ``GROUP_VIEW_SOURCE=routed`` builds the
top on the views of the partition's own build instead.

The flow's GDS of the top already holds the partition, but each library
cell that both levels use holds each of its shapes twice there, because the
stream-out adds the partition's GDS into cells of the same name. The
hand-off compares every cell of the partition's hierarchy in the top's GDS
with the partition's own GDS, and if any differs, it reads the partition's
GDS over those cells and checks them again. The top cell is left unchanged.

``build/handoff/MANIFEST.txt`` lists the GDS, netlists and SPEF files of both
levels with their size and SHA-256 checksum. The LEF, Liberty and SDC files
are small enough to commit. ``make handoff-commit`` copies them and the
manifest into ``views/``, and ``signoff run`` compares each committed view
with the one just built (its check ``rebuilt``, where a Liberty figure may
differ by 1% or 0.5 ps). A rebuild of either level therefore fails sign-off
until you run ``make handoff-commit`` and commit ``views/``.

To hand off an earlier build without remaking it, name its folders on
make's command line, as in ``make handoff
HANDOFF_GROUP_DIR=<partition final folder> HANDOFF_TOP_DIR=<top final
folder>``.

Open items
----------

.. warning::

   The block is not released. Both levels pass sign-off, and the project
   check of the density map fails. Each row below stands until its cause is
   mended and the run that shows it is recorded.

The rows of ``signoff/pending``, with their figures, from run
yola_cep-leaf-3 (run record "yola_cep with levelling behind the gates and
budgets read on the extraction") and the project checks on its databases:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - pending row
     - figure
     - reason
   * - ``power_density``
     - the densest tile (1.64 W/mm2) is the front end's, 20 tiles west and
       6 north of the southeast corner (yola_cep-leaf-3)
     - the keep-out's sensor belongs beside the hottest logic, and the
       floorplan has not yet followed the map (review finding B2 in the
       Yola-CEP design review)

The power check passes on yola_cep-leaf-3: one packet every 8 cycles with
groups 2 and 3 off draws 44.14% of full load in standard cells (9.096 of
20.608 mW at TT), and idle 9.03%. The clean run of commit 1da2c75 read
45.46%, with the top's levelling buffers ahead of its clock gates.

Other open items:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - reason
   * - the timing views and flat timing
     - a pin capacitance covers the wire inside the block but not its
       resistance, so the views do not show the ``bc_data[70]`` slew that
       flat timing finds. Until it is mended, time the partitions flat, from
       both levels' netlists and parasitics
   * - ``pclk`` insertion delay and skew
     - not given in any run record
   * - the top's own scan chains in the final build
     - their lengths are recorded only at placement (429 to 430 and 85
       flops), and the scan-shift check prints the final ones
   * - SRAM layouts
     - the kit's macros are abstracts with typical timing only and empty
       cells in the GDS. The chip needs real memories with the same pins,
       footprint and timing, and the power figures above are estimates
   * - release 1.0
     - the first clean ``make signoff RELEASE=1`` (commit 1da2c75, run
       record "Clean make signoff of commit 1da2c75 with the release bars")
       passed the partition and failed the top; the top's flow was mended
       after it, and the clean run of the mended flow is not yet made
   * - the top's abstract at its north edge
     - the obstructions end where the top's outermost shapes end, and leave
       the 1.08 um core margin along the north edge open to the chip's
       router
