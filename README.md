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

![routed partition](doc/images/cep_group_routed.png)

The documents are the interface (`doc/interface.rst`), the specification with
its floorplan, clocking and derived budgets (`doc/plan.rst`) and the review
table (`doc/design_review.rst`). Run records are in `runs/`.

## Status

The design is at full size: four `cep_group` partitions of about 31,400
cells and eight state banks each, a top of about 20,700 cells of its
own, and 42 SRAMs. **It is not signed off.** Both levels were rebuilt from
an empty build folder to GDS with the flow of this repository, and
`signoff` ran in full at each in both modes:

- The partition ends `SIGNOFF PASS` with 27 checks passed (setup +4.5 ps,
  hold +3.1 ps, DRC and LVS clean).
- The top ends `SIGNOFF OPEN` with 28 checks passed: setup (+2.7 ps),
  hold (+14.5 ps), DRC, LVS, crossings and the partition's level pass, and
  four pins over the slew limit stand in `signoff/pending`.
- Of the project's own checks, scan shift, four-state reset, cell shares,
  clock tree and SRAM enables pass. Flat timing, the eighth-load power
  figure and finding B2's density map fail (`signoff/pending`).

The figures below come from these runs unless a row names another:

- partition: run record "cep_group rebuilt from a clean build folder, with
  one repair round", section "Second rebuild and sign-off" (flow of commit
  446a8e5, `signoff` with `--record` at commit fd533d2);
- top: run record "yola_cep on the rebuilt partition, balanced against its
  facing registers, with its repair" (flow of commit 43c4883, the shift
  report of 963aa48, `signoff` at 5bc93a7, repeated with `--record`);
- project checks: `make -k checks` on those two final databases, recorded
  in the same top run record.

RTL freeze is declared at commit e12b753. Its last two RTL changes touch only
the assertions of the delay line and the flow table, which now wait for the
core reset. After freeze an RTL change needs a reason from a report, a review
or a failing test, written in its commit. Both levels' layouts are built
from the frozen RTL.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table,
  with a test or run named for every finding.
- Reference model and generated vectors (`model/`, `tests/cases/`).
- RTL of both levels, and the top-level testbench with twelve runs. All pass
  under `signoff` on the RTL and on both levels' netlists (gatesim, from
  random and all-ones starts), with coverage (in CI) and mutants above their
  bars.
- Constraints of both levels in the `func` and `shift` modes.
- Both levels through scan, clock tree, global and detailed route (clean),
  one repair round on the extracted layout routed again in full, fill and
  GDS, from committed files. The partition's hand-off views (abstract,
  netlist, SDC, Liberty and SPEF at SS, FF and TT, and its port registers'
  clock latency) are written one corner a session, and the top is built on
  them.
- The partition's sign-off (`SIGNOFF PASS`).
- The top's clock tree: each partition's port registers are balanced
  against the top registers that face them, and flat timing puts them 10.6
  to 16.5 ps behind those registers, within the plan's 30 ps.
- The project's checks on the final databases, `make checks` and
  `make signoff`.

Open:
- Top (`signoff/pending`): 4 pins over the 0.32 ns slew limit, worst
  0.484 ns at `u_regs/_1090_/A2`, on nets of BUFx2 wire repeaters that the
  repair added on placement estimates and its reroute made longer. A
  scripted repair on the routed database is the next step.
- Flat timing misses setup by 86.7 ps at SS: one BUFx6f drives the
  broadcast bit `bc_data[70]` to all four partitions, and the wire inside a
  partition to the first of the hold buffers that its repair put ahead of
  its input buffer ends with a 1,045 ps slew. Sign-off at the top reads that
  pin through the partition's view and meets it.
- Power: one packet every 8 cycles with groups 2 and 3 off draws 46.2% of
  full load, over the 45% target.
- Review finding B2: the densest tile (1.55 W/mm2) is the front end's, far
  from the keep-out. The plan calls for the floorplan to follow the map.
- The partition's repair keeps a 20 ps hold margin, which costs 2,614 hold
  buffers, most of them on scan shift paths.
- Six of the partition's mutants survive its bench (run record "Mutants on
  the top-level bench"): the bench may not reach inside the design, and
  none of them changes a pin of the top. A bench of the partition alone
  does not exist yet.
- The two repair scripts of the levels share most of their lines.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput, new flows | at most 4.0 cycles per packet | 4.00 | bench run workload |
| throughput, one flow | at most 4.0 cycles per packet | 4.00 | bench run same_flow |
| report latency, queue empty | at most 20 cycles | 17 | bench run latency |
| partition cells (`NUM_MATCHERS` 5) | about 25,000, at most 50,000 | 26,141 synthesized, 31,379 after repair (taps left out) | partition |
| top cells of its own | about 16,000, at most 32,000 | 20,741 after repair (taps and fill left out) | top |
| setup at SS, routed | met | partition +4.5 ps, top +2.7 ps, flat -86.7 ps | partition, top, project checks |
| hold at SS and FF, routed | met | partition +3.1 ps at FF, top +14.5 ps at FF, flat +3.1 ps at FF | partition, top, project checks |
| signal slew at SS | at most 0.32 ns | partition met, top 4 pins at up to 0.484 ns | partition, top |
| clock slew at TT | at most 60 ps | partition 53.4 ps, top 32.8 ps | partition, top |
| port registers from the mean clock arrival | within 30 ps (plan) | top 16.9 ps; partition 24.7 ps; partitions 10.6 to 16.5 ps after the top's facing registers | project checks |
| partition utilization | 54% | 53.3% placed, 58.0% after repair | cep_group-place (f7fe079), partition |
| SLVT share | at most 32% of cells | partition 18.9%, top 14.2%, whole block 18.3% | project checks |
| channels between partitions | at most 12 um | 10 um | yola_cep-place-2 |
| keep-out, 40 x 40 um southeast | no cell, nothing below M8 | empty after the repair's reroute (366,363 shapes checked) | top |
| flops behind clock gates | at least 90% | 99.4% of the whole block (top 99.3%) | project checks |
| SRAM enables | none idle; one bank per partition and one flow-table half per cycle | met in the workload and eighth runs on the final netlists | project checks |
| static IR drop at peak | partition 0.5%, top 1.9% | partition 0.16%, top 1.47%, fed at its bumps | partition, top |
| power at full load, TT | the reference of the next two rows | 34.07 mW (cells 21.00 mW, SRAMs 13.07 mW) | project checks |
| idle power | at most 15% of full load | 10.5% (2.20 of 21.00 mW of cells) | project checks |
| one packet every 8 cycles, two groups off | at most 45% of full load | 46.2% (9.70 of 21.00 mW of cells, listed miss) | project checks |
| coverage | 90% of lines and branches | 100% and 100% at the partition, 99.7% and 99.0% at the top | partition, top |
| mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 16 of 20 (after the gaps run's new part), top 30 of 30 and 17 of 20 | partition, top |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the reference model and the committed vectors, runs the unit
benches, runs `signoff` on the top-level bench (lock, design, bench,
coverage and mutants), takes the partition through synthesis, floorplan,
power grid, scan and placement, holds the placed partition to the floorplan
and scan targets, runs the scan-shift, four-state reset and cell-share checks
on it, and runs `signoff run --early` on both levels. `.ci/run` runs these
steps side by side (`make -j4`). A clean run of commit 5bc93a7 took 18
minutes with 8 sign-off jobs, beside a sign-off run of the top. Other targets:

| target | what it does |
|---|---|
| `make vectors` | writes `tests/cases/*.vec` again from the reference model |
| `make unit` | the unit benches of the match datapath, the partition, the front end and the report path |
| `make bench` | the `signoff` function checks of the top-level bench |
| `make cep_group-place` | the partition through placement (`build/cep_group/place.odb`) |
| `make cep_group-check` | the floorplan and scan targets on the placed partition |
| `make cep_group-final cep_group-views` | the partition through clock tree, global and detailed route, one repair round on the extracted layout (`make cep_group-eco`, routed again in full), fill and GDS, then its hand-off views |
| `make cep_group-signoff` | `signoff` in full on the routed partition, into `build/signoff/cep_group` |
| `make yola_cep-final yola_cep-report` | the top on the routed partition's views, through clock tree, global and detailed route, repair on its extracted layout (`make yola_cep-eco`, routed again in full), fill and GDS with the partition's layout, then its timing in each mode |
| `make checks` | the project's own checks on the final databases of both levels (`make -k checks` runs every one) |
| `make script-tests` | shows each of those checks failing on a bad input |
| `make signoff` | both levels to GDS, `signoff` in full at each, then `make checks`; it goes on after a failure and fails at its end if any step did |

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
