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

Six survivors remained under the top-level bench, and none of them changes a pin of the top.
Two change only the partition's own outputs: bit 26 of ``cfg_rdata``'s reset value
(``cep_group.sv`` line 195) and ``grp_valid`` stuck at 0 (line 194). Three hold a clock gate
open (``cep_state_store.sv`` line 55, ``cep_group_clocking.sv`` lines 101 and 140). The last
inverts the clock of the gate of rule word 98 (``SUCC_LO[2][1]``) in ``cep_clock_gate.sv`` line
10, so that the word is written half a cycle early.

The partition bench
~~~~~~~~~~~~~~~~~~~

``tb/cep_group_tb.sv`` drives one partition at its own pins, as the Yola-CEP interface gives them
in section Partition ports, and stands in ``signoff/cep_group.toml`` as the partition's
``[[extra_bench]]``. Each run reads a vector file that ``tests/group_bench/make_vectors.py``
writes from the reference model. In every cycle after reset the bench checks these outputs:

- ``grp_valid`` and ``grp_match`` against the model seven cycles after each accepted packet's
  ``bc_last``, and zero in every other cycle,
- ``cfg_rdata`` in the third cycle after each read,
- ``cfg_rdata`` at zero from a reset until the first read returns,
- ``cfg_rdata`` held wherever the partition's clock must be stopped (Yola-CEP specification,
  section Gating), and otherwise either held or zero.

Inputs that the interface leaves undefined, such as lanes outside ``bc_lo`` to ``bc_hi`` and the
configuration bus outside its two cycles, carry random bytes.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - registers
     - every word of the window written and read back at both values of each bit,
       ``GROUP_STATUS`` in each state, a clear restarted by a second enable edge, and traffic to
       a disabled group
   * - matching
     - six random rule sets with 260 random packets each, gap rules included, then gap matches
       whose head ends at every lane of a beat, in every matcher
   * - state
     - every one of the 2,048 flows seeded, read back through each automaton and read again
       after a clear, chains on a few flows back to back, and enable edges against packets
   * - timing
     - each rule register written in the last cycle that still reaches a packet and in the first
       that does not
   * - resets
     - core resets at seven points in and behind a packet, after a read, during a clear, and
       while a write is held at the pins, with every word read back after each of the last
       six and the rules used again without a reload
   * - rule_writes
     - rule writes at every cycle of a packet and random writes against random rules, each
       packet's result taken with the old or the new value
   * - all
     - 9,580 packets in 151,067 cycles, about 1.5 s together

The interface leaves free which packet in flight sees a rule write (section Where requests
meet). The partition's pipeline fixes it, and the timing run holds that boundary. A write reaches
a packet when its ``cfg_valid`` comes no later than the cycle given here, counted from the beat
that the register acts on (the packet's last beat in these tests). A change to the pipeline
behind the rule registers must update this table in the generator.

.. list-table::
   :header-rows: 1

   * - registers
     - last cycle that reaches the packet
   * - ``CLASS``
     - 2 cycles before
   * - ``MASK0`` to ``MASK2``, ``MATCH``
     - 1 cycle before
   * - ``SUCC_LO``, ``SUCC_HI``
     - 1 cycle after
   * - ``AUTO``, ``START`` field
     - 2 cycles after
   * - ``AUTO``, ``ACCEPT`` field
     - 3 cycles after

``signoff run signoff/cep_group.toml --only lock,design,bench,mutants`` was then run on commit
3c6bed8 with the partition bench added. It took 7 minutes 23 seconds, with 439 seconds in the
mutants check. The draw is the same as in the runs before, and the notes give the top-level
bench's own share, which is the first row of the table below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 439 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 95 (control): rtl/group/cep_state_store.sv:55: u_automata.reset stuck at 1
                 in 'event_valid | reset', in the logic of u_state_store.u_step_gate.enable

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - top-level bench alone
     - 28 of 30
     - 16 of 20
   * - with the partition bench
     - 30 of 30
     - 19 of 20
   * - with the step-load watch (commit e4a83b0)
     - 30 of 30
     - 20 of 20

Each of the five new catches fails a run of the partition bench:

- The inverted gate clock of ``SUCC_LO[2][1]`` fails the timing run when the word is written two cycles
  after ``bc_last``, since the packet then sees the new successors (``grp_match 4, expected 0``).
- The changed reset value of ``cfg_rdata`` fails every run in the first checked cycle
  (``cfg_rdata 04000000 after a reset, before any read``).
- ``grp_valid`` stuck at 0 fails each of the four runs that send packets, at its first result.
- The root gate's enable stuck at 1, and the wake counter that never stops, fail the
  registers run in its first idle stretch after a read
  (``cfg_rdata moved from 000068c1 to 00000000 while the partition's clock was stopped``).

One survivor remains, and it changes no pin under the inputs that the interface allows. The
mutant holds the enable of ``u_step_gate`` open, so ``step_flow`` and ``read_select`` load on
every edge of the partition's clock instead of only with an event. ``read_select`` is used only
in the advance cycle that follows the event, and there both designs hold the same value.
``step_flow`` addresses the state write two cycles after the event. The mutant loads it one cycle
later, from ``context_flow``, which changes only with the last beat of an accepted packet. The two
values differ only when another packet's last beat follows three cycles after this one's. Every
packet reaches the partition padded to four beats, so its ``bc_last`` pulses are at least four
cycles apart (Yola-CEP interface, section Partition ports). The mutant costs only the step
register's clock power. The proof does not set it aside, because it admits any input sequence
and cuts out the state banks.

Three points are left open. At a release only the design's own bench counts, and there the
partition stays at 28 of 30 and 16 of 20, above both bars. The ``bench`` check runs only the
top-level bench, so the partition bench runs under ``coverage`` and ``mutants``, and continuous
integration now runs ``coverage`` for the partition. Gate-level simulation was not run with the
partition bench.

The step loads
~~~~~~~~~~~~~~~

The partition bench now watches the step registers of the state store. A watch module is bound to
every clock gate cell of the kit (``ICGx1_ASAP7_75t_R``), and the one whose instance path holds
``u_step_gate`` counts the edges of ``step_clk``. The step registers must load five cycles after
the last beat of each accepted packet, and may also load five cycles after any other last beat,
because a reset can drop an accepted packet's result, and in the cycles of a core reset. A load in
any other cycle fails the run. The gate is found by its cell's instance name because the mutants
check simulates a flat design in which only cells keep their names. Sign-off's gate-level
simulation writes the kit's cells as logic and does not run the partition bench. A build with no
clock gate cell prints that the step loads were not checked, and a build whose clock gate cells
include no ``u_step_gate`` fails.

``signoff run signoff/cep_group.toml --only lock,design,bench,mutants`` on commit e4a83b0 took
4 minutes 31 seconds, with 269 seconds in the mutants check, and caught every drawn mutant. This is
the last row of the table above. Sign-off counts survivor 95 as caught by the registers run. Put
into the RTL by hand, the mutant fails each of the five runs at cycle 10, six cycles after the
opening reset ends.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 269 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

The message is ``step registers loaded with no packet end or reset before (u_step_gate open)``.
``signoff run signoff/cep_group.toml --only lock,design,coverage`` passes on the same commit, with
191 of 191 lines and 52 of 52 branches covered.

A reset while a write is held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One fault of a single line passed every run before: ``cep_group_clocking.sv`` line 70, the
reset of ``config_access`` taken out, so that the register holds its value through a core
reset. It shows at the partition's pins only when ``rst_n`` falls in the cycle after a
``cfg_valid``: the access is then still open when the reset takes hold, and stays open to
the reset's end. In every cycle of the reset the rule registers take the bench's junk on
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` as writes, and in the first cycle after it a
junk read loads ``cfg_rdata``. No run let a reset fall inside an access: the vectors placed
each reset after the access's two cycles or from a packet's first beat.

The ``resets`` run now ends with a section ``reset_in_access``. Six writes each rewrite the
value that their register holds, since a write cut by a reset may or may not take effect
(Yola-CEP interface, section Where requests meet), and ``rst_n`` falls in the cycle of the
write's ``cfg_valid`` (one reset of 4 cycles), in the next cycle (resets of 3, 4, 6 and 8
cycles) or in the one after (4 cycles). Every word of the window is read back after each
reset, and the group is then enabled again and takes 20 packets. The generator's ``at``
places the reset from the last packet's first beat, as the bench's ``A`` command reads it.

``signoff run signoff/cep_group.toml --only lock,design,coverage`` with the new vectors and
the RTL of commit b825a9c passes, with 100% of lines and branches by the design's own bench.
The same command on a copy with the fault put into line 70 fails the ``resets`` run in the
second of the six cases, where the reset falls in the cycle after ``cfg_valid``:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 60 s
           error run: run test=resets of cep_group_tb does not pass: BENCH FAIL, after: ERROR at
           cycle 27894: cfg_rdata 00051002 after a reset, before any read

In that command the partition bench's other five runs and the twelve runs of the top-level
bench pass with the fault: none of them lets a reset fall in the cycle after an access starts
at the partition.
