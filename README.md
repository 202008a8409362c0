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

The design is at full size: four `cep_group` partitions of about 29,500
placed cells and eight state banks each, a top of about 18,700 cells of its
own, and 42 SRAMs. **It is not signed off.** The partition is: rebuilt from
an empty build folder with the flow of commit 446a8e5, its `signoff` run
ends `SIGNOFF PASS` with 27 checks passed (setup +4.5 ps, hold +3.1 ps,
DRC and LVS clean). The top has a routed database and GDS from an earlier
flow, and its `signoff` run in full ends `SIGNOFF FAIL`; every miss stands
in `signoff/pending` or in the open list below.

The figures below come from these runs unless a row names another:

- partition: run record "cep_group rebuilt from a clean build folder, with
  one repair round", section "Second rebuild and sign-off" (flow of commit
  446a8e5, `signoff` with `--record` at the commit that removed its last
  two pending rows);
- top: run record "yola_cep on the routed partition: detailed route, GDS and
  first sign-off run" (flow of commit 14fa2f9, RTL of 83ff415, `signoff` at
  7a2dd4f), built on the partition's views of commit 1cebb85;
- project checks: `make -k checks` on the final databases of 1cebb85 and
  14fa2f9.

RTL freeze is declared at commit e12b753. Its last two RTL changes touch only
the assertions of the delay line and the flow table, which now wait for the
core reset. After freeze an RTL change needs a reason from a report, a review
or a failing test, written in its commit. The top's layout was built from the
RTL of 83ff415, which differs from the frozen RTL only in how the assertions'
arming flag starts.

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
  fill and GDS, with the two exceptions to building from committed files
  listed under Open. The partition's hand-off views
  (abstract, netlist, SDC, Liberty and SPEF at SS, FF and TT) are written one
  corner a session, and the top is built on them.
- The partition's repair on its extracted layout (`make cep_group-eco`, now
  one round with wider margins, routed again in full; the figures below come
  from the earlier two-round build). Its sign-off passes every check but
  setup and slew, including hold, clock slew, gatesim, DRC, LVS and IR drop.
- At the top, `signoff` passes 25 checks, among them DRC, LVS, routing,
  equivalence, the match to the RTL, bench, coverage, gatesim, mutants,
  clocks, power (75.2 mW at TT) and IR drop (1.46% against 1.9%).
- The project's checks on the final databases, `make checks` and
  `make signoff`.

Open:
- Partition: its own clock-tree check found five port registers over the
  plan's 30 ps from the mean in the earlier two-round build, worst
  `cfg_wdata_q[11]` at 32.0 ps; the flow puts the rebuilt partition's worst
  at 24.7 ps, and the check has not yet run on it. The repair's 20 ps hold
  margin costs 2,614 hold buffers.
- Top (`signoff/pending`): setup -17.0 ps at 5 endpoints from the delayed
  core reset to the flow table's SRAM write data, hold -0.7 ps at FF at 2
  endpoints into the same SRAMs, and 9 pins over the slew limit (0.364 ns).
  The top's repair stage (`make yola_cep-eco`) has run once, outside the
  finish chain: it mended hold (+4.6 ps at FF) but left 6 pins over the slew
  limit, worst 0.452 ns (run record "yola_cep on the routed partition").
  The crossings check failed on the APB handshake, whose entries were added
  after the run and pass alone. The levels check fails while the partition's
  sign-off is not `SIGNOFF PASS`.
- The top's tree now takes each partition's latency from the port
  registers' mean, written by the partition's views stage (418.2 ps at SS
  against the 395.1 ps midpoint used before); this closes only about 23 ps
  of the gap below, whose other cause is not yet found, and the top has not
  been rebuilt with it.
- The top's tree feeds each partition's `clk` pin about 70 ps late: flat
  timing across the hierarchy misses setup by 48.6 ps at SS, with the
  partitions' port registers 56 to 70 ps after the top registers facing
  them. The tree takes the partition's insertion as the middle of its view's
  clock-tree paths, where its port registers sit later. Sign-off at the top
  times the partition by its Liberty and does not see this.
- Power: one packet every 8 cycles with groups 2 and 3 off draws 45.2% of
  full load, over the 45% target.
- Review finding B2: the densest tile (1.49 W/mm2) is the front end's at the
  west edge, not beside the keep-out.
- The partition's second repair round ran with an empty dont-use list
  (a Makefile fault from commit c896304, mended in f9845a3), so its 49 hold
  buffers are HB4xp67 and two repeaters HB1xp67, which the platform bars.
  Sign-off passed with them, but the committed flow now builds that round
  with other cells, and the partition's figures come from the earlier cells.
- The frozen RTL (e12b753) changes the top's sources, so `make` rebuilds the
  top from synthesis.
- CI took 30 minutes on a clean clone of commit 446a8e5 with 8 sign-off
  jobs (alongside a partition repair run), over the 20 minutes aimed at.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput, new flows | at most 4.0 cycles per packet | 4.00 | bench run workload |
| throughput, one flow | at most 4.0 cycles per packet | 4.00 | bench run same_flow |
| report latency, queue empty | at most 20 cycles | 17 | bench run latency |
| partition cells (`NUM_MATCHERS` 5) | about 25,000, at most 50,000 | 26,141 synthesized, 29,518 placed after repair | partition |
| top cells of its own | about 16,000, at most 32,000 | 18,706 after global-route repair | top |
| setup at SS, routed | met | partition +4.5 ps, top -17.0 ps (5 endpoints), flat -48.6 ps | partition, top, project checks |
| hold at SS and FF, routed | met | partition +3.1 ps at FF, top -0.7 ps at FF (2 endpoints), flat -0.7 ps | partition, top, project checks |
| signal slew at SS | at most 0.32 ns | partition met, top 9 pins at up to 0.364 ns | partition, top |
| clock slew at TT | at most 60 ps | partition 53.4 ps | partition |
| port registers from the mean clock arrival | within 30 ps (plan) | top 9.4 ps; partition 32.0 ps at `cfg_wdata_q[11]`; partitions 56 to 70 ps after the top's facing registers | project checks |
| partition utilization | 54% | 53.3% placed, 58.0% after repair | cep_group-place (f7fe079), partition |
| SLVT share | at most 32% of cells | partition 20.0%, top 15.6%, whole block 19.4% | project checks |
| channels between partitions | at most 12 um | 10 um | yola_cep-place-2 |
| keep-out, 40 x 40 um southeast | no cell, nothing below M8 | empty after detailed route (349,678 shapes checked) | top |
| flops behind clock gates | at least 90% | 99.4% of the whole block | project checks |
| SRAM enables | none idle; one bank per partition and one flow-table half per cycle | met in the workload and eighth runs on the final netlists | project checks |
| static IR drop at peak | partition 0.5%, top 1.9% | partition 0.16%; top 0.96% VDD, 1.46% VSS, fed at its bumps | partition, top |
| power at full load, TT | the reference of the next two rows | 34.07 mW (cells 21.00 mW, SRAMs 13.07 mW) | project checks |
| idle power | at most 15% of full load | 10.5% (2.20 of 21.00 mW of cells) | project checks |
| one packet every 8 cycles, two groups off | at most 45% of full load | 45.2% (9.50 of 21.00 mW of cells, listed miss) | project checks |
| coverage | 90% of lines and branches | 100% and 100% at the partition, 99.7% and 99.0% at the top | partition, top |
| mutants | 85% of 30, 70% of 20 in control | partition 27 of 30 and 16 of 20, top 30 of 30 and 17 of 20 | partition, top |

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the reference model and the committed vectors, runs the unit
benches, runs `signoff` on the top-level bench (lock, design, bench,
coverage and mutants), takes the partition through synthesis, floorplan,
power grid, scan and placement, holds the placed partition to the floorplan
and scan targets, runs the scan-shift, four-state reset and cell-share checks
on it, and runs `signoff run --early` on both levels. A clean run of commit
f9845a3 took 27 minutes with 8 sign-off jobs, over the 20 minutes aimed at. Other targets:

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
