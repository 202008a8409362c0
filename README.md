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

![routed top level](doc/images/yola_cep_routed.png)

The documents are the interface (`doc/interface.rst`), the specification with
its floorplan, clocking and derived budgets (`doc/plan.rst`), the review
table (`doc/design_review.rst`) and the chip integration guide
(`doc/integration.rst`). Run records are in `runs/`.

## Status

**Both levels pass sign-off; the design is not released.** The partition
(run cep_group-leaf-9, flow of 9ec9c3e) ends `SIGNOFF PASS` and rebuilt
every committed view again in the first clean `make signoff` from an empty
build folder (commit 1da2c75, with the release bars). That run failed the
top (hold -8.6 ps at FF on input ports, eighth load 45.46%, views not
reproduced, as run record "Clean make signoff of commit 1da2c75 with the
release bars" shows). The top's flow was mended (commit 6dc676e), and the top
rebuilt from its clock-tree stage on that run's database (run
yola_cep-leaf-3) ends `SIGNOFF PASS` with its views committed. Of the
project's checks only the density map (review finding B2) fails. A clean
`make signoff` of the mended flow, and so release 1.0, is not yet made.

- Partition, run cep_group-leaf-9: `signoff` passes all 30 groups, with
  setup +9.0 ps at SS, hold +6.1 ps at FF, port skew 30.7 ps, IR drop
  0.16%, power 11.0 mW and utilization 55.2%. The project's partition checks
  pass (port registers within 16.3 ps of the mean at SS). The clean run of
  1da2c75 gave the same figures under the release bars.
- Top, run yola_cep-leaf-3: `signoff` passes all 30 groups, with setup
  +5.7 ps at SS, hold +3.0 ps at FF in both modes, port skew 35.3 ps, IR drop
  1.47%. The gated branches are levelled behind their gates, which took the
  eighth load to 44.14% and idle to 9.03% of full load.

The figures come from these runs unless a row names another:

- partition: run record "cep_group sizing on the extraction and sign-off"
  (run cep_group-leaf-9, flow of commit 9ec9c3e, `signoff` in full with
  `--record`), rebuilt and signed off again in run record "Clean make
  signoff of commit 1da2c75 with the release bars";
- top and project checks: run record "yola_cep with levelling behind the
  gates and budgets read on the extraction" (run yola_cep-leaf-3, flow of
  commit 6dc676e, `signoff` in full with `--record`, `make -k checks-top` on
  the same databases).

RTL freeze stands at commit e12b753. After freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit; no
RTL has changed since.

Closed:
- Specification, interface, review table (now with R3 and R4 and their
  tests), reference model and generated vectors.
- RTL of both levels. The top-level testbench (twelve runs) and the
  partition's own testbench (`tb/cep_group_tb.sv`, five runs) pass under
  `signoff`, with coverage in CI and mutants above their bars.
- Constraints of both levels in the `func` and `shift` modes.
- The partition's flow: port buffers at the pins with the pin nets kept out
  of repair, chains restitched by clock leaf after the tree, HB delay cells
  for hold, and a repair on the routed layout in rounds that route only the
  changed nets and their neighbours' nets, with the layout extracted in a
  session of its own (`flow/common/eco_rounds.tcl`, shared with the top),
  and a last sizing stage on the extraction alone that may only resize cells
  and swap threshold voltages, so that every net keeps its extracted
  parasitics (`flow/common/eco_size.tcl`).
  Its final netlist holds 707 hold cells where the earlier build had 5,218,
  and 26,709 cells where it had 31,379. The project's partition checks pass,
  the clock-tree check with the port registers within 16.3 ps of the mean.
- The top's flow scripts for the same changes, with a buffer beside each
  partition's pins for every shared input, inserted ahead of global
  placement (768 buffers), two repair rounds and the size stage, whose
  split pass puts a repeater half way along each long routed net over the
  slew limit (`flow/common/eco_split.tcl`), then a setup sizing pass in the
  functional mode. The repair and size stages read the SDC after the
  extraction, so that the port budgets count from the register that sign-off
  picks, and the gated branches are levelled behind their gates. The top is
  built on the partition's committed views, so both levels build side by
  side. Its final netlist holds 586 hold cells (run yola_cep-leaf-3) where an
  earlier build had 5,024.
- Top slew: the two pins of run yola_cep-leaf-1 (up to 0.335 ns) were the
  far ends of nets that run round `u_group1` through its channels; a
  repeater half way along each (run yola_cep-leaf-2) leaves no pin over
  the limit.
- Flat timing passes: setup +5.7 ps in `func` at SS, hold +3.0 ps at FF,
  every partition pin group positive and every pin's load and slew within
  bounds of its view. The top's port budgets count from the top's own
  registers, as in its own timing (see the specification's flat timing
  rule); the -22.3 ps of run yola_cep-leaf-1 came from counting them from
  the mean over every register flat, nine in ten of them the partitions'.
  It leaves the SRAMs out of the top's registers, as the top's own timing
  does.
- `make signoff` runs each level's sign-off and checks as soon as that level
  is built; `RELEASE=1` makes its sign-off runs release runs. The clean run
  of commit 1da2c75 took 2 h 25 min on 15 cores.
- Hand-off: `make handoff` writes each level's GDS, netlists, abstract,
  Liberty at SS, TT and FF, SPEF and both modes' SDC with a manifest; both
  levels' text views are committed in `views/` and pass sign-off's rebuilt
  check. `doc/integration.rst` is the integration guide.
- Power check with a breakdown by unit and class for the three workloads;
  power passes with the eighth load at 44.14% and idle at 9.03% of full load
  (run yola_cep-leaf-3).

Open:
- Review finding B2 (`signoff/pending`): the densest tile (1.64 W/mm2 in
  run yola_cep-leaf-3) is
  the front end's, at the west pins, far from the keep-out. Two attempts
  (the matcher array in each partition's southeast region, the delay line
  placed freely) have not moved it. The map follows switching, not cells:
  in `u_group3` the array's tile next to the broadcast inputs carries
  0.365 mW with 1,197 array cells, its east tiles 0.017 mW with 682, and
  the partition's nearest tile lies 20 um from the keep-out across the
  plan's 60 um east strip. The specification now says how the map treats
  the partitions' equal tiles, and that no partition tile can touch the
  keep-out while that 20 um lane stays: a third attempt needs the lane
  closed (a narrower east strip), the array's switching datapath at the
  partition's southeast corner and the front end's ingress spread. It was
  not made.
- Release 1.0: the clean `make signoff RELEASE=1` of the mended flow (commit
  6dc676e or later) is not yet run; the top of run yola_cep-leaf-3 was built
  from the clock-tree stage of the clean run of 1da2c75, so that its clean
  rebuild reproduces the committed views is still to be shown.
- The partition's repair and size stages still read the SDC before the
  extraction, as the top's did; the partition passes, and changing them
  rebuilds it.
- The repair, size and split stages repeat one block of lines (route the
  changed nets, report what is left); moving it into one procedure reruns
  both levels' repair stages, so it waits for the next full build.

## Targets and results

Partition rows come from its build of flow 9ec9c3e (cep_group-leaf-9) and top
and project-check rows from run yola_cep-leaf-3 (flow 6dc676e), as listed
above.

| target | limit | result | run |
|---|---|---|---|
| throughput, new flows | at most 4.0 cycles per packet | 4.00 | bench run workload |
| throughput, one flow | at most 4.0 cycles per packet | 4.00 | bench run same_flow |
| report latency, queue empty | at most 20 cycles | 17 | bench run latency |
| partition cells (`NUM_MATCHERS` 5) | about 25,000, at most 50,000 | 26,141 synthesized, 26,709 after repair (taps left out) | partition |
| top cells of its own | about 16,000, at most 32,000 | 17,110 after repair (taps and fill left out) | top |
| die area | partition at most 12,400 um2, top at most 100,000 um2 | 12,314 um2, 99,665 um2 | partition, top |
| setup at SS, routed | met | partition +9.0 ps, top +5.7 ps, flat +5.7 ps | partition, top, project checks |
| hold at SS and FF, routed | met | partition +6.1 ps at FF, top +3.0 ps at FF, flat +3.0 ps at FF | partition, top, project checks |
| hold cells | as few as the margins allow | partition 707 (was 5,218), top 586 (was 5,024 in an earlier build) | `scripts/report_hold_cells.tcl` on each final database |
| signal slew at SS | at most 0.32 ns | met at both levels | partition, top |
| clock slew at TT | at most 60 ps | partition 48.1 ps, top 31.4 ps | partition, top |
| port registers from the mean clock arrival | within 30 ps (plan), 50 ps (sign-off) | partition 16.3 ps in the project's check, met in sign-off; top 13.4 ps in the project's check, port skew 35.3 ps in sign-off | project checks, partition, top |
| partition utilization | 54% | 53.3% placed (earlier build), 55.2% after repair (was 58.0%); cell area 3,685 um2 (was 4,008 um2) | cep_group-place (f7fe079), partition |
| SLVT share | at most 32% of cells | partition 22.1%, top 17.0%, whole block 21.4% | project checks |
| channels between partitions | at most 12 um | 10 um | yola_cep-place-2 |
| keep-out, 40 x 40 um southeast | no cell, nothing below M8 | empty after the size stage (342,032 shapes checked) | top |
| flops behind clock gates | at least 90% | partition 99.4%, top 99.3%, whole block 99.4% | project checks |
| SRAM enables | none idle; one bank per partition and one flow-table half per cycle | met in the workload and eighth runs on the final netlists | project checks |
| static IR drop at peak | partition 0.5%, top 1.9% | partition 0.16%, top 1.47% fed at its bumps | partition, top |
| power at full load, TT | the reference of the next two rows | 33.68 mW (cells 20.608 mW, SRAMs 13.07 mW) | project checks |
| idle power | at most 15% of full load | 9.03% (1.862 of 20.608 mW of cells) | project checks |
| one packet every 8 cycles, two groups off | at most 45% of full load | 44.14% (9.096 of 20.608 mW of cells) | project checks |
| coverage | 90% of lines and branches | 100% and 100% at the partition, 99.7% and 99.0% at the top | partition, top |
| mutants | 85% of 30, 70% of 20 in control | partition 30 of 30 and 19 of 20 with its own bench (28 and 16 with the top's bench alone), top 30 of 30 and 17 of 20 | run record "Mutants on the top-level bench", top |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the reference model and the committed vectors, runs the unit
benches, runs `signoff` on the top-level bench (lock, design, bench,
coverage and mutants) and on the partition's coverage, which also runs the
partition's own bench, takes the partition through synthesis, floorplan,
power grid, scan and placement, holds the placed partition to the floorplan
and scan targets, runs the scan-shift, four-state reset and cell-share checks
on it, and runs `signoff run --early` on both levels. `.ci/run` runs these
steps side by side (`make -j4`). A clean run of commit c70e25d took about 6
minutes with 8 sign-off jobs on 15 cores. Other targets:

| target | what it does |
|---|---|
| `make vectors` | writes `tests/cases/*.vec` and `tests/group_bench/*.vec` again from the reference model |
| `make unit` | the unit benches of the match datapath, the partition, the front end and the report path |
| `make bench` | the `signoff` function checks of the top-level bench |
| `make cep_group-place` | the partition through placement (`build/cep_group/place.odb`) |
| `make cep_group-check` | the floorplan and scan targets on the placed partition |
| `make cep_group-final cep_group-views` | the partition through clock tree, global and detailed route, repair rounds on the extracted layout that route only the changed nets (`make cep_group-eco`), fill and GDS, then its timing views |
| `make cep_group-signoff` | `signoff` in full on the routed partition, into `build/signoff/cep_group` |
| `make yola_cep-final yola_cep-report` | the top on the routed partition's views, through clock tree, global and detailed route, repair rounds on its extracted layout that route only the changed nets (`make yola_cep-eco`), fill and GDS with the partition's layout, then its timing in each mode |
| `make handoff` | the hand-off views of both levels into `build/handoff`, with a manifest; `make handoff-commit` copies the text views to `views/` (`handoff-cep_group` and `handoff-commit-cep_group` do one level) |
| `make checks` | the project's own checks on the final databases of both levels (`make -k checks` runs every one) |
| `make script-tests` | shows each of those checks failing on a bad input |
| `make signoff` | both levels to GDS and their hand-off views, `signoff` in full at each and the project's checks, each level's as soon as it is built; it goes on after a failure and fails at its end if any step did. `RELEASE=1` runs sign-off with `--release` |

With `GROUP_VIEW_SOURCE=placed`, the top is built on a model of the placed
partition instead, without routing the partition first.

Flow stages depend on content stamps of their sources (`build/stamps`), so a
fresh checkout over an existing build reruns only the stages whose sources
changed.

Tools that the project needs: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. The
SRAMs are the kit's `fakeram_256x128`, `fakeram_256x64` and `fakeram7_256x32`;
the project simulates its own overwrite models of them (`sim/`), because the
kit's models OR each write into the old word.

What `signoff` finds failing and is not yet mended stands in `signoff/pending`,
one row for each item with its figure and cause.

Build output goes to `build/`, which you can make a link to a cache folder.
