Mutants on the top-level bench
==============================

``signoff run signoff/yola_cep.toml --only mutants`` was run on commit
68871d4 and again after the bench and vectors were improved (commit 8e4bf31).

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - commit 68871d4
     - 22 of 30
     - 14 of 20
   * - commit 8e4bf31
     - 30 of 30
     - 17 of 20

The first run's survivors showed what the runs left out: gap rules and random
rules in every matcher of every group, automaton state walked through flows in
every bank of every group, each counter cleared alone, read-back of every rule
register at both values, and idle cycles before each of a frame's first four
beats. Each was added to the model's generator or to the bench, and each of
the old survivors fails the new bench.

Three control survivors remain, and none of them can change a port:

- ``cep_delay_line.sv`` line 94, the reset term of entry 2's data gate stuck
  at 0: the entry holds no reset value, and it is always written by a push
  before it is released, so data loaded during a reset never reaches a port.
- ``cep_event_counter.sv`` line 19, the DROPPED_FRAMES counter's gate open
  during reset: with no increment it only moves a pending carry into the
  upper half a cycle early, and the value read is the same.
- ``cep_flow_table.sv`` line 76, the flow-table macros enabled in every
  cycle: this adds reads whose data is never sampled, because read data is
  taken only in the cycle after a lookup. It breaks the rule that no SRAM is
  enabled in an idle cycle, which the project's SRAM enable check judges from
  the macro pins of the netlist. That check was not run on this mutant, and
  the bench cannot see the macro pins.

Mutants in the partition
------------------------

The partition's run mutates ``dut.u_group0`` under the same bench. The sign-off run of the
clean rebuild (run record "cep_group rebuilt from a clean build folder, with one repair
round") caught 27 of 30, and 16 of 20 in control logic. One survivor, matcher 1's
``pass_span[18]`` in ``cep_matcher.sv`` line 145 inverted, showed that no gap filled a whole
beat after gap position 8. The gaps run now adds rules whose gap spans the rest of the head's
beat and at least one whole beat more, from every gap position in every matcher slot, with
near misses broken inside the gap. ``signoff run signoff/cep_group.toml --only
lock,design,bench,mutants`` then caught 28 of 30, and 16 of 20 in control logic, and the
mutant fails the gaps run with 10 report mismatches.

Six survivors remain. The bench may not reach inside the design, and none of them changes a
pin of the top:

- ``cep_clock_gate.sv`` line 10, the clock of one rule register's gate inverted: the same
  value is written half a cycle earlier, and the order between a rule write and a packet is
  left free by the interface.
- ``cep_group.sv`` line 195, bit 26 of ``cfg_rdata``'s reset value: the top reads
  ``cfg_rdata`` only in the third cycle after ``cfg_valid``, when the partition has loaded
  it from the register file.
- ``cep_group.sv`` line 194, ``grp_valid`` stuck at 0: the top leaves the partition's
  ``group_valid`` output unread.
- ``cep_state_store.sv`` line 55, ``cep_group_clocking.sv`` lines 101 and 140: clock-gate
  enables held open, which cost power and change no value.

A bench of the partition alone, at its own pins, would see the second and third, and checks
of the gate enables while the partition idles would see the last three. Neither exists yet.
