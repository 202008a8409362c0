# Yola-CEP

Yola-CEP is the complex event pattern engine of one 100GbE monitor port. It
parses each IPv4 frame from a 128-bit AXI4-Stream, finds its flow in a
2,048-entry, 4-way flow table, and broadcasts the payload to four identical
rule-group partitions (`cep_group`). Each partition classifies the payload
bytes, runs `NUM_MATCHERS` (5) predicate matchers over every byte offset, and
advances four eight-state automata held in 32 bits of per-flow state. A
packet that completes a pattern gives a 64-bit report on a second stream.
Rules load over APB. The block is built in ASAP7 for a 1.0 GHz core clock,
with 42 SRAMs.

![placed top level](doc/images/yola_cep_placed.png)

![routed partition](doc/images/cep_group_routed.png)

The documents are the interface (`doc/interface.rst`), the specification with
its floorplan, clocking and derived budgets (`doc/plan.rst`) and the review
table (`doc/design_review.rst`). Run records are in `runs/`.

## Status

The design is at full size: four `cep_group` partitions of about 28,600
cells and eight state banks each, a top of about 13,700 cells of its own, and
42 SRAMs. **It is not signed off.** The partition has been routed clean and
`signoff` has run on it in full, ending `SIGNOFF FAIL` with five failing
checks, all listed in `signoff/pending` (run record "cep_group detailed
route, finishing and first sign-off run", flow of commit c38c990, run at
commit 47d68e3). The top has reached global route. Figures below come from
commit a6a8990 unless the row names another run.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table,
  with a test or run named for every finding.
- Reference model and generated vectors (`model/`, `tests/cases/`).
- RTL of both levels, and the top-level testbench with twelve runs; all pass
  under `signoff`, with coverage and mutants above their bars.
- Constraints of both levels in the `func` and `shift` modes.
- Both levels placed on the designed floorplan, with scan stitched, and
  setup met at SS with ideal clocks.
- The partition through clock tree, global and detailed route, fill, GDS and
  hand-off views (abstract, netlist, SDC, Liberty and SPEF at the slow, fast
  and typical corners, each written in a session of its own). Its sign-off
  passes DRC, LVS, routing, equivalence, the match to the RTL, crossings, the
  grid, IR drop, power, coverage and mutants.

Open:
- Partition sign-off misses (`signoff/pending`): setup -54.6 ps on the
  configuration read-back path, hold -6.3 ps on scan-shift paths, clock slew
  60.6 ps at TT on four pins (bar 60), signal slew over 0.32 ns on 354 pins
  at SS, and gatesim, where the bench stops at its first edge on an assertion
  of the top's delay line because the top's delayed core reset starts at a
  random value. No repair has run on the routed partition yet.
- The top's detailed route, finishing and sign-off. Its clock tree and
  global route have run on views of the placed partition, with no overflow,
  setup +41.1 ps on `clk` at SS, hold +5.0 ps at FF and the partitions'
  registers within 4 ps of the top's mean at SS (run record "yola_cep clock
  tree and global route"). It has not yet been built on the routed
  partition's views.
- The project's own checks on the final top (`make checks-top`): flat timing,
  SRAM enables, power figures and the power-density map have run only on
  placed or synthesized netlists (run record "Project checks on the placed
  databases"). On the routed partition, scan shift, the four-state reset
  check and the cell shares pass, and the clock-tree check finds one port
  register (`cfg_wdata_q[11]`) 37.5 ps from the mean, over the plan's 30 ps.
- Review finding B2: the hottest tiles lie in each partition's matcher
  array, about 60 um west of the keep-out.
- RTL freeze is not declared, and `make signoff` does not exist yet.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput, new flows | at most 4.0 cycles per packet | 4.00 | bench run workload |
| throughput, one flow | at most 4.0 cycles per packet | 4.00 | bench run same_flow |
| report latency, queue empty | at most 20 cycles | 17 | bench run latency |
| partition cells (`NUM_MATCHERS` 5) | about 25,000, at most 50,000 | 26,141 synthesized, 28,621 routed | cep_group-signoff-1 (47d68e3) |
| top cells of its own | about 16,000, at most 32,000 | 13,724 placed | yola_cep-place-2 |
| setup at SS, placed, ideal clocks | WNS no worse than -50 ps | partition +108.9 ps, top +43.6 ps | cep_group-place (f7fe079), yola_cep-place-2 |
| setup and hold at SS and FF | met after routing | partition routed: setup -54.6 ps at SS, hold -6.3 ps at SS and -3.2 ps at FF (listed misses); top: not routed | cep_group-signoff-1 (47d68e3) |
| clock slew at TT | at most 60 ps | partition 60.6 ps at 4 flops (listed miss), 23.8 ps at the banks | cep_group-signoff-1 (47d68e3) |
| port registers from the mean clock arrival | within 30 ps (plan) | partition 37.5 ps at `cfg_wdata_q[11]` at SS (sign-off's own bar of 50 ps met) | cep_group-signoff-1 (47d68e3) |
| partition utilization | 54% | 53.3% placed | cep_group-place (f7fe079) |
| SLVT share | at most 32% of cells | partition 20.4% routed, top 21.4% placed | cep_group-signoff-1, yola_cep-place-2 |
| channels between partitions | at most 12 um | 10 um | yola_cep-place-2 |
| keep-out, 40 x 40 um southeast | no cell, nothing below M8 | empty after placement | floorplan check on yola_cep-place-2 |
| flops behind clock gates | at least 90% | partition 99.4% (routed), top 99.3% (synthesized) | cep_group-signoff-1, project checks on the placed databases |
| SRAM enables | none idle; one bank per partition and one flow-table half per cycle | met on the placed partition and synthesized top, workload and eighth runs | project checks on the placed databases |
| static IR drop at peak | partition 0.5%, top 1.9% | partition 0.14% VDD, 0.16% VSS, fed at its pins; top not run | cep_group-signoff-1 (47d68e3) |
| idle power | at most 15% of full load | 6.6% (0.60 of 9.10 mW), estimate without parasitics | project checks on the placed databases |
| one packet every 8 cycles, two groups off | at most 45% of full load | 38.5% (3.50 mW), estimate without parasitics | project checks on the placed databases |
| coverage | 90% of lines and branches | 99.7% and 99.0% | signoff coverage (8e4bf31) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | signoff mutants (8e4bf31) |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the reference model and the committed vectors, runs the unit
benches, runs `signoff` on the top-level bench (lock, design, bench,
coverage and mutants), takes the partition through synthesis, floorplan,
power grid, scan and placement, holds the placed partition to the floorplan
and scan targets, runs the scan-shift, four-state reset and cell-share checks
on it, and runs `signoff run --early` on both levels. A clean run took about
31 minutes, over the 20 minutes aimed at, mostly in mutants (13 minutes) and
the partition's synthesis and placement. Other
targets:

| target | what it does |
|---|---|
| `make vectors` | writes `tests/cases/*.vec` again from the reference model |
| `make unit` | the unit benches of the match datapath, the partition, the front end and the report path |
| `make bench` | the `signoff` function checks of the top-level bench |
| `make cep_group-place` | the partition through placement (`build/cep_group/place.odb`) |
| `make yola_cep-place` | the top through placement, on the partition's abstract |
| `make cep_group-check` | the floorplan and scan targets on the placed partition |
| `make cep_group-final cep_group-views` | the partition through clock tree, global and detailed route (`ROUTE_ITERATIONS` passes at most), fill and GDS, then its hand-off views |
| `make cep_group-signoff` | `signoff` in full on the routed partition, into `build/signoff/cep_group` |
| `make checks-group-placed` | the scan-shift, four-state reset and cell-share checks on the placed partition, as CI runs them |
| `make checks` | the project's own checks on the newest database of each level |
| `make script-tests` | shows each of those checks failing on a bad input (needs a placed top) |

Tools that the project needs: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. The
SRAMs are the kit's `fakeram_256x128`, `fakeram_256x64` and `fakeram7_256x32`;
the project simulates its own overwrite models of them (`sim/`), because the
kit's models OR each write into the old word.

What `signoff` finds failing and is not yet mended stands in `signoff/pending`,
one row for each item with its figure and cause.

Build output goes to `build/`, which you can make a link to a cache folder.
