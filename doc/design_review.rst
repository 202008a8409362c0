Yola-CEP design review
======================

The plan of Yola-CEP was checked by working concrete cases through it:
traffic, resets and mode changes, and its budgets recomputed from the
floorplan and the clock tree. Each row below is a case that broke the plan
as it then stood. The Yola-CEP specification describes the design with each
fix in place, and no requirement was eased. Rows O1 to O5 concern ordinary
operation, L1 to L5 limits, errors and mode changes, and B1 and B2 the
budgets. D1 to D5 review the fourth floorplan for the density map. R1 to R4
come from a second pass over the amended clocking and reset scheme, and R4
found the plan already correct. The last column names
what you run to see that the fault stays fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - After a reset, five new flows hash into one set. Invalidated ways held
       age 0, so filling them aged nothing and the fifth flow found no way of
       age 3 to replace.
     - high
     - Invalid ways hold age 3, and a miss ages each way younger than the
       victim, so a full set holds the ages 0 to 3.
     - bench run flows, tests/model
   * - O2
     - The matchers also scanned header bytes. A loose predicate such as two
       digits hit about 7% of packets through addresses and checksums, and a
       false hit on matcher 0 hid a real payload hit on matcher 3.
     - high
     - Only payload lanes are classified. The top finds the payload from the
       IHL, the L4 header and the total length, and sends the first and last
       payload lane of each beat (``bc_lo``, ``bc_hi``).
     - bench run payload
   * - O3
     - With ``rpt_tready`` low and the output stage full, a report that found
       the queue empty bypassed it into the full stage and was lost. A report
       that bypassed while a queue read was in flight overtook an older one.
     - high
     - A report bypasses the queue only when the queue is empty, no read is
       in flight and the stage has room.
     - bench run stalls
   * - O4
     - Pattern A, a gap of class x, then B C, with A in lane 3, x in lanes 4
       to 14, B in lane 15 and C in lane 0 of the next beat. The single
       carried gap bit, taken after lane 15, was closed and the match was
       missed.
     - medium
     - Each matcher carries one bit per position into the next beat, saying
       that the pattern up to that position, gap included, fits a run ending
       on lane 15, so every partial run continues across the boundary.
     - bench runs gaps and random, match unit bench (tests/unit/match)
   * - O5
     - The root gate's enable included the group enable, so an enabled
       group's tree never stopped. Waking disabled groups instead brought the
       case of one packet every 8 cycles to about F/2 + I/2, over 45% of full
       load.
     - medium
     - The root gate runs only for a wake or a packet in flight, a
       configuration access, a bank clear or reset, and ``bc_wake`` goes to
       enabled groups only. R1 gives the final form.
     - power figures script, clock-gating share script, bench run eighth
   * - L1
     - The kit's fakeram models OR each write into the old word and start
       unknown. The invalidation left unknown valid bits, a replaced way held
       two keys ORed together, and a state write-back ORed old and new
       state.
     - high
     - The project simulates an overwrite model of each macro, with the
       kit's pins and read timing, named as the macro's model.
     - every bench run, four-state reset check, the SRAM models' unit test
   * - L2
     - A 64-byte frame is followed by a two- or three-beat IPv4 frame. Their
       first beats are four cycles apart but their last beats only two or
       three, so a state read meets a write in one single-port bank, or two
       banks are enabled in one cycle. A one-beat frame never delivers its
       key.
     - high
     - Each frame occupies at least four cycles at the ingress and is
       broadcast padded to four beats. Frames under 38 bytes are counted and
       dropped.
     - bench run short with the SRAM enable assertions, SRAM enable rules
       script
   * - L3
     - ``rst_n`` pulses with ten reports queued, ``rpt_tready`` low and no
       traffic. The unit gates stay closed, so the queue pointers and the
       counters keep their values through the reset.
     - high
     - The synchronous reset is ORed into each clock-gate enable, the rule
       registers' gates excepted (R2).
     - bench run resets, four-state reset check
   * - L4
     - A 9,000-byte frame is in group 1 when the group is disabled and
       enabled again 100 cycles later. The frame's state access at its last
       beat falls inside the 2,048-cycle bank clear.
     - medium
     - The clear starts only after each packet already in the partition has
       written its state.
     - bench run groups with the SRAM enable assertions
   * - L5
     - ``rst_n`` falls while a beat is valid. ``pkt_tready``, a flop with a
       synchronous reset, is still high at that edge, so logic in reset takes
       the beat. ``apb_pready`` has the same fault on ``preset_n``.
     - medium
     - Each ready output is ANDed with its domain's reset synchronizer
       output, and the first beat after a core reset begins a frame.
     - bench run resets
   * - B1
     - Partition outputs were budgeted at 35% of the period from the ``clk``
       pin. A root gate, a unit gate and two buffer levels put 210 to 300 ps
       of insertion delay ahead of the output register, so the budget failed
       by 20 to 110 ps.
     - high
     - Port budgets count from the mean clock arrival at the registers. Port
       registers hang directly below the root gate, and the top delivers each
       partition's ``clk`` pin early by the partition's insertion delay.
     - signoff timing at ``cep_group`` (port budgets, port-register skew),
       flat timing script
   * - B2
     - At full load a flow-table macro averages about 1.0 mW over 1,404 um²,
       and the four partitions are identical, so the claim that the
       southeast partition's state banks drew the densest power was wrong.
     - medium
     - The matcher arrays, expected to be the hottest logic, sit in each
       partition's southeast quadrant. A measured density map decides, and
       the floorplan follows it.
     - power-density map script
   * - D1
     - The fourth floorplan cuts the east strip to 40 um, so ``u_group3``
       abuts the keep-out, and 42 of its east pins (``grp_``, ``cfg_``) face a
       region with nothing below M8, which the top cannot route to.
     - high
     - A lane of at least 5 um stays between ``u_group3`` and the keep-out
       (east strip 45 um).
     - runs yola_cep-density-4 (floorplan) and yola_cep-density-5: with the
       lane the top's global route had no overflow and no guide below M8
       over the keep-out; not routed in detail
   * - D2
     - The four partitions are identical, so their copies of the tile beside
       the keep-out tie, and grid alignment alone put the north copies ahead
       in release 1.0's map (1.018 against 0.960 W/mm2).
     - high
     - ``u_group3``'s copy must lead the best other copy by 5%, through the
       top's own switching cells beside the keep-out or the partitions'
       offsets against the tile grid within the 12 um channel rule.
     - open: the merge fence beside the keep-out stopped global placement
       twice in run yola_cep-density-4
   * - D3
     - Moving or padding the ingress registers costs setup that the top
       lacks: +5.7 ps at release 1.0, and 7.8 ps lost at placement when 129
       ingress registers were moved.
     - high
     - The ingress stays compact at the packet pins, and only the delay line
       and the broadcast fan-out are thinned.
     - run yola_cep-density-4, top setup +2.3 ps at placement
   * - D4
     - The placement estimate reuses release 1.0's instance power and spreads
       the clock trees over the registers, so it misses the wire and clock
       power that spreading adds, and it leaves out the eighth-load figure
       (44.14% against 45%).
     - medium
     - A variant is judged after the clock tree and global route on its own
       database, with the power check of all three workloads run first.
     - run yola_cep-map-5: both levels' own databases (top at global route,
       partition routed), three workloads simulated (eighth 44.14%, idle
       8.67%), map 1.41 W/mm2 densest against the placement estimate's
       1.99 for the same top placement; fails the map
   * - D5
     - A fenced array at 0.62 density stalled detailed route in the
       partition, and at 0.5 the tile beside the keep-out draws about
       0.86 W/mm2, which sets how far the front end must be thinned.
     - high
     - The classifier fence is routed in the partition before any top work.
     - run cep_group-fence-4: the fence at 0.55 failed global route (1,171
       overflow). Run cep_group-fence-5: the fence at the corner at 0.50 with
       a channel below the bank row routed with no violation; its tile beside
       the keep-out draws 0.50 W/mm2 (run yola_cep-map-5)
   * - R1
     - A group is disabled between a packet's first and last beat. The group
       enable was one of the root gate's running terms, so the clock stopped
       at once. The packet's state was not written, and the output register
       could stay frozen at a valid result.
     - high
     - The group enable is taken out of the root gate's running terms and
       only decides whether a new packet may start the wake counter. The gate
       stays open until the last accepted packet's result has returned to
       zero.
     - bench run groups, partition unit bench (tests/unit/group)
   * - R2
     - ``rst_n`` asserts while rules are loaded. With the reset ORed into
       each gate enable, the rule registers' gates open and load whatever the
       configuration registers hold. The synchronizer output also falls
       mid-cycle, so an enable decoded from it can open a gate for part of a
       cycle.
     - high
     - Reset is left out of the rule registers' gate enables. The synchronous
       reset and the other gate enables come from further flops, so they
       change on a clock edge. The ready outputs are ANDed with both the
       asynchronous and the delayed reset.
     - bench run resets, partition bench run resets (its section
       reset_in_access: resets within a held write, every word read back),
       partition unit bench (tests/unit/group), four-state reset check
   * - R3
     - ``pkt_tvalid`` falls for 40 cycles before a frame's third beat, which
       completes the key. Beats passed on at the cadence at which they
       arrived put the first two on the broadcast long before the lookup, so
       ``bc_first`` carried no valid flow index. A 36-byte frame, dropped
       only when its third beat shows its length, had already started a
       packet in every enabled group.
     - high
     - The first two beats carry headers alone and are not passed on as they
       arrive. Once the flow is known, two empty beats take their place
       ahead of the third, so a pause only delays the frame, and a frame
       under 38 bytes sends no beat.
     - bench run short, tests/model
   * - R4
     - A new flow's first packet has an event that takes a ``START`` state
       of an automaton straight to an accepting state. A ``fresh`` packet
       selects zero in place of its stored state, so an advance from the
       stored state alone would leave no state active, and the packet would
       not report.
     - high
     - None needed. The active states are the stored state ORed with
       ``START`` at every step, the first included, so a ``fresh`` packet
       starts from ``START``.
     - bench run flows, tests/model
